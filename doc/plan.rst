Negombo-MEV design plan
=======================

Negombo-MEV merges seventeen time-ordered hit streams into one, validates
muon decay events against a data gate and a pile-up window, and histograms
each accepted start-stop difference into a 512-bin bank of its positron
detector. It is one flat block, ``negombo_mev``, in IHP SG13G2 at 125 MHz.
We plan about 31,000 cells and sixteen RM_IHPSG13_2P_512x32_c2_bm_bist
two-port SRAMs, one bank per detector. Detectors 9 to 16 and everything that
serves only them sit in ``u_octet_sw`` on the switched supply ``VDD_SW``.

What is seen at the ports and through the register ring is given in the
interface specification, and this plan describes how the block is built to
meet it. Figures marked as estimates rest on our counts or on models before
layout. Layout figures will come from the runs recorded in runs/, and none
has been made yet.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 10 50 12

   * - unit
     - instances
     - function
     - planned cells
   * - ``mev_landing``
     - 17
     - flop FIFO of ``HIT_BUFFER_DEPTH`` words, registered ready
     - 6,500
   * - ``mev_merge_node``
     - 16
     - two heads in, the earlier one out, registered and skid buffered
     - 4,500
   * - ``mev_accumulator``
     - 16
     - read-modify-write of one bank with forwarding, bank operation port,
       MBIST compare
     - 9,400
   * - ``mev_event``
     - 1
     - runs, gate, pile-up, positron count, bin division, increment command
     - 2,500
   * - ``mev_readout``
     - 1
     - bank operation sequencer and readout port
     - 1,200
   * - ``mev_mbist``
     - 1
     - March C- controller, broadcast to the banks
     - 1,500
   * - ``mev_ring``, ``mev_cdc``
     - 1 each
     - ring section, crossing to the core, shadow registers, status
     - 5,000
   * - ``mev_sw_control``
     - 1
     - switch-off and switch-on sequences of the SW domain
     - 300
   * - clamps
     - about 90
     - ``mev_iso_and`` on each output of ``u_octet_sw``
     - 100

``mev_octet`` holds eight landings, a seven-node subtree, eight accumulators
and their banks. It is used twice, as ``u_octet_ao`` (detectors 1 to 8) and
``u_octet_sw`` (detectors 9 to 16). The top holds the muon landing, the
positron node (AO octet on input A, SW octet on input B), the root node
(muon on input A), and the central units. Kit cells appear only inside the
wrappers ``mev_bank_ram``, ``mev_clock_gate``, ``mev_iso_and`` and
``mev_iso_or``.

One step of ``HIT_BUFFER_DEPTH`` moves about 1,600 cells. The first
synthesis counts the cells, and the depth is then set within 2 to 6 to come
nearest 31,000. The first synthesis at depth 4 gave 35,241 logic cells, and
depth 2 gave 30,819, so the depth is 2 (runs/synthesis_depth.rst).

Between landings, nodes and the event unit a word has 30 bits. Landings
store only the marker and the timestamp and add their constant source at
the output.

.. list-table:: Merged word
   :header-rows: 1

   * - bits
     - field
   * - 29
     - marker
   * - 28:24
     - source (0 for the muon, 1 to 16 for a detector)
   * - 23:0
     - timestamp

Merge
-----

The merge is a binary tree of registered nodes. Inside an octet the leaves
pair neighbouring detectors (1 and 2, 3 and 4, and so on), and three levels
reduce eight streams to one. A node passes a head only when the other input
also has a head to compare with. Input A goes first when
``(b - a) mod 2^24 < 2^23``, which gives A the ties. With the lower detector
on A in the octets, the AO octet on A at the positron node and the muon on A
at the root, the merged order of equal timestamps is the one the interface
specification gives.

Each node registers its output and has a skid register, and the tree passes
one word per cycle while all inputs have a head. A marker is consumed like a
hit and passed on, which keeps a quiet port from holding the tree back. The
compare is valid while all pending timestamps lie within 2^23 units of each
other, and the positron node's compare with the rejoin time R while every SW
word lies within 2^23 units of R. The front ends' rules keep both, since no
word may lie 2^23 units or more before the merged time and no SW word sent
after a rejoin 2^23 units or more before R.

Event unit and bin division
---------------------------

The event unit takes one merged word per cycle and is always ready. It
keeps one gate open at a time and judges the event when the gate closes.
The bin of a positron is computed when the positron arrives, and only the
decision waits for the close.

The bin is floor(d / W) with d = (te - t) - O. The bounds that size the
divider follow from the register widths.

- The positron lies in the gate, hence te - t < G < 2^23. The 24-bit modular
  difference is therefore the true difference.
- O < 2^23, and d lies between -2^23 and 2^23 and fits a 24-bit signed
  value. d < 0 is out of range.
- W is at most 16,383, and 512 W is at most 8,388,096, which is below 2^23.
  Any d in range fits 23 bits, and the quotient has 9 bits.
- Restoring division takes one range step (d >= 512 W, out of range) and
  nine quotient steps. Before step k the remainder is below 2W times 2^k,
  so the step compares the remainder shifted right by k, which is below
  2W < 2^15, with W. Each step is a 15-bit compare and subtract.

The difference d is formed as a word enters the event unit's input register,
against the gate that the word will meet, so the division has three whole
cycles. Let p be the cycle in which the positron is in the input register.
The quotient must be complete at edge p + 3 (see the next section). Each
cycle yields three quotient bits in one radix-8 step against W to 7W: the
largest multiple that the shifted remainder reaches gives the digit. 3W, 5W
and 7W are registered from the setting, which cannot change during a run;
2W, 4W and 6W are shifts.

.. list-table:: Divider stages (cycle p holds the positron word)
   :header-rows: 1

   * - cycle
     - work
   * - p
     - range check (d < 0 or d >= 512 W) and quotient bits 8 to 6
   * - p + 1
     - bits 5 to 3
   * - p + 2
     - bits 2 to 0, loaded at edge p + 3 together with the increment
       register

A step makes seven 18-bit subtractions side by side and selects one of eight
remainders. The first layout had a radix-4 step followed by a radix-2 step in
each cycle: two subtractions in series, 45 gates deep, which missed the slow
corner by 0.55 ns after the clock tree and by about 0.9 ns at global route
(the loop from the remainder register back to itself). One radix-8 step has
one subtraction and one selection in series, at the cost of two registers
(5W and 7W) and four more subtractors.

Accumulator
-----------

Each accumulator owns one bank. It reads on port B and writes on port A.
The increment command is broadcast to all sixteen accumulators, and the one
whose bank matches acts on it.

The read data is registered at the SRAM pins, because the read access takes
6.6 ns of the 8 ns at the slow corner. The next cycle selects the newest
count for the bin, adds one and loads the write register, which drives port
A directly. For an increment presented in cycle i the steps are:

- edge i + 1, the input register takes the command and drives port B
- edge i + 2, port B reads
- edge i + 3, the read register takes the count
- edge i + 4, the write register takes the count plus one
- edge i + 5, port A writes

A write therefore lands three edges after its own read. A later increment to
the same bin reads before the writes of up to three earlier increments have
landed. The forward mux therefore compares the bin against the three previous
increments, which sit in the write register and two forward registers
behind it. The newest match wins, and the read register is used only when
none matches. At distance three the read falls on the same edge as the
earlier write to that bin, which the macro does not define, and the
accumulator does not enable port B for that read. The case from the design
review (bins b, x, y, b in four cycles) runs as follows, with m[n] the
stored count of bin n.

.. list-table:: Increments A (bin b), B (x), C (y), D (b) in cycles 0 to 3
   :header-rows: 1
   :widths: 7 13 14 14 18 11 11 12

   * - edge
     - input register
     - port B read
     - read register
     - write register
     - forward 1
     - forward 2
     - port A write
   * - 1
     - A
     -
     -
     -
     -
     -
     -
   * - 2
     - B
     - b for A
     -
     -
     -
     -
     -
   * - 3
     - C
     - x for B
     - m[b]
     -
     -
     -
     -
   * - 4
     - D
     - y for C
     - m[x]
     - A = m[b] + 1
     -
     -
     -
   * - 5
     -
     - none (D meets A's write)
     - m[y]
     - B = m[x] + 1
     - A
     -
     - b from A
   * - 6
     -
     -
     - not used
     - C = m[y] + 1
     - B
     - A
     - x from B
   * - 7
     -
     -
     -
     - D = A + 1 = m[b] + 2
     - C
     - B
     - y from C
   * - 8
     -
     -
     -
     -
     - D
     - C
     - b from D

D finds its bin only in forward 2, which holds A. With two-deep forwarding D
would take the undefined read of edge 5 and one count would be lost.

The loop from the write register through the forward mux and the 32-bit
incrementer back to the write register closes in one cycle, because the
match flags are formed a cycle earlier from registered bins. A bank
therefore takes an increment in each cycle, to the same bin or any other. The
accumulator asserts that a read and a write of one address never fall on
one edge.

Each SRAM input is driven by a register of the accumulator of that bank (the
input register for port B, the write register for port A), at most through
the select between the increment and a bank operation. The clock offset
below relies on this. ``A_DLY`` and ``B_DLY`` are tied to 1. The BIST ports,
the byte masks (all ones), the write side of port B and the read side of
port A are tied off in ``mev_bank_ram``.

Close-to-write latency
----------------------

The interface specification bounds the time from the cycle in which the
closing word is processed to the bank write at 7 cycles. We split it as two
cycles in the event unit and five in the accumulator.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - c
     - closing word in the event unit's input register (cycle c)
   * - c + 1
     - decision registered
   * - c + 2
     - increment register loaded, the command is presented in cycle c + 2
   * - c + 3 to c + 6
     - accumulator input register, port B read, read register, write
       register
   * - c + 7
     - port A write

The closing word can follow the positron directly, which makes c = p + 1
the worst case, and the increment register then needs the quotient at edge
p + 3. That is the bound the divider stages above meet. The event unit
presents every command in cycle c + 2, so the write lands at c + 7 whenever
the positron came. It asserts that bound and that at most one gate is open.
Because an event needs a muon and a positron and only one gate is open at a
time, two commands are at least two cycles apart.

Bank operations
---------------

``mev_readout`` sequences the run-start clear, the readout with clear on
read, the SW-only clear and the memory test, and drives one operation bus to
both octets with a select bit per bank. A request waits until the event unit
reports idle, which means no run active, no gate open, no decision pending
and no increment in flight. An armed start does not hold a request back. If
it fires during the operation, no gate opens until the operation has ended. An increment counts as in
flight for five cycles after its command, the latency of the accumulator.
Gates do not open while a bank operation is running. An
increment and a bank operation therefore cannot meet on a bank.

A readout word takes five cycles from its read to the readout's buffer: the
read register at the bank, a register after each octet's 8:1 mux near the
banks, and the capture at the centre. Five credits cover the buffer and the
output register, so the stream runs at five words in six cycles, and a full
readout of 8,208 words takes about 9,850 cycles.

The SW-only clear is the exception. It touches only banks 9 to 16, and
increments to those banks cannot arrive before the rejoin, which follows
it. The switch-off waits in ``LEAVING`` until no open gate holds an SW
positron and no SW increment is in flight, so no SW increment is left over
when the domain turns off.

MBIST issues at most one operation a cycle to each bank. March C- has ten
operations an address, and the test takes 5,120 cycles plus its pipeline,
within the 6,000 that the interface specification allows. Overlapping a read
and a write on one bank would make the test the heaviest load on the grid
(64.2 pJ a bank a cycle against 35.05 pJ for the clear) and is not allowed.

Clocks
------

``core_clk`` enters at the middle of the south edge, near the south-west
corner of the fence. The tree has three parts.

- The register tree of the AO domain, over the west half, the centre strip,
  the south channel and the north strip.
- The SW branch. It passes ``u_sw_clock_gate`` (``mev_clock_gate``,
  sg13g2_slgcp_1), which is placed in the AO domain just outside the fence's
  west edge, halfway up, as the root of the SW tree. The gate drives a
  single buffer, because its output slows to 0.33 ns at 50 fF at the slow
  corner.
- The SRAM branch. Each accumulator channel has one buffer in the middle
  of the channel, which drives one leaf buffer for each column of two banks.
  A single buffer for all eight clock pins (``A_CLK`` and ``B_CLK``), whose
  two columns lie 700 um apart, gave them 0.17 ns of slew. The branch leaves
  the tree before the register levels, and the SRAMs get each edge about
  1.5 ns earlier than the registers at the slow corner. The SW channels'
  branch starts after the clock gate.

Every clock net drives at most eight pins, which is the fanout limit of the
kit and binds the tree too. The register trees are built first, with the
SRAM clock pins and the gate taken off the clock nets. Each tree buffer is
then moved to the centre of its loads, from the leaves up, because the
tree builder puts many branch points on the SRAMs and legalization moved
them far from their loads. A root buffer at the port drives lines of
buffers up the centre strip to the AO tree, the gate and the two AO SRAM
channels. Delay cells then balance the branches: the register trunks get
the delay behind the split, and the SRAM lines get theirs in the middle of
their channels. The SDC limits the slew on clock paths to 0.15 ns, which the
SRAM figures below assume, and a script of ours measures it at all
clock-tree pins at each corner and mode. The registers on port paths are
held within 0.24 ns of the mean clock arrival.

A tree net whose loads lie across a bank row from its driver is routed
straight over the banks, on TopMetal1 upright and Metal5 along the channel.
The global router otherwise takes such nets up to 800 um around the banks
on Metal4, since over a bank only TopMetal1 is free for upright wires and
its cost counts the blocked lower layers, and they then reach up to 0.29 ns
of slew at the slow corner (runs/closure.rst, clock tree slew).

``ring_clk`` has a small tree of its own in the centre strip (about 130 flops,
estimate).

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - VDD_SW
     - test_mode, scan_en
     - clamps
     - clocks
   * - ``func``
     - on
     - 0, 0
     - as the sequence sets them
     - core 8 ns, ring 40 ns
   * - ``func_swoff``
     - off
     - 0, 0
     - set
     - core 8 ns, ring 40 ns, SW branch stopped
   * - ``scan_shift``
     - on
     - 1, 1
     - released by test_mode
     - both 40 ns

SRAM clock offset
~~~~~~~~~~~~~~~~~

The offset is the time by which a bank's clock pins see an edge before its
accumulator registers do. It must cover the macro's input hold at the slow
corner without hold buffers on about 830 SRAM inputs, and it must stay below
the fast read access so that the read register holds. We read the figures
below from the Liberty views of the kit. Unless a row says otherwise, they
are taken at 0.1 ns clock and data slew, and flop delays at 3 fF. The worst
SRAM hold is taken at the clock slew limit of 0.15 ns of sign-off and a fast
data edge of 0.03 ns.

.. list-table:: Kit figures used (ns)
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - slow, 1.08 V, 125 C
     - typical, 1.20 V, 25 C
     - fast, 1.32 V
   * - SRAM clock to ``B_DOUT``, over the table
     - 6.45 to 6.86
     - 3.84 to 4.10
     - 2.35 to 2.51 (-55 C)
   * - SRAM address hold, at 0.1 ns slews
     - 0.85
     - 0.52
     - 0.34
   * - SRAM data hold, at 0.1 ns slews
     - 0.98
     - 0.56
     - 0.34
   * - SRAM enable hold, at 0.1 ns slews
     - 0.37 to 0.41
     - 0.24 to 0.27
     - 0.16 to 0.19
   * - SRAM worst input hold
     - 1.05 (data)
     -
     - 0.44 (address)
   * - SRAM setup, address and data
     - -0.87 to -0.60
     - -0.45 to -0.33
     - -0.23 to -0.18
   * - SRAM setup, enables
     - up to 0.45
     - up to 0.29
     - up to 0.21
   * - flop clock to Q, least
     - 0.29
     - 0.20
     - 0.14 (-40 C)
   * - flop D setup, scan flop
     - 0.33
     - 0.22
     - 0.12
   * - flop D hold
     - at most 0.0
     -
     - at most 0.0

Sign-off derates cells and nets by 5% early and late, and the SRAM takes the
5% too, since it has slow and fast views. The register tree below the
branch point and the SRAM branch add up to about 3.2 ns of insertion at the
slow corner and 1.6 ns at the fast one (estimate), and the derates cost 0.16
and 0.08 ns. Hold uncertainty is 0.05 ns and setup uncertainty 0.25 ns.

.. list-table:: Bounds on the offset (ns)
   :header-rows: 1
   :widths: 28 46 13 13

   * - check
     - terms
     - slow
     - fast
   * - input hold at the SRAM (least offset)
     - SRAM hold + 0.05 - 0.95 x clock to Q + derate
     - 1.05 + 0.05 - 0.28 + 0.16 = 0.98
     - 0.44 + 0.05 - 0.13 + 0.08 = 0.44
   * - read register hold (greatest offset)
     - 0.95 x least access - flop hold - 0.05 - derate
     - 6.12 - 0 - 0.05 - 0.16 = 5.91
     - 2.24 - 0 - 0.05 - 0.08 = 2.11
   * - read setup slack at 1.5 ns
     - 8 + 1.5 - derate - 1.05 x 6.63 - wire 0.02 - 0.33 - 0.25
     - 1.78
     -
   * - time left for SRAM input setup at 1.5 ns
     - (8 - 1.5 - derate - 0.50 - 0.25) / 1.05
     - 5.32
     -

The offset is a difference of buffer and wire delays and shrinks at the
fast corner. Cell delays fall to 0.45 to 0.53 of their slow value (delay
cell and sg13g2_buf_8 at 40 fF), and wire delays change far less, to about
0.9. An offset of x at the slow corner is therefore between 0.45 x and 0.9 x
at the fast corner. The fast bounds then ask for 0.98 to 2.34 ns at the slow
corner, and the slow bounds for 0.98 to 5.91 ns.

We build 1.5 ns at the slow corner. That gives 0.68 to 1.35 ns at the fast
corner, at least 0.24 ns above the hold bound and 0.76 ns below the access
bound, and leaves about 1.8 ns of read setup slack. The offset of each bank is
accepted between 1.2 and 1.8 ns at the slow corner, which keeps it above
0.54 ns at the fast corner. Sign-off timing at both corners is the check, and
the offset of each bank is read from the run that builds the tree.

The SRAM's fast view is characterised at -55 C, while the cells' fast
corner is -40 C. Sign-off uses both views as shipped. At -40 C the SRAM
would be slightly slower, which puts the -55 C access on the safe side of the
read register bound. Its input hold changes little over 15 K, and the
0.24 ns margin above the fast hold bound covers that (estimate).

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through ``mev_reset_sync`` (two flops). The interface specification gives
each a minimum low time of 4 cycles of its clock, 32 ns for the core
and 160 ns for the ring. The length has to cover the following.

- The assertion reaches all flops through the reset tree. The flops'
  reset pulse minimum is 0.17 to 0.85 ns at the slow corner
  (sg13g2_sdfrbp_1) and the tree spreads by about 2 ns (estimate), far
  inside one cycle.
- Each two-stage synchronizer of the domain, in ``mev_reset_sync`` and in
  the crossing, is cleared by the assertion, except the core's request
  synchronizer in the crossing. After the release it needs two of its edges
  to show the other side's level again.
- The four-phase handshakes of the crossing. A core reset leaves the core's
  request synchronizer and its reply alone, so an access taken before the
  reset is not taken again, and the reply falls only after the ring's
  request has (interface specification, Resets). A ring reset holds the
  levels of the ring low for (4 + 2 + 2) x 40 = 320 ns, which the core
  samples many times.
- A ring reset lasts longer than the three core cycles (24 ns) that the core
  needs to drop an acknowledge after the ring's request falls. The ring
  therefore cannot leave reset facing a stale acknowledge. Each side raises
  a request only while it sees the other side's acknowledge low.

The registers that drive the SRAM pins (the input and write registers of the
accumulator) have no asynchronous reset. An asynchronous clear could move an
enable inside the macro's setup and hold window and corrupt the word being
written, and the interface specification keeps bank contents across a core
reset. They load from registers that are cleared and go idle at the first
clock edge of a reset, and an increment in flight is either written whole or
not at all.

The domain leaves reset on the second or third edge after its pin rises.
Ports stay not ready until then. The ring may transfer at the first edge
after that, and the hit ports, whose ready comes from a register, take their
first word at the next one. In ``test_mode`` each reset synchronizer follows its pin (see
Scan and test mode).

The SW domain has a separate ``mev_reset_sync`` on the gated clock. Its input
is low while the core is in reset or ``mev_sw_control`` requests the SW
reset, and the switch-on sequence releases it only with the clock running.

Port budgets
------------

The port budgets count from the mean clock arrival at the registers. Inside
the block a path has the period less the external delay and 0.25 ns of
uncertainty. We reserve 0.24 ns for the clock arrival at the port register,
estimate long wires at 0.75 ns a millimetre at the slow corner (sg13g2_buf_4
every 400 um on the signal wire figures of the flow, 2.07 ohm and 0.173 fF per
um) and add 5% derate. The longest hit wires are those of detector 9, whose
pins lie near the west end and whose landing is inside the fence, and of
detector 8, whose pins lie near the east end and whose landing is in the
west half. Each runs about 2.0 mm. Path figures are estimates.

.. list-table:: Port paths at the slow corner (ns)
   :header-rows: 1
   :widths: 26 10 10 40 10

   * - path
     - external
     - inside
     - estimate
     - slack
   * - ``det09_valid`` to landing 9 write enable
     - in 3.2
     - 4.55
     - wire 1.58, enable decode and fanout 1.25, setup 0.33, clock 0.24,
       total 3.40
     - 1.15
   * - ``det09_data`` to landing 9 storage
     - in 3.2
     - 4.55
     - wire 1.58, hold mux 0.30, setup 0.33, clock 0.24, total 2.45
     - 2.10
   * - landing 9 to ``det09_ready``
     - out 3.6
     - 4.15
     - clock 0.24, clock to Q 0.40, clamp 0.26, wire 1.58, port buffer
       0.20, total 2.68
     - 1.47
   * - readout register to ``ro_data``, ``ro_valid``
     - out 4.4
     - 3.35
     - clock 0.24, clock to Q 0.40, wire 0.25, port buffer 0.20, total 1.09
     - 2.26
   * - ``ro_ready`` to the output stage
     - in 4.0
     - 3.75
     - buffer and wire 0.45, stall logic and enable fanout 1.25, setup 0.33,
       clock 0.24, total 2.27
     - 1.48
   * - ``ring_sdi``, ``ring_latch`` to the ring section
     - in 16
     - 23.75
     - wire from the west edge 1.30, logic 0.50, setup 0.33, clock 0.24
     - 21.4
   * - ring section to ``ring_sdo``
     - out 16
     - 23.75
     - clock 0.24, clock to Q 0.40, wire 1.30, port buffer 0.20
     - 21.6
   * - ``scan_in``, ``scan_out`` in ``scan_shift``
     - 16 each way
     - 23.75
     - up to 3.3 mm to the far chains, about 3.3
     - about 20

``ro_ready`` may load only the output register of the readout and its skid
register, which sit in the centre strip beside the readout pins. The hit
valid path is the tightest, and a landing decodes its write enable from
registered pointers and ``detNN_valid`` alone.

Every port has a minimum budget of 0. The short input paths in the centre
strip (the muon port and ``ro_ready``) may need 0.1 to 0.2 ns of hold delay
at the fast corner, which hold repair in the flow adds.

Floorplan
---------

Outline
~~~~~~~

The core holds the cells, grown by the tree and repair, and the SRAMs at 52%
utilization. The die is the core plus an even margin, at exactly 1.6 to 1.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - figure
     - value
     - basis
   * - SRAM area
     - 16 x 685.49 x 219.77 um = 2.410 mm²
     - macro LEF
   * - cell area after tree and repair
     - 0.83 mm²
     - estimate
   * - core at 52%
     - (2.410 + 0.83) / 0.52 = 6.23 mm²
     -
   * - core at about 1.6 to 1
     - about 3,158 x 1,974 um
     -
   * - die
     - about 3,200 x 2,000 um with margins of about 20 um
     -

A trial synthesis of the RTL as it stands, not yet recorded in runs/, gives
about 24,500 cells in 0.50 mm² with 5,260 flops. Scan adds about 15 um² a
flop and the tree and repair 15 to 20%, which gives 0.66 to 0.69 mm². The
0.83 mm² above is therefore on the safe side. The outline is derived again
from the first recorded synthesis before it is frozen.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - region
     - extent and contents
   * - south channel, PD_AO
     - full width, 250 um high. Port buffers, the crossing bus, clamps of the
       SW ready outputs, the clock root.
   * - west half, PD_AO
     - the two west SRAM columns, about 1,391 um wide. Landings 1 to 8 and the
       AO subtree in the lower band, banks 1 to 8 with their accumulators in
       the stack above.
   * - centre strip, PD_AO
     - between the halves, about 340 um wide. Muon landing, positron and root
       nodes, event unit, readout, MBIST, ring and crossing, SW control, the
       clamps and the SW clock gate at the fence.
   * - PD_SW fence
     - from 60 um west of the east half's inner SRAM column to the core's
       east edge, between the south channel and the north strip. The 60 um
       west of the column carry wires only.
       ``u_octet_sw`` only, arranged as the west half.
   * - north strip, PD_AO
     - full width, about 80 um high. The north VDD tap of the east edge and
       AO buffers of routes around the fence.

No AO cell or AO buffer is placed inside the fence. The crossing bus carries
the hit wires of detectors 9 to 12 east and those of detectors 5 to 8 west,
272 wires at the middle. They run on Metal3, which has 595 tracks across the
channel, with Metal5 as spare. Landings 9 to 12 sit at the west end of the
fence's lower band and landings 5 to 8 at the east end of the west half's,
so that their wires stay near 2 mm.

SRAM stack
~~~~~~~~~~

Each half holds eight banks in two columns and four rows. Rows face each
other in pairs, MX below and R0 above, so that the pins of both rows (all on
the macro's bottom edge, on Metal2) face a 120 um channel between them. That
channel holds the four accumulators of those banks, with the read registers
at the pins. The two pairs stand back to back 10 um apart, the columns
stand 20 um apart, and the stack sits against the north strip. Offsets are
rounded up to whole rows of 3.78 um.

.. list-table:: Stack rows (both halves)
   :header-rows: 1

   * - row
     - orientation
     - lower edge above the stack's bottom
     - banks of the octet
   * - 4
     - R0
     - 910.98 um
     - 7, 8
   * - 3
     - MX
     - 570.78 um
     - 5, 6
   * - 2
     - R0
     - 340.2 um
     - 3, 4
   * - 1
     - MX
     - 0
     - 1, 2

The stack is 1,131 um high. The first bank of each row sits in the inner
column, next to the centre strip. Channel 1 thus holds banks 1 to 4 (9 to
12) and channel 2 banks 5 to 8 (13 to 16). Each macro has a placement
keep-out of 10 um at its sides and 5 um above and below, which leaves 110 um
of rows (29 rows) in a channel. The column and pair gaps lose their rows to
the keep-outs and carry wires only.

The four accumulators of a channel need about 76,000 um² (estimate). The
first routed layout had 90 um channels and a 40 um strip west of the fence's
SRAM columns. Its cells filled 70 to 75% of the channel rows near their west
mouths and near the column gap, against about 45% elsewhere, and global
routing overflowed there: the eight banks' read words meet at the octet's
read register, so 128 bits cross between the two channels of a half, through
the strip west of the columns, the column gap and TopMetal1 over the banks.
The channels are therefore 120 um and the strip 60 um. The stack and the
lower band need 1,131 and about 300 um of the about 1,590 um between the
south channel and the north strip, which leaves room.

Pins
~~~~

The south edge holds 614 pins on Metal2, spread evenly over the core width
at a pitch of about 5.1 um, in the front ends' order. Each detector, the
muon port and the readout port take 34 pins.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - groups
     - pins
   * - det01, det09, det02, det10, det03, det11, det04, det12
     - 272
   * - muon, readout (``ro_*``)
     - 68
   * - ``core_clk``, ``core_rst_n``
     - 2
   * - det05, det13, det06, det14, det07, det15, det08, det16
     - 272

The muon and readout groups fall over the centre strip, and ``core_clk``
enters near the fence's south-west corner. The ring and scan ports
(``ring_clk``, ``ring_rst_n``, ``ring_sdi``, ``ring_latch``, ``ring_sdo``,
``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``) are spread
along the west edge on Metal3.

Signals route on Metal2 to TopMetal1. Over the macros only Metal5 and
TopMetal1 are free, since the macros block Metal1 to Metal4.

Power
-----

Domains
~~~~~~~

.. list-table::
   :header-rows: 1

   * - domain
     - supply
     - contents
   * - PD_AO
     - ``VDD``, ``VSS``
     - everything but ``u_octet_sw``, including the clamps, the SW clock
       gate and ``mev_sw_control``
   * - PD_SW
     - ``VDD_SW``, ``VSS``
     - ``u_octet_sw`` only

The board switches ``VDD_SW``, and the block has no power switch. Each
signal that leaves ``u_octet_sw`` passes a clamp in PD_AO (about 85 signals:
eight ready outputs, the subtree output, the read data, the MBIST fail flags
and the outputs of the SW scan chains). None has the safe value 1, so all
clamp to 0 through ``mev_iso_and``, which holds its output low while its
``iso_n`` input is low. ``mev_iso_or``, which clamps to 1 while ``iso`` is
high, is not instantiated.
The ready clamps sit at the fence's south edge, the others at its west edge.
The clamp enable comes from ``mev_sw_control`` through a buffer tree of
fanout 8. Inputs into the region need no clamp.

The switch-off sequence, once ``SW_OFF`` with time L is taken, is:

1. The positron node merges SW words before L and drops those at or after L.
2. Once the conditions that the interface specification sets for leaving
   ``LEAVING`` hold, isolation is set. They include that no open gate holds
   a positron of detectors 9 to 16 and no increment to banks 9 to 16 is in
   flight.
3. One cycle later the SW clock gate closes.
4. One cycle later the SW reset is asserted, and the state is ``OFF``. The
   board may then remove ``VDD_SW``.

The switch-on sequence, once the board has applied ``VDD_SW`` and ``SW_ON``
is taken, is:

1. The SW clock gate opens.
2. The SW reset is released and passes its synchronizer on the running
   clock. From here the SW landings take and drop every word and store
   nothing.
3. Banks 9 to 16 are cleared (512 cycles) while isolation stays set.
4. Isolation is released, the ports of detectors 9 to 16 become ready, and
   the drain begins.
5. ``SW_REJOIN`` with time R ends the drain. The landings store words again,
   and the positron node merges SW words at or after R.

The landings drop words already from step 2 because their ready outputs are
still clamped in step 3. A front end that sees no ready keeps its word, and
a landing that stored it would merge a word from before the switch-off.

The UPF, upf/negombo_mev.upf, is written from this section. It declares the
two domains and their supply nets and ports, the on and off states of
``VDD_SW``, and the isolation of the outputs of PD_SW on the existing clamp
instances, enabled from ``mev_sw_control``.

Grid
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 12 24 14 36

   * - layer
     - direction
     - nets
     - width
     - placement
   * - Metal1
     - horizontal
     - VDD or VDD_SW, VSS
     - 0.44 um
     - cell rails, cut at the fence
   * - Metal5
     - horizontal
     - VDD and VSS outside the fence, VDD_SW and VSS inside
     - 5.6 um
     - two straps of each net every 16 rows (60.48 um), each over a rail of
       its own net, about 18% of Metal5 for each net
   * - TopMetal1
     - vertical
     - as Metal5
     - 10 um (VDD, VDD_SW), 14 um (VSS)
     - alternating, one pair every 100 um
   * - TopMetal2
     - horizontal
     - taps only
     - 30 x 230 um
     - at the west and east die edges, each over two TopMetal1 straps of its
       net

Rows that cross the fence's west edge are split there, 2.4 um apart. The
cells' NWell reaches 0.24 um past their edges, so the wells of VDD and VDD_SW
stand 1.92 um apart, above the 1.8 um of PWell that wells of different
potential need (the kit's NW.b1).

Metal1 rails join TopMetal1 through via stacks wherever they cross, and a
rail under a Metal5 strap of its own net joins that strap. Metal5 and
TopMetal1 join at each crossing. The macros' supply pins are upright Metal4
stripes 4.42 um wide at a 17.68 um pitch. ``VDD!`` fills the 47 um next to
the pin edge, ``VDDARRAY!`` the rest above 53.4 um, and ``VSS!`` the whole
height. Via4 arrays join the Metal5 straps that cross a bank to its stripes
of the same net. The VSS rail on the fence's south edge belongs to both
grids; only the core grid's via stacks stand on it. In the east half the TopMetal1 and
Metal5 straps change from VDD_SW inside the fence to VDD in the south
channel and the north strip, with a gap at the fence edge.

.. list-table:: Taps
   :header-rows: 1
   :widths: 12 30 28 30

   * - edge
     - VDD
     - VDD_SW
     - VSS
   * - west
     - at 1/12, 5/12 and 9/12 of the die height
     -
     - at 3/12, 7/12 and 11/12 of the die height
   * - east
     - two in the south channel (at 1/4 and 3/4 of its height), one in the
       north strip
     - at 1/14, 5/14, 9/14 and 13/14 of the fence height
     - at 3/14, 7/14 and 11/14 of the fence height

Taps stand at least 40 um apart. TopMetal2 appears only at the taps and in
fill. Fill brings TopMetal1 and TopMetal2 to their minimum density of 25%.
The fill keeps 5 um from any TopMetal2 shape wider than 5 um where they run
side by side for more than 50 um (the kit's TM2.bR), which ``make
layout-tm2`` measures on the final GDS. Metal fill is not built yet, so the
density rules are not run.

IR drop
~~~~~~~

The limit is 2% on each rail at 1.25 times the heaviest load. Static drop
is linear in the load, and the ir check therefore holds the drop to 1.6% at the
workload's own power, 17.28 mV at 1.08 V. The heaviest load is the
run-start clear, which writes all sixteen banks in each cycle while hits merge
at full rate. The check runs in ``func`` at the slow corner (1.08 V, 125 C)
over the clear window that the workload run prints, and covers ``VDD``,
``VDD_SW`` and ``VSS``. This limit is the block's share, and the grid of a
chip adds its drop on top.

.. list-table:: Load at the slow corner
   :header-rows: 1
   :widths: 30 44 26

   * - load
     - figure
     - basis
   * - SRAM writes
     - 16 x 35.05 pJ x 125 MHz = 70.1 mW
     - slow SRAM Liberty, ``A_CLK`` energy with ``A_MEN`` and ``A_WEN``
   * - logic
     - about 30 mW, of which about 25 mW are the clock tree and flop clock
       pins
     - estimate
   * - VDD
     - 35.0 + 12 (AO octet) + 6 (centre strip, south channel) = 53 mW,
       49 mA
     - estimate
   * - VDD_SW
     - 35.0 + 12 = 47 mW, 43.6 mA
     - estimate
   * - VSS
     - 93 mA
     - estimate

The typical view gives 42.3 pJ a write and the fast one 54.9 pJ, but the
limit is judged at the slow corner. A read takes 29.2 pJ at the slow corner.

We split the limit by segment and size each segment to its share.

.. list-table:: Drop by segment at the workload's own power (mV)
   :header-rows: 1
   :widths: 26 14 14 16 15 15

   * - segment
     - points of the 2%
     - budget
     - VDD, west half
     - VDD_SW
     - VSS, west half
   * - taps and TopMetal1
     - 0.4
     - 3.46
     - 1.77
     - 0.83
     - 1.77
   * - Metal5
     - 1.4
     - 12.10
     - 10.9
     - 10.4
     - 10.9
   * - vias and rails
     - 0.2
     - 1.73
     - about 0.5
     - about 0.5
     - about 0.5
   * - total
     - 2.0
     - 17.28
     - 13.2 (1.22%)
     - 11.7 (1.09%)
     - 13.2 (1.22%)

We used the resistances of the technology LEF of the kit, which the copy in
the flow platform repeats and the ir check reads. The set_layer_rc figures
of the platform for vias are ten times lower and serve only the flow's
parasitic estimates.

.. list-table::
   :header-rows: 1

   * - layer
     - resistance
   * - Metal1
     - 0.135 ohm a square
   * - Metal2 to Metal5
     - 0.103 ohm a square
   * - TopMetal1
     - 0.021 ohm a square
   * - TopMetal2
     - 0.0145 ohm a square
   * - Via1 to Via4
     - 20 ohm a cut
   * - TopVia1
     - 4 ohm a cut
   * - TopVia2
     - 2.2 ohm a cut

The LEF figures carry no temperature, and the check applies them as they
are. The drop at 125 C will be higher than the check reports.

Metal5 carries all current across the die, because TopMetal1 runs upright
and TopMetal2 stops at the taps. We treat the straps of a net as one sheet
of total width W across the core height, fed from the edge.

- VDD, west half. The AO octet draws 43.6 mA evenly over the 1,390 um of the
  half, and the centre strip and south channel 5.6 mA about 1,560 um from
  the west edge. The drop is 0.103 ohm x (5.6 mA x 1,560 um + 43.6 mA x 695
  um) / W, or 4.02 / W volts with W in um. The 12.1 mV share needs W of at
  least 333 um.
- VDD_SW. 43.6 mA drawn evenly over the 1,430 um of the fence and fed from
  the east edge drops 0.103 ohm x 43.6 mA x 715 um / W, or 3.21 / W volts,
  and W must be at least 266 um.
- VSS carries the return of each half to the nearer edge, the same as VDD in
  the west and VDD_SW in the east.

10 um straps with one pair every 52 um give 37 straps a net over the core
height (370 um, 18.8% of Metal5 each, 37.6% for the pair) and 31 a net over
the fence height (310 um). That gives the 10.9 and 10.4 mV above and leaves
about 10% of the Metal5 share in hand.

Each tap takes the current of its net divided by the number of taps that
feed it. The
west VDD taps take 16.4 mA each, the VDD_SW taps 10.9 mA and the east VSS
taps 14.5 mA.

- TopVia2. A 20 x 20 um overlap holds a 10 x 10 array at a 1.96 um pitch,
  100 cuts, or 0.022 ohm. At 16.4 mA that is 0.36 mV. Under 0.5 mV would
  need 72 cuts, and we require at least 100 a tap.
- TopMetal1 edge strap. A 20 um strap is 1.05 mohm a micron. Each west tap
  feeds 329 um either way and gives off 8.2 mA evenly each way. The strap
  drops 1.05 mohm/um x 8.2 mA x 329 um / 2 = 1.41 mV. The VDD_SW taps are
  about 410 um apart and drop 0.59 mV.

The rails and vias take little. A 0.44 um Metal1 rail between TopMetal1
straps 100 um apart drops 0.04 mV at the channels' density of about 27
mW/mm² (estimate), and 0.2 mV at five times that. A via stack from a rail to
TopMetal1 takes 0.1 to 0.3 mV, and the Via4 arrays into the macros (about
180 cuts where a strap crosses a stripe) take about 0.01 mV.

The ir check reports the drop of each net. Its node file holds only the cell
pins, so ``make layout-ir-segments`` measures the split. It solves each rail
in OpenROAD's grid analysis with every instance at 1.25 times its power over
the clear window of sign-off's power run, follows each node's drop back to
the taps, and holds the largest part of each segment to its share of the 2%
(4.32, 15.12 and 2.16 mV). On eco_2's final database every segment is within
its share (run ir_seg_1).

.. list-table:: Largest part of each segment at 1.25 times the load (mV, ir_seg_1)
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

Metal5 takes most of each worst drop, but less than half of the estimate
above (4.15 mV on ``VDD`` at the workload's own power, against 10.9 mV).
The taps and TopMetal1 of ``VSS`` use 98% of their share, at a south
channel node whose current runs down a TopMetal1 strap over the whole core
height, where the estimate assumed that TopMetal1 carries current only a
short way. The split follows one path for each node, so where two paths
carry similar currents a small change of load moves a part between
segments. With each SRAM at the write energy of the table above, that part
fell to 3.54 mV (run ir_seg_sram). The worst totals do not depend on the
split and are 5.53, 3.81 and 6.44 mV (0.51, 0.35 and 0.60%, ir_seg_1).

On the third layout the same part came to 4.38 mV, over its share (own_4).
``VSS`` returns the current of both supplies, 127 mA against 72 mA on
``VDD`` at 1.25 times the load, and its nearest taps stand 445 to 565 um
north of the south channel, while ``VDD`` has two east taps in that channel.
The ``VSS`` straps on TopMetal1 are therefore 14 um wide, about 1.4 times
those of ``VDD`` and ``VDD_SW``, and stand centred where the 10 um straps
stood. Run ir_seg_vss14 rebuilt the grid with them over the third layout's
routed database and solved it with the load of own_4: the part fell to
3.48 mV, the rail's worst drop to 6.35 mV, and ``VDD`` and ``VDD_SW`` did
not change (5.84 and 3.90 mV). That run is an estimate, since the grid was
built around wires routed for the old one; the closing layout's own run
stands in the README.

Scan and test mode
------------------

Chains do not mix clocks or power domains. K = 16 (``SCAN_CHAINS``), and
each chain holds at most 500 flops. One chain takes the ``ring_clk`` flops,
and the other fifteen are shared between the AO and SW core flops in
proportion to their counts, so that chains within a group differ by one
flop at most. The split follows the flop count of the first recorded
synthesis. The trial synthesis named under Outline gives about 2,260 flops
in each octet and about 740 outside them (estimate), which splits as
follows.

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - domain
     - flops (estimate)
     - chains
     - flops a chain
   * - ring
     - ``ring_clk``
     - PD_AO
     - about 130
     - 1
     - about 130
   * - core
     - ``core_clk``
     - PD_AO
     - about 2,870
     - 8
     - about 360
   * - switched
     - ``core_clk`` after the SW gate
     - PD_SW
     - about 2,260
     - 7
     - about 320

The groups fit while the ring chain plus the AO and SW groups, each rounded
up to whole chains of 500, need at most 16 chains. That holds up to about
7,000 core flops.

All flops become scan flops. Chains start and end at the west edge, and
the outputs of the SW chains pass clamps like the other SW outputs. No
chain ends on the first stage of a synchronizer. Both clocks shift at 40 ns
in ``scan_shift``, which is defined with ``VDD_SW`` on and sets
``test_mode`` and ``scan_en`` by case analysis.

The control flops that set isolation, the SW reset and the clock enable sit
in chains themselves, and shifting through them must not clamp a chain or
reset a domain. ``test_mode`` overrides them.

.. list-table:: Overrides while test_mode is high
   :header-rows: 1

   * - control
     - in function
     - with test_mode high
   * - isolation enable
     - ``mev_sw_control``
     - released
   * - SW clock gate
     - enable from ``mev_sw_control`` on GATE
     - open through SCE
   * - SW reset request
     - ``mev_sw_control``
     - released
   * - each reset synchronizer
     - two-flop release
     - output follows its input pin

The tester holds ``core_rst_n`` and ``ring_rst_n`` high while it shifts.

Verification
------------

The reference model (model/, Python) is written from the interface
specification. model/generate.py builds the cases, and for each one the
model writes the stimulus, the expected readout stream and the expected
register reads into tests/cases/NAME. The self-checking testbench,
tb/negombo_mev_tb.sv, is written from the same specification and holds a
small model of its own for the directed runs. A run is chosen with
+test=NAME, and design.json lists the twelve runs. +test=cases plays every
model case in turn and compares each readout word and register read with the
case's files.

In every run the bench also follows the ring section bit by bit and compares
``ring_sdo`` with it. It checks that no port is ready and ``ro_valid`` is low
during core reset, that ports 9 to 16 are not ready while the domain is off,
that ``ro_data`` holds while a word waits for ``ro_ready``, that at most
eight bank models take a clock edge in a cycle while the domain is off (the
SW clock is stopped), and that no readout word comes unrequested. Most runs end by comparing the counters and a
full readout with the bench's model.

.. list-table:: Model cases (tests/cases, played by +test=cases)
   :header-rows: 1
   :widths: 24 60 16

   * - case
     - contents
     - finding
   * - basic
     - one run of random decay events on all detectors, register reads,
       readout and counters
     -
   * - r1_same_bin
     - gates of 24 units closing back to back into one bin on detectors 1,
       2, 8, 9 and 16 (b,x,y,b, b,x,b, b,-,-,b, b,b,b,b and others), then
       160 random patterns
     - R1
   * - r2_clear_edges
     - a clear requested in mid-run and while a start is armed, hits
       throughout the clear
     - R2
   * - clear_late
     - a start firing during the clear or behind a clear that waits for a
       gate, a refused second clear
     - R2
   * - r5_pileup
     - second muon at the edges of P' and G, pile-up before and after, dead
       time, expiry, with P' below G, P' = G and P' = 0
     - R5
   * - r7_coincidence
     - muon and positron of one timestamp on detectors 1 and 9, forced
       coincidences
     - R7
   * - r8_bins
     - differences at every bin edge, below the offset and at and past 512 W,
       for W of 5, 1 and 13
     - R8
   * - review5_gate_at_stop
     - a muon just before the stop whose positron comes 100 units later,
       read out at once
     - S1
   * - run_wrap
     - one run across two timestamp wraps with the stop armed late
     - S2
   * - run_edges
     - start and stop on one word, refused commands and settings, error
       clear, a stop armed before its start
     - S2
   * - sw_off_on
     - SW leaves and rejoins in mid-run with a gate open across the off
       period and an SW event holding ``LEAVING``, SW hits just after L and
       just before R that are dropped, clears in ``LEAVING`` and ``DRAIN``, a
       readout after the SW-only clear
     - R4, R6
   * - sw_long_off
     - SW off for 12,000,000 units (1.5 ms) in one run, SW hits just after L
       and just before R that are dropped
     - R4, S3
   * - high_counts
     - bins of every bank preloaded so that the next increments carry into
       each bit from 1 to 31 and wrap past 2^32, and back-to-back increments
       into bins near the top bits on detectors 1, 8, 9 and 16
     -
   * - first_word_start
     - a start armed after a core reset, before the first word, at 0x82041F,
       with an event 400 units before it that must not count and one on
       the word that fires it
     - U1
   * - first_word_start_edge
     - a start armed before the first word at 0x800001, with the first word
       17 units before it
     - U1

.. list-table:: Testbench runs (tb/negombo_mev_tb.sv)
   :header-rows: 1
   :widths: 20 64 16

   * - run
     - what it checks
     - finding
   * - +test=workload
     - the run-start clear with every port saturated, ended 580 cycles after
       its request, then 20,000 cycles of histogramming on all ports. A port
       that goes idle or a merge rate below 0.99 words a cycle fails the
       run. It prints ``FIGURE merge_rate`` and the clear window
       (``clear_start_ns``, ``clear_end_ns``) for the power and ir runs.
     - R2
   * - +test=cases
     - every model case above
     - as listed
   * - +test=readout
     - a run across the timestamp wrap with ``ro_ready`` low about 30% of
       the time and in long stalls, detector 5 sending markers only,
       ``MERGED_TIME``, then a readout of banks 1 to 8 with the domain off
     -
   * - +test=mbist
     - MBIST over counts in all sixteen banks while hits merge, a second
       request refused, ``MBIST_RESULT``, every bank read back as zero, then
       the same on eight banks with the domain off. ``STATUS`` is read in
       back-to-back frames from a snapshot taken by the 5,120th cycle after
       the request's latch, which must show the test running, and every
       snapshot from the 6,019th cycle must show done and pass. The 19
       cycles are the crossing (3) and the start (16). The bank model
       counts the edges at which a bank is written on port A and read on
       port B, and none may fall in the test.
     -
   * - +test=workload_mbist
     - MBIST on all sixteen banks with every port saturated and no run
       armed, with the bounds and the bank model's count of +test=mbist. A
       port that goes idle during the test fails the run. It prints a
       window inside the test (``mbist_start_ns`` 19 cycles and
       ``mbist_end_ns`` 5,120 cycles after the request's latch) for the
       power run.
     -
   * - +test=forwarding
     - 120 bursts of six events into up to three bins of one or two banks,
       then b,x,y,b, b,x,b, b twice at three and at four cycles and b four
       times on every bank. Closing words come two or more cycles apart, and
       a merge rate below 0.95 words a cycle fails the run.
     - R1
   * - +test=bank_ops
     - an event's closing word released in each core cycle from 24 before to
       4 after the latch of a clear request, then of a readout request, a
       readout and a clear requested with the last gate open after the stop,
       a clear with a start armed, a waiting clear dropped by a start, and a
       start that fires during the clear (``CLEAR_LATE``). Then a clear, a
       readout and an MBIST, each latched at nine points one cycle apart
       against the release of a run's start word, from a core reset with
       preloaded banks. Each point must show one outcome of the interface
       specification's table, judged by ``STATUS`` one frame after the
       request and at the end, the counters and a readout: the operation
       runs, the request is dropped with ``CLEAR_LATE``, or it waits for the
       run. They must come in that order as the request moves later, with
       exactly two points dropped, at least two runs before them and three
       waits after.
     - R2, S1
   * - +test=switching
     - a gate open across 5 us off with detector 9 holding a word in its
       front end, 1.6 ms off with detector 12 holding a word and detector 1
       to 8 events paced to close during the SW-only clear, ``LEAVING`` held
       by a gate with a detector 10 positron, ``LEAVING`` held by a
       stalled readout while the merged time runs more than 2^23 units past
       L, and ``SW_ON`` written while a readout is held by ``ro_ready``: the
       state must read ``WAKING`` while the readout is held, then reach
       ``DRAIN`` once the SW-only clear has run after the readout
     - R4, R6, S3
   * - +test=gates
     - pile-up, dead time and expiry at the edges of P' and G, positrons at
       t + G - 1 and t + G, a muon and a positron of one timestamp on each
       detector, multiple positrons across the octets, start and stop on one
       word, a start armed after its time, and the case of R5 in the design
       review (G = 80,000, P = 96,000). After a core reset, a start armed
       2^23 - 3 units behind a merged time that one withheld port holds
       (run E), and a start armed at exactly the merged time that must
       fire on a second muon of that time (run F)
     - R5, R7, S2, U1
   * - +test=bins
     - every bin edge at W = 7 and O = 13, a written width of 0 read back as
       1, the reset values (G = 80,000, W = 156) with the last 128 units past
       bin 511, W = 1,000, and O = 1,000,000
     - R8
   * - +test=registers
     - values after reset, field widths, the section's contents after each
       kind of latch, write-only and unused addresses, writes to read-only
       ones, refused commands and settings, ``STATUS`` before, in and after a
       run, and an MBIST that waits for the gate open after the stop. After
       a core reset, a stop armed 2^23 - 3 units behind a held merged time
       that must end the run on the next word
     - S1, S2, U1
   * - +test=resets
     - resets, see below. The core reset is also asserted in each core
       cycle from 3 before to 24 after the latch of a write of
       ``GATE_LENGTH`` and of a read of ``MERGED_TIME`` with traffic
       running, for 4, 7 and 12 cycles. Each write must read back as
       written (not taken) or as 80,000 (taken), and each read must return
       0 (not taken, answered after the reset) or a time merged before the
       reset (taken). The outcome must change once, from not taken to
       taken, at one offset for every length and for both accesses, and
       never with the reset asserted up to the latch.
     - R3

+test=resets clocks the block from its start state and applies both resets
at their 4-cycle minimum with traffic on the ports. A ring frame shifted from
the first edge after the ring reset has ended must be applied, and one
shifted from the edge before must lose its first bit. The time from the core
reset's release to the first hit transfer is printed here, and gatesim-reset
checks it. Each reset
is then applied alone in mid-traffic (the core reset with a write latched
during it, the ring reset in mid-frame during a run) and both together with
a write in the crossing. The ring reset falls in each of 8 ring cycles after
the latch of a write and of a read, and the core reset in each core cycle
from 3 before to 24 after the latch of a write and of a read, for 4, 7 and
12 cycles, and in each of 8 after a read. A ``CLEAR`` latched while the core
reset is low must be taken once after it, with ``CMD_REFUSED`` still clear. A core reset must end a readout and turn the domain ``OFF``. With
``test_mode`` high and the domain ``OFF`` every port must be ready, also
across a core reset, and ports 9 to 16 must drop when it falls.

At the top level the event unit presents at most one increment every two
cycles, because an event needs a muon and a positron and one gate is open at
a time. +test=forwarding and tests/cases/r1_same_bin reach distances 2, 3 and
4, including the failing distance of 3. Increments at distance 1, and one
every cycle, are shown only by the proof.

formal/accumulator.sby checks ``mev_accumulator`` in the harness
formal/accumulator_proof.sv, which offers a free increment in every cycle and
counts those sent to one bin. It asserts that the bin holds exactly its
increments (``count_exact``) and that a read and a write of one address never
fall on one edge (``ports_apart``). The bank model (formal/bank_model.sv)
stores one word at an address that the solver picks, and returns a free
value for every other read and for a read that meets a write of its address.
Bank operations are held off and only BANK = 5 is built, so the operation
port and the other bank numbers are outside the proof. Under this
abstraction the prove task shows both properties by k-induction (smtbmc with
z3), unbounded. The bmc task checks 30 cycles from reset, and the cover task
reaches seven cases (an increment every cycle, distances 2, 3 and 4, distance
3 with idle cycles between, eight landed increments and a count that wraps).
formal/mutants.sh builds three copies of the RTL that must fail the proof
(two-deep forwarding, the middle forward not yielding to the newest, the read
at distance three issued) and checks that each fails on the property it
breaks. ``make proof`` runs prove, cover and the mutants.

The RTL asserts that a second gate never opens while one is open, that the
increment of an accepted event follows its decision by two cycles (the event
unit's share of the 7-cycle bound), that an increment never meets a bank
operation, and that a read and a write of one address never fall on one
edge.

Scripts of ours cover what the sign-off command does not measure. Each is
seen to fail on a bad input by its ``-negative`` target, and ``make signoff``
runs them all after the sign-off command on the final layout.

.. list-table:: Own checks
   :header-rows: 1
   :widths: 22 50 28

   * - target
     - what it judges
     - bad input
   * - ``check-floorplan``
     - the placed database: utilization, keep-outs, fence, pin sides, macro
       orientation, chains and routing layers (CI)
     - a moved SRAM, an SW chain past its clamp, signals on TopMetal2
   * - ``gatesim-scan``
     - shift through all 16 chains of the final netlist from random flop
       values, with the isolation, SW reset, clock enable and reset
       synchronizer flops toggled by the pattern (R3). Chains are traced
       from the netlist, and wrong bits are reported for each clock and
       power domain, every one of which must hold a chain.
     - a scan data pin tied, a scan enable tied, the SW chain clamps without
       the ``test_mode`` override
   * - ``gatesim-reset``
     - one four-state Icarus bench on the RTL and on the netlist, from
       unknown flops and from random states loaded through the chains, each
       reset at its minimum length, alone, together and in each cycle of a
       ring transfer, and the core reset for 4, 7 and 12 cycles in each core
       cycle from 3 before to 24 after the latch of a ``MERGED_TIME`` read
       with traffic running. No output is ever unknown, no port takes a word and
       ``ro_valid`` stays low up to the second rising edge after the pin
       rises, the first word is taken by the fourth, ports 9 to 16 are
       ready only from ``SW_ON`` to the next core reset, and a write across
       a reset stands or not as the interface specification states. The
       reply data of every ring read stay unchanged from the core's reply
       to the ring edge that captures them, and a read across a core reset
       is taken once and returns the snapshot of that reply. A core reset
       1 ns before the execute edge of a ``GATE_LENGTH`` read, which
       ``awake`` and bits 6:0 of the setting take after the edge, must
       return the value from before or after the reset. A core reset 1 ns
       before the load edge of an increment of bin 200 of bank 3, which
       ``write_enable`` takes after the edge, must leave that bin at its
       count or one more and every other bank word unchanged. Forces on the
       named flops model the late reset.
     - the reset of the ``ro_valid`` flop tied off, and the RTL with the
       crossing's request synchronizer cleared by the core reset, with the
       reply raised at the execute edge, or with ``data_inc`` cleared
       asynchronously
   * - ``gatesim-swoff``
     - two cases, with every PD_SW output forced unknown and its state lost
       while ``VDD_SW`` is off. In ``swoff`` the domain is off twice for at
       least 5 us with a gate open across the first. In ``swoff_long`` it is
       off for more than 2^23 units across the timestamp wrap, with ports 9
       to 16 holding valid and hits on the muon port and detectors 1 to 8
       while off, during the SW-only clear and around the rejoin. No unknown
       at any output, the readout equal to the model bin by bin, banks 9 to
       16 free of unknown words (R4, R6), and no PD_SW net into an AO cell
       other than a clamp.
     - the ready clamp of detector 9 removed (fails the crossing rule and
       the simulation), its enable tied high
   * - ``gatesim-mbist``
     - ``VDD_SW`` switched on, MBIST requested through the ring, ``STATUS``
       polled and ``MBIST_RESULT`` read back. All sixteen banks are tested
       and pass, and no output is unknown. No bank has port A enabled for a
       write and port B enabled for a read at one clock edge during the
       test. The ``STATUS`` read latched exactly 1,200 ring cycles (6,000
       core cycles) after the ``MBIST`` write shows done, so the bound holds
       with no allowance for the ring or the crossing.
     - a cell stuck at 1 in one bank's model, an SRAM data input stuck at
       0, an SRAM read enable tied high, the input of the done flop tied low
   * - ``layout-ir``
     - the drop of ``VDD``, ``VDD_SW`` and ``VSS`` from the sign-off run's
       node files against 1.6%, with the current of each tap
     - a node pulled low, a missing net
   * - ``layout-ir-segments``
     - each rail solved in OpenROAD's grid analysis at 1.25 times sign-off's
       instance power over the clear window, each node's drop split into
       taps and TopMetal1, Metal5, and vias and rails, and the largest part
       of each segment held to its share of the 2% (R9)
     - synthetic grids with 16 mV on Metal5 or without a Metal5 node, a
       missing solver dump
   * - ``layout-tm2``
     - TopMetal2 spacing (TM2.bR) on the final GDS, drawn and with fill
     - a wide pair 3 um apart
   * - ``layout-slew``
     - clock slew at every clock-tree pin in each mode and corner against
       the SDC's 0.15 ns
     - an SDC with a 10 ps limit
   * - ``layout-util``, ``layout-pins``
     - cell and SRAM area over the core, die size, and the side and order
       of every pin
     - extra cells, two pins swapped

The segment split of R9 cannot be read from the sign-off run's files, which
hold only the cell pins' node voltages, so ``layout-ir-segments`` solves the
grid again (see IR drop). The gate-level runs use a copy of the kit's
cell models, made under build/, without their specify blocks and with
0.1 ns on every flop and latch output, so that a flop deep in the clock tree
does not take its neighbour's new value in the same instant.

Flat timing across a hierarchy does not apply, since the block is one flat
level.
