Release 1.3
===========

Release 1.3 fixes three faults that a reading of release 1.2's RTL against
the interface specification and the plan found (doc/design_review.rst, U1
to U3). The RTL changed in three units (``mev_event``, ``mev_cdc`` and
``mev_accumulator``, commit 62f6937), the testbench, the reset bench and the
reference model gained a case for each fault, and the block went through the
whole flow again from an empty build folder (make_17). No target was eased.
This note gives each fault's test on both RTL versions, the layout, and 1.2
against 1.3.

The faults and their tests
--------------------------

U1 is an event unit fault. A start or stop time that already lay at or
before the merged time was compared with each later word alone, so a word
2^23 units or more past it wrapped the compare and the time did not fire.
The event unit now records at arming that the time lies behind, and fires
it on the next word. U2 and U3 are reset races that a zero-delay
simulation does not show. In U2 the crossing loaded the reply and its data
at the execute edge, while ``awake`` and the register's flops took the
reset at different times. In U3 the asynchronous clear of ``data_inc``
could switch the write register's inputs while ``write_enable``, which
takes the reset at the edge, still loaded 1. The reply now rises a cycle
after the data load and only while ``awake`` is high, and the three
increment flags take the reset at the edge.

Each test below was run once on release 1.2's RTL (commit 1552b30, whose
rtl/ is 04c8c53's, with the new testbench, cases and model) and on 1.3's.
The bench stops at the first failure in a run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - fault
     - test
     - release 1.2
     - release 1.3
   * - U1
     - +test=gates, run E: a start armed 2^23 - 3 units behind a merged
       time that detector 8 holds at b + 10, then a muon and a positron;
       the start must fire on the next word (tests_12, tests_13)
     - fails: ``STATUS 00000002 and EVENTS_ACCEPTED 0 after the markers at
       a00fa0, expected 00000000 and 1``
     - passes
   * - U1
     - +test=registers: the stop of an active run armed the same way; the
       event after it must not count
     - fails: ``STATUS 00000005 and EVENTS_ACCEPTED 1 after the markers at
       300fa0, expected 00000000 and 0``
     - passes
   * - U1
     - tests/cases/first_word_start and first_word_start_edge: a start armed
       after a core reset, before the first word, fires at the first word
       at or after it
     - passes (the behaviour is unchanged)
     - passes
   * - U2
     - ``gatesim-reset``: a core reset 1 ns before the execute edge of a
       ``GATE_LENGTH`` read of 0x10007F, with ``awake`` and bits 6:0
       forced to take it after the edge (reset_12, reset_13)
     - fails: ``the read returned 000138ff, neither 0010007f from before the
       reset nor 00013880 from after it``
     - passes on the RTL (46 s) and on make_17's final netlist (503 s)
   * - U3
     - ``gatesim-reset``: bank 3 filled, bin 200 at 123,456, a core reset 1
       ns before the load edge of an increment of that bin, with
       ``write_enable`` forced to take it after the edge
     - fails (1.2's RTL with 1.3's ``mev_cdc`` only, since the bench stops
       at U2 first): ``bin 0 of bank 3 changed from 03000000 to 00000000, 1
       wrong of 8192 words``
     - passes on the RTL and on the final netlist

The forces model a late reset at one flop. Neither simulation has delays,
so the race cannot arise by itself. Each case tries one point: a reset 1 ns
before the edge, one setting, one split of its bits and one bank. The flops
are named as synthesis names them, and a missing name stops the
compilation. ``gatesim-reset-negative`` now also raises the reply at the
execute edge again and clears ``data_inc`` asynchronously again, in copies
of the RTL, and each must fail with its case's message.

The reference model already fired a time armed behind the merged time on
the next word, however far that word lay. It now holds a run time armed
before the first word after a core reset until that word, and fires it at
the first word at or after it, as the RTL does and as the interface
specification now states. A time armed exactly 2^23 units from the merged
time is a stimulus error in the model, since the specification gives it no
outcome. The thirteen older cases regenerate byte for byte, and ``make
model`` passes 32 unit tests.

Mutants
-------

Five hand-made mutants of the changed lines were run on the bench, and the
two of ``mev_cdc`` also on the reset bench (mutants_hand_2). Each fails:
the start's or the stop's recorded flag left unused (run E, registers),
``awake`` left out of the delayed reply (only the reset bench catches it,
with the U2 line above), an executed access not held from executing again
(``CMD_REFUSED`` set in five runs and the reset bench), and the first-word
condition left out of the arming compare (first_word_start).

The drawn mutants of sign-off passed both bars with one survivor, on the
bench before run F (function_6) and at the release commit (signoff_19):
``cmd_time[0]`` stuck at 1 in the arming compare of ``time_past``. It
changes the recorded flag only where
the armed time is the merged time or exactly 2^23 units from it. At the
merged time the word's own compare fires the time too. A next word 2^23
units past it breaks the front ends' rule on old words, and a time exactly
2^23 units away has no outcome in the specification. So no input that the
specification allows tells the mutant apart. Run F of +test=gates (a start
armed at exactly the merged time that must fire on a second muon of that
time) was written for it and passes with the mutant in (mutant_f1).

The layout
----------

make_17 is ``make`` from an empty build folder at commit 62f6937 (four
threads, eight for the router), from 13:26 to 14:59. The build's files are
the same at the release commit f5dd8d5, whose later commits change only the
testbench, the reset bench, the model and its cases, doc/ and runs/.

.. list-table:: Stages of make_17 (flow's own figures, slow and fast corners)
   :header-rows: 1

   * - stage
     - worst setup (ns)
     - worst hold (ns)
   * - clock tree
     - -0.10
     - +0.05
   * - global route, after repair
     - +0.42
     - +0.09
   * - routed and extracted
     - +0.01
     - +0.07
   * - ECO round 1 (85 cells more, 286 nets routed again)
     - -1.20
     - +0.10
   * - ECO round 2 (1 cell more, 23 nets routed again)
     - -0.001
     - +0.10
   * - ECO round 3 (1 cell sized up, 6 nets routed again)
     - +0.106
     - +0.10

Global routing had no overflow, and the router and its checker ended
without markers. The ECO took its third round. In the first round the worst
paths ended at the switched octet's read data register (``u_octet_sw.rd_data``,
-1.20 ns at bit 5). They start at the readout's select ``rd_sel`` and pass
a fanout tree of x1 buffers on the way to the octets' 8:1 muxes. The second
and third rounds sized cells up and brought the path to +0.106 ns, which
sign-off reads too (signoff_19).

Against release 1.2 three margins fell, each by a path that we read in
signoff_19's reports:

- Setup in func_swoff, +0.419 to +0.144 ns. The worst path is the same
  readout select path, ``rd_sel`` to ``u_octet_ao.rd_data`` bit 1. It
  passes four x1 buffers of 0.38 to 0.45 ns each in the select's tree and
  four wire buffers of about 0.24 ns between the always-on octet's mux and
  its read register. In func it is the switched octet's read register that
  limits the same path, at +0.106 ns. The readout RTL did not change, so
  the rise in delay comes from the new placement of the select's fanout.
- Hold in func and scan_shift, +0.078 to +0.077 ns, and in func_swoff,
  +0.104 to +0.081 ns. The worst hold path in every mode is now a muon port
  input (``muon_data[12]`` to ``u_landing_muon.entry[0]`` bit 11) at the
  fast corner. The port is timed from the reference register's clock
  arrival, and the landing's leaf arrives 0.14 ns after it. The ECO repairs
  hold to 0.1 ns on the flow's extraction, and sign-off's fast corner reads
  0.02 ns less, as it did on 1.2.
- The VDD drop at 1.25 times the load, 6.02 to 6.15 mV. The grid is
  unchanged, and the worst node lies on Metal1 at (1714.6, 94.5) um, near
  the die's south edge, with 5.68 mV of it on Metal5. The load is 0.15 mW
  lower in total, so the rise comes from where the new placement draws its
  current. ``VDD_SW`` fell from 4.79 to 4.66 mV and ``VSS`` from 6.56 to
  6.46 mV.

paths_17, a session of ours on the flow's final extraction at the slow
corner, reads the SRAM clock pins at 2.064 to 2.206 ns against a register
mean of 3.661 ns over the 5,956 flops of core_clk (offset 1.46 to 1.60 ns), the remainder loop at +0.64 ns
and ``rd_sel`` to ``rd_data`` at +0.11 ns. These figures are estimates.

IR drop
-------

The IR figures are at 1.25 times the clear window (130.82 mW, signoff_19),
from ``layout-ir-segments`` (own_13), in mV: the total, then the largest
taps and TopMetal1, Metal5, and vias and rails. The share of each segment
is that of the design plan's split of the 21.6 mV limit.

.. list-table:: IR drop at 1.25 times the clear window (mV)
   :header-rows: 1

   * - rail
     - share
     - 1.2 (own_10)
     - 1.3 (own_13)
   * - VDD
     - 21.6 (4.32 / 15.12 / 2.16)
     - 6.02 (2.60 / 5.72 / 0.83)
     - 6.15 (2.59 / 5.81 / 0.94)
   * - VDD_SW
     - 21.6
     - 4.79 (1.43 / 3.70 / 1.88)
     - 4.66 (1.35 / 3.70 / 1.66)
   * - VSS
     - 21.6
     - 6.56 (3.37 / 5.87 / 1.24)
     - 6.46 (3.37 / 5.86 / 1.38)

Every segment is within its share. The ``VDD_SW`` vias and rails are again
the segment with the least margin, 1.66 mV (77%) at
``clkbuf_leaf_68_sw_clk``, 1.49 mV of it on Metal1.

Release 1.2 against 1.3
-----------------------

.. list-table:: Sign-off of both releases (signoff_16 and signoff_19; slow corner for setup, fast for hold)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - synthesized cells
     - 33,814
     - 33,797
   * - logic cells
     - 30,957
     - 30,897
   * - placed cells (with tree, repair and antenna cells)
     - 43,330
     - 43,338
   * - cell area
     - 772,610 um2
     - 771,893 um2
   * - power, clear window
     - 130.97 mW
     - 130.82 mW
   * - power, memory test window
     - 124.29 mW (power_14m)
     - 124.39 mW (power_17m)
   * - setup, func
     - +0.092 ns
     - +0.106 ns
   * - setup, func_swoff
     - +0.419 ns
     - +0.144 ns
   * - setup, scan_shift
     - +17.24 ns
     - +17.30 ns
   * - hold, func
     - +0.078 ns
     - +0.077 ns
   * - hold, func_swoff
     - +0.104 ns
     - +0.081 ns
   * - hold, scan_shift
     - +0.078 ns
     - +0.077 ns
   * - wire length, vias
     - 3.389 m, 329,166
     - 3.447 m, 330,945
   * - IR drop VDD, VDD_SW, VSS at the clear window
     - 0.45%, 0.35%, 0.49%
     - 0.46%, 0.35%, 0.48%
   * - lines, branches, mutants, control mutants
     - 99.3%, 99.0%, 100%, 100%
     - 99.3%, 99.0%, 96.7% (29 of 30), 100%

Runs at the release commit
--------------------------

signoff_18, ``make signoff SIGNOFF_ARGS=--record`` at 57d192e on make_17's
database, gave SIGNOFF PASS with 28 checks and wrote runs/signoff.csv,
committed as f5dd8d5. At f5dd8d5, on the same database: ``make signoff``
gives SIGNOFF PASS with 29 checks, the record check among them
(signoff_19), and all eleven own checks pass (own_13). ``signoff run
--release`` gives SIGNOFF PASS with 29 checks (release_5), with the notes
that the kit's extra rules were not run and density was not checked.
``make views`` builds every view and views-check passes at all three
corners (views_8). ``make signoff-negative`` shows every own check failing
on its bad input, 49 cases (negative_5). The memory test's window reads
124.39 mW (power_17m), below the clear's 130.82 mW, so the clear window is
still the load at which the IR limit is judged. The lock check reads N/A in
a clone; ``signoff lock`` in the project's own checkout gives LOCK PASS.

The kit's extra rules ran on 1.3's GDS for 22 minutes on three jobs
(extra_15), beside signoff_18 and then signoff_19 and release_5, and were stopped with no part ended when the
sign-off and release runs of the release commit needed the memory (47 GB
in all, 9 GB free at the time). extra_15b ran them again from 16:15 on
three jobs. Every part but the LU.c and LU.c1 part ended without a marker:
the main rules' front-end, back-end and well parts, four parts of the extra
rules, and the extra rules' front-end part after 2 h 13 min (at 18:28). The
LU.c part had run as long without ending when this record was written, so
the extra rules are not passed on 1.3 either.

Not done or open
----------------

- The kit's extra rules' LU.c and LU.c1 part has not ended on any GDS,
  1.3's included (extra_15b).
- The U2 and U3 cases each try one timing point, one register and one
  split of its bits, with a force standing in for the late reset. The U3
  case was seen failing only with 1.2's accumulator under 1.3's crossing,
  since the bench stops at its first failure.
- The reset bench's netlist forces name flops as this synthesis names
  them, so a new synthesis can move them.
- The surviving drawn mutant in the arming compare (above).
- The accumulators are still placed by the placer alone. On 1.3 (acc_4,
  a script of ours on the final database, not comparable with acc_3) the
  named cells of each lie at a median of 32 to 66 um from their bank's pin
  edge. Beyond 130 um lie 12 MBIST fail flags, 34 registers of bank 2 of
  ``u_octet_ao`` (up to 245 um) and 14 of its bank 3 (up to 305 um).
- ECO round 1 still makes the readout select paths worse before the later
  rounds mend them.
- The remainder loop keeps its split clock paths (+0.64 ns, paths_17).
- ``ID`` still reads ``0x4D45_5601``.
