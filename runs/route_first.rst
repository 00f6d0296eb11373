First clock tree and routing
============================

The placed database of the committed flow went through the clock stage
(``flow/clock.tcl``), routing (``flow/route.tcl``) and the final stage, on
four threads and eight for detailed routing. Timing below is from the flow's
own sessions with both corners loaded, the slow corner for setup and the
fast one for hold, unless a line names the sign-off run.

Clock tree
----------

The tree builder's own result (run clock_0, commit f0e48cd) had 4.75 ns of
skew and a worst slack of -3.43 ns. Three causes were found in the paths:

- The H-tree put branch points on the SRAMs, and legalization moved them up
  to 800 um from their loads, which gave 0.6 ns of slew at some leaves.
- Buffers behind the SW clock gate joined no power domain and were pushed
  out of the fence, so the SW tree's root ended up at its south edge.
- The SW tree hung below the gate at a leaf of the core tree, and nothing
  balanced it against the AO registers.

``flow/clock.tcl`` now takes the SRAM clock pins, the gate and the SW reset
synchronizer off the clock nets, builds the three register trees, moves each
tree buffer to the centre of its loads, puts every buffer behind the gate
into PD_SW, and builds its own trunk from a root buffer at the port. Delay
cells then balance the branches. In run clock_3 (commit ad3397c, placement
parasitics):

.. list-table:: Mean clock arrival at the slow corner (fast in brackets), ns
   :header-rows: 1

   * - sinks
     - mean
     - spread
   * - AO registers (3,579)
     - 3.61 (1.77)
     - 3.44 to 4.07
   * - SW registers (2,348)
     - 3.60 (1.78)
     - 3.47 to 3.86
   * - SW reset synchronizer (2, AO branch from the gate)
     - 3.58 (1.64)
     -
   * - SRAM clock pins, four channels of eight
     - 2.07 to 2.13 (1.04 to 1.09)
     - under 0.01 in a channel

The SRAM clock offset is therefore 1.47 to 1.54 ns at the slow corner and
0.68 to 0.74 ns at the fast one, inside the bounds of 1.2 to 1.8 ns and
above 0.54 ns that doc/plan.rst sets. Setup repair without new buffers and
hold repair with the scan inputs free (256 hold buffers) left WNS -0.40 ns,
TNS -2.01 ns and hold +0.04 ns. The misses are the increment loop of
``u_octet_sw.g_acc[2]``, where the read-side flop is clocked 0.36 ns later
than the write register, and the SW octet's output register.

Two findings of the gate-level checks went into this run. Five scan chains
ended on a bank read register without reset, so their ``scan_out`` stayed
unknown after reset; ``flow/scan.tcl`` now ends every chain on a flop with
a reset. And one VDD_SW leaf buffer of the SW tree clocked the AO reset
synchronizer of the SW domain, a PD_SW net into an AO cell without a clamp;
the synchronizer now has an AO branch of its own from the gate.

Global routing
--------------

The first attempts used the placement's layer adjustments (0.65 on Metal2,
0.5 on Metal3, 0.15 above). Three rounds left 2,195 gcells of overflow, and
100 rounds had not finished after 40 minutes. The overflow sat where the SW
channels meet the fence's west edge and in the middle of the upper SW
channel, where cell density reaches 70 to 75% in 100 x 50 um windows (about
45% elsewhere in the channels), and over the SRAM edges, where Metal3 is
blocked and the Metal5 straps leave no horizontal track.

.. list-table:: Overflowing gcells after three rounds of global routing
   :header-rows: 1

   * - database
     - Metal2
     - Metal3
     - Metal4 and up
     - overflow
   * - clock_1
     - 0.65
     - 0.5
     - 0.15
     - 2,195
   * - clock_1
     - 0.65
     - 0.5
     - 0
     - 686
   * - clock_2
     - 0.5
     - 0.35
     - 0
     - 500
   * - clock_2
     - 0.3
     - 0.2
     - 0
     - 267

clock_1 is the clock stage of commit 4e77c22 and clock_2 that of the scan
fix. clock_3, which was routed, differs from clock_2 only in the clock
branch of the SW reset synchronizer.

On clock_3 with the last setting, 30 rounds left 114 gcells in 20 minutes,
and the rerouting inside antenna repair after them had not ended 30 minutes
later.
The committed stage therefore runs five rounds and starts detailed routing
from the overflow that is left (258 gcells, 152 on Metal5), and repairs
antennas only on the routed wires. This breaks the rule of starting
detailed routing from a clean global route. At global route the flow read
WNS -0.89 ns, TNS -87 ns and hold -0.24 ns with global-route parasitics.

The cause is left open: the density at the channel mouths. Placement
guides for the SW octet's shared logic, or Metal5 straps that leave the
channels free, are the candidates.

Detailed routing (route_1)
--------------------------

route_1 took the global route of the committed stage (commit c4f6905, five
rounds, 258 overflowing gcells) and ran the router from it by hand with its
rounds bounded to four (``ROUTE_ITERATIONS`` = 3 in the committed stage) on
six threads, and without the antenna round that the stage adds after
routing. An unbounded run beside it on eight threads went on as follows,
about 7 to 12 minutes a round, and was stopped in its tenth round:

.. list-table:: Router markers after each round
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - markers
     - 30,873
     - 13,300
     - 12,642
     - 5,595
     - 4,926
     - 4,518
     - 4,376
     - 4,231
     - 3,982

The markers stay where global routing overflowed: the west end of the
upper SW channel and the middle of that channel. route_1 therefore carries
5,595 router markers into sign-off.

Sign-off (signoff_1)
--------------------

``signoff run signoff/negombo_mev.toml --record`` on route_1 took 22 minutes
on eight jobs and ended in SIGNOFF FAIL: 23 checks passed, and routing,
antenna, drc, lvs, slack and electrical failed. Each failure stands in
signoff/pending. Excerpts::

    PASS  equiv        6 of 6 items passed
    PASS  crossings    10 of 10 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           3 of 3 items passed
    FAIL  slack        61 of 63 items passed
          fail setup/func/slow_1p08V_125C: -3.1678 ns, u_octet_sw.bank_data..._Q_138/Q
               to u_octet_sw.g_acc[5].u_acc.fail.../D; 288 of 12922 endpoints miss, by 173.1 ns in all
          fail setup/func_swoff/slow_1p08V_125C: -1.5919 ns, rd_sel..._Q_2/Q
               to u_octet_ao.rd_data..._Q_24/D; 156 of 7805 endpoints miss, by 64.42 ns in all
    FAIL  electrical   13 of 28 items passed
          fail slew/func/slow_1p08V_125C: 165 pins over; worst u_octet_sw._21611_/A1 4.126 ns
    FAIL  lvs          9 of 10 items passed
          fail shorts: 61 shorts
    FAIL  drc          3 of 16 items passed (2,293 markers)

The worst setup path is the SW MBIST compare, whose gates drive 120 to 250
fF of routed wire at slews of 1 to 3 ns::

     1.424  5.295 ^ u_octet_sw.bank_data..._Q_138/Q (sdfrbpq_1, 253 fF)
     2.836  9.379 ^ u_octet_sw._25730_/Y (nor4_2, 250 fF)
     2.622 12.002 v u_octet_sw._25737_/Y (nand3_1, 121 fF)
    -3.168 slack (VIOLATED)

.. list-table:: Slack by mode and corner (ns), signoff_1
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - -3.168
     - 1.430
     - 2.274
     - 0.227
     - 0.095
     - 0.008
   * - func_swoff
     - -1.592
     - 1.479
     - 2.309
     - 0.197
     - 0.098
     - 0.036
   * - scan_shift
     - 14.825
     - 18.576
     - 20.651
     - 0.227
     - 0.095
     - 0.008

Other figures of signoff_1: static IR drop 5.13 mV (0.47%) on ``VSS`` at
105.1 mW in the clear window of the workload, clock latency 3.49 ns, skew
0.64 ns, port skew 0.28 ns, 38,028 placed cells, utilization 52.3%, die
6.18 mm2. Besides the routing markers, DRC found 181 NW.b markers where AO
and PD_SW cells abut across the fence's west edge, and 336 each of V1.a to
V4.a at the fence's south edge in via stacks of the grid. Both come from the
floorplan and the grid, not from routing, and are open.

The project's own checks (own_1, ``make signoff`` targets on the same
database) all passed except two: ``layout-slew`` (seven clock-tree pins at
0.23 to 0.27 ns against 0.15 ns) and ``layout-ir-segments`` (the node files
hold no node above Metal1)::

    PASS scan: 16 chains, 6045 flops, lengths 116 to 398, 1194 shifts, 9 control flops toggled
    PASS reset: 35 control outputs known in 200 core cycles after reset, none ready in reset
    PASS gatesim-swoff: 2 off periods of 5000 ns or more, 13695 PD_SW nets forced, ...
         8208 readout words equal to the model (4104 in banks 9 to 16, none unknown)
    PASS gatesim-mbist: 16 banks tested, 0 failing, MBIST_RESULT ffff0000
    PASS ir: VDD 4.44 mV (0.41%), VDD_SW 2.79 mV (0.26%), VSS 5.13 mV (0.47%) against 17.28 mV
    PASS tm2: 64 TopMetal2 shapes and 0 fill shapes; 0 TM2.bR edge pairs
    PASS util: 52.3% of 5.95 mm2 core (0.701 mm2 cells, 2.410 mm2 SRAM), die 3144 x 1965 um
    PASS pins: south 614 (0 off), west 39 (0 off) pins in planned order
    FAIL slew: 6 corner and mode runs, 44956 pin checks, worst 269 ps against 150 ps in slow_func

Next steps
----------

- Finish routing: spread the cells at the mouths of the SW channels
  (placement guides or density limits there), then route to zero markers,
  with the antenna round.
- A gap between the AO and PD_SW wells along the fence, and via stacks of
  the grid's legal size at the fence's edges.
- Repair on the routed database (slews, loads and the setup paths) as a
  scripted ECO stage, then a new sign-off run.
