Release 1.1
===========

Release 1.1 fixes four faults that a reading of release 1.0's RTL against
the interface specification and the plan found, and that the testbench did
not exercise (doc/design_review.rst, T1 to T4). The RTL changed in three
units (``mev_mbist``, ``mev_event`` with one new port from the top, and
``mev_cdc``), the interface specification now states each outcome, and the
block went through the whole flow again from an empty build folder
(make_7). No target was eased. This note gives each fault's test on both
RTL versions, the layout work, and 1.0 against 1.1.

The faults and their tests
--------------------------

Each test below was run once on release 1.0's RTL (commit 68f1ac0 with the
1.1 testbench and bank model, run tests_10) and on 1.1's (tests_11, and the
sign-off runs). On 1.0 the bench stops at its first failure in a run, so a
run shows one line.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - fault
     - test
     - release 1.0
     - release 1.1
   * - T1
     - +test=mbist, +test=workload_mbist: no bank written and read at one
       edge during the test, ``STATUS`` running by the 5,120th cycle and
       done from the 6,019th after the request
     - fails: ``a bank was read and written at one edge 32704 times during
       the memory test`` (16 banks x 2,044 cycles)
     - passes
   * - T1
     - ``gatesim-mbist`` on the final netlist: no bank with a port A write
       and a port B read at one edge, done in the ``STATUS`` read latched
       6,000 cycles after the request
     - fails on 1.0's final netlist: ``a bank was read and written in one
       cycle: 2044 cycles, 32704 bank cycles, banks ffff``
     - passes: bank operations in 5,120 cycles, none overlapping, done
       shown 5,180 cycles after the request
   * - T2
     - +test=bank_ops: clear, readout and MBIST each latched at nine points
       against the start's word
     - fails: ``clear with the start word released -11 cycles after its
       latch: STATUS 0000000d, the request was dropped without CLEAR_LATE``
     - passes: runs, runs, runs, dropped, dropped, waits (four) for each
       command
   * - T3
     - +test=resets: core reset of 4, 7 and 12 cycles at each cycle from 3
       before to 24 after a ``GATE_LENGTH`` write's latch
     - fails: ``a write counts as taken from offset 6 with a 7-cycle reset,
       from 9 with 4``
     - passes: taken from offset 3 at every length
   * - T4
     - +test=resets, the same sweep over a ``MERGED_TIME`` read
     - fails: ``a read counts as taken from offset 5 with a 7-cycle reset,
       from 7 with 4``
     - passes: taken from offset 3 at every length
   * - T4
     - ``gatesim-reset``: reply data held from the core's reply to the
       ring's capture, on the RTL and the final netlist
     - fails on 1.0's RTL and final netlist at 8 of 84 points: ``reply data
       changed from 0000a290 to 00000000 72.0 ns after the reply, 105.4 ns
       before the ring captured them``
     - passes on both: 727 read replies held until captured

Coverage and mutants on 1.1 (function_5): lines 99.33%, branches 99.04%,
mutants 100% of 30 and 100% of 20 in control. Six hand-made mutants of the
changed lines (the MBIST read issued in the write cycle, the MBIST request
left out of the firing-cycle flag, the flag without ``bank_busy``, the
request synchronizer reset again, ``reply`` following the request alone,
and ``awake`` left out of the take) all fail the bench
(mutants_hand_1). The last one survived the first version of the tests,
since a write taken twice leaves the same value; a ``CLEAR`` latched during
a core reset now must be taken once, and a second take would set
``CMD_REFUSED``.

The accumulator proof is unchanged and passes in CI.

The layout
----------

Release 1.1 was built by ``make`` from an empty build folder at commit
7ad5d6b (make_7, four threads and eight for the router), not as an ECO on
1.0's database. The changed units' cells and the scan chains through them
would have had to be patched by hand, and equivalence of a patched netlist
proved, so a clean build was the shorter and safer path. The flow, the
constraints and the RTL are the same at the release commit dc3ca9b, and
``make`` there rebuilt nothing.

The final stage now sets the tree as built before it times, so its
first-look report times propagated clocks: make_7's reads setup +0.18 ns
and hold +0.10 ns, where release 1.0's read hold -0.58 ns with ideal clocks.

.. list-table:: Stages of make_7 (flow's own figures, slow and fast corners)
   :header-rows: 1

   * - stage
     - worst setup (ns)
     - worst hold (ns)
   * - clock tree
     - -0.04
     - +0.05
   * - global route, after repair
     - +0.32
     - +0.10
   * - routed and extracted
     - +0.21
     - +0.08
   * - ECO
     - +0.18
     - +0.10

Global routing had no overflow, the router ended without markers, and sign-off
finds no antenna net.

The remainder loop and the read select path
-------------------------------------------

In release 1.0 the worst setup path ran from ``cfg_bin_width`` to the bin
division's ``loop_remainder`` registers. Both groups sit in the event
unit's area, 100 to 300 um apart, where the two halves of the tree meet:
the tree builder put nine of the ten ``cfg_bin_width`` registers on the
north half and most of the loop's registers on the south half. The tree
depth is equal (19 buffers below the root on either path), and the leaf
nets are ordinary (8 sinks, 51 and 80 um). The clock paths share only the
trunk, so the 5% derate on about 2 ns of unshared tree costs the path 0.29
ns (0.43 ns of latency difference less 0.14 ns of pessimism credit). The
path from ``rd_sel`` to the SW octet's ``rd_data`` registers has the same
cause across the clock gate: the AO and SW trees share only the root
buffer (0.015 ns of credit).

We tried two changes in the tree stage on make_7's placement (make_8):
both groups of the loop on two new leaf buffers driven from the net that
feeds the leaf of most of the loop's registers, and the ``rd_data``
registers clocked up to 0.3 ns later. Each did what it was meant to do,
but the layout closed worse, so neither is in release 1.1.

.. list-table:: The two paths, slow corner, own session with the flow's extraction
   :header-rows: 1

   * - layout, stage
     - loop: launch, capture latency, credit (ns)
     - loop slack (ns)
     - read select slack (ns)
   * - 1.0, final
     - 3.702, 3.272, 0.139
     - +0.041
     - +0.083
   * - 1.1 (make_7), final
     - 3.696, 3.306, 0.141
     - +0.685
     - +0.299
   * - shared leaves (make_8), routed
     - 3.723, 3.355, 0.337
     - +0.653
     - +0.114

In make_7 the loop has margin without the change, since its data path came
out shorter. In make_8 the credit on the loop rose from 0.14 to 0.34 ns and
the read select path's skew fell from 0.32 to 0.13 ns, but the read select
path's data arrival came out 0.38 ns later, the routed layout closed at
+0.11 ns against make_7's +0.21 ns, and the ECO ended at -0.23 ns on an
MBIST fail flop of the SW octet. A run with the shared leaves alone
(make_9) was stopped in routing to free memory for sign-off.

The power window and the heaviest load
--------------------------------------

The workload's clear window was taken one ring frame early in release 1.0:
the bench took its request's latch from the last latch that it had seen,
which was the frame before. The window (26,413 to 29,869 ns) held 1,039 ns
before the clear began, and the recorded 109.3 mW counted that time. The
bench now takes the latch of the clear's own frame, and the window (28,053
to 31,509 ns) lies inside the clear.

.. list-table:: Power over the two windows (slow corner, func, extracted)
   :header-rows: 1

   * - window
     - release 1.0
     - release 1.1
   * - clear, as recorded
     - 109.3 mW (signoff_11, the early window)
     - 131.1 mW (signoff_13)
   * - clear, the window inside the clear
     - 131.15 mW (power_10c)
     - 131.1 mW (signoff_13)
   * - memory test, a window inside the test
     - 165.57 mW (power_10m)
     - 124.38 mW (power_11m)

On release 1.0 the memory test was the heaviest load, as the design review
expected from its overlapping reads and writes. On 1.1 it is 5% below the
clear, so the clear window stays the load at which the IR limit is judged.
Release 1.0's memory test window ran from 19 to 3,076 cycles after the
request, inside its 3,085-cycle test, on a bench copy without 1.1's checks
of the test.

IR drop
-------

At 1.25 times the clear window, release 1.1's grid holds every rail well
within the 21.6 mV limit (own_7, own_8). One segment is over its share of
the plan's split: the vias and rails of ``VSS`` reach 2.42 mV against 2.16
mV, beside ``clk_sw_root_buf`` at (1677.1, 1043.0) um, nearly all of it on
Metal1 (2.24 mV). The Metal1 rails of the switched grid end at the fence's
west edge, and the first ``VSS`` strap on TopMetal1 inside the fence stands
at x = 1807.7 um, 135 um east of that edge, because flow/pdn.tcl adds half
a pitch to the switched grid's strap offset without taking it modulo the
pitch. Every ``VSS`` rail of the fence's first 135 um therefore runs to
that strap, and the SW clock's root buffers and the clock gate sit at its
west end. Release 1.0 had the same gap and read 2.01 mV there (93% of the
share); on 1.0's database with the corrected window it still reads 2.01 mV
(irseg_10c). The fix takes the offset modulo the pitch, which puts a
strap at x = 1707.7 um. It changes the grid, so the layout is built again
from the power grid. We ran that once on make_7's floorplan (make_10): the
vias and rails of ``VSS`` read 1.24 mV and every segment is within its
share (irseg_10fix, at that layout's 130.96 mW), but the layout routed at
-0.06 ns and ended its ECO at -0.33 ns in the flow's extraction. It was not
signed off, and the fix is not in release 1.1.

.. list-table:: IR drop at 1.25 times the clear window (mV, largest taps and TopMetal1 / Metal5 / vias and rails parts)
   :header-rows: 1

   * - rail
     - share
     - 1.0 (own_6, early window)
     - 1.0 (irseg_10c)
     - 1.1 (own_8)
   * - VDD
     - 21.6 (4.32 / 15.12 / 2.16)
     - 5.78
     - 6.16 (2.59 / 5.90 / 1.05)
     - 6.08 (2.59 / 5.73 / 0.92)
   * - VDD_SW
     - 21.6
     - 3.88
     - 4.32 (1.42 / 3.72 / 0.84)
     - 4.13 (1.43 / 3.67 / 0.81)
   * - VSS
     - 21.6
     - 6.78 (3.64 / 5.38 / 2.01)
     - 7.42 (3.52 / 5.97 / 2.01)
     - 7.24 (3.48 / 5.97 / 2.42)

Release 1.0 against 1.1
-----------------------

.. list-table:: Sign-off of both releases (signoff_11 and signoff_13; slow corner for setup, fast for hold)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - synthesized cells
     - 33,707
     - 33,814
   * - logic cells
     - 30,807
     - 30,957
   * - placed cells (with tree, repair and antenna cells)
     - 43,349
     - 43,284
   * - cell area
     - 772,662 um2
     - 771,902 um2
   * - power, clear window
     - 109.3 mW recorded, 131.15 mW inside the clear (power_10c)
     - 131.1 mW
   * - power, memory test window
     - 165.57 mW (power_10m)
     - 124.38 mW (power_11m)
   * - setup, func
     - +0.041 ns
     - +0.183 ns
   * - setup, func_swoff
     - +0.041 ns
     - +0.222 ns
   * - setup, scan_shift
     - +18.03 ns
     - +17.44 ns
   * - hold, func
     - +0.052 ns
     - +0.072 ns
   * - hold, func_swoff
     - +0.083 ns
     - +0.087 ns
   * - hold, scan_shift
     - +0.052 ns
     - +0.072 ns
   * - wire length, vias
     - 3.403 m, 328,747
     - 3.394 m, 328,406
   * - IR drop VDD, VDD_SW, VSS at the recorded window
     - 0.43%, 0.29%, 0.50% (at 109.3 mW)
     - 0.45%, 0.31%, 0.54% (at 131.1 mW)

The kit's extra DRC rules
-------------------------

signoff/negombo_mev_extra.toml is the sign-off configuration with the kit's
extra rules switched on, and ``signoff run signoff/negombo_mev_extra.toml
--only drc`` ran it on the 1.1 GDS (extra_11, started at 15:55 on four
jobs). Sign-off splits the deck into parts, each in one KLayout thread.
The main rules' parts (front end, back end, wells) and five of the six
extra parts ended without a marker: the back-end part (Metal1 to
TopMetal2, the vias, fill and slot rules, 496 s), three latch-up parts
(726 to 1,181 s) and the front-end part (wells, active, poly, contacts,
devices, seal ring and pads, 179 rules in flat mode, 10,418 s). The
latch-up part with LU.c and LU.c1 had not ended after 3 h 12 min, when
this release was recorded. The same run on 1.0's GDS (extra_10) gave the same picture after
2 h 23 min and was stopped to free memory. The extra rules are therefore
not passed on the block, and doc/integration.rst leaves them to the chip's
DRC.

Runs at the release commit
--------------------------

At dc3ca9b, on make_7's database: ``make signoff`` gives SIGNOFF PASS with
29 checks, the record check among them (signoff_14), and ten own checks
pass with ``layout-ir-segments`` open (own_8). ``signoff run --release``
gives SIGNOFF PASS with 29 checks (release_2), with the notes that the
kit's extra rules were not run and density was not checked. ``make views``
builds every view and views-check passes at all three corners (views_5).
The continuous-integration script passes 9 of 9 steps in a clean checkout
with an empty environment (dc3ca9b).

Not done or open
----------------

- ``layout-ir-segments`` on ``VSS`` vias and rails (above).
- The kit's extra rules: the LU.c and LU.c1 part not ended (above).
- The remainder loop keeps its split clock paths; it has +0.685 ns.
- No second ``make`` from an empty folder was run at dc3ca9b, as make_6
  was for 1.0; make_7 ran from an empty folder at 7ad5d6b, whose flow, RTL
  and constraints are those of dc3ca9b.
- The SRAM clock offset (offset_1) and the accumulators' placement (acc_2)
  were not measured again on 1.1's database.
- ``ID`` still reads ``0x4D45_5601``, so software cannot tell 1.1 from 1.0.
