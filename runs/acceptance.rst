Acceptance simulations on the final netlist
===========================================

The acceptance simulations and the reset runs below ran on the released
database: make_5c's final netlist, judged by signoff_11 at release commit
68f1ac0. ``make signoff`` ran the four targets beside the signoff command
(own_6, three at a time), and ``make signoff-negative`` ran their bad-input
targets afterwards (negative_1), in four-state simulation with Icarus 13.
Two earlier layouts' netlists passed the same targets
(eco_2, signoff_5; make_4, own_4).

The cells are the kit's Verilog models without their specify blocks and with
a 0.1 ns flop output delay (``gatesim/cells.py``), and the banks use the
project's bank model. These runs therefore check function and unknown
values, not timing.

.. list-table::
   :header-rows: 1

   * - target
     - result (own_6, negative_1)
   * - ``gatesim-swoff``
     - pass, both cases
   * - ``gatesim-swoff-negative``
     - pass: the removed clamp and the clamp enabled high both fail
   * - ``gatesim-mbist``
     - pass, 16 banks
   * - ``gatesim-mbist-negative``
     - pass: a stuck cell and a stuck data pin both fail one bank
   * - ``gatesim-scan``
     - pass, 16 chains in three domains
   * - ``gatesim-scan-negative``
     - pass, 3 of 3 bad netlists fail
   * - ``gatesim-reset``
     - pass on the RTL and on the netlist
   * - ``gatesim-reset-negative``
     - pass: a flop that loses its reset fails

These runs' times were not recorded; on the second layout each target took
half a minute to six minutes.

Switch-off and switch-on
------------------------

``make gatesim-swoff`` plays two cases of ``gatesim/swoff_case.py``, whose
expected readout and counters come from the reference model. While VDD_SW
is off, the bench forces every output net of every cell on VDD_SW (found
from the supply pins of ``negombo_mev_pg.v``) to unknown, makes every such
flop and bank lose its contents, and has every SW front end hold a hit with
valid high. It checks every output for unknowns at each change and at each
falling clock edge, compares every readout word with the model and reads
the six event counters. The case ``swoff`` has two short off periods with a
gate open across the first. The case ``swoff_long`` has one off period of
more than 2^23 units::

    off period 1: 8587751 units of merged time, SW front ends held valid for 19954 cycles,
      always-on ports with hits while off 111111111, during the SW-only clear 111111111,
      around the rejoin latch 111111111 (muon is bit 0)
    counters: accepted 571 pileup 58 multiple 131 empty 295 out of range 116 dead time 149
    PASS gatesim-swoff: VDD_SW off 1 times for 159641 ns or more, longest off 8587751 units of merged
      time, 14863 PD_SW nets forced, 24569 hit words (8 held across the off periods and dropped),
      460 during the SW-only clear, 8208 readout words equal to the model (4104 in banks 9 to 16,
      none unknown), outputs unknown at 0 of 43281 cycles, 43986 cycles

The run shows:

- No output is unknown in any cycle, the SW chains' scan outputs included
  (an earlier version of the bench let them be unknown after switch-on).
- Every count of banks 1 to 16 equals the model's bin by bin, so detectors 1
  to 8 count exactly as predicted across an off period of 8,587,751 units
  (1.073 ms of timestamps), which crosses the timestamp wrap.
- Detectors 9 to 16 hold valid for all 19,954 cycles of the off period, and
  the drain drops their words, which are then far more than 2^23 units old.
- The muon port and detectors 1 to 8 each take hits while VDD_SW is off,
  from 40 to 500 cycles after SW_ON (the SW-only clear), and within 8 cycles
  before and after the latch of SW_REJOIN (the muon port within 4 and 32).
  The rejoin write shifts while the words before the rejoin time are paced
  out, and the words at or after it wait until 40 cycles after the latch.

What it does not show:

- The off period is long in timestamps, not in cycles. Each always-on port
  sends a marker every 4,096 units, so the 8.6 million units pass in 19,954
  cycles (160 us), about 6.7 times faster than the front ends' coarse count.
- The stream around the rejoin is dense, so every gate there is rejected as
  multiple. Accepted events come before and after it.
- Only the ready clamp's removal was simulated as a target. We also removed
  the clamp of the SW subtree's valid by hand: the run then read every word
  right and saw no unknown, because the positron node ignores its SW input
  while the domain is not ON, and only the crossing rule of the same run
  failed it (``3 always-on inputs are driven from PD_SW without a clamp,
  for example sw_out_valid_raw``).

The negative target removes the ready clamp of detector 9 (its loads moved
to the clamp's input) and, in a second netlist, ties that clamp's enable
high. Both simulations fail at the first off period::

    PASS gatesim-swoff-negative: fails as it must: unknown at the outputs: ready 0000000x111111111
      ro_valid 0 ring_sdo 0 scan_out 0000000000000000 ro_data 80000001 (at 75743.4 ns, step entry 1694)

Memory test
-----------

``make gatesim-mbist`` switches the domain on, requests MBIST through the
ring, polls STATUS and reads MBIST_RESULT back through the ring::

    PASS gatesim-mbist: 16 banks tested, 0 failing, MBIST_RESULT ffff0000, STATUS 00003300,
      done seen 3690 cycles after the request, outputs unknown at 0 of 7839 cycles

The negative target sticks bit 17 of word 300 of bank 5's model at 1 (set
again after every write edge of that bank), and then ties data bit 5 of the
detector 12 bank's write port to 0 in the netlist::

    PASS gatesim-mbist-negative: fails as it must: MBIST_RESULT ffff0010: banks 0010 fail,
      bank 5 word 300 bit 17 stuck at 1 (at 90783.4 ns, step verdict)
    PASS gatesim-mbist-negative: fails as it must: MBIST_RESULT ffff0800: banks 0800 fail
      (at 90783.4 ns, step verdict)

Only stuck-at faults of one cell and of one data pin were shown. Coupling
and address faults, which March C- also finds, were not injected.

Scan shift
----------

``make gatesim-scan`` traces every chain in the netlist and shifts all of
them from random flop values, the core and ring chains at 40 ns each, with
VDD_SW on::

    domain core_clk PD_AO: 9 chains, 3612 flops, 0 wrong bits
    domain core_clk PD_SW: 6 chains, 2348 flops, 0 wrong bits
    domain ring_clk PD_AO: 1 chains, 116 flops, 0 wrong bits
    PASS scan: 16 chains, 6076 flops, chains by domain core_clk PD_AO 9 (3612 flops), core_clk PD_SW 6
      (2348 flops), ring_clk PD_AO 1 (116 flops), lengths 116 to 402, 1206 shifts,
      9 control flops toggled at least 400 times, seed 1 (75 s)

A chain's power domain is taken from its flops' instance names
(``u_octet_sw`` is the only element of PD_SW), not from the netlist with
supply pins.

Resets
------

``make gatesim-reset`` runs ``gatesim/reset_tb.sv`` on the RTL and then on
the netlist. Words are offered on the muon port and detectors 1 to 8 at
every cycle throughout. The bench checks that no port takes a word and
ro_valid stays low at every edge from a core reset's fall to its second
rising edge after the pin rises, that the SW ports are never ready outside
SW_ON to the next core reset, and that no output is ever unknown. Each reset
is held for exactly its minimum length (4 cycles of its clock). The run
covers:

- power-up with every flop unknown, both resets together, and a frame that
  shifts from the first ring edge after the ring reset has ended
- three random start states (every flop loaded through the chains with the
  resets released, or on the RTL written from a flop list that
  ``gatesim/rtl_state.py`` takes from yosys), followed by both resets
  together, the core reset and then the ring reset, or the ring reset and
  then the core reset
- each reset alone in mid-traffic, the ring reset in the middle of a frame,
  and a ring reset and then a core reset with the SW domain on and traffic
  on all seventeen ports
- a core reset in each core cycle from 3 before to 30 after the latch of a
  write, a ring reset and both resets in each ring cycle from 1 before to 9
  after, and resets in the cycles of a read
- a run of 32 events after all resets, counted exactly

.. code-block:: text

    core reset from 3 cycles before to 30 after the latch of a write: WWWWWWWWWWWW----------------------
    ring reset from 1 ring cycle before to 9 after the latch of a write: -WWWWWWWWWW
    both resets from 1 ring cycle before to 9 after the latch of a write: -----------
    PASS gatesim-reset: 72 core and 44 ring resets at their minimum lengths (power-up, 3 random start
      states, each alone in mid-traffic with the SW domain off and on, 85 resets across ring transfers,
      a run of 32 events after them), first word taken at rising edge 4 to 4 after core_rst_n rose,
      121986 hit words, outputs unknown at 0 of 124929 cycles, 127042 cycles

W marks a write that stands after the reset. A core reset that starts before
the core has taken the write leaves it applied, later ones leave the reset
value, and both resets together never apply it, as the interface
specification (Resets) states. The RTL run gave the same lines in 25 s.

The negative target removes the reset of the flop that drives ro_valid::

    PASS gatesim-reset-negative: fails as it must: ro_valid is not low while the core is in reset
      (at 4.0 ns, step power-up)

What the reset runs do not show:

- The first word after every core reset is taken at the fourth rising edge
  after the pin rises, because ready is driven from a flop that leaves reset
  at the second. The interface specification (Resets) states the fourth
  edge for the hit ports and the third for the ring; the runs on the
  second layout found the hit ports at the fourth where the specification
  then said the third, and the specification was corrected.
- On the RTL the two enum state registers (``u_mbist.phase``,
  ``u_readout.phase``) keep their value at a random start, since Icarus
  takes no plain number into an enum.
- The SW domain's own reset has no pin, so it is tested only through the
  core reset and the switch-off runs above.
