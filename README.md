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

**Release 1.1 is commit dc3ca9b.** On its final database the signoff
command gives **SIGNOFF PASS** with all 29 applicable checks passed, the
record check among them (signoff_14), and `signoff run
signoff/negombo_mev.toml --release` gives **SIGNOFF PASS** (release_2). Ten
of the project's eleven own checks pass (own_8). The eleventh,
`layout-ir-segments`, misses on one segment and stands in signoff/pending:
the vias and rails of `VSS` reach 2.42 mV against their 2.16 mV share of
the IR split, beside the SW clock root buffer, because the switched grid's
first `VSS` strap on TopMetal1 stands 135 um inside the fence (its offset
in flow/pdn.tcl is not taken modulo the strap pitch). The total drop of
`VSS` is 7.24 mV against 21.6 mV. The kit's extra DRC rules were started
on the 1.1 GDS (extra_11, `signoff run signoff/negombo_mev_extra.toml --only
drc`): its front-end part (after 2 h 54 min), its back-end part and three
of its four latch-up parts ended without a marker, and the last latch-up
part (LU.c, LU.c1) had not ended after 3 h 12 min, so the extra rules are
not passed.
The commits after dc3ca9b change only README.md, doc/, runs/ and the
reason of the row in signoff/pending.

| release | commit | sign-off | what changed |
|---|---|---|---|
| 1.0 | 68f1ac0 | signoff_11, release_1 | first release |
| 1.1 | dc3ca9b | signoff_14, release_2 | four RTL faults fixed (doc/design_review.rst, T1 to T4): MBIST gives each bank one operation a cycle, a bank request taken as the start fires is dropped with `CLEAR_LATE`, and the core reset leaves the ring crossing's reply alone, so an access is taken once and its reply data hold until the ring has them; the power window of the clear corrected; the final stage times with the built tree; the layout built again from an empty folder (runs/release_1_1.rst) |

`make` from an empty build folder builds each release's database from
committed files. The 1.1 database is make_7's, `make` from an empty folder
at 7ad5d6b, whose flow, constraints, RTL and RTL list in design.json are
those of dc3ca9b; `make` at dc3ca9b in that folder rebuilt nothing. No
`make` from an empty folder has been run at dc3ca9b itself. For 1.0,
make_6 rebuilt its database byte for byte at 68f1ac0.

Setup and hold are met in func, func_swoff and scan_shift at the slow,
typical and fast corners, with more margin than release 1.0 in func and
func_swoff. Routing, DRC, LVS and antennas are clean, no slew or load is
over its limit, every clock-tree pin stays under the SDC's 0.15 ns, and
the IR drop of each rail is within the limit.

Figures come from the runs named in the last column (runs/runs.csv), all on
make_7's database. signoff_13 is `make signoff SIGNOFF_ARGS=--record`,
which wrote runs/signoff.csv, committed as dc3ca9b. At dc3ca9b: `make
signoff` (signoff_14 and its own checks own_8), the release run
(release_2), `make views` (views_5), `make signoff-negative` (negative_2)
and the extra rules of the kit's deck (extra_11). The memory test's power
window (power_11m) ran on the same database at e74b66d.

| target | specification | measured | run |
|---|---|---|---|
| clock | 125 MHz (8.0 ns) at every corner | setup +0.183 ns in func and +0.222 ns in func_swoff at the slow corner, +1.80 ns at typical, +2.49 ns at fast; scan_shift +17.44 ns | signoff_14 |
| hold | no negative slack | +0.072 ns in func and scan_shift and +0.087 ns in func_swoff at the fast corner, +0.16 ns at typical, +0.31 ns at slow | signoff_14 |
| routing, DRC, LVS, antennas | clean | global route without overflow, the router without markers; sign-off routing, parasitics, DRC (main rules) and LVS pass; the kit's extra rules not ended (see above); no antenna net (sign-off) and none over the standing ratio of the kit's deck made stricter | make_7, signoff_14, extra_11, own_8 |
| static IR drop | at most 1.6% at the workload's power, 2% at 1.25 times the heaviest load, split by segment | VDD 0.45%, VDD_SW 0.31%, VSS 0.54% over the clear window (131.1 mW); at 1.25 times that load VDD 6.08 mV, VDD_SW 4.13 mV, VSS 7.24 mV against 21.6 mV; every segment within its share but VSS vias and rails (2.42 mV against 2.16) | signoff_14, own_8 |
| heaviest load | the clear window | clear 131.1 mW, memory test 124.4 mW | signoff_14, power_11m |
| clock tree | SRAM offset 1.2 to 1.8 ns (slow), slew 0.15 ns | tree pin slew at most 0.113 ns at the slow corner in every mode | own_8 |
| merge rate, every port saturated | at least 0.99 hits a cycle | 1.0000 | signoff_14 (`+test=workload`) |
| size | about 31,000 cells | 30,957 logic cells (33,814 synthesized cells) | signoff_14 |
| outline | 1.6:1 at 52% utilization | die 3,144 x 1,965 um (6.18 mm2), 53.4% (0.764 mm2 of cells and 2.410 mm2 of SRAM in a 5.95 mm2 core) | signoff_14, own_8 |
| testbench | every run passes on the RTL and both netlists | bench 16 of 16 items, gatesim on both netlists | signoff_14 |
| coverage | 90% of lines and branches | 99.3% lines, 99.0% branches | signoff_14 |
| mutants | 85% of 30, 70% of 20 in control | 100% (30 of 30), 100% (20 of 20) | signoff_14 |
| equivalence, crossings | proved, every crossing listed | equiv and rtl pass, every crossing item passes | signoff_14 |
| own checks | scan, reset, switch-off, MBIST on the final netlist; IR, TopMetal2, utilization, pins, slew, strict antennas on the layout | ten pass and each fails on its bad input; layout-ir-segments misses as above | own_8, negative_2 |
| hand-off views | GDS, abstract LEF, Liberty at three corners, netlists, SPEF, SDC, UPF, checked against the database | every view builds; views-check passes at all three corners | views_5 |

RTL freeze: the RTL was frozen at commit 8d9f48d, and changed once before
release 1.0 (commit 80698ef, the bin division's radix-8 step, for timing;
runs/route_second.rst). Release 1.1 changes it again for the four faults
T1 to T4 (commit 471ecbd), with the interface specification stating each
outcome. The RTL is frozen at 471ecbd.

Closed:
- The specification (doc/), the reference model with its generated cases,
  the full-size RTL and the self-checking testbench, which passes on the RTL
  and on the synthesized and final netlists; every drawn mutant is caught.
- Release 1.0's RTL faults T1 to T4: each has a test that fails on 1.0's RTL
  and passes on 1.1's (runs/release_1_1.rst).
- The accumulator proof (`make proof`), equivalence of the final netlist with
  the synthesized one and with the RTL, and every clock-domain crossing.
- Timing in every mode and corner, with the flow's estimates fitted to
  sign-off's extraction, repair on global-route parasitics, and an ECO that
  routes again only the nets that it changes (runs/closure.rst).
- The clock tree's pin slew: tree nets that join two channels across a bank
  row are routed straight over the banks on TopMetal1 (runs/closure.rst).
- Routing, DRC with the kit's main rules, LVS, antennas (sign-off's check
  and the kit's deck made stricter), slews and loads, parasitics, static IR
  per rail.
- The acceptance runs on the released database (runs/acceptance.rst), the
  hand-off views and the integration notes (doc/integration.rst).

Open:
- `VSS` vias and rails beside the SW clock root buffer, 2.42 mV against
  their 2.16 mV share (own_8). With the switched grid's `VSS` strap offset
  taken modulo the pitch, a layout built again from the power grid reads
  1.24 mV there and every segment is within its share (make_10,
  irseg_10fix), but that layout ended its ECO at -0.33 ns (flow's
  extraction) and is not signed off, so the fix is not in this release
  (runs/release_1_1.rst).
- The bin division's remainder loop still has its launch registers
  (`cfg_bin_width`) on another half of the clock tree than its capture
  registers, 0.39 ns of latency apart. It has +0.685 ns at the route stage
  of 1.1. Shared leaves for both groups took the skew's cost from 0.25 to
  0.03 ns but closed worse overall (make_8) and are not in this release
  (runs/release_1_1.rst).
- The kit's extra DRC rules on the 1.1 GDS: the latch-up part with LU.c and
  LU.c1 had not ended (extra_11, above).
- Metal fill for the density rules is not built and the density rules are
  not run; the chip adds fill (doc/integration.rst).
- The accumulators are held at their banks' pin edges by the placer alone,
  without a placement guide (acc_2, release 1.0's database; not measured
  on 1.1's).
- The SRAM clock offset was measured on release 1.0's database in a session
  of ours (offset_1), whose mean register arrival is 0.17 ns above
  sign-off's; it was not measured again on 1.1's.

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
