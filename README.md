# Negombo-MEV

Negombo-MEV is the muon decay event validator and histogrammer of a muSR
timing ASIC. It merges seventeen time-ordered hit streams (sixteen positron
detectors and the muon counter) into one stream in time order, opens a data
gate for each muon, rejects pile-up and multiple-positron events, and
histograms each valid start-stop difference into a 512-bin bank of its
detector. The sixteen banks are RM_IHPSG13_2P_512x32_c2_bm_bist two-port
SRAMs. The block is built in IHP SG13G2 at 125 MHz. Detectors 9 to 16 and
everything that serves only them sit in a switched domain on `VDD_SW`.

![Routed layout](runs/final.png)

The specification is in doc/: doc/plan.rst (the design with its floorplan,
clocking and power), doc/interface.rst (ports, registers and behaviour) and
doc/design_review.rst (the review findings and what covers them).

## Status

**Release 1.3 is commit f5dd8d5.** On its final database the signoff
command gives **SIGNOFF PASS** with all 29 applicable checks passed, the
record check among them (signoff_19), and `signoff run
signoff/negombo_mev.toml --release` gives **SIGNOFF PASS** (release_5). All
eleven of the project's own checks pass (own_13), and signoff/pending is
empty. Release 1.3 fixes three faults of release 1.2's RTL (U1 to U3 in
doc/design_review.rst): an armed start or stop time at or before the
merged time fires on the next word however far that word lies, the ring
crossing raises its reply a cycle after a read's data are loaded and only
while the core is awake, and the accumulator's increment flags take the
core reset at a clock edge. Its layout was built again from an empty folder
with release 1.2's flow (make_17, runs/release_1_3.rst). It needed no ECO or
metal change outside the flow. The kit's extra DRC rules are not passed:
their latch-up part with LU.c and LU.c1 has not ended in any run (4 h 35 min
on the 1.1 GDS, extra_12; 4 h 20 min on the 1.2 GDS, extra_14; 2 h 13 min
on the 1.3 GDS when these records were written, extra_15b). Every other part
ended without a marker on the 1.3 GDS, the front-end part after 2 h 13 min
(extra_15b). The commits after f5dd8d5 change README.md, doc/, runs/ and,
in 7f71b43, the testbench: +test=switching now writes `SW_ON` while a
readout is held, a case that no run had before. The RTL and the flow are
those of 1.3. make_18 built the layout again from an empty folder at
7f71b43, and on it `make signoff` at 7f71b43 gives **SIGNOFF PASS** with 30
checks passed, the lock and record checks among them, and every recorded
figure equal to runs/signoff.csv (signoff_20). Of its own checks, the reset
bench on the final netlist ran out of its 1,200 s limit (own_14, see
Open).

| release | commit | sign-off | what changed |
|---|---|---|---|
| 1.0 | 68f1ac0 | signoff_11, release_1 | first release |
| 1.1 | dc3ca9b | signoff_14, release_2 | four RTL faults fixed (doc/design_review.rst, T1 to T4): MBIST gives each bank one operation a cycle, a bank request taken as the start fires is dropped with `CLEAR_LATE`, and the core reset leaves the ring crossing's reply alone, so an access is taken once and its reply data hold until the ring has them; the power window of the clear corrected; the final stage times with the built tree; the layout built again from an empty folder (runs/release_1_1.rst) |
| 1.2 | 04c8c53 | signoff_16, release_3; rebuilt from an empty folder: signoff_17, release_4 | the same RTL; the switched grid's `VSS` straps taken modulo their pitch, with the grid's double via arrays at the fence's north edge removed; the ECO in rounds against its own extraction, with the router's checker after each round; the layout built again from an empty folder (runs/release_1_2.rst) |
| 1.3 | f5dd8d5 | signoff_19, release_5 | three RTL faults fixed (doc/design_review.rst, U1 to U3): a time armed at or before the merged time fires on the next word, the crossing's reply rises a cycle after the access executes and only while the core is awake, and the increment flags take the core reset at a clock edge; a case for each in the testbench or the reset bench, and the reference model's rule before the first word; the layout built again from an empty folder (runs/release_1_3.rst) |

`make` from an empty build folder builds each release's database from
committed files. make_17 is `make` from an empty folder at 62f6937, whose
build files are those of f5dd8d5 (the commits between them change the
testbench, the reset bench, the model and its cases, doc/ and runs/).
1.3 was recorded and signed off on that database (signoff_18, signoff_19).
The 1.2 database is make_14b's, which make_16 rebuilt byte for byte from an
empty folder at 76496a4. The 1.1 database is make_7's, from an empty folder
at 7ad5d6b, and make_6 rebuilt 1.0's database byte for byte at 68f1ac0.

Setup and hold are met in func, func_swoff and scan_shift at the slow,
typical and fast corners. Against release 1.2, setup in func rose from
+0.092 to +0.106 ns, and setup in func_swoff fell from +0.419 to +0.144
ns, where the readout's select now limits it in the always-on octet as it
does in the switched octet in func. Hold fell from +0.078 to +0.077 ns in
func and scan_shift and from +0.104 to +0.081 ns in func_swoff, at a muon
port input. The VDD drop rose from 6.02 to 6.15 mV at 1.25 times the load,
while `VDD_SW` and `VSS` fell. runs/release_1_3.rst gives each path and
cause. Routing, DRC, LVS and antennas are clean, no slew or load is over
its limit, every clock-tree pin stays under the SDC's 0.15 ns, and the IR
drop of each rail and of each grid segment is within its limit.

Figures come from the runs named in the last column (runs/runs.csv), on
make_17's database unless stated. signoff_18 is `make signoff
SIGNOFF_ARGS=--record` at 57d192e, which wrote runs/signoff.csv, committed
as f5dd8d5. At f5dd8d5: `make signoff` (signoff_19 and its own checks
own_13), the release run (release_5), `make views` (views_8), `make
signoff-negative` (negative_5) and the memory test's power window
(power_17m). signoff_20, own_14 and reset_14 are runs at 7f71b43 on
make_18's database.

| target | specification | measured | run |
|---|---|---|---|
| clock | 125 MHz (8.0 ns) at every corner | setup +0.106 ns in func and +0.144 ns in func_swoff at the slow corner, +1.82 ns at typical, +2.52 ns at fast; scan_shift +17.30 ns | signoff_19 |
| hold | no negative slack | +0.077 ns in func and scan_shift and +0.081 ns in func_swoff at the fast corner, +0.17 ns at typical, +0.32 ns at slow | signoff_19 |
| routing, DRC, LVS, antennas | clean | global route without overflow, the router and its checker without markers; sign-off routing, parasitics, DRC (main rules) and LVS pass; the kit's extra rules not passed (see above); no antenna net (sign-off) and none over the standing ratio of the kit's deck made stricter | make_17, signoff_19, own_13 |
| static IR drop | at most 1.6% at the workload's power, 2% at 1.25 times the heaviest load, split by segment | VDD 0.46%, VDD_SW 0.35%, VSS 0.48% over the clear window (130.82 mW); at 1.25 times that load VDD 6.15 mV, VDD_SW 4.66 mV, VSS 6.46 mV against 21.6 mV, every segment within its share (largest vias and rails 1.66 mV on `VDD_SW` against 2.16 mV) | signoff_19, own_13 |
| heaviest load | the clear window | clear 130.82 mW, memory test 124.39 mW | signoff_19, power_17m |
| clock tree | SRAM offset 1.2 to 1.8 ns (slow), slew 0.15 ns | offset 1.46 to 1.60 ns at the slow corner (own session on the flow's extraction, estimate); tree pin slew at most 0.133 ns at the slow corner in every mode | paths_17, own_13 |
| merge rate, every port saturated | at least 0.99 hits a cycle | 1.0000 | signoff_19 (`+test=workload`) |
| size | about 31,000 cells | 30,897 logic cells (33,797 synthesized cells) | signoff_19 |
| outline | 1.6:1 at 52% utilization | die 3,144 x 1,965 um (6.18 mm2), 53.4% (0.764 mm2 of cells and 2.410 mm2 of SRAM in a 5.95 mm2 core) | signoff_19, own_13 |
| testbench | every run passes on the RTL and both netlists | bench 16 of 16 items, gatesim on both netlists; the same at 7f71b43 with the case of `SW_ON` behind a held readout | signoff_19, signoff_20 |
| coverage | 90% of lines and branches | 99.3% lines, 99.0% branches (the same at 7f71b43) | signoff_19, signoff_20 |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30; the survivor in runs/release_1_3.rst), 100% (20 of 20), the same at 7f71b43 | signoff_19, signoff_20 |
| equivalence, crossings | proved, every crossing listed | equiv and rtl pass, every crossing item passes | signoff_19 |
| own checks | scan, reset, switch-off, MBIST on the final netlist; IR, TopMetal2, utilization, pins, slew, strict antennas on the layout | all eleven pass on 1.3, and each fails on its bad input; at 7f71b43 on make_18's database ten pass and the reset bench's netlist run exceeds its 1,200 s limit (see Open) | own_13, negative_5, own_14, reset_14 |
| hand-off views | GDS, abstract LEF, Liberty at three corners, netlists, SPEF, SDC, UPF, checked against the database | every view builds; views-check passes at all three corners | views_8 |

RTL freeze: the RTL was frozen at commit 8d9f48d, and changed once before
release 1.0 (commit 80698ef, the bin division's radix-8 step, for timing;
runs/route_second.rst). Release 1.1 changed it for the four faults T1 to T4
(commit 471ecbd), and release 1.3 changes it for the three faults U1 to U3
(commit 62f6937), with the interface specification stating each outcome.
The RTL is frozen at 62f6937.

Closed:
- The specification (doc/), the reference model with its generated cases,
  the full-size RTL and the self-checking testbench, which passes on the RTL
  and on the synthesized and final netlists.
- Release 1.0's RTL faults T1 to T4 and release 1.2's U1 to U3: each has a
  test that fails on the older RTL and passes on the newer
  (runs/release_1_1.rst, runs/release_1_3.rst).
- A `SW_ON` written while a bank operation runs: the SW-only clear must
  wait for the operation and then run. +test=switching holds a readout
  with `ro_ready` low across `SW_ON` and expects `WAKING` during it and
  `DRAIN` after it. The RTL with its waiting clear request dropped outside
  the idle phase passes the bench of 2c2acd2 and fails this one
  (mutant_26).
- The accumulator proof (`make proof`), equivalence of the final netlist with
  the synthesized one and with the RTL, and every clock-domain crossing.
- Timing in every mode and corner, with the flow's estimates fitted to
  sign-off's extraction, repair on global-route parasitics, and an ECO that
  routes again only the nets that it changes, in rounds against its own
  extraction (runs/closure.rst, runs/release_1_2.rst).
- The clock tree's pin slew: tree nets that join two channels across a bank
  row are routed straight over the banks on TopMetal1 (runs/closure.rst).
- Routing, DRC with the kit's main rules, LVS, antennas (sign-off's check
  and the kit's deck made stricter), slews and loads, parasitics, static IR
  per rail and per grid segment (runs/release_1_3.rst).
- The acceptance simulations (runs/acceptance.rst, first on 1.0's
  database), which run again on each release's netlist as own checks
  (own_13 on 1.3's), the hand-off views and the integration notes
  (doc/integration.rst).

Open:
- The bin division's remainder loop still has its launch registers
  (`cfg_bin_width`) on another half of the clock tree than its capture
  registers. On 1.3 it has +0.64 ns in a session of ours on the flow's
  extraction (paths_17). Shared leaves for both groups took the skew's cost
  from 0.25 to 0.03 ns but closed worse overall (make_8) and are in no
  release (runs/release_1_1.rst).
- The kit's extra DRC rules. Their LU.c and LU.c1 part ran 4 h 35 min on
  the 1.1 GDS (extra_12) and 4 h 20 min on the 1.2 GDS (extra_14) without
  ending. Every other part ended without a marker on both GDS files, the
  front-end part on 1.2's after 10,442 s (extra_14). On the 1.3 GDS every
  other part ended without a marker, the front-end part after 2 h 13 min,
  and the LU.c part had run as long without ending when these records were
  written (extra_15b).
- Metal fill for the density rules is not built and the density rules are
  not run; the chip adds fill (doc/integration.rst).
- The accumulators are held at their banks' pin edges by the placer alone,
  without a placement guide. On 1.3 the named cells of each accumulator
  lie at a median of 32 to 66 um from the edge. Beyond 130 um lie the MBIST
  fail flags of 12 of the 16 accumulators, 34 registers of bank 2 of
  `u_octet_ao` (up to 245 um) and 14 of its bank 3 (up to 305 um), the
  write and forward registers among them (acc_4). acc_4's script differs
  from that of acc_3, which found 8 such registers of bank 2 on 1.2, so
  the two are not comparable.
- The SRAM clock offset (paths_17) is from a session of ours on the flow's
  extraction, so it is an estimate.
- The ECO's first round still makes paths worse, with x1 buffers from its
  electrical repair, before later rounds mend them. On make_17 it took the
  switched octet's read data paths to -1.20 ns, and the second and third
  rounds to -0.001 and +0.106 ns (runs/release_1_3.rst).
- The vias and rails of `VDD_SW` read 1.66 mV on 1.3, 77% of their share,
  at the SW clock's buffers. On 1.2 (1.88 mV), 1.38 mV of it lay on one
  Metal1 link of the solver's mesh (18 ohm) where two abutting cells' pin
  fingers overlap by 0.01 um on a continuous rail (trace_1,
  runs/ir_segments.rst). The grid has not been solved again without such
  links, so the drawn rail's own figure is not known.
- The drawn mutant `cmd_time[0]` stuck at 1 in the arming compare survives
  the bench. No input that the interface specification allows tells it
  apart (runs/release_1_3.rst).
- `ID` reads `0x4D45_5601` in every release, so software cannot tell the
  releases apart.
- The reset bench's run on the final netlist (gatesim-reset) ran out of its
  1,200 s limit at 7f71b43 on make_18's database, inside `make signoff`
  (own_14) and alone (reset_14, 1,353 s in all), so `make signoff` fails
  there although the signoff command passes. make_18's machine is slower
  than make_17's: the RTL run of the same bench takes 90 s there against
  46 s in reset_13, where the netlist run took 503 s. The same compiled
  netlist bench, run by hand without the limit and outside the check,
  ended with the check's pass line, exit status 0 and no model error
  after 1,663 s (reset_14b). The limit is unchanged, and the check counts
  as failed on that database.

## Tools

The project needs these tools on the machine: `signoff` (the sign-off
command, which judges what the project builds), Yosys with `read_slang`,
OpenROAD, KLayout's Python module, Verilator, Icarus Verilog, SymbiYosys with z3, Python 3, GNU make and the IHP
SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow platform in `$FLOW_HOME`.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

| target | what it does |
|---|---|
| `make` | the whole flow into build/flow/: synthesis, floorplan, power grid, placement, clock tree, routing, the ECO on the routed database, final database and GDS, and the layout picture |
| `make signoff` | `signoff run` on the final layout, then the own checks on it (scripts/run_signoff.sh) |
| `make signoff-negative` | each own check on its bad input |
| `make views` | the hand-off views from the final database into build/views/, with their checks (`views-check`, `views-negative`) |
| `make layout-antenna-strict` | the kit's antenna deck, made stricter, on the final GDS (over 15 minutes) |
| `make ci` | the checks of every landing (see below) |
| `make bench` | the testbench on the RTL through `signoff run --only lock,design,bench` |
| `make function` | bench, coverage and mutants |
| `make model` | the reference model's self-checks |
| `make cases` | regenerates tests/cases from the model |
| `make proof` | the accumulator proof and its mutants (formal/) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan target check on the placed database |

`make ci` runs, in order: the model's self-checks, the accumulator proof,
`signoff run --only lock,design,bench,coverage,mutants`, the flow through
global placement with its checks (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supply pins), `signoff run
--early` on the placed database, and the floorplan check with its
bad-input test. It ends with a line that counts the passed and failed steps.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the self-checking testbench and the SRAM bank model |
| model/ | the Python reference model and the case generator |
| tests/ | generated cases (tests/cases) and the bad-input tests of the own checks |
| formal/ | the accumulator proof |
| constraints/ | one SDC for each mode, with shared files |
| flow/ | the Tcl flow: synthesis, floorplan, power grid, placement, clock tree, routing, ECO, final stage and GDS stream |
| upf/ | the power intent |
| scripts/ | the floorplan, layout and sign-off scripts |
| gatesim/ | the gate-level checks of the final netlist |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| runs/ | the run table, run records and the layout picture |
