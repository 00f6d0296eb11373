Design review
=============

Findings R1 to R9 come from the review of the plan before design work,
S1 to S3 from a second review of the plan, T1 to T4 from a reading of
release 1.0's RTL against the interface specification and the plan, and U1
to U3 from the same reading of release 1.2's RTL. Each row gives the case that fails, its severity, the
fix that the design plan and the interface specification now carry, and the
test, run or proof that covers it. Testbench runs are named by their +test
argument. Model cases are named by their folder under tests/cases, and
+test=cases plays all of them. What does not exist yet is marked planned or
open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Increments to bins b, x, y and b in four cycles. The fourth read of b
       falls on the edge at which the first increment writes b and returns
       undefined data, while only two earlier increments are compared. One
       count is lost, and a test that repeats one bin every cycle does not
       show it.
     - high
     - The write register drives port A, a write lands three edges after
       its read, and the forward mux compares the three previous increments,
       newest first. The read at distance three is not issued.
     - tests/cases/r1_same_bin (gates closing back to back into one bin)
       and +test=forwarding (b,x,y,b and other patterns on every bank).
       Increments through the ports are at least two cycles apart, so
       distance 1 is covered only by formal/accumulator.sby. It proves
       ``count_exact`` and ``ports_apart`` on ``mev_accumulator`` by
       k-induction, unbounded, with a free increment in every cycle and a
       bank model that returns a free value where a read meets a write of
       its address. The abstraction tracks one bank word, holds bank
       operations off and builds BANK = 5 only. Three mutants (two-deep
       forwarding, wrong forward priority, the read at distance three
       issued) fail it.
   * - R2
     - An event closes one or two cycles before the run-start clear, and its
       write meets the clear's sweep. The event vanishes or a swept bin keeps
       an old count. An event closing during the 512-cycle clear could not be
       written within 7 cycles, and the readout shares the ports the same
       way.
     - high
     - Runs start and stop at times written through the ring, gates open
       only in a run, the clear must end before the start (``CLEAR_LATE``
       otherwise), and bank operations start only while the event unit is
       idle.
     - tests/cases/r2_clear_edges and tests/cases/clear_late.
       +test=bank_ops releases an event's closing word in each core cycle
       from 24 before to 4 after the latch of a clear request, then of a
       readout request, and has a start fire during a clear and drop a
       waiting one. +test=workload runs the clear with every port
       saturated.
   * - R3
     - ``scan_shift`` with ``VDD_SW`` on. The isolation enable, the SW reset
       and the reset synchronizers sit in chains, so a shifted 1 clamps every
       SW scan output or resets a domain in mid-shift.
     - high
     - While ``test_mode`` is high, isolation and the SW reset are released,
       the SW clock gate is open and every reset synchronizer follows its
       pin. ``scan_shift`` is defined with ``VDD_SW`` on and sets
       ``test_mode`` by case analysis.
     - +test=resets raises ``test_mode`` with the domain ``OFF`` and checks
       that every port is ready, also across a core reset, and that ports 9
       to 16 drop when it falls. ``make gatesim-scan`` shifts through all 16
       chains of the final netlist from random flop values, with a pattern
       that toggles the nine control flops at least 395 times each (own_1).
   * - R4
     - While ``det09_ready`` is clamped, its front end holds a word from just
       after the switch-off. Taken before the rejoin, the word lands as a
       second positron in a gate that stayed open across the off period, and
       a detector 1 event that the model counts is rejected. After more than
       2^23 units off, the compare also reads the word as later than current
       ones.
     - high
     - The SW landings take and drop every word until the rejoin, and the
       positron node then merges only SW words at or after the rejoin time.
       The interface specification gives the drain time and the 2^23 rule.
     - tests/cases/sw_off_on (a gate open across the off period) and
       tests/cases/sw_long_off (1.5 ms off), both with SW hits just after L
       and just before R that must be dropped. +test=switching holds a
       detector 9 word in its front end through 5 us off with a gate open
       across it, and a detector 12 word through 1.6 ms off. Both cases of
       ``make gatesim-swoff`` pass on eco_2's final netlist with every PD_SW
       output unknown while off. ``swoff`` keeps a gate open across the
       first of two short off periods. ``swoff_long`` is off for 8,587,751
       units across the timestamp wrap with detectors 9 to 16 holding valid
       for all 19,954 cycles, their words are dropped, and every bin of
       banks 1 to 16 equals the model (acceptance runs, runs/acceptance.rst).
   * - R5
     - G = 80,000 and P = 96,000 units, muons at 0 and 90,000, a positron at
       20,000. The gate closes and the event is written before the pile-up
       muon arrives. With P below G a second gate could open inside the
       first and count a positron twice.
     - medium
     - One gate at a time, P' = min(P, G), a muon within P' before or after
       rejects the event, a later muon in an open gate is a dead-time muon,
       and the last muon is forgotten after P'.
     - tests/cases/r5_pileup (second muon at the edges of P' and G) and
       +test=gates (the case above, and the edges of P' and G). The RTL
       asserts one open gate.
   * - R6
     - Switch-on in mid-run when the only clear is the full one. It wipes
       banks 1 to 8, in a window set by an asynchronous ring request.
     - medium
     - A separate clear of banks 9 to 16 runs after the SW reset is
       released and ends before the rejoin is accepted.
     - tests/cases/sw_off_on (switch-on in mid-run, readout after the
       SW-only clear). +test=switching releases detector 1 to 8 events from
       the ``SW_ON`` latch, paced to close while that clear runs (the bench
       does not check the overlap), and writes ``SW_ON`` while a readout
       is held, so the SW-only clear must wait for the readout and still
       run. The case ``swoff_long`` of ``make
       gatesim-swoff`` on eco_2's final netlist takes 460 muon and detector 1
       to 8 words from 40 to 500 cycles after the ``SW_ON`` latch, which
       the switch-on sequence places inside that clear, and every bin of
       banks 1 to 16 then equals the model with no unknown word (acceptance
       runs, runs/acceptance.rst).
   * - R7
     - A muon shares its timestamp with a detector 3 positron, and another
       muon with a detector 11 positron. With the muon merged between the
       octets, one positron leaves ahead of its muon and the other behind
       it, so the two halves of the instrument differ at t0.
     - medium
     - The positron node merges the octets and the root merges the muon,
       which wins every tie. A positron belongs to a gate when
       t <= te < t + G.
     - tests/cases/r7_coincidence (detectors 1 and 9 at the muon's
       timestamp, forced coincidences) and +test=gates (a positron at the
       muon's timestamp on each detector, and at t + G - 1 and t + G).
   * - R8
     - A 10 us gate over 512 bins with a 16-bit scale. Scale 419 gives 210
       bins of 157 units and 301 of 156, scale 420 sends the gate's last 109
       units to bin 512, which a 9-bit address folds into the first bins,
       and a width of one unit cannot be set.
     - medium
     - The bin is floor(d / W) exactly for an integer W up to 16,383, and
       differences outside the 512 bins are dropped and counted.
     - tests/cases/r8_bins (differences at every bin edge, below the offset
       and at and past 512 W) and +test=bins (every edge, a width of 0
       stored as 1, the reset values with their last 128 units past bin
       511).
   * - R9
     - The west half of ``VDD`` fed over 1.5 mm of Metal5. With 250 um of
       strap, Metal5 alone drops about 16 mV at the workload's own power,
       nearly the whole 17.3 mV limit, before the taps, TopMetal1 and the
       vias take their share.
     - medium
     - The limit is split by segment (1.4 points of the 2% on Metal5, 0.4 on
       taps and TopMetal1, 0.2 on vias and rails). Metal5 gets 370 um of
       strap a net in each half, the edge straps are 20 um of TopMetal1,
       each tap has at least 100 TopVia2 cuts, and the IR run is at the slow
       corner.
     - ir check on the first routed database, with the clear window that
       +test=workload prints as the power window: 0.47% at most, on
       ``VSS`` (signoff_1). ``make layout-ir-segments`` splits the drop by
       segment on eco_2's final database at 1.25 times that window's load in
       signoff_5. Every segment is within its share, the closest being the
       taps and TopMetal1 of ``VSS`` at 4.23 against 4.32 mV (ir_seg_1).
       The third layout put that part at 4.38 mV (own_4); with 14 um
       ``VSS`` straps on TopMetal1 the released layout puts it at 3.64 mV,
       and every segment is within its share (own_6).
   * - S1
     - A readout or clear requested after the stop, while the run's last
       gate is still open. With no run active and no increment in flight the
       operation may start, and the gate's event is lost when it closes.
     - high
     - A bank operation starts only with no run active, no gate open, no
       decision pending and no increment in flight.
     - tests/cases/review5_gate_at_stop (a muon just before the stop, its
       positron after it, readout requested at once). +test=bank_ops
       requests a readout and a clear with that gate open, and releases the
       closing word in each cycle from 24 before to 4 after a request's
       latch. +test=registers checks that an MBIST requested in the run
       waits while the gate is open after the stop.
   * - S2
     - A run longer than one timestamp wrap (2.097 ms). Start and stop
       compared against a stored window match again at every wrap, so the
       run's extent is ambiguous.
     - high
     - ``RUN_START`` and ``RUN_STOP`` are one-shot commands, each armed less
       than 2^23 units before its time and disarmed after it fires.
     - tests/cases/run_wrap (a run across two wraps, stop armed late) and
       tests/cases/run_edges (start and stop on one word, refused commands).
       +test=gates (start and stop on one word, a start armed after its
       time) and +test=registers (refused commands).
   * - S3
     - Switch-on after more than 2^23 units off. While the SW ready outputs
       are still clamped, landings out of reset could store the words that
       the front ends hold. Those words enter the merge and break the
       modular compare.
     - high
     - The SW landings take and drop every word, storing nothing, from the
       SW reset release until the drain ends.
     - tests/cases/sw_long_off (12,000,000 units off). +test=switching
       (12,800,000 units off, detector 12 holding a word in its front end
       through the switch-on).
   * - T1
     - MBIST on release 1.0. Each sweep cycle issues a read, and the write
       follows one cycle later as a pipelined copy, so every tested bank
       sees a port B read and a port A write in one cycle and the test
       takes about 3,085 cycles. That makes the test the heaviest load on
       the grid (about 16 x 64.2 pJ x 125 MHz = 128 mW of SRAM power,
       against 70 mW for the clear), while the IR limit is judged at 1.25
       times the clear.
     - medium
     - An element with a read and a write spends two cycles on each
       address, the read and then the write. Each bank sees one operation a
       cycle, and the test takes 5,120 operation cycles, within the 6,000
       that the interface allows.
     - +test=mbist and +test=workload_mbist: the bank model counts every
       edge at which a bank is written on port A and read on port B, and
       none may fall in the test; ``STATUS`` must show the test running in
       a snapshot taken by the 5,120th cycle after the request and done
       from the 6,019th (the crossing's 3 cycles and the start's 16 on top
       of the 6,000). ``gatesim-mbist`` checks the same on the final
       netlist, with done in the ``STATUS`` read latched exactly 6,000
       cycles after the request. ``+test=workload_mbist`` gives the power
       window inside the test.
   * - T2
     - A clear, readout or MBIST request that the core takes in the cycle in
       which ``RUN_START`` fires. The start's branch that drops a waiting
       request has priority, so the request is dropped, while neither
       ``CMD_REFUSED`` nor ``CLEAR_LATE`` is set. The run then counts on top
       of the old bank contents.
     - medium-low
     - The request counts as waiting when the start fires: it is dropped and
       ``CLEAR_LATE`` is set. The interface's table of requests that meet
       gives the outcome at each offset.
     - +test=bank_ops: a clear, a readout and an MBIST, each latched at
       nine points one cycle apart against the start's word, must run, be
       dropped with ``CLEAR_LATE`` (exactly two points) or wait, in that
       order.
   * - T3
     - A ring write taken just before a core reset. After the core has
       replied and the ring has dropped its request, a reset of 10 cycles
       leaves ``GATE_LENGTH`` at its reset value, while one of 4 cycles
       lets the core take the still-raised request again, so the outcome
       depends on the reset's length.
     - medium-low
     - The core reset leaves the request synchronizer and the reply alone.
       During the reset the reply can only fall, and no request is taken.
       An access taken before the reset is never taken again, and one not
       yet taken is taken once the reset has ended.
     - +test=resets: the core reset at 4, 7 and 12 cycles in each core
       cycle from 3 before to 24 after the latch of a ``GATE_LENGTH`` write
       and a ``MERGED_TIME`` read. The outcome must change once, at one
       offset for every length and both accesses, and a ``CLEAR`` latched
       in a reset must be taken once.
   * - T4
     - A ring read interrupted by a core reset one or two cycles after the
       reply. The core takes the still-raised request again after the reset
       and reloads the reply data about 64 to 72 ns later, while the ring
       captures them about 80 ns after the reply, so the ring's 32 capture
       flops can sample a changing bus.
     - medium-low
     - As for T3. The reply data change only when a request is taken, which
       a reset no longer repeats, so they stay stable from the reply until
       the ring's capture.
     - +test=resets as for T3, with each interrupted read's value checked.
       ``gatesim-reset`` sweeps the same read on the RTL and on the final
       netlist and asserts that the reply data hold from the core's reply
       to the ring's capture edge.
   * - U1
     - A start or stop armed at or before the merged time, with the next
       word 2^23 units or more past the armed time. The event unit compared
       each word with the armed time alone, so the compare wrapped and the
       time fired only when the merged time came round to it, about 1 ms
       later. A time armed just under 2^23 units in the past failed with any
       traffic.
     - medium
     - At arming the event unit records whether the time lies at or before
       the merged time, and such a time fires on the next word. Before the
       first word after a core reset the compare alone decides, so an armed
       time fires at the first word at or after it.
     - +test=gates (run E) and +test=registers: a start, and a stop of an
       active run, armed 2^23 - 3 units behind a merged time held by one
       port, must fire on the next word, 2^23 + 27 units past the armed
       time. A start armed at exactly the merged time must fire on the next
       word of that same time. tests/cases/first_word_start and
       first_word_start_edge arm a start before the first word.
   * - U2
     - A core reset that falls near the edge at which the crossing executes
       a register read. ``reply`` and ``reply_data`` loaded at that edge,
       while ``awake`` and the register's source flops took the reset's
       asynchronous clear at different times. The reply could rise with
       data that were cleared or partly cleared, and the access was then
       not taken again, so the ring got a value that was never in the
       register. A zero-delay simulation does not show it.
     - medium
     - The reply data load at the execute edge, and the reply rises one
       cycle later and only while ``awake`` is still high. A reset near the
       execute edge clears ``awake`` a cycle before the reply could rise,
       and the access is taken after the reset.
     - ``gatesim-reset`` on the RTL and the final netlist: a core reset 1
       ns before the execute edge of a ``GATE_LENGTH`` read, with ``awake``
       and bits 6:0 of the setting forced to take it after the edge, must
       return the value from before the reset or the one from after it.
       ``gatesim-reset-negative`` raises the reply at the execute edge
       again and must fail.
   * - U3
     - A core reset that falls in the cycle in which an increment loads the
       write register. ``data_inc`` was cleared asynchronously and selects
       the write register's address and data, while ``write_enable``
       takes the reset at the edge. If the clear reached the selects first
       and ``write_enable`` still loaded 1, port A wrote the bank operation
       bus's address and zero, or a mix with the increment's. A readout
       after the reset delivered the wrong bin and nothing flagged it.
     - medium
     - ``request_inc``, ``access_inc`` and ``data_inc`` take the reset at a
       clock edge, as ``request_read`` and ``write_enable`` do, so the
       write register loads the increment whole or not at all. The other
       registers that drive the SRAM pins or select what drives them were
       checked. The bank operation bus's enables and selects are cleared
       asynchronously, but each can only fall, and the address and data of
       a clear or readout come from registers without a reset. Only in a
       memory test can the reset switch the bus between the test and the
       sequencer, and the banks under test hold no kept data. The SW clock
       gate's enable is cleared asynchronously too, and banks 9 to 16 are
       cleared at every switch-on.
     - ``gatesim-reset`` on the RTL and the final netlist: bank 3 filled
       with known words and bin 200 at 123,456, a core reset 1 ns before
       the load edge of an increment of that bin, with ``write_enable``
       forced to take it after the edge. Bin 200 must hold 123,456 or
       123,457 and no other word of any bank may change.
       ``gatesim-reset-negative`` clears ``data_inc`` asynchronously again
       and must fail.
