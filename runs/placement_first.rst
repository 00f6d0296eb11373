First placements of the full design
===================================

The flow ran from synthesis to detailed placement with the committed
scripts, on four threads, in a clean clone each time (``make place`` inside
``make ci``). Timing is the slow corner (1.08 V, 125 C) in ``func`` with 5%
derates, 250 ps setup uncertainty, ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - worst path
   * - place_a
     - 70b9e45
     - -0.60
     - -3.23
     - 11
     - ``u_octet_sw.g_acc[4].u_acc.forward_middle`` to ``write_data``
   * - place_b
     - 70b9e45 with the new incrementer
     - -0.54
     - -12.04
     - 35 in the report
     - ``rd_sel`` to ``ro_data[31]``
   * - place_c
     - 8d9f48d
     - -0.13
     - -0.25
     - 5
     - ``u_octet_sw.g_acc[0].u_acc.forward_newest`` to ``write_data[25]``

The floorplan derives the outline from 52% utilization of the synthesized
cells (with a repair allowance of 15%) and the SRAMs. In place_c the die is
3,144 x 1,965 um (1.6 to 1) and the core 3,104.64 x 1,916.46 um, with 36,529
placed cells (4,844 buffers, 6,045 flops) and 16 SRAMs, and the floorplan
check gives 51.3% utilization and 42 of 42 targets met.

place_a
-------

All eleven failing endpoints were the write registers of switched-domain
accumulators. The increment loop of ``u_octet_sw.g_acc[4]`` reads::

    0.584  u_octet_sw.g_acc[4].u_acc.forward_middle .../Q (sg13g2_sdfrbpq_2)
    ...    14 levels of nand4_1 and nor3_2 (the +1 carry chain), 0.3 to 0.5 ns each
    7.976  u_octet_sw.g_acc[4].u_acc.u_ram.write_data .../D
    -0.597 slack (VIOLATED)

Synthesis had built the +1 as groups of four in a ripple, and the weak
gates met slews of 0.4 to 0.5 ns. The cells of the loop are also spread:
those of ``u_octet_sw.g_acc[5]`` lie between y = 1,073 and 1,588 um (10 to
90%), across two SRAM channels, where those of ``u_octet_ao.g_acc[5]`` lie
within 30 um. We rewrote the +1 as a flat AND for each bit, which lets
synthesis build a shallow tree. The spread of the SW accumulators is left
open.

place_b
-------

The loop no longer leads. The readout's read path does::

    rd_sel (centre) -> 8:1 mux over the eight banks of an octet -> clamp
    -> 2:1 octet select -> ro_data[31] and the readout buffer
    -0.543 slack (VIOLATED)

The eight banks of an octet span about 1,400 x 900 um, and the readout sits
at the centre, so the mux and the wire do not fit one cycle. Each octet now
registers its selected word near its banks, and the readout captures it one
cycle later (commit 8d9f48d). The readout then runs at five words in six
cycles. TNS grew in place_b because more endpoints sit on the readout path
than on the loop.

place_c
-------

Both paths are shorter now. Five endpoints miss, four of them in the
increment loops of ``u_octet_sw.g_acc[0]`` and ``g_acc[5]`` and one on the
event unit's difference register::

    -0.130 u_octet_sw.g_acc[0].u_acc.forward_newest -> write_data[25]
    -0.047 u_octet_sw.g_acc[0].u_acc.forward_newest -> write_data[24]
    -0.034 u_octet_sw.g_acc[0].u_acc.forward_newest -> write_data[0]
    -0.033 u_octet_sw.g_acc[5].u_acc.forward_middle -> write_data[0]
    -0.005 merged_time[20] -> u_event.difference[23]

This meets the placement target of -0.40 ns. The remaining misses sit in
accumulators of the switched domain whose cells are spread across two SRAM
channels, so a placement guide for each accumulator at its bank's pins is
the next step, ahead of the clock tree.

Not checked in these runs: the clock tree, hold, the early SRAM clock
branch, routing and every check after placement.
