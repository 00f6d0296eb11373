Closure of the third layout
===========================

The second layout (runs/route_second.rst) signed off OPEN: setup -2.09 ns in
func at the slow corner over 145 endpoints, hold -0.011 ns at the fast corner,
56 pins over the slew limit, 17 over the load limit, 61 antenna nets, one
TopMetal1 spacing place, and clock-tree pins at up to 0.21 ns against the
SDC's 0.15 ns (signoff_5, own_2). Placement had read -0.13 ns and the clock
tree -0.23 ns, so the loss came in routing. This record takes each class of
miss to its cause and follows the third layout that the changes built.
Flow runs are on four threads, eight for the router. Figures from the flow's
own sessions are estimates unless a line names a sign-off run.

Estimates against sign-off
--------------------------

We took the 20 worst sign-off paths of signoff_5 and timed each with every
parasitic source the flow had: the placement and global-route estimates of
route_2's databases, the flow's own extraction of eco_2, and sign-off's
SPEF, matched by endpoint pin. Timing sign-off's own database and SPEF in a
session of our own gave back its figures exactly (-2.0904 ns, -43.795 ns
over 145 endpoints), so the comparison starts from the same numbers.

Two faults came out of it.

The flow's extraction of eco_2 read -2.99 ns where sign-off read -2.09 ns on
the same wires. Net by net, over all 39,955 nets, the two SPEFs had the same
resistance and the same split into ground and coupling capacitance, but every
capacitance in the flow's slow file was 1.1364 times sign-off's. adjust_rc
scales by its new factor over the one that it was last given in the session,
so the ECO's second extraction (slow 1.12 after fast 0.88) came out at 1.273,
and every fast file at 0.786. With its capacitance unit set to 1.12 the
flow's file gives sign-off's worst and total slack to the last digit.
Commit f370888 extracts once and writes each corner's file by its
capacitance unit, as sign-off does.

The estimates were optimistic on the long wires. The platform's layer values
took Metal5 at 0.086 fF/um and left TopMetal1 to the LEF (0.111 fF/um, no
coupling), where a least-squares fit of 19,300 routed nets of sign-off's
extraction gives 0.216 and 0.158 fF/um at the slow corner; the resistance of
Metal2 to Metal5 was 1.4 to 5.8 times too high. Routed wires ran 1.02 times
their Steiner length at the median and 1.21 times at the 90th percentile.

.. list-table:: The 20 worst sign-off endpoints of eco_2 (func, slow): worst slack, and mean gap to sign-off
   :header-rows: 1

   * - database and parasitics
     - worst (ns)
     - mean gap (ns)
   * - clock database of route_2, placement estimate
     - -0.23
     - 1.95
   * - global route of route_2, platform values
     - -0.94
     - 1.48
   * - eco_2, global-route estimate, platform values
     - -1.09
     - 1.10
   * - eco_2, global-route estimate, fitted values
     - -1.51
     - 0.32
   * - eco_2, placement estimate, fitted values
     - -1.87
     - -0.04
   * - eco_2, flow extraction as written (slow file at 1.273)
     - -2.99
     - -0.69
   * - sign-off (signoff_5)
     - -2.09
     - 0

The databases before the ECO hold another netlist, so their rows are matched
by endpoint pin and show the state that the ECO started from.

Commit f370888 takes the fitted values for every stage, scaled to the fast
corner by 0.88/1.12, and starts the router only from a global route repaired
with 0.5 ns of setup margin, which covers the remaining optimism at the 90th
percentile.

Path budget
-----------

.. list-table:: The 20 worst sign-off paths of eco_2 by group (func, slow, signoff_5)
   :header-rows: 1

   * - group
     - paths
     - slack (ns)
     - ends apart (um)
     - path span (um)
     - delay of wire load (ns)
   * - event unit ``inc_bin`` to SW ``request_read`` and ``request_address``
     - 9
     - -2.09 to -0.65
     - 599 to 1,852
     - 1,535 to 2,824
     - 5.9 to 7.1
   * - readout ``rd_sel`` to AO ``rd_data``
     - 3
     - -1.90 to -0.57
     - 44 to 240
     - 2,252 to 2,858
     - 5.7 to 6.9
   * - accumulator ``forward_oldest`` to ``write_data``
     - 4
     - -0.54 to -0.45
     - 165 to 180
     - 975 to 981
     - 3.4
   * - register driving ``sw_iso_n`` to SW ``out_word``
     - 4
     - -0.52 to -0.51
     - 420 to 549
     - 1,997 to 2,076
     - 2.7

Cells take 7.3 to 8.8 ns of the 7.5 to 9.1 ns of data delay, and net arcs 0.05
to 0.47 ns. Timed without wires, the same paths take 1.5 to 4.8 ns; the
wires' capacitance on x1 and x2 drivers adds 2.7 to 7.1 ns. Resistance hardly
counts: capacitance-only timing is within 0.2 ns of full RC on all 145
endpoints. The worst nets are buf_1 and x1 gates driving 190 to 400 fF over
0.86 to 1.87 mm, mostly Metal5 and TopMetal1, at slews of 1.0 to 3.1 ns
(``net18599``: a buf_1 into 392 fF over 1,744 um, 1,135 on Metal5 and 526 on
TopMetal1). Logic depth is not the cause.

A buffered wire at the slow corner, timed in OpenSTA as a chain of equal
buffers with the fitted values:

.. list-table:: Delay of a buffered wire (ps/mm, slow corner, estimate)
   :header-rows: 1

   * - layer and repeater spacing
     - buf_4
     - buf_8
     - buf_16
   * - Metal5, every 1 mm
     - 514
     - 334
     - 264
   * - TopMetal1, every 1 mm
     - 406
     - 264
     - 185

Charged at 1.21 times its span at 334 ps/mm, every one of the 20 paths keeps
1.3 to 4.7 ns of slack, so none needs a register stage, and the RTL stays as
frozen at 80698ef. An unbuffered x1 gate reaches 2.5 ns of slew after 640 to
1,260 um of Metal5 and a buf_1 after 1,822 um. The flow therefore repairs
slews to 1.0 ns and buffers every wire over 800 um (after which a buf_1 ends
at 1.1 ns and a buf_4 at 0.3 ns). A trial of that repair on eco_2 with the
fitted placement values went from -1.87 to -0.16 ns, unlegalized and
unrouted.

Repair at global route
----------------------

route_2 started the router from -0.94 ns at global route, and nothing was
repaired on global-route parasitics. The route stage now repairs, on the
global routes with the fitted values: tree buffers over 0.10 ns of slew,
the electrical limits (slews to 1.0 ns, wires over 800 um buffered), setup
with 0.5 ns of margin in two rounds, and hold with 0.1 ns of margin with the
scan enable and test mode free, so that the shift paths are repaired too.
The resizer routes each net that it changes again, and the nets of every cell
that legalization moves are routed again by the incremental global route.
On the trial run flowC (clock tree of commit f370888 without the later tree
changes):

.. code-block:: text

   route before: worst slack max -0.24, worst slack min -0.17, tns max -0.49
   [INFO RSZ-0038] Inserted 190 buffers in 209 nets.
   [INFO RSZ-0032] Inserted 383 hold buffers.
   route after: worst slack max 0.07, worst slack min 0.06, tns max 0.00
   route extracted: worst slack max 0.18, worst slack min -0.04, tns max 0.00

The router reached no marker, and after routing the flow's extraction (as
sign-off scales it) read +0.18 ns of setup, with no slew or load over its
limit. The estimate at global route was now 0.11 ns pessimistic, against 2.6
ns optimistic on route_2 (-0.94 ns at global route, -3.56 ns at signoff_3).

Between its two setup rounds the stage removes runs of four or more
rebuffer cells. On make_3 that took 17 cells and cost nothing. The first
run after the wider ``VSS`` straps (make_5a, commit a0d2261, stopped at
detailed routing) removed 99, and the second round, which may not buffer,
ended at -0.63 ns where the first had reached -0.18 ns, all on the bin
division's remainder loop (``cfg_bin_width`` to ``loop_remainder``, 38 cells
and 0.36 ns of clock skew against it):

.. code-block:: text

   final |  0 | 188 | 267 | 0 | 102 | +0.1% | -0.182 | -833.9 | -0.9 | 40 | u_event.loop_remainder_sg13g2_dfrbpq_1_Q_4/D
   repair: 99 chained rebuffer cells removed
   final |  0 |   5 | 267 | 0 |  26 | +0.0% | -0.628 | -839.7 | -6.7 | 36 | u_event.loop_remainder_sg13g2_dfrbpq_1_Q_5/D
   route_global_timing: worst slack max -0.60, worst slack min 0.10, tns max -6.25

Commit c239d7a gives a third round, with buffering, when the worst slack
after the second is more than 0.02 ns below the first's; the ECO does the
same.

Incremental ECO
---------------

The pending rows of the second layout said that the router could not run
again on its own wires (DRT-1010), so the ECO destroyed every wire and routed
the block again from a new global route. That did not hold in general: in a
new session on eco_2's final routed database (drt_test), an incremental
global route and the router ran without DRT-1010, found two markers in their
first round and none in the second. The cause of the earlier stop was not
found again. The ECO now repairs against the route stage's extraction,
destroys the wires of the nets whose pins changed or moved, routes those
nets globally and then in detail, and repeats antenna repair with the router
in the same session. On flowC:

.. code-block:: text

   eco_before: worst slack max 0.18, worst slack min -0.04, tns max 0.00
   eco: 85 cells more, 327 nets routed again
   [INFO DRT-0199]   Number of violations = 1973.
   [INFO DRT-0199]   Number of violations = 0.
   antenna: 5 nets over the ratio, round 1 of repair on routed wires
   antenna: 0 nets over the ratio after routing

That trial ECO also split an upper core_clk net at 0.130 ns of slew, which
moved half the registers' clock: hold read -0.09 ns after it and sign-off
(signoff_7t on flowC) failed hold at -0.086 ns and port skew at 0.599 ns. The
tree is now sized and never split after the tree stage (commit 53e0e6d).

Clock tree slew
---------------

own_2 read 0.21 ns at four tree pins of the second layout against the SDC's
0.15 ns. Reading the tree showed why: the builder put a repeater every 200 um
on its long branches, and the flow then moved every tree buffer to the centre
of its loads, so each repeater landed on its single load and the whole branch
hung on the buffer above. The repeaters are now spread evenly between a
branch's driver and its end, and the builder puts one every 100 um (commit
53e0e6d). Three ways of bringing the remaining nets under 0.15 ns were tried:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - run
   * - a buffer in series on each net over 0.10 ns, at the tree stage, global
       route and ECO
     - trunk arrivals spread by 0.86 ns instead of 0.43 ns; sign-off failed
       port skew (0.599 ns against 0.5) and hold (-0.086 ns)
     - flowC, signoff_7t
   * - repeaters every 100 um from the tree builder, buffers sized only
     - no tree net over 0.133 ns at the placement estimate; at the route
       stage's extraction eleven nets over 0.15 ns behind buf_16, up to
       0.320 ns (``clknet_4_6_1_core_clk``)
     - flowD, make_3
   * - the buf_16 driver of each such net cloned onto the same input net,
       each copy driving half of the sinks, in the ECO
     - the cloned nets came out at up to 0.341 ns after routing, and hold at
       -0.04 ns; not kept
     - eco_clone

The nets left were the SW tree's lowest H-tree level, which drives four or
five leaf buffers over 550 to 700 um, and two upper core_clk arms. The
global-route estimate read them at up to 0.27 ns.

The routed wires of make_4's final database give the cause. Every net over
the limit joins two channels across a bank row, and none crosses the banks:
``clknet_2_3_1_sw_clk`` joins (2719, 1034) to (2747, 1541) um with 511 um of
Metal4 and 785 um of Metal5, out to the die's east edge and back, and
``clknet_6_24_0_sw_clk`` reaches its two far loads through the 20 um gap
between the bank columns (504 um of Metal4, 353 of Metal3, 296 of Metal5).
Their drivers' own slew is 0.09 to 0.14 ns; the wire takes the rest. Over a
bank only Metal5 and TopMetal1 are free. The global router's grid
(``route_global`` of make_4) shows why it goes round: over a bank Metal2 and
Metal4 stand at 15 of 15 tracks used (the macro's blockage) and TopMetal1 at
1 of 3 or 4, so a vertical edge there keeps 3 tracks free against about 20
in a channel (21 at (2720, 1030) um: 4 on Metal2, 14 on Metal4, 3 on
TopMetal1), and the router's cost for so little room outweighs 800 um of
detour. TopMetal1 over one bank (686 um wide) held 60 nets at the middle of
the row, one for each free gcell column.

.. list-table:: Tree nets across the bank rows, judged at global route (slow corner, estimate) and after routing
   :header-rows: 1

   * - run
     - change, from make_4's tree database
     - tree pins over 0.15 ns, worst
   * - gr_layers_1
     - none (the flow's global route)
     - 15, 0.270 ns
   * - gr_layers_1
     - tree nets above the leaves held to Metal5 and TopMetal1
       (``set_routing_layers -clock``)
     - 22, 0.245 ns; the router still went round on Metal3 and Metal4
   * - gr_gaps_1
     - Metal2 and Metal4 blocked in the column gaps and edge strips beside the
       banks
     - 14, 0.678 ns (longer detours)
   * - gr_reroute_1
     - tree nets routed again after all other nets
     - 15, 0.270 ns (the same routes)
   * - slew_route_3
     - none: ``make layout-slew`` on make_4's routed database (route stage)
     - 13 at the slow corner, 0.294 ns
   * - guide_1
     - guides straight over the banks for the 31 tree nets that cross a bank
       row, then the route stage's detailed routing
     - none; 0.130 ns at the slow corner and 0.092 ns at the fast one, in all
       three modes

Commit 37532bc gives each tree net that crosses a bank row guides of its own
before detailed routing, in the route stage and in the ECO: up from the
driver, straight over the banks on TopMetal1, and along the load's channel on
Metal5, three gcells wide so that the router finds tracks beside the straps.
guide_1 routed clean (no marker after 21 iterations, no antenna net after
three rounds of repair). At its route stage the flow's extraction read setup
-0.10 ns (TNS -0.20 ns) against -0.04 ns (TNS -0.04 ns) on make_4, and hold
+0.09 ns against +0.01 ns, since the tree's arrivals moved; the ECO repairs
setup with 0.1 ns of margin. The closing run below judges it after the ECO.

Antennas
--------

Every SRAM input that logic drives (832 pins) and every gate that an SRAM
drives (512) gets a diode before global routing, since the SRAM's abstract
carries no antenna areas. After detailed routing, antenna repair and the
router run again in the same session until check_antennas reads none: on
make_3, 32 nets after the first routing, 2 after the first round and none
after the second. The ECO repeats it for the nets that it routes again.

Hold
----

Hold is repaired at global route with 0.1 ns of margin and in the ECO with 0.1
ns, both at the fast corner with the scan enable and test mode free, so the
shift paths of scan_shift are repaired with the functional ones. The second
layout's -0.011 ns came from four paths that the ECO repaired with 0.05 ns of
margin against the wrongly scaled fast extraction (0.786 instead of 0.88).

TopMetal1 spacing
-----------------

The two TopMetal1 markers of signoff_5 at (725.7, 1069.7) um were not left by
the router's own check on eco_2. In a new session on the same database
(drt_test), the router's first round found two markers and its second round
removed them, so the router's first run had left them unreported. The third
layout's routing ends every router run with a second round on its own wires
(antenna repair), and sign-off's routing and drc checks find no marker on it (signoff_8).

Partly extracted tie net
------------------------

signoff_7 on make_3 failed sign-off's parasitics check on one net,
``tie_net_1419``: the router had joined ``A_BIST_REN`` of
``u_octet_ao.g_acc[6]``'s SRAM to the tie cell's other SRAM pins through the
SRAM's own pin shapes, which extraction does not count as conductors, so the
pin had no resistance to its driver.

.. code-block:: text

   Found 1 partially unannotated drivers.
    tie_1419/L_LO
     u_octet_ao.g_acc\[6\].u_acc.u_ram.u_sram/A_BIST_REN

The ECO now reads the annotation of its own extraction, gives each such SRAM
pin a tie cell of its own beside it, routes both nets again and extracts
again (commit 90a26c5). On make_4 it found the same pin, and the nets
extracted whole after it.

IR split by segment
-------------------

own_4 found the taps and TopMetal1 of ``VSS`` at 4.38 mV against their
4.32 mV share at 1.25 times the clear window's load, at (1605, 45) um in the
south channel. ``VSS`` returns the current of both supplies (126.6 mA
against 71.9 mA on ``VDD``), its nearest taps stand 445 to 565 um north of
the south channel (west at y 490, east at y 611), and ``VDD`` has two east
taps inside that channel. At the worst node TopMetal1 took 1.93 mV and the
TopVia2 array 0.17 mV. Commit e49a87d makes the ``VSS`` straps on TopMetal1
14 um wide, 1.4 times those of ``VDD`` and ``VDD_SW``, centred where the
10 um straps stood; Metal5, the taps and their count are unchanged.

To judge it before a full run, ir_seg_vss14 took make_4's final database,
removed the supply wiring and the taps, built the grid again with the flow's
grid stage, and solved it with own_4's load. The same steps with the old
straps (ir_seg_old) gave back own_4's figures to the digit, so the method
holds. The figures are estimates, since the grid was built around wires
routed for the old one.

.. list-table:: Largest part of each segment of VSS at 1.25 times the load (mV)
   :header-rows: 1

   * - segment
     - share
     - ir_seg_old (10 um)
     - ir_seg_vss14 (14 um)
   * - taps and TopMetal1
     - 4.32
     - 4.38
     - 3.48
   * - Metal5
     - 15.12
     - 5.49
     - 5.36
   * - vias and rails
     - 2.16
     - 1.63
     - 1.54
   * - worst cell pin
     - 21.60
     - 6.53
     - 6.35

``VDD`` and ``VDD_SW`` kept 5.84 and 3.90 mV. The closing run below judges
the grid on its own layout.

Accumulators at their banks
---------------------------

The review asked that each accumulator be held at its own bank's pin edge,
since place_c had found SW accumulators spread over two channels. On make_4's
final database the 152 named cells of each accumulator (its registers and
the cells that keep its name) lie at a median of 30 to 42 um from their
bank's pin edge, and one cell of each of seven accumulators lies more than
130 um from it. The placer holds them at their banks on this floorplan, so
no guide was added; the flow has none. On the released database (acc_2)
the medians are 28 to 42 um, and one cell in each of eight accumulators
lies more than 130 um from its edge. A later script (acc_3b), which
measures from each cell's centre to the nearest point of its bank's pin
edge, reads medians of 32 to 52 um on the same database, and the MBIST
fail flags of 12 accumulators beyond 130 um; on release 1.2's database it
reads 32 to 51 um (acc_3). The two scripts' figures are not comparable
with each other.

Closing run
-----------

make_5b is ``make`` from an empty build folder at commit c239d7a. Its ECO
stopped at GRT-0703 (Repair at global route, above), and make_5c is
``make`` at commit 6794fd6 in the same folder, which reran the ECO, final
and picture stages alone. make_5a2, in another folder that had begun at
a0d2261, wrote the same routed database byte for byte at c239d7a, so the
flow repeats at four threads and eight for the router. signoff_10 is
``make signoff SIGNOFF_ARGS=--record`` on make_5c's database at 6794fd6, and
signoff_11 is ``make signoff`` on the same database at the release commit
68f1ac0, which holds the recorded figures. make_6, one ``make`` from an
empty folder at 68f1ac0 (61 minutes), wrote the same route, ECO and final
databases, DEF and netlists byte for byte, and a GDS that differs from
make_5c's only in the dates of its BGNLIB record and its 256 BGNSTR records.

The ECO rerouted 308 nets and added 81 cells; the flow's extraction read
+0.04 ns of setup and +0.10 ns of hold after it, and sign-off +0.041 and
+0.052 ns. Before the ECO the tree nets across the bank rows had been routed
on their straight guides (34 nets), and ``make layout-slew`` read 0.112 ns
on the route stage's database and 0.111 ns on the final one.

.. list-table:: Third layout (signoff_8, own_4) against the fourth (signoff_11, own_6)
   :header-rows: 1

   * - figure
     - third layout
     - fourth layout
   * - sign-off verdict
     - SIGNOFF PASS (28 checks)
     - SIGNOFF PASS (28 checks)
   * - own checks
     - 9 of 11 pass
     - 11 of 11 pass
   * - setup, func, slow (ns)
     - +0.102
     - +0.041
   * - setup, func_swoff, slow (ns)
     - +0.242
     - +0.041
   * - hold, fast (ns)
     - +0.093
     - +0.052
   * - clock-tree pin slew, slow (own check)
     - 0.287 ns at 14 pins over 0.15 ns
     - 0.111 ns, no pin over
   * - clock-tree pin slew, fast (own check)
     - 0.244 ns at 6 pins
     - 0.067 ns
   * - IR at 1.25 times the load, VSS taps and TopMetal1 (share 4.32 mV)
     - 4.38 mV
     - 3.64 mV
   * - IR at 1.25 times the load, worst pin of VDD, VDD_SW, VSS (mV)
     - 5.84, 3.90, 6.53
     - 5.78, 3.88, 6.78
   * - antenna nets (sign-off), strict deck markers
     - 0, 0
     - 0, 0
   * - routing and DRC markers
     - 0 and 0
     - 0 and 0
   * - cell area
     - 772,252 um2
     - 772,662 um2
   * - power in the clear window
     - 109.4 mW
     - 109.3 mW
   * - wire length
     - 3.37 m
     - 3.40 m

The worst VSS pin rose from 6.53 to 6.78 mV, at ``fanout17411`` (1687, 567)
um, while the segment over its share fell below it. The vias and rails of
``VSS`` now take up to 2.01 mV, at the SW clock gate's buffer
``clk_sw_buf_0``: 93% of their 2.16 mV share, the nearest of any segment to
its limit.
Setup at the slow corner is 0.06 ns less than on the third layout: the
worst path is the bin division's remainder loop, whose launch register
(``cfg_bin_width``) is clocked 0.36 ns after its capture registers at global
route. Left open: the density and extra rules of the kit, and a placement
guide for the accumulators (measured, acc_1 and acc_2). Not run: the typical
corner in the flow's own repair (sign-off judges it, and it passed).
