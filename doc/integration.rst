Negombo-MEV integration notes
=============================

Negombo-MEV is the muon decay event validator and histogrammer of the muSR
timing ASIC. It is one flat hard block, ``negombo_mev``, in IHP SG13G2 at
125 MHz, with sixteen RM_IHPSG13_2P_512x32_c2_bm_bist SRAMs. The die is
3,144 x 1,965 um (6.18 mm²). Hit and readout ports sit on the south edge,
the register ring and scan ports on the west edge, and the supply taps on
the west and east edges. Detectors 9 to 16 and their logic and banks sit in
a switched domain on ``VDD_SW``, which the board turns off on the small
instrument.

We give here what the chip needs to place, connect, time and power the
block. Port behaviour and the registers are specified in the interface
specification (Negombo-MEV interface), and the reasons behind the numbers
in the design plan (Negombo-MEV design plan). Neither is repeated here.

This is release 1.3 (commit f5dd8d5). It fixes three faults of release
1.2's RTL (commit 04c8c53), the design review's findings U1 to U3, whose
outcomes the interface specification states. An armed start or stop time
at or before the merged time fires on the next word, however far that word
lies. The ring crossing raises its reply one core cycle after a read's data
are loaded, and only while the core is awake. The accumulator's increment
flags take the core reset at a clock edge. The constraints, the flow and
the grid are release 1.2's, and the layout was built again by ``make`` from
an empty build folder (run make_17, at commit 62f6937, whose build files
are those of the release commit). On its final database sign-off gave
SIGNOFF PASS with 29 checks passed, the record check among them (run
signoff_19), and sign-off's release run on the same database gave SIGNOFF
PASS with 29 checks passed (release_5). All eleven of our own layout and
gate-level checks pass on that database (own_13), and signoff/pending is
empty.

Figures below name the run that made them. signoff_19 is ``make signoff``
at the release commit on make_17's final database, own_13 our own checks
on that same database in that run, and views_8 the views built from it.
Where a figure was not read again on release 1.3 it is release 1.2's
(paths_14, trace_1, extra_14), 1.1's (own_8, extra_12) or 1.0's (signoff_11,
power_10c, power_10m, offset_1), and it says so.

Hand-off views
--------------

``make views`` builds the views that the block hands over, into
build/views/ (views_8 for release 1.3's database). These notes were written
from the final database and sign-off's outputs, not from the views
themselves.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - view
     - contents
   * - ``negombo_mev.lef``
     - abstract with pins, taps and obstructions
   * - ``negombo_mev_slow_1p08V_125C.lib``,
       ``negombo_mev_typ_1p20V_25C.lib``,
       ``negombo_mev_fast_1p32V_m40C.lib``
     - timing model at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C
   * - ``negombo_mev_slow_1p08V_125C.spef``,
       ``negombo_mev_typ_1p20V_25C.spef``,
       ``negombo_mev_fast_1p32V_m40C.spef``
     - extracted parasitics for each corner
   * - ``negombo_mev.v``, ``negombo_mev_pg.v``
     - flat netlist, without and with supply connections
   * - ``negombo_mev.gds``
     - layout, without metal fill
   * - ``negombo_mev_func.sdc``, ``negombo_mev_func_swoff.sdc``,
       ``negombo_mev_scan_shift.sdc``
     - constraints of the three modes
   * - ``negombo_mev.upf``
     - power intent

The netlist is flat, one module. The UPF names ``u_octet_sw`` as the only
element of PD_SW and ``u_sw_control/sw_iso`` as the isolation signal, which
are names of the RTL hierarchy. In the flat netlist the PD_SW cells are
those whose supply pin joins ``VDD_SW`` in ``negombo_mev_pg.v`` (the
instances named ``u_octet_sw.*``, the buffers of the SW clock tree, and the
ties, antenna diodes, repair buffers and hold cells that the flow placed
inside the fence under names of its own, 2,568 buffers and hold cells in
make_17's final netlist), and the clamps are enabled by the net
``sw_iso_n``, active low. A tool that reads the UPF with the flat netlist
must be given this mapping.

Ports
-----

Every port has a maximum budget from the table below and a minimum budget
of 0. Budgets count from the mean clock arrival at the block's own
registers, not from its clock pin. Inputs are timed with an sg13g2_buf_4
driving the pin and outputs into 10 fF. The slack columns are sign-off's
worst path of each endpoint that starts or ends at one of the ports, at the
slow corner for setup and the fast corner for hold, the worse of
``func`` and ``func_swoff``. A dash means that no endpoint has
its worst path from that port, so sign-off lists no figure for it.

.. list-table:: Port budgets and slack (ns, signoff_19)
   :header-rows: 1
   :widths: 16 26 6 14 14 12 12

   * - interface
     - ports
     - dir
     - edge, layer
     - budget
     - setup slack
     - hold slack
   * - positron hits
     - ``detNN_data[31:0]``, ``detNN_valid`` (NN = 01 to 16)
     - in
     - south, Metal2
     - 3.2 of ``core_clk``
     - 0.82 (valid)
     - 0.08 (data), 0.08 (valid)
   * -
     - ``detNN_ready``
     - out
     - south, Metal2
     - 3.6
     - 1.66
     - 0.15
   * - muon hits
     - ``muon_data[31:0]``, ``muon_valid``
     - in
     - south, Metal2
     - 3.2
     - 1.24 (valid)
     - 0.08 (data), 0.10 (valid)
   * -
     - ``muon_ready``
     - out
     - south, Metal2
     - 3.6
     - 3.41
     - 0.19
   * - readout
     - ``ro_data[31:0]``, ``ro_valid``
     - out
     - south, Metal2
     - 4.4
     - 2.39 (data), 2.53 (valid)
     - 0.16 (data), 0.21 (valid)
   * -
     - ``ro_ready``
     - in
     - south, Metal2
     - 4.0
     - 0.57
     - 0.12
   * - register ring
     - ``ring_sdi``, ``ring_latch``
     - in
     - west, Metal3
     - 16 of ``ring_clk``
     - 19.39 (``ring_latch``)
     -
   * -
     - ``ring_sdo``
     - out
     - west, Metal3
     - 16
     - 22.85
     - 0.27
   * - resets
     - ``core_rst_n``
     - in
     - south, Metal2
     - asynchronous, 8 ns wire to its synchronizer
     - 3.27 (recovery)
     -
   * -
     - ``ring_rst_n``
     - in
     - west, Metal3
     - 16 of ``ring_clk``, 40 ns wire to its synchronizer
     - 22.34 (recovery)
     -
   * - scan
     - ``scan_in[15:0]``
     - in
     - west, Metal3
     - 3.2 (core chains), 16 (ring chain), 16 in ``scan_shift``
     - 2.53
     - 0.08
   * -
     - ``scan_out[15:0]``
     - out
     - west, Metal3
     - 3.6 (core chains), 16 (ring chain), 16 in ``scan_shift``
     - 0.54
     - 0.33
   * - test control
     - ``scan_en``, ``test_mode``
     - in
     - west, Metal3
     - constant, 0 in function and 1 in ``scan_shift``
     -
     -
   * - clocks
     - ``core_clk``, ``ring_clk``
     - in
     - south and west
     - see Clocks
     -
     -

The south edge holds 614 pins at a pitch of 4.80 to 5.28 um, in the front
ends' order that the design plan gives under Floorplan, Pins. The west edge
holds 39 pins at about 50 um. Both orders were checked on the final
database (own_13, ``layout-pins``). Pin shapes are 0.2 x 1.0 um at the die
edge.

Bits 30 to 24 of each hit word are front-end attributes that the block does
not read. Their 119 pins drive nothing inside the block. ``scan_en`` and
``test_mode`` must be held low in function, because the functional modes
are timed with both at 0.

The block meets every port budget at all three corners in signoff_19. The
thinnest setup slack at the slow corner is that of ``scan_out`` (0.54 ns,
from the isolation enable through the clamp of a switched chain's output),
``ro_ready`` (0.57 ns) and ``detNN_valid`` (0.82 ns), so a late readout
sink or front end will show there first. Hold slack at the hit, readout and
scan inputs is 0.08 to 0.12 ns at the fast corner. The ring section's flop
that ``ring_sdi`` feeds has its worst hold path from its own output (0.26
ns at the fast corner), so the table gives no hold figure for the ring
inputs, and the path from ``ring_sdi`` keeps at least that 0.26 ns.

Clocks
------

.. list-table:: Clocks (mean register arrival in ``func``, signoff_19, ns)
   :header-rows: 1
   :widths: 14 14 26 16 10 10 10

   * - clock
     - period
     - pin
     - uncertainty (setup, hold)
     - slow
     - typical
     - fast
   * - ``core_clk``
     - 8.0 ns (125 MHz)
     - south edge at x = 1,740.5 um
     - 0.25, 0.05
     - 3.49
     - 2.22
     - 1.53
   * - ``ring_clk``
     - 40.0 ns (25 MHz)
     - west edge at y = 32.3 um
     - 0.25, 0.05
     - 0.96
     - 0.61
     - 0.42

``core_clk`` is the front ends' coarse-count clock. ``ring_clk`` clocks the
daisy-chained register ring and has no phase relation to ``core_clk``. The
two cross only inside ``mev_cdc`` and ``mev_ring``, through four-phase
handshakes with two-flop synchronizers. The block's constraints bound each
crossing wire to one period of the receiving clock with clock latency left
out and drop its hold check. The chip must treat the two clocks as
asynchronous and time no path between them at the block's pins.

Each clock pin drives one sg13g2_buf_16 (15.9 fF at its input in the slow
Liberty). The SW branch of ``core_clk`` passes one clock gate
(``u_sw_clock_gate``, sg13g2_slgcp_1) at its root, placed in the always-on
domain. The block has no other gated or divided clock.

The mean arrival in the table is the block's insertion delay. Because the
port budgets count from it, the chip's clock tree should deliver
``core_clk`` to the block's pin earlier than to the front ends' registers by
about this delay, and likewise ``ring_clk`` against the neighbouring
sections of the ring. At the slow corner in ``func`` the 1,008 registers on
port paths of ``core_clk`` lie within 0.11 ns of its mean arrival, and those
of ``ring_clk`` within 0.02 ns (signoff_19, sign-off's port rule).

In ``scan_shift`` the tester drives both clocks at 40 ns. Chains never mix
clocks, so no shift path crosses between them.

SRAM clock offset
~~~~~~~~~~~~~~~~~

Inside the block the SRAM clock pins (``A_CLK``, ``B_CLK``) are clocked
earlier than the accumulator registers by design. The SRAM branch leaves
the tree before the register levels, and delay cells balance the branches
to an offset of 1.5 ns at the slow corner (flow/clock.tcl). The
offset covers the SRAM input hold without hold buffers on about 830 SRAM
inputs and stays below the fast read access, so the read register holds.
The design plan derives it under Clocks, SRAM clock offset, and accepts
1.2 to 1.8 ns at the slow corner.

.. list-table:: Offset and the paths it serves
   :header-rows: 1
   :widths: 50 17 17 16

   * - figure
     - slow
     - fast
     - run
   * - SRAM clock offset, 32 clock pins against the mean register arrival
       (the flow's extraction, own session, estimate)
     - 1.46 to 1.60 ns
     - 0.65 to 0.71 ns (release 1.2)
     - paths_17, paths_14 (fast)
   * - SRAM input hold slack, worst of 832 pins
     - 0.60 ns
     - 0.27 ns
     - signoff_19
   * - SRAM input setup slack, worst
     - 4.58 ns
     - 
     - signoff_19
   * - read data to read register, setup slack
     - 1.34 ns
     - 
     - signoff_19
   * - read data to read register, hold slack
     - 
     - 1.50 ns
     - signoff_19

paths_17 timed release 1.3's final database with the flow's extraction in
a session of ours, at the slow corner only, and read the clock arrival at
each SRAM clock pin and at the clock pin of each of the 5,956 flops of
``core_clk``. Its mean flop arrival (3.66 ns) is 0.17 ns above sign-off's
mean (3.49 ns, signoff_19), which
we have not explained, so the offset is an estimate. It lies within the
plan's 1.2 to 1.8 ns either way. The fast corner was not timed on release
1.3, so its figure is release 1.2's (paths_14), on a tree that the same
flow/clock.tcl built. Release 1.0's database gave 1.42 to 1.55 ns
(offset_1, both corners loaded). Sign-off's timing reports give no arrival
at the SRAM clock pins. The slacks that the offset serves are 1.3's
(signoff_19, worse of ``func`` and ``func_swoff``). The offset is internal
and needs nothing from the chip except a clock within the slew limit below,
since the SRAM figures behind it are taken at that slew.

Slew and load at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDC limits the slew on clock paths to 0.15 ns, from the clock pins on.
With the sg13g2_buf_4 driver of the SDC, the slew at the ``core_clk`` pin is
0.056 ns and at the ``ring_clk`` pin 0.054 ns at the slow corner. Inside
the block every clock-tree pin stays within the limit, at most 0.133 ns at
the slow corner and 0.085 ns at the fast corner in every mode (both
own_13, ``layout-slew``), so the chip may bring the slew at the clock pins
up to that of sg13g2_buf_4 but must not exceed 0.15 ns.

Each used data input drives one cell (sg13g2_buf_1, sg13g2_buf_2,
sg13g2_buf_4, sg13g2_buf_8 or a hold delay cell sg13g2_dlygate4sd3_1, 1.4
to 8.0 fF at its input in the slow Liberty, in make_17's final netlist).
Each output leaves through an sg13g2_buf_1 and was timed into
10 fF. A chip wire much longer than that load needs a buffer close to the
pin, and a weaker driver than sg13g2_buf_4 needs the same at an input.

Margins the chip must leave
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block keeps little hold slack at its inputs, so the chip carries its
own hold margin. The table gives what each side provides, referred to the
block's mean register arrival.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - check
     - the chip provides
     - the block keeps (signoff_19)
   * - input hold
     - data changes no earlier than the block's mean arrival, that is 1.53
       ns after the edge at the ``core_clk`` pin at the fast corner (0.42 ns
       for ``ring_clk``), with its own skew and OCV covered by its own delay
     - 0.08 ns (``muon_data``, ``detNN_data`` and ``detNN_valid``) to 0.12
       ns (``ro_ready``) at the fast corner, and at least 0.26 ns at
       ``ring_sdi``
   * - input setup
     - data valid within the budget after the mean arrival, 6.69 ns after
       the edge at the ``core_clk`` pin for a hit input at the slow corner
     - 0.82 ns (``detNN_valid``) and 0.57 ns (``ro_ready``) at the slow
       corner
   * - output hold
     - the capture register's hold time and its clock lateness against the
       block's mean arrival, covered by the chip's own path delay
     - 0.15 ns (``detNN_ready``) at the fast corner
   * - output setup
     - at most 3.6 ns (ready) or 4.4 ns (readout) for its wire, the capture
       register's setup and its clock skew
     - 1.66 ns (``detNN_ready``) at the slow corner
   * - slew at clock pins
     - at most that of sg13g2_buf_4 at the pin, and within 0.15 ns
     - 0.017 ns below the limit at the worst internal tree pin (own_13)
   * - load at outputs
     - 10 fF or a buffer near the pin
     -

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously
and released through two-flop synchronizers. Each must stay low for at
least 4 cycles of its own clock, with that clock running (32 ns and 160
ns). The interface specification gives what each reset clears under
Resets. A core reset puts the switched domain in ``OFF`` (isolation set,
clock stopped, SW reset asserted), whether ``VDD_SW`` is on or off. Until
``core_rst_n`` has been low, the isolation and SW control flops hold no
known value, so ``core_rst_n`` must be low while ``VDD`` comes up.

The chip may assert ``core_rst_n`` while the ring is accessing the block.
What becomes of that access is defined in the interface specification
under Resets: it is taken once, before or after the reset, and a read's
reply data hold until the ring has captured them. Releases 1.0 and 1.2 did
not keep to this (design review, T3, T4 and U2).

In ``scan_shift`` the tester holds both resets high, and they are timed
there as ordinary inputs with 16 ns budgets.

Supplies and taps
-----------------

The block has three supply nets, ``VDD`` for the always-on domain,
``VDD_SW`` for the switched domain and ``VSS`` shared by both. The nominal
supply is 1.2 V. Each supply enters at TopMetal2 taps of 30 x 230 um at the die edge,
each over at least 100 TopVia2 cuts, and TopMetal2 is used nowhere else in
the block. The grid below the taps is TopMetal1 (upright, one strap of each net
every 100 um, 10 um wide for ``VDD`` and ``VDD_SW`` and 14 um for ``VSS``) and Metal5 (5.6 um straps, across), down to the Metal1
rails (flow/pdn.tcl). The SRAMs' ``VDD!`` and ``VDDARRAY!`` join the supply of
their own domain.

.. list-table:: Taps and their current (own_13, ``layout-ir`` on signoff_19's IR run)
   :header-rows: 1
   :widths: 14 14 24 24

   * - edge
     - net
     - tap centre, y (um)
     - current (mA)
   * - west
     - ``VDD``
     - 164
     - 5.86
   * - west
     - ``VSS``
     - 491
     - 13.47
   * - west
     - ``VDD``
     - 819
     - 26.10
   * - west
     - ``VSS``
     - 1,146
     - 26.49
   * - west
     - ``VDD``
     - 1,474
     - 31.36
   * - west
     - ``VSS``
     - 1,801
     - 22.77
   * - east
     - ``VDD``
     - 85
     - 2.00
   * - east
     - ``VDD``
     - 210
     - 1.75
   * - east
     - ``VDD_SW``
     - 386
     - 3.79
   * - east
     - ``VSS``
     - 612
     - 13.45
   * - east
     - ``VDD_SW``
     - 839
     - 17.12
   * - east
     - ``VSS``
     - 1,066
     - 19.52
   * - east
     - ``VDD_SW``
     - 1,293
     - 17.05
   * - east
     - ``VSS``
     - 1,520
     - 25.42
   * - east
     - ``VDD_SW``
     - 1,746
     - 15.77
   * - east
     - ``VDD``
     - 1,899
     - 0.34

West taps span x = 0 to 230 um and east taps x = 2,914 to 3,144 um. The east
``VDD`` taps feed only the south channel and the north strip around the
fence, so the west ``VDD`` taps carry 94% of the ``VDD`` current. ``VDD_SW``
enters only at the four east taps, which are meant for the board's second
regulator.

The load is the heaviest case that the specification names, the run-start
clear writing all sixteen banks every cycle while hits merge at full rate.
Sign-off measured it in ``func`` at the slow corner, over the clear window of
the testbench's workload run (28.05 to 31.51 us). The activity comes from a
simulation without cell delays, so glitch power is left out. Release 1.0's
recorded figure, 109.3 mW (signoff_11), came from a window one ring frame
early (26.41 to 29.87 us) that began 1.04 us before the clear; over the
clear itself 1.0's database gives 131.15 mW (power_10c), close to 1.3's.
The memory test, which on release 1.0 read and wrote every bank at one edge
and drew 165.57 mW over a window inside the test (power_10m), draws 124.39
mW on 1.3 (power_17m), so the clear is the heaviest load.

.. list-table:: Rails at the workload's power (slow corner, 1.08 V)
   :header-rows: 1
   :widths: 12 10 16 14 20 28

   * - net
     - taps
     - power (current times 1.08 V)
     - current (own_13)
     - worst drop (own_13)
     - drop at 1.25 times the load (own_13)
   * - ``VDD``
     - 6
     - 72.8 mW
     - 67.4 mA
     - 4.92 mV (0.46%)
     - 6.15 mV (0.57%)
   * - ``VDD_SW``
     - 4
     - 58.0 mW
     - 53.7 mA
     - 3.73 mV (0.35%)
     - 4.66 mV (0.43%)
   * - ``VSS``
     - 6
     - 130.82 mW (signoff_19)
     - 121.1 mA
     - 5.17 mV (0.48%)
     - 6.46 mV (0.60%)

Of the 130.82 mW, the SRAMs take 70.9 mW and leakage 0.08 mW (signoff_19,
the sum of its instance figures). The specification's limit is 2% at 1.25
times this load, which the block checks as 1.6% at the load itself. The IR run
holds each tap at its ideal voltage, so the chip's grid up to the taps adds
its own drop on top of the figures above. If the chip holds the sum to the
same 2%, its grid may drop at most 15.4 mV on ``VDD``, 16.9 mV on
``VDD_SW`` and 15.1 mV on ``VSS`` at 1.25 times the block's load, and the
taps must then share the current about as in the table.

Split by grid segment at 1.25 times the load, every part is within its share
of the 2% (own_13, ``layout-ir-segments``). The segment with the least
margin is the vias and rails of ``VDD_SW``, 1.66 mV against 2.16 mV, at a
leaf buffer of the SW clock by the fence's west edge
(``clkbuf_leaf_68_sw_clk``, at 1,679 x 1,017 um), 1.49 mV of it on Metal1.
On release 1.2's database the same segment read 1.88 mV at the SW clock's
buffer ``clk_sw_buf_0``, and 1.38 mV of it lay on one link of the solver's
mesh, where two abutting cells' ``VDD`` pin fingers overlap by 0.01 um on a
continuous rail (trace_1). The drawn rail gives less there, by an amount not
measured, and release 1.3's worst node has not been traced. The vias and
rails of ``VSS`` read 1.38 mV. In release 1.1 they read 2.42 mV by the
fence's west edge, because the switched grid's first ``VSS`` strap on
TopMetal1 stood 135 um inside the fence, and since release 1.2 that strap
stands in line with the core grid's straps. The largest current in one grid
segment is 7.59 mA, on a TopMetal1 strap of ``VSS`` (own_13). Current
density at the taps and straps has not been judged.

Power domains and switching
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - domain
     - supplies
     - contents
   * - PD_AO
     - ``VDD``, ``VSS``
     - everything but ``u_octet_sw``, including the 85 clamps, the SW clock
       gate and ``mev_sw_control``
   * - PD_SW
     - ``VDD_SW``, ``VSS``
     - ``u_octet_sw`` (landings, merge subtree, accumulators and banks of
       detectors 9 to 16) and the SW clock tree

The block has no power switch. The board switches ``VDD_SW``, and the
block sets isolation, stops the SW clock and holds the SW reset before it
may do so. Each signal that leaves PD_SW passes an AND clamp to 0 in PD_AO
(79 from the RTL and one on each of the six SW scan outputs). Signals into
PD_SW are not clamped. The UPF declares the two domains, the on and off
states of ``VDD_SW``, and the isolation on the existing clamps, so no tool
inserts cells of its own. In ``func_swoff`` the constraints hold every
clamp enable and the clock gate's enable at 0.

Ring commands start both sequences. The interface specification gives the
rules for the times L and R and for the front ends under Switched domain.

.. list-table:: Switch-off
   :header-rows: 1
   :widths: 8 20 72

   * - step
     - by
     - action
   * - 1
     - ring
     - ``SW_OFF`` with time L, from state ``ON``. The state is ``LEAVING``,
       and SW words before L are still merged.
   * - 2
     - block
     - waits until every SW word before L is merged, no open gate holds an
       SW positron, no SW increment is in flight and no bank operation is
       requested or running
   * - 3
     - block
     - sets isolation, one cycle later closes the SW clock gate, one cycle
       later asserts the SW reset. The state is ``OFF``.
   * - 4
     - ring, board
     - ``STATUS`` bits 10:8 read 0, then the board may remove ``VDD_SW``

.. list-table:: Switch-on and rejoin
   :header-rows: 1
   :widths: 8 20 72

   * - step
     - by
     - action
   * - 1
     - board
     - applies ``VDD_SW`` and lets it settle
   * - 2
     - ring
     - ``SW_ON``, from state ``OFF``. The state is ``WAKING``.
   * - 3
     - block
     - opens the SW clock gate, releases the SW reset through its
       synchronizer on the running clock, clears banks 9 to 16 (512 cycles)
       with isolation still set. Landings 9 to 16 accept and drop every word.
   * - 4
     - block
     - releases isolation. Ports 9 to 16 become ready and the drain
       begins (state ``DRAIN``).
   * - 5
     - ring
     - ``SW_REJOIN`` with time R, at least 16 core cycles after the drain
       began. SW words at or after R are merged (state ``ON``).

The block cannot see ``VDD_SW``. The board must have it at its level before
the ring writes ``SW_ON``, and must keep it until the ring has read
``OFF``. The chip must bring ``VDD_SW`` from its own pad or bump to the four
east taps on a net of its own, never joined to ``VDD``.

Gate-level runs on the final netlist forced every PD_SW net unknown while
``VDD_SW`` was off. One turned it off twice for at least 5 us with a gate
open across the first. The other kept it off for 8,587,751 units across the
timestamp wrap, with detectors 9 to 16 holding valid throughout and hits on
the muon port and detectors 1 to 8 while off, during the SW-only clear and
around the rejoin. No output went unknown, the readout of 8,208 words
matched the reference model bin by bin, and banks 9 to 16 held no unknown
word (acceptance runs on release 1.3's final netlist, own_13, ``gatesim-swoff``). The
long off period lasted only 19,954 cycles (160 us), because each always-on
port sent a marker every 4,096 units.

Register ring and memory test
-----------------------------

The block is one 40-bit section of the daisy-chained register ring. Each
rising edge of ``ring_clk`` with ``ring_latch`` low shifts the section by
one bit, ``ring_sdi`` into bit 0 and bit 39 out on ``ring_sdo``, which comes
straight from a flop. An edge with ``ring_latch`` high executes the frame
in the section, and two latches must lie at least 40 ring cycles apart. The
chip places the section in its ring between its neighbours, with the
budgets above. The frame, the registers and the commands are in the
interface specification under Register ring. ``ID`` (address 0x00) reads
``0x4D45_5601``.

The macros' own BIST ports are tied inactive inside the block and are not
brought out. The memory test is ``mev_mbist``, a March C- over the
functional ports of all present banks at once, started and read through
the ring.

- Write ``MBIST`` (address 0x14). The request waits until no run is
  active, no gate is open and no increment is in flight (interface
  specification, Readout and clears).
- Poll ``STATUS`` until bit 12 (done) is set, at most 6,000 core cycles
  (48 us at 125 MHz) after the start. Bit 13 is set when all tested banks
  passed. The test takes 5,120 operation cycles, and each bank sees one
  operation a cycle, a read or a write, never both (interface
  specification, Memory test).
- Read ``MBIST_RESULT`` (address 0x21). Bits 31:16 give the tested banks
  and bits 15:0 the failing ones, bit 0 for bank 1.

Banks 9 to 16 are tested only while the SW state is ``ON``. The test leaves
every tested bank at zero. On release 1.3's final netlist it tested sixteen
banks and found none failing, with the bank operations in 5,120 cycles, no
bank read and written in one cycle, and done shown in ``STATUS`` 5,180
cycles after the ring's ``MBIST`` write (own_13, ``gatesim-mbist``).
Release 1.0's test read and wrote every bank at one edge and took about
3,085 cycles (design review, T1); its power over the test is given under
Supplies and taps.

Scan and test mode
------------------

All 6,072 flops are scan flops, stitched by flow/scan.tcl after global
placement into 16 chains. Chains never mix clocks or power domains, and
the SW chains leave PD_SW through clamps like every other SW output.

.. list-table:: Chains (release 1.3's final netlist, own_13)
   :header-rows: 1
   :widths: 18 20 16 22 24

   * - ports
     - clock
     - domain
     - flops a chain
     - scan output
   * - ``scan_in`` and ``scan_out`` 0 to 8
     - ``core_clk``
     - PD_AO
     - 400 to 401
     - direct
   * - ``scan_in`` and ``scan_out`` 9
     - ``ring_clk``
     - PD_AO
     - 116
     - direct
   * - ``scan_in`` and ``scan_out`` 10 to 15
     - ``core_clk`` after the SW gate
     - PD_SW
     - 391 to 392
     - through an AND clamp

``scan_shift`` is defined with ``VDD_SW`` on, ``scan_en`` and ``test_mode``
high, both clocks at 40 ns, both resets held high, and 16 ns budgets on
every port each way (constraints/negombo_mev_scan_shift.sdc). While
``test_mode`` is high, the SW clock gate is open, isolation and the SW reset
are released, and every reset synchronizer follows its pin, so that shifting
through the control flops never clamps a chain or resets a domain. In
functional modes each scan port is timed with the budgets of its chain's
clock (3.2 and 3.6 ns for the core chains, 16 ns for the ring chain).

A shift of all 16 chains on release 1.3's final netlist from random flop
values, 1,203 shifts with the nine control flops toggled at least 397 times
by the pattern, read every bit back with none wrong or unknown (own_13,
``gatesim-scan``). Release 1.0 had 6,076 flops, 4 more in the always-on
core chains (401 to 402 a chain).

Note that only shift is constrained. No capture mode with ``test_mode``
high has been timed, no ATPG patterns were generated and no fault coverage
is known. Sign-off compared the netlists for equivalence with ``scan_en`` and
``test_mode`` at 0, which leaves the scan outputs uncompared.

What the chip must add
----------------------

- Metal fill and density. The block's GDS holds filler cells and no metal,
  Activ or GatPoly fill, and the kit's density deck was not run on it. The
  chip adds fill over the block to that deck's rules, among them 35 to 60%
  global on Metal1 to Metal5 (M1.j, Mn.j and their upper bounds), 25 to 75%
  in any 800 x 800 um window on Metal1 to Metal5 (MFil.h, MFil.k), 25 to 70%
  global on TopMetal1 and TopMetal2 (TM1.c, TM2.c), 35 to 55% global on Activ
  (AFil.g), 15% on GatPoly (GFil.g), and the slit rule for metal plates over
  35 x 35 um (Slt.i). We have not looked at whether fill may be placed
  over the SRAMs.
- TopMetal2 spacing. Fill and chip wires on TopMetal2 must keep 5 um from
  each 30 um tap where they run beside it for over 50 um (the kit's
  TM2.bR). Our check found no such pair in the block's own layout, without
  fill (own_13, ``layout-tm2``).
- TopMetal2 at the taps only. The block uses Metal1 to TopMetal1 for signals
  and TopMetal2 only for its 16 taps. The chip connects its supplies there,
  and the block leaves TopMetal2 free over the rest of its area.
- The kit's extra rules. The block's sign-off runs the kit's main DRC
  rules and leaves out its extra rule set, which the sign-off configuration
  allows for a block of over 10,000 cells. The extra rules also ran on the
  block's GDS in DRC runs of sign-off with them switched on
  (signoff/negombo_mev_extra.toml). On release 1.1's GDS every part ended
  without a marker but the latch-up part with LU.c and LU.c1, which had not
  ended after 4 h 35 min (extra_12, and extra_11 before it, which stopped
  after 3 h 12 min). On release 1.2's GDS every part ended without a
  marker, the front-end part after 10,442 s, but the LU.c and LU.c1 part,
  which had not ended after 4 h 20 min (extra_14). On release 1.3's GDS
  every part ended without a marker, the front-end part after 2 h 13 min,
  but the LU.c and LU.c1 part, which had run as long without ending when
  these notes were written (extra_15b). The block has therefore not passed
  the extra rules. The chip's DRC
  must run them on the whole die, with the fill and the chip's own wiring
  in place.
- The supplies to the taps as described above, with ``VDD_SW`` on a net of
  its own from the board's second regulator.
- The block's SRAMs are the kit's macros and are black boxes in sign-off's
  DRC and LVS.

Open items at hand-off
----------------------

Sign-off passes on release 1.3's database (signoff_19, and the release
run release_5). As on the earlier releases, the release run notes that the
kit's extra rules were not run, as for any release of over 10,000 cells,
and that density was not checked. The extra rules ran on their own (What
the chip must add).

All eleven of our own checks pass on release 1.3's database (own_13), and
signoff/pending is empty. The whole drop of each rail and of each grid
segment is within its limit. What the block leaves to the chip is listed
under What the chip must add: metal fill and the kit's density rules, not
built and not run here, and the kit's extra rules on the whole die.

Setup is met with +0.106 ns in ``func`` and +0.144 ns in ``func_swoff`` at
the slow corner, +1.82 ns at typical, +2.52 ns at fast and +17.30 ns in
``scan_shift``. Hold is met with +0.077 ns at the fast corner (``func`` and
``scan_shift``), +0.081 ns in ``func_swoff``, +0.17 ns at typical and +0.32
ns at slow (signoff_19). Routing, parasitics, DRC, LVS, antennas, the
electrical limits, the clocks and the IR drop of every rail pass
(signoff_19), and the clock-tree pins stay at or under 0.133 ns of slew
(own_13, ``layout-slew``). The kit's antenna deck made stricter gives 12
markers at 2 gate places, none over the ratio that the check lets stand,
1.1 times the rule (worst 200.0 against a rule of 200, own_13,
``layout-antenna-strict``). Utilization is 53.4% (own_13,
``layout-util``).
Release 1.3's database was built by ``make`` from an empty build folder at
commit 62f6937 (make_17). The commits from there to the release commit
change only the benches, the reference model and its cases, doc/ and
runs/, so the build's files are the release commit's. No second ``make``
from an empty folder has been run for release 1.3.

Not measured again on release 1.3, and given above as release 1.2's: the
SRAM clock offset at the fast corner (paths_14) and the trace of the
``VDD_SW`` vias and rails (trace_1). The SRAM clock offset at the slow
corner (paths_17) comes from a session of ours and is an estimate.
