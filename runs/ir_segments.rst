Static IR drop by grid segment
==============================

The plan splits the specification's 2% limit on each rail into three
segments: 0.4 points for the taps and TopMetal1, 1.4 for Metal5 and 0.2 for
the vias and rails (design plan, IR drop). Sign-off's ir check writes node
voltages for the Metal1 cell pins alone, so the split could not be read from
it, and ``own:layout-ir-segments`` stood open. In run ir_seg_1 we measured it
with the flow's own grid analysis on the database of signoff_5
(build/flow8e/final), with ``make layout-ir-segments
ODB=build/flow8e/final/negombo_mev.odb``.

Method
------

``scripts/ir_segments.tcl`` runs ``analyze_power_grid`` on each rail in one
OpenROAD session on two threads. The sources are the design's own block
pins, six TopMetal2 taps for ``VDD`` and ``VSS`` and four for ``VDD_SW``,
and ``set_pdnsim_net_voltage`` sets 1.08 V, 1.08 V and 0 V. The layer
resistances are the kit's technology LEF figures (Metal5 0.103 ohm a square,
Via1 to Via4 20 ohm a cut), as in the plan's budget. The database itself
holds the platform's correlated wire figures (Metal1 1.37, Metal5 0.137 ohm a
square), so the script replaces them, and the check reads the solver's own
resistance table from the log.

The load is sign-off's power run (signoff_5): the power of each instance in
``power/instances.tsv``, taken over the run-start clear that
``+test=workload`` prints (26,413.4 to 29,869.4 ns, slow corner, ``func``,
extracted parasitics), times 1.25. The script sets each instance to that
figure with ``psm::set_inst_power`` and reads no Liberty, so no instance is
counted twice. That is 132.93 mW in all, of which 62.35 mW in the SRAMs.

The solver's voltage file holds cell pins only, and this OpenROAD build has
no node file. Its solution dump (``set_debug_level PSM dump 2``) lists every
node with its voltage and every connection with its conductance, and the
check splits each node's drop from that. On Metal5 and above each node
follows the connection that brings it the most current back to a tap, and
each step is booked to its segment (TopMetal2, TopVia2, TopMetal1 and TopVia1
to the taps and TopMetal1, Metal5 wires to Metal5). Below Metal5 a node
belongs to the grid node of least resistance from it, and the difference is
vias and rails. The three parts of a node add up to its drop exactly. Each
segment is judged by its largest part over all nodes, and the total by the
worst node.

Results
-------

All figures are at 1.25 times the clear window's power (ir_seg_1). The
segment rows give each segment's largest part anywhere on the rail, so they
do not add up to the total.

.. list-table:: Drop by segment at 1.25 times the heaviest load (mV)
   :header-rows: 1

   * - segment
     - share
     - VDD
     - VDD_SW
     - VSS
   * - taps and TopMetal1
     - 4.32
     - 2.17
     - 1.28
     - 4.23
   * - Metal5
     - 15.12
     - 5.18
     - 3.26
     - 5.30
   * - vias and rails
     - 2.16
     - 0.81
     - 0.79
     - 1.58
   * - total, worst cell pin
     - 21.60
     - 5.53 (0.51%)
     - 3.81 (0.35%)
     - 6.44 (0.60%)

The worst totals are 1.25 times sign-off's ir figures of signoff_5 (4.42,
3.05 and 5.16 mV). The check compares the dump with the solver's report and
with its voltage file, and the worst pins agree to the microvolt. At the worst
node of each rail the split reads::

    PASS  drop VDD       5.53 mV (0.51%) at u_octet_ao._23968_/VDD (1731.9, 33.6) um (limit 21.60 mV)
    INFO  split VDD      at that node taps and TopMetal1 0.18, Metal5 5.03, vias and rails 0.32 mV; ...
    PASS  drop VSS       6.44 mV (0.60%) at u_octet_sw.g_landing\[1\].u_landing.entry\[0\]_sg13g2_dfrbpq_1_Q_3/VSS (1681.4, 544.0) um (limit 21.60 mV)
    INFO  split VSS      at that node taps and TopMetal1 0.43, Metal5 4.52, vias and rails 1.49 mV; ...
    PASS  TopMetal1 VSS  taps and TopMetal1 up to 4.23 mV at Metal1 (1573.7, 105.8) um (share 4.32 mV, 0.4 of the 2%), 3.38 mV at the workload's own power
    PASS ir-segments: VDD 5.53 mV (2.17/5.18/0.81), VDD_SW 3.81 mV (1.28/3.26/0.79), VSS 6.44 mV (4.23/5.30/1.58) at 1.25 times the load against 21.60 mV

Metal5 takes most of each worst drop, as the plan expected, but at less than
half of the plan's estimate (10.9 mV for the west half of ``VDD`` at the
workload's power, against 4.15 mV measured). The west taps carry 65 of the
70 mA of ``VDD``, and the east taps of the south channel 4.3 mA. The worst
nodes lie where the two halves meet, at x = 1,680 to 1,730 um in the lower
third of the die.

``VSS`` uses 98% of the share of the taps and TopMetal1 at a node of the
south channel near x = 1,570 um. Its path runs from the east tap at
y = 1,520 um up TopMetal1 to the north strip, west along Metal5 and down a
TopMetal1 strap over the whole core height. The budget assumed that
TopMetal1 carries current only a short way.

.. figure:: ir_VDD.png

   ``VDD`` on Metal1, release 1.2, own_10 (0 to 6.02 mV)

.. figure:: ir_VDD_SW.png

   ``VDD_SW`` on Metal1, release 1.2, own_10 (0 to 4.79 mV)

.. figure:: ir_VSS.png

   ``VSS`` on Metal1, release 1.2, own_10 (0 to 6.56 mV)

The make target took 3 min 21 s and 3 min 58 s in two runs on two threads,
of which the check took about 32 s and 1.3 GB of memory.

Released layout
---------------

``make signoff`` runs the same target on the released database (own_6, at
commit 68f1ac0, with signoff_11's power; the ``VSS`` straps on TopMetal1
are 14 um there). Every segment of every rail is within its share. The
maps in runs/ are release 1.1's (below).

.. list-table:: Drop by segment at 1.25 times the heaviest load, released layout (mV, own_6)
   :header-rows: 1

   * - segment
     - share
     - VDD
     - VDD_SW
     - VSS
   * - taps and TopMetal1
     - 4.32
     - 2.65
     - 1.30
     - 3.64
   * - Metal5
     - 15.12
     - 5.52
     - 3.29
     - 5.38
   * - vias and rails
     - 2.16
     - 0.94
     - 0.84
     - 2.01
   * - total, worst cell pin
     - 21.60
     - 5.78 (0.53%)
     - 3.88 (0.36%)
     - 6.78 (0.63%)

.. code-block:: text

   INFO  load           741678 instances, 136.68 mW (62.35 mW in SRAMs) at 1.25 times sign-off's power
   PASS  TopMetal1 VSS  taps and TopMetal1 up to 3.64 mV at Metal2 (1800.9, 37.8) um (share 4.32 mV, 0.4 of the 2%)
   PASS  vias VSS       vias and rails up to 2.01 mV at clk_sw_buf_0/VSS (1678.8, 1043.7) um (share 2.16 mV, 0.2 of the 2%)
   PASS ir-segments: VDD 5.78 mV (2.65/5.52/0.94), VDD_SW 3.88 mV (1.30/3.29/0.84), VSS 6.78 mV (3.64/5.38/2.01)

The vias and rails of ``VSS`` are now the segment nearest its share (93%),
at the buffer beside the SW clock gate, where the clock tree's strong
buffers sit close together.

Release 1.1
-----------

Release 1.1's layout (make_7) was judged at 1.25 times the clear window
taken from the clear's own latch, 131.1 mW at sign-off's power (own_8).
Release 1.0's window began one ring frame early and held 1,039 ns before
the clear (runs/release_1_1.rst), which is why sign-off gave the SRAMs
49.9 mW there; over the clear alone they take 70.9 mW, the plan's 70.1 mW
for sixteen writes a cycle. On 1.0's database with the corrected window
the drops are VDD 6.16, VDD_SW 4.32 and VSS 7.42 mV, every segment within
its share (irseg_10c).

.. list-table:: Drop by segment at 1.25 times the clear window, release 1.1 (mV, own_8)
   :header-rows: 1

   * - segment
     - share
     - VDD
     - VDD_SW
     - VSS
   * - taps and TopMetal1
     - 4.32
     - 2.59
     - 1.43
     - 3.48
   * - Metal5
     - 15.12
     - 5.73
     - 3.67
     - 5.97
   * - vias and rails
     - 2.16
     - 0.92
     - 0.81
     - 2.42 (over)
   * - total, worst cell pin
     - 21.60
     - 6.08
     - 4.13
     - 7.24

The vias and rails of ``VSS`` miss their share at ``clk_sw_root_buf``
(1677.1, 1043.0) um, 2.24 mV of it on Metal1. The switched grid's first
``VSS`` strap on TopMetal1 stands at x = 1,807.7 um, 135 um inside the
fence, because flow/pdn.tcl adds half a pitch to that grid's strap offset
without taking it modulo the pitch, so the ``VSS`` rails at the fence's
west edge run 135 um to their first strap. The SW clock's root buffers sit
at that end. On 1.0 the same place read 2.01 mV (93% of the share).

Release 1.2
-----------

Release 1.2 takes the switched grid's ``VSS`` strap offset modulo the
pitch, so the fence's first ``VSS`` strap stands at x = 1707.7 um, in line
with the core grid's. On its layout (make_14b), at 1.25 times the clear
window of signoff_16 (130.97 mW), every segment is within its share
(own_10): ``VSS`` vias and rails read 1.24 mV against 2.16 mV, as on
make_10 (irseg_10fix). The ``VDD_SW`` vias and rails rose to 1.88 mV, 87%
of the share, and are now the segment nearest it.

.. list-table:: Release 1.2 at 1.25 times the clear window (own_10, mV)
   :header-rows: 1

   * - rail
     - total
     - largest tap and TopMetal1
     - Metal5
     - vias and rails
   * - VDD
     - 6.02
     - 2.60
     - 5.72
     - 0.83
   * - VDD_SW
     - 4.79
     - 1.43
     - 3.70
     - 1.88
   * - VSS
     - 6.56
     - 3.37
     - 5.87
     - 1.24

Where the ``VDD_SW`` vias and rails rose
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run trace_1 follows the worst ``VDD_SW`` node of own_10's solver dump
back to Metal5, link by link, with the split's own rules. It reads the
dumps of release 1.1 (make_7) and 1.2 (make_14b) as they stand and solves
nothing again.

- Release 1.2: the worst node is ``clk_sw_buf_0``'s supply pin at
  (1678.8, 1054.1) um. Its current runs 76 um east along the row's
  Metal1 rail to a Via1-to-Via4 stack at x = 1,755.0 um. Of the 1.88 mV,
  0.34 mV fall in that stack and 1.54 mV on Metal1. One link at
  x = 1,730.7 um takes 1.38 mV of it: the solver models it at 0.055 S
  (18 ohm), where the rail's own links beside it read 5 to 51 S.
- Release 1.1: the worst node lay at (2402.9, 1576.3) um. Its path
  crossed a link of the same kind at x = 2,447.7 um, at 0.16 S, which took
  0.49 of its 0.81 mV.

The rail at x = 1,730.7 um is one rectangle of the grid, 0.44 um tall,
from x = 1,672.8 to 3,124.3 um. Two abutting cells, ``wire23808``
(sg13g2_buf_8, flipped) and ``clkbuf_leaf_71_sw_clk`` (sg13g2_buf_16),
each have a Metal1 finger of their ``VDD`` pin across the rail there,
overlapping each other by 0.01 um in x. The solver joins the rail's nodes
through those two fingers and the 0.01 um strip where they overlap, not
along the rail. 0.055 S is what 1.34 um of Metal1 at 0.135 ohm a square
gives at 0.01 um wide.

So the rise from 1.1 to 1.2 comes from the solver's mesh of the rail, not
from a via or strap that 1.2 lacks. The dumps hold 192 (1.1) and 197 (1.2)
Metal1 links under 0.1 S on ``VDD_SW``, and 267 to 328 on each of the
other rails. Where such a link lies on a worst node's path, the vias and
rails part reads higher than the drawn rail gives. We have not solved the
grid again without those links, so how much higher is not measured.

Sensitivity
-----------

Sign-off's power gives 49.9 mW to the SRAMs over the window, where the plan
estimates 70.1 mW for sixteen writes a cycle (35.05 pJ at the slow corner).
In run ir_seg_sram we set each SRAM to 35.05 pJ x 125 MHz and kept every
other instance: 158.2 mW in all at 1.25 times. The totals rose to 5.89, 4.22 and
7.08 mV. The largest taps and TopMetal1 part of ``VSS`` fell to 3.54 mV,
because the path of most current from that south channel node now runs
another way.

Not covered
-----------

- The split follows one path for each node. Where two paths carry similar
  currents, as in the centre of the south channel, a small change of load
  moves a part between segments (4.23 against 3.54 mV above). The totals do
  not depend on it.
- The solver ties every TopMetal2 node under a tap to the ideal supply, so
  the taps' own TopMetal2 is not counted.
- The LEF resistances carry no temperature, so the drop at 125 C is higher
  than these figures.
- With the database's own layer figures instead of the kit's, ``VDD_SW``
  read 7.21 mV at sign-off's power, against 3.05 mV (one trial session).
- The split reads a debug dump of the solver. A change of its format stops
  the check, which then reports that it could not run.
