Negombo-MEV interface
=====================

Negombo-MEV takes seventeen time-ordered hit streams, merges them into one
stream in time order, validates muon decay events and histograms each valid
start-stop difference into a 512-bin bank of its positron detector. This
note gives what is seen at the ports and through the register ring. It is
written so that a testbench and a reference model can be built from it
alone.

All timestamps are 24-bit counts of 125 ps units and wrap every 2^24 units
(2.097 ms). Where this note compares two timestamps, "a is at or after b"
means ``(a - b) mod 2^24 < 2^23``. Every comparison below is of this kind.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 56

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     - 
     - core clock, 125 MHz
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low, asserted asynchronously, released through a
       two-stage synchronizer
   * - ``detNN_data[31:0]``
     - in
     - core_clk
     - hit word of positron detector NN (NN = 01 to 16)
   * - ``detNN_valid``
     - in
     - core_clk
     - hit word valid
   * - ``detNN_ready``
     - out
     - core_clk
     - landing buffer has room, driven from a flop
   * - ``muon_data[31:0]``, ``muon_valid``, ``muon_ready``
     - in, in, out
     - core_clk
     - muon counter stream, as the positron ports
   * - ``ro_data[31:0]``
     - out
     - core_clk
     - readout word
   * - ``ro_valid``
     - out
     - core_clk
     - readout word valid
   * - ``ro_ready``
     - in
     - core_clk
     - readout sink accepts
   * - ``ring_clk``
     - in
     - 
     - register ring clock, 25 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low, asserted asynchronously, released through a
       two-stage synchronizer
   * - ``ring_sdi``
     - in
     - ring_clk
     - ring serial input
   * - ``ring_latch``
     - in
     - ring_clk
     - frame execute strobe
   * - ``ring_sdo``
     - out
     - ring_clk
     - ring serial output, driven from a flop
   * - ``scan_en``
     - in
     - 
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 
     - test mode, 0 in functional operation
   * - ``scan_in[K-1:0]``, ``scan_out[K-1:0]``
     - in, out
     - 
     - scan chains, one bit a chain (K = ``SCAN_CHAINS``)

Every stream port transfers a word on a rising edge of ``core_clk`` at which
both its valid and its ready are high. A source keeps valid high and its data
stable until the word is taken. No port is ready, and ``ro_valid`` is low,
while the logic behind it is in reset.

Parameters
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - parameter
     - value
     - meaning
   * - ``HIT_BUFFER_DEPTH``
     - 2 (2 to 6 accepted)
     - words held by each landing buffer
   * - ``SCAN_CHAINS``
     - 16
     - scan chains (K)

Hit streams
-----------

.. list-table:: Hit word
   :header-rows: 1

   * - bits
     - field
   * - 31
     - marker: 1 for an idle time marker, which carries a time and no hit
   * - 30:24
     - front-end attributes, not used by the block
   * - 23:0
     - timestamp

Each front end must keep to three rules:

- The timestamps of one port are non-decreasing: each word is at or after the
  word before it on that port.
- A port with no hit sends a marker at least every 4,096 units, so the merge
  can go on. A port that sends nothing stalls the merge until it does.
- No word is sent that lies 2^23 units or more before the merged time.

The merged stream holds every accepted hit and marker in timestamp order.
Words of one timestamp leave in a fixed order: the muon stream first, then
detectors 1 to 16 in turn. Within one port the order of the port is kept.

With every port holding a word at every cycle, the merge passes one word per
cycle after its first fill. The landing buffer of each port absorbs a burst
of ``HIT_BUFFER_DEPTH`` words while the merge serves other ports.

Events
------

Runs
~~~~

A run is started and stopped at timestamps that are written through the ring
as one-shot commands. ``RUN_START`` arms a start time S and ``RUN_STOP`` arms
a stop time E. Each fires once, when the first merged word at or after its
time is processed, and is then disarmed. A run is active from the word that
fires the start up to the word that fires the stop, which is outside the run.
Each time must be armed less than 2^23 units before it is reached. An armed
time that already lies at or before the merged time fires on the next word.
A stop that fires while no run is active only disarms. The merged time is 0
after core reset until the first word is merged. Until then an armed time
fires at the first word at or after it. The event settings in force
are used on every word.
A run that spans many timestamp wraps is expressed by arming the stop once the
run is within 2^23 units of its end.

Gates and pile-up
~~~~~~~~~~~~~~~~~

G is the gate length, P the pile-up window and P' = min(P, G). One gate is
open at a time.

- A muon at time t that is processed inside a run, with no gate open, opens a
  gate that covers t <= te < t + G.
- A positron at time te belongs to the open gate when te lies in the gate.
- The gate closes at the first merged word at or after t + G. That word is
  then processed as usual, so a muon at exactly t + G can open the next gate.
- A muon that arrives while a gate is open and less than P' after the gate's
  muon rejects the event (pile-up). It opens no gate.
- A muon that arrives while a gate is open and P' or more after the gate's
  muon is a dead-time muon. It is counted and opens no gate.
- A muon that arrives less than P' after the last muon, with no gate open,
  opens a gate whose event is already rejected for pile-up.
- Every muon, inside or outside a run, becomes the last muon. The last muon
  is forgotten once the merged time is P' or more after it.
- Gates close whether or not the run is still active. An event whose gate
  opened in the run belongs to the run.

At the close the event is judged in this order: rejected for pile-up,
rejected for more than one positron, empty (no positron), outside the bins,
accepted. Exactly one counter of ``EVENTS_*`` counts each closed gate.

Bins
~~~~

For the one positron of an event, with d = (te - t) - O, where O is the bin
offset and W the bin width:

- d < 0 or d >= 512 W: the event is counted in ``EVENTS_OUT_OF_RANGE`` and no
  bin is touched.
- otherwise bin = floor(d / W), exactly, and that bin of the positron's
  detector bank is incremented.

The increment reaches the bank within 7 core cycles of the cycle in which the
closing word is processed. A bank takes an increment every cycle, to the same
bin or to any other, and every increment counts exactly once. Counts wrap at
2^32.

Ring writes during a run
~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``GATE_LENGTH``, ``PILEUP_WINDOW``, ``BIN_OFFSET`` or
``BIN_WIDTH`` while a run is active, a start is armed or a gate is open is
ignored and sets the error bit ``CONFIG_REFUSED``. One run therefore has one
set of event settings.

Readout and clears
------------------

Three bank operations use the banks: the run-start clear (``CLEAR``), the
readout (``READOUT``) and the memory test (``MBIST``). Each is requested
through the ring. A request waits until no run is active, no gate is open, no
decision is pending and no increment is in flight, and
then starts within 16 cycles, or once the SW-only clear has ended where that
is running. A start that is only armed does not hold a
request back. Only one bank operation can be requested or running at a
time.
A second request is ignored and sets ``CMD_REFUSED``.

Run-start clear
~~~~~~~~~~~~~~~

The clear writes zero to bin k of every present bank in cycle k, for 512
cycles, and clears the ``EVENTS_*`` and ``DEADTIME_MUONS`` counters at its
start. Hits keep merging at full rate during it. The clear must end before
the merged time reaches the armed start. If the start fires while a bank
operation is running, the run starts, ``CLEAR_LATE`` is set and no gate
opens until that operation has ended. Muons that find no gate for this
reason are counted as dead-time muons. If the start fires while a bank
operation is requested and has not started, the request is dropped and
``CLEAR_LATE`` is set, so a waiting clear never wipes the run that follows.
A request that the core takes in the cycle in which the start fires counts
as waiting: it is dropped and ``CLEAR_LATE`` is set. A request taken after
that cycle waits for the run to end, as any request does.

Readout
~~~~~~~

The readout streams the present banks in order, bank 1 first. Each bank is a
header word followed by its 512 counts, bin 0 first, and each bin is cleared
after it has been read.

.. list-table:: Readout word
   :header-rows: 1

   * - word
     - content
   * - header
     - ``0x8000_0000`` plus the bank number (1 to 16)
   * - count
     - 32-bit count of one bin

A bank is present when it is powered and merged: banks 1 to 8 always, banks 9
to 16 when the SW state is ``ON`` at the start of the bank operation. This
holds for the clear, the readout and the memory test alike. A full readout is 8,208
words, or 4,104 with banks 9 to 16 absent. ``ro_ready`` may stall the stream
at any word for any time.

Memory test
~~~~~~~~~~~

``MBIST`` runs March C- over the functional ports of every present bank at
once: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), with
solid all-zero and all-one words. Each bank sees at most one operation a
cycle, a read or a write, never both. The test takes 5,120 operation cycles
and ends, with ``STATUS`` showing done, at most 6,000 cycles after it starts.
It starts as any bank operation does (see above), and it leaves every
tested bank at zero. A test clears done, passed and ``MBIST_RESULT`` when it
starts. ``MBIST_RESULT`` then gives the tested banks, and the failing ones
once done is set, and ``STATUS`` shows done and passed.

Switched domain
---------------

Detectors 9 to 16, their landings, merge subtree, accumulators and banks are
on ``VDD_SW``. The ring controls the domain through five states.

.. list-table::
   :header-rows: 1

   * - state
     - code
     - meaning
   * - ``OFF``
     - 0
     - isolated, clock stopped, SW reset asserted, ports 9 to 16 not ready.
       The state after core reset. Note that ``VDD_SW`` may be on or off.
   * - ``WAKING``
     - 1
     - clock running, SW reset released, banks 9 to 16 being cleared,
       isolation still set, landings 9 to 16 dropping every word
   * - ``DRAIN``
     - 2
     - isolation released, ports 9 to 16 ready, landings 9 to 16 dropping
       every word
   * - ``ON``
     - 3
     - from the cycle in which the core takes the ``SW_REJOIN`` command. SW
       words merged at and after the rejoin time
   * - ``LEAVING``
     - 4
     - SW words merged only before the leave time

Switch-on and rejoin
~~~~~~~~~~~~~~~~~~~~

The board turns ``VDD_SW`` on, and the ring then writes ``SW_ON`` (from
``OFF`` only). The block starts the SW clock, releases the SW reset, clears
banks 9 to 16 (512 cycles, without touching banks 1 to 8 or the event unit)
and releases isolation. The SW-only clear shares the bank address bus, so it
waits for a running bank operation to end and then goes ahead of any request
that is still waiting. From the SW reset release until the rejoin command is
taken, the landings of detectors 9 to 16 accept and drop every word and store
nothing, so a word held by a front end while the domain was off never enters
the merge. The drain lasts from the isolation release until ``SW_REJOIN``
arrives. It must be long enough for every front end to give up words that it
held while off, which is at least 16 core cycles. ``STATUS`` shows ``DRAIN``
when it has begun.

``SW_REJOIN`` with a time R (from ``DRAIN`` only) ends the drain. SW words
before R are dropped and SW words at or after R are merged. The drain drops
every word that lands before the core takes the command, so R must lie after
every SW word sent until then. The words of
detectors 1 to 8 and the muon before R are merged without them. R must be
written less than 2^23 units before the merged time reaches it, and every SW
word sent after the rejoin must lie less than 2^23 units before R. No SW
front end may send a word 2^23 units or more before the merged time.

Switch-off
~~~~~~~~~~

``SW_OFF`` with a time L (from ``ON`` only) keeps SW words before L in the
merge and drops SW words at or after L. Every SW port must send a word or a
marker at or after L, which the marker rule gives, so the block can tell that
no SW word before L is left. After that word an SW port may fall silent. The state is ``LEAVING`` until three things hold:
every SW word before L has been merged, no open gate holds a positron of
detectors 9 to 16 and no increment to banks 9 to 16 is in flight, and no bank
operation is requested or running. The block then sets isolation, stops the
SW clock and asserts the SW reset, one step a cycle, and the state is
``OFF``. The board may then turn ``VDD_SW`` off.

So SW hits take part in events exactly when their time lies outside [L, R),
and the counts of detectors 1 to 8 can be predicted across a switch-off and a
switch-on.

Register ring
-------------

The block is one 40-bit section of a daisy-chained ring clocked by
``ring_clk``. At each rising edge with ``ring_latch`` low, the section shifts
one bit: ``ring_sdi`` enters bit 0 and bit 39 leaves on ``ring_sdo``. At a
rising edge with ``ring_latch`` high the section does not shift, and executes
the frame that it holds.

.. list-table:: Frame
   :header-rows: 1

   * - bits
     - field
   * - 39
     - 1 for a write, 0 for a read
   * - 38:32
     - register address
   * - 31:0
     - write data, or read data on return

A write frame posts its address and data to the core and stays in the section
as it was. A read frame posts its address to the core, which takes a snapshot
of the register, and loads the section with the result of the previous read:
bit 39 is 0, bits 38:32 give that read's address and bits 31:0 its data. So
the data of a read returns in the frame after it. Two latches must lie at
least 40 ring cycles apart, which a full frame between them always gives.
While an access waits for the core, which happens only while the core is in
reset, a further latch is ignored and the section keeps its frame as shifted
in.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 22 8 60

   * - addr
     - name
     - access
     - content
   * - 0x00
     - ``ID``
     - R
     - ``0x4D45_5601``
   * - 0x01
     - ``GATE_LENGTH``
     - RW
     - G, bits 22:0, reset 80,000
   * - 0x02
     - ``PILEUP_WINDOW``
     - RW
     - P, bits 22:0, reset 80,000. The block uses min(P, G), from the
       second cycle after the core takes the write of P or G.
   * - 0x03
     - ``BIN_OFFSET``
     - RW
     - O, bits 22:0, reset 0
   * - 0x04
     - ``BIN_WIDTH``
     - RW
     - W, bits 13:0, reset 156. A written 0 is stored as 1.
   * - 0x10
     - ``RUN_START``
     - W
     - arm start at bits 23:0
   * - 0x11
     - ``RUN_STOP``
     - W
     - arm stop at bits 23:0
   * - 0x12
     - ``CLEAR``
     - W
     - request the run-start clear
   * - 0x13
     - ``READOUT``
     - W
     - request a readout
   * - 0x14
     - ``MBIST``
     - W
     - request the memory test
   * - 0x18
     - ``SW_OFF``
     - W
     - leave at time L, bits 23:0
   * - 0x19
     - ``SW_ON``
     - W
     - switch-on sequence
   * - 0x1A
     - ``SW_REJOIN``
     - W
     - rejoin at time R, bits 23:0
   * - 0x1F
     - ``ERROR_CLEAR``
     - W
     - clear every error bit
   * - 0x20
     - ``STATUS``
     - R
     - see below
   * - 0x21
     - ``MBIST_RESULT``
     - R
     - bits 15:0 failing banks, bits 31:16 tested banks (bit 0 is bank 1)
   * - 0x22
     - ``MERGED_TIME``
     - R
     - timestamp of the last merged word, bits 23:0
   * - 0x24
     - ``EVENTS_ACCEPTED``
     - R
     - events written to a bank
   * - 0x25
     - ``EVENTS_PILEUP``
     - R
     - events rejected for pile-up
   * - 0x26
     - ``EVENTS_MULTIPLE``
     - R
     - events rejected for more than one positron
   * - 0x27
     - ``EVENTS_EMPTY``
     - R
     - gates closed with no positron
   * - 0x28
     - ``EVENTS_OUT_OF_RANGE``
     - R
     - events whose difference lies outside the 512 bins
   * - 0x29
     - ``DEADTIME_MUONS``
     - R
     - muons that arrived in an open gate P' or more after its muon

Reads of write-only and unused addresses return 0. A write to a read-only or
unused address is ignored. Counters are 32 bits wide and wrap.

.. list-table:: STATUS
   :header-rows: 1

   * - bits
     - field
   * - 0
     - run active
   * - 1
     - start armed
   * - 2
     - stop armed
   * - 3
     - gate open
   * - 4
     - bank operation requested or running
   * - 6:5
     - bank operation: 0 none, 1 clear, 2 readout, 3 MBIST
   * - 10:8
     - SW state
   * - 12
     - MBIST done
   * - 13
     - MBIST passed
   * - 16
     - error ``CLEAR_LATE``: a start fired while a bank operation was
       requested or running (a waiting request is then dropped)
   * - 17
     - error ``CMD_REFUSED``: a command not allowed in the present state was
       ignored
   * - 18
     - error ``CONFIG_REFUSED``: an event setting was written during a run

Commands not allowed in the present state are ignored and set
``CMD_REFUSED``: ``RUN_START`` with a start armed or a run active,
``RUN_STOP`` with a stop armed or no run active and no start armed, a bank
operation while one is requested or running, and an SW command outside the
state that it starts from.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - landings, merge tree, event unit, counters, event settings (to their
       reset values), bank operations, SW state (to ``OFF``). The core side
       of the ring crossing keeps its reply (see below). Bank contents are
       kept.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - ring section, the ring side of the crossing and the last read result.
       Core settings, runs and the hit path are untouched. A write latched
       less than two core cycles before a ring reset may be lost. Any
       earlier write is applied.

A reset has ended at the second rising edge of its clock after its pin rises,
or the third where the pin rises close to an edge, because the release passes
a two-stage synchronizer. A reset of one domain
alone leaves the other running. A ring write that is in
flight when the core is reset is applied or not as the list below says, and
not at all if the ring is reset too. Both resets may be asserted and released in any
order.

A core reset meets a ring access at one of two points, and the outcome
depends only on that point, not on the reset's length:

- The core has not yet taken the access when the reset is asserted: the
  ring's request waits through the reset, and the core takes it once the
  reset has ended. A write is then applied after the reset, so its register
  holds the written value, and a read returns a snapshot taken after the
  reset.
- The core has taken the access (its reply is raised) when the reset is
  asserted: the access is not taken again. A write was applied and the
  reset then returns the register to its reset value, and a command so taken
  is cleared by the reset. A read returns the snapshot taken before the
  reset. The reply stays raised through the reset until the ring lowers its
  request, and the reply data do not change from the reply until the ring
  has captured them.

The ring may transfer at the first rising edge after its reset has
ended (the third or fourth after the pin rises). The hit ports raise ready at
the first rising edge after the core reset has ended, so they take their first
word at the next one (the fourth or fifth after the pin rises).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - increments to one bin at distance 1, 2, 3 or 4 cycles
     - every increment counts, each read sees the sum of all earlier ones
   * - increment against a clear, readout or MBIST
     - cannot meet: bank operations start only with no increment in flight
       and no gate open, and gates open only when no bank operation is
       running
   * - SW-only clear against increments
     - increments to banks 9 to 16 cannot arrive before the rejoin, which
       follows the clear, because ``LEAVING`` waits for every event with an
       SW positron
   * - two words of one timestamp
     - muon first, then detectors 1 to 16, then port order
   * - muon and positron of one timestamp
     - muon first, so the positron belongs to that muon's gate (te = t)
   * - muon at exactly t + G
     - the gate closes first, the muon can then open the next gate
   * - second muon at exactly t + P'
     - dead-time muon, the event stands
   * - positron at exactly t + G
     - outside the gate
   * - ring write during a run
     - event settings refused, commands as listed above
   * - clear, readout or MBIST taken by the core in the cycle in which the
       start fires
     - dropped as a waiting request, ``CLEAR_LATE`` set. Taken one cycle
       earlier: also dropped, ``CLEAR_LATE`` set. Taken two or more cycles
       earlier: the operation runs, the run starts, ``CLEAR_LATE`` set and no
       gate opens until it ends. Taken one or more cycles later: waits for
       the run to end
   * - core reset during a ring access
     - see Resets: taken before the reset, not taken again; not yet taken,
       taken after it
   * - start and stop armed for one word
     - the start fires first, then the stop, so the run holds no word
   * - readout or clear requested while a gate is open after the stop
     - waits for the gate to close and its increment to be written
   * - SW words during ``LEAVING``
     - merged before L, dropped at or after L
   * - SW words held while off
     - dropped by the drain, never merged
   * - core and ring reset together
     - both domains start from reset, no write is applied
