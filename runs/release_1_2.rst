Release 1.2
===========

Release 1.2 has release 1.1's RTL, constraints and testbench, and a new
layout. It closes the item that 1.1 left open in its sign-off, the ``VSS``
vias and rails beside the SW clock root buffer, which were over their share
of the IR split. The fix moves the switched grid's ``VSS`` straps, which
changes the grid, so the block went through the flow again from an empty
build folder (make_14). Three flow defects came to light on the way and
are fixed: the ECO could leave a path worse than it found it, the router
could leave a spacing violation that its own count missed, and both grids
stacked vias on one rail at the fence's north edge. This note gives the
cause and fix of each, the layout, and 1.1 against 1.2.

The switched grid's VSS straps
------------------------------

flow/pdn.tcl places each grid's ``VSS`` straps on TopMetal1 half a pitch
from its supply straps. For the switched grid the offset was not taken
modulo the 100 um pitch, so its first ``VSS`` strap stood 135 um inside the
fence's west edge, and every ``VSS`` rail of the fence's first 135 um ran
east to it from the SW clock's root buffers (runs/release_1_1.rst, IR
drop). With the modulo the first strap stands at x = 1707.7 um, in line
with the core grid's strap north and south of the fence, and the segment
reads well inside its share (table below).

With both grids' ``VSS`` straps now on one line, the switched grid also
stacked a half-height via array on the shared ``VSS`` rail at the fence's
north edge, 0.11 um from the core grid's array. The two merged into cuts of
0.19 x 0.30 um, which broke V1.a to V4.a at 34 cuts each (signoff_15p, a
sign-off run of the timing, layout and DRC checks on make_11). The grid script already removed such arrays at the fence's south
edge; it now does so at both edges (64 arrays on make_14).

The ECO in rounds
-----------------

On make_10, the first layout with the new straps, the ECO took the worst
setup slack from -0.06 ns after routing to -0.33 ns (flow's extraction).
The two worst paths end at MBIST fail flops of the SW octet and run twice
across the fence on long, buffered nets. Electrical repair had put x1
buffers on two of those nets (for wires over 800 um), and repair judged the
new nets by their estimates, before legalization and routing made them
longer. One round against the routing stage's extraction cannot see that.

The ECO now runs in rounds, each in an OpenROAD session of its own
(flow/eco.tcl, flow/eco_round.tcl), since extraction drops the wires'
patches from the database in memory. A further round repairs against the
last round's own extraction. It runs while the worst setup or hold slack is
under 0.05 ns, for at most three rounds, and the round with the best worst
slack is the result. Later rounds size cells and swap pins only: buffer
removal in a second round estimates the changed net from the session's
guides, and on make_14 it stopped with RSZ-0074 on a net whose guides looked
whole, and crashed when the guides were left out (eco_r2test). make_11
ran the rounds of commit fd91930, in which later rounds could still buffer.

Each round also ends with the router's checker run over the whole block
(30 s). On make_11 the router had ended its third round with no violation
in its own count, but the checker, and sign-off, found a TopMetal1 spacing
between two nets that the round had routed again. Their wires are now
routed again, at most three times, and a marker that is left stops the
flow (check_1: one reroute cleared it).

.. list-table:: The ECO on two layouts (flow's extraction, slow and fast corners)
   :header-rows: 1

   * - layout
     - routed setup / hold (ns)
     - round 1
     - round 2
     - round 3
   * - make_11 (make_10's routed database)
     - -0.06 / +0.08
     - -0.33 / +0.10
     - +0.04 / +0.10
     - +0.12 / +0.10
   * - make_14
     - -0.10 / +0.09
     - -0.59 / +0.10
     - +0.09 / +0.10
     - not needed

The layout
----------

make_14 is ``make`` from an empty build folder at commit 73470c0 (four
threads, eight for the router). Its ECO stopped in the second round on
RSZ-0074 (above), at 73470c0 and again at d75fe64, and ``make`` at 70e3d1f
in the same folder ran the ECO and the final stage again (make_14b). The stages before the ECO have the same
inputs at both commits, and a stage runs again only when the content of
one of its inputs changes, so they were not run again. The release commit
04c8c53 adds the recorded figures and the empty pending list to 70e3d1f.

.. list-table:: Stages of make_14 and make_14b (flow's own figures, slow and fast corners)
   :header-rows: 1

   * - stage
     - worst setup (ns)
     - worst hold (ns)
   * - clock tree
     - -0.01
     - +0.05
   * - global route, after repair
     - +0.32
     - +0.10
   * - routed and extracted
     - -0.10
     - +0.09
   * - ECO round 1 (72 cells more, 243 nets routed again)
     - -0.59
     - +0.10
   * - ECO round 2 (12 cells sized up, 19 nets routed again)
     - +0.09
     - +0.10

Global routing had no overflow, the router ended without markers, and its
checker found none after either ECO round. Sign-off reads setup +0.092 ns
and hold +0.078 ns (signoff_16), within 0.02 ns of the flow's figures.

In the first round the worst paths again end at MBIST fail flops of the SW
octet (-0.59 ns at ``g_acc[7]``, -0.43 ns at ``g_acc[5]``). They start at
``u_readout.phase``, run into the fence and back out on long buffered
nets, and pass x1 buffers that the round's electrical repair put on those
nets (0.69 and 0.45 ns on the ``g_acc[5]`` path). The second round sized up
twelve cells, and ``g_acc[5]``'s fail flop is still the worst endpoint, at
+0.09 ns.

IR drop
-------

The IR figures are at 1.25 times the clear window (130.97 mW, signoff_16),
from ``layout-ir-segments`` (own_10), in mV: the total, then the largest
taps and TopMetal1, Metal5, and vias and rails. The share of each segment is that of the
design plan's split of the 21.6 mV limit.

.. list-table:: IR drop at 1.25 times the clear window (mV)
   :header-rows: 1

   * - rail
     - share
     - 1.1 (own_8)
     - 1.2 (own_10)
   * - VDD
     - 21.6 (4.32 / 15.12 / 2.16)
     - 6.08 (2.59 / 5.73 / 0.92)
     - 6.02 (2.60 / 5.72 / 0.83)
   * - VDD_SW
     - 21.6
     - 4.13 (1.43 / 3.67 / 0.81)
     - 4.79 (1.43 / 3.70 / 1.88)
   * - VSS
     - 21.6
     - 7.24 (3.48 / 5.97 / 2.42)
     - 6.56 (3.37 / 5.87 / 1.24)

Every segment is within its share. The ``VDD_SW`` vias and rails rose from
0.81 to 1.88 mV, 87% of their share, and are the segment with the least
margin in 1.2. Its worst node is at the SW clock's buffers by the fence's
west edge (``clk_sw_buf_0``), 1.54 mV of it on Metal1. The switched
grid's ``VDD_SW`` straps stand where they stood in 1.1. Run trace_1
(runs/ir_segments.rst) finds 1.38 mV of the 1.88 mV on one link of the
solver's mesh, where two abutting cells' pin fingers overlap by 0.01 um on
a continuous rail.

Release 1.1 against 1.2
-----------------------

.. list-table:: Sign-off of both releases (signoff_14 and signoff_16; slow corner for setup, fast for hold)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - synthesized cells
     - 33,814
     - 33,814
   * - logic cells
     - 30,957
     - 30,957
   * - placed cells (with tree, repair and antenna cells)
     - 43,284
     - 43,330
   * - cell area
     - 771,902 um2
     - 772,610 um2
   * - power, clear window
     - 131.1 mW
     - 130.97 mW
   * - power, memory test window
     - 124.38 mW (power_11m)
     - 124.29 mW (power_14m)
   * - setup, func
     - +0.183 ns
     - +0.092 ns
   * - setup, func_swoff
     - +0.222 ns
     - +0.419 ns
   * - setup, scan_shift
     - +17.44 ns
     - +17.24 ns
   * - hold, func
     - +0.072 ns
     - +0.078 ns
   * - hold, func_swoff
     - +0.087 ns
     - +0.104 ns
   * - hold, scan_shift
     - +0.072 ns
     - +0.078 ns
   * - wire length, vias
     - 3.394 m, 328,406
     - 3.389 m, 329,166
   * - IR drop VDD, VDD_SW, VSS at the clear window
     - 0.45%, 0.31%, 0.54%
     - 0.45%, 0.35%, 0.49%

Setup in ``func`` is 0.09 ns below 1.1's but 0.05 ns above release 1.0's
+0.041 ns. Every other setup and hold figure is at or above those of both
earlier releases, scan_shift setup aside (+17.24 ns against 17.44 and
18.03, far above its bar). The memory test stays below the clear,
so the clear window is still the load at which the IR limit is judged.

The kit's extra DRC rules
-------------------------

``signoff run signoff/negombo_mev_extra.toml --only drc`` ran again on
release 1.1's GDS (extra_12, from 19:53 on four jobs) and on release 1.2's
(extra_13, from 23:09). Sign-off splits the deck into parts, each in one
KLayout thread, flat. In both runs every part that ended found no marker:
the main parts (front end, back end, wells), the back-end part of the extra
rules (567 s on 1.2), three latch-up parts (813 to 1,416 s on 1.2) and, on
1.1's GDS, the front-end part (8,862 s). The latch-up part with LU.c and
LU.c1 had not ended on 1.1's GDS after 4 h 35 min. On 1.2's GDS the
front-end part and the LU.c part had run 1 h 10 min when this record was
written. The extra rules are therefore not passed on either release.

A second run on release 1.2's GDS (extra_14, from 01:24, four jobs, beside
make_16 and its sign-off) let the front-end part end: no marker, after
10,442 s. So on 1.2's GDS every part but the LU.c and LU.c1 part has ended
without a marker. That part had run 4 h 20 min without ending when this
record was written.

LU.c and LU.c1 grow each abutted tie's contacts by 6 um inside the active
area, in steps of 0.21 um, over the whole flat layout; we take that to be where
the time goes, but have not profiled it. We also ran the kit's whole extra deck (sg13g2_maximal.drc) by
hand in KLayout's deep mode on four threads, on 1.1's GDS (deck_1): no rule
had written its output after 4 h 04 min, and it was stopped to free memory.
On make_16's GDS we ran a copy of the kit's deck cut to its layer
derivations and the LU.c and LU.c1 rules, flat, in tiles of 400 um with 20
um borders on six threads (lu_1). It is no check of the project and was not
shown to fail on a bad input. It had written nothing after 75 min and held
33 GB, and was stopped so that extra_14 kept its memory.

Runs at the release commit
--------------------------

At 04c8c53, on make_14b's database: ``make signoff`` gives SIGNOFF PASS
with 29 checks, the record check among them (signoff_16), and all eleven
own checks pass (own_10). ``signoff run --release`` gives SIGNOFF PASS with
29 checks (release_3), with the notes that the kit's extra rules were not
run and density was not checked. ``make views`` builds every view and
views-check passes at all three corners (views_6). ``make
signoff-negative`` shows every own check failing on its bad input
(negative_3). The memory test's window reads 124.29 mW (power_14m). The
continuous-integration script passes 9 of 9 steps in a clean checkout with
an empty environment (ci_5). signoff_15, ``make signoff
SIGNOFF_ARGS=--record`` at 70e3d1f on the same database, gave SIGNOFF PASS
with 28 checks and wrote runs/signoff.csv, and its own checks (own_9) read
as own_10.

Rebuilt from an empty folder
----------------------------

make_16 is ``make`` from an empty build folder at commit 76496a4 (four
threads, eight for the router), from 01:24 to 02:43. The files that the
build reads are the same at 76496a4 as at the release commit 04c8c53: the
commits between them change only README.md, doc/ and runs/. Every stage's
own figures equal make_14's and make_14b's (global route +0.32 ns, routed
-0.10 ns, ECO round 1 -0.59 ns, round 2 +0.09 ns with hold +0.10 ns). The
final database, DEF and netlist are byte for byte make_14b's, and the GDS
differs only in the dates of its library and structure headers (one
BGNLIB and 254 BGNSTR records; every other of its 10,060,371 records is
equal).

On make_16's database, at 76496a4: ``make signoff`` gives SIGNOFF PASS
with 29 checks, the record check among them (signoff_17), with every
figure of signoff_16, and all eleven own checks pass (own_11). ``signoff
run --release`` gives SIGNOFF PASS (release_4). ``make views`` builds every
view and views-check passes at all three corners (views_7). ``make
signoff-negative`` shows every own check failing on its bad input
(negative_4). The lock check reads N/A in a clone; ``signoff lock`` in
the project's own checkout gives LOCK PASS.

Not done or open
----------------

- The kit's extra rules: the LU.c and LU.c1 part has not ended on either
  GDS (above).
- The ``VDD_SW`` vias and rails rose to 87% of their share. 1.38 mV of
  the 1.88 mV lie on one link of the solver's mesh across a continuous rail
  (trace_1, runs/ir_segments.rst); the grid was not solved again without
  such links.
- ECO round 1 still makes the MBIST fail paths worse before round 2 mends
  them. Its electrical repair buffers long nets with x1 cells, and we did
  not change that.
- The remainder loop keeps its split clock paths; it has +0.535 ns
  (paths_14), against +0.685 ns on 1.1 in the same kind of session.
- The accumulators are placed by the placer alone; on 1.2, 8 data
  registers of bank 2 of ``u_octet_ao`` lie 130 to 167 um from its pin
  edge (acc_3).
- ``ID`` still reads ``0x4D45_5601``.
