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

**Release 1.0 is commit 68f1ac0 (tag v1.0).** The block is signed off as
the requirements define it: on its final database the signoff command gives
**SIGNOFF PASS** with all 29 applicable checks passed, the record check
among them, and every own check of the project passes (signoff_11, own_6).
signoff/pending is empty. `signoff run signoff/negombo_mev.toml --release`
on the same database also gives **SIGNOFF PASS** with 29 checks passed
(release_1). The commits after 68f1ac0 change only README.md, doc/ and
runs/. Its notes say that the kit's extra rules were not run, as for
any release of over 10,000 cells, and that density was not checked; both
are left to the chip (doc/integration.rst, What the chip must add).

Setup and hold are met in func, func_swoff and scan_shift at the slow,
typical and fast corners, routing, DRC, LVS and antennas are clean, no slew
or load is over its limit, every clock-tree pin stays under the SDC's 0.15
ns, and the IR drop of each rail and of each grid segment is within its
share of the limit. runs/closure.rst follows each class of miss of the
second and third layouts to its cause and fix.

Figures come from the runs named in the last column (runs/runs.csv), all on
one database. `make_5b` is `make` from an empty build folder at commit
c239d7a, on four threads and eight for the router. Its ECO stopped (runs/closure.rst,
Repair at global route), and `make_5c` is `make` at commit 6794fd6 in the same
folder, which reran only the ECO, final and picture stages, since their
inputs alone changed (the stages' stamps hold their inputs' checksums).
`make` at 68f1ac0 in that folder rebuilt nothing; flow/, constraints/,
rtl/ and design.json are the same at 6794fd6 and 68f1ac0. A second `make`
from an empty folder at c239d7a (make_5a2, which had begun at a0d2261)
wrote the same routed database byte for byte, and one `make` from an empty
folder at 68f1ac0 (make_6, 61 minutes) wrote the same ECO and final
databases, DEF and netlists byte for byte as make_5c, and a GDS that
differs only in the dates of its library and cell records. `signoff_10` is `make
signoff SIGNOFF_ARGS=--record` at 6794fd6, which wrote runs/signoff.csv,
committed as 68f1ac0. At 68f1ac0, in that clean checkout: `make
signoff` (signoff_11 and its own checks own_6), `make views` (views_4),
`make signoff-negative` (negative_1) and the release run (release_1).

| target | specification | measured | run |
|---|---|---|---|
| clock | 125 MHz (8.0 ns) at every corner | setup +0.041 ns in func and func_swoff at the slow corner, +1.81 ns at typical, +2.48 ns at fast; scan_shift +18.03 ns | signoff_11 |
| hold | no negative slack | +0.052 ns in func and scan_shift and +0.083 ns in func_swoff at the fast corner, +0.14 ns at typical, +0.30 ns at slow | signoff_11 |
| routing, DRC, LVS, antennas | clean | global route without overflow, the router without markers; sign-off routing, parasitics, DRC (without the kit's extra rules and density) and LVS pass; no antenna net (sign-off) and no marker of the kit's deck made stricter | make_5c, signoff_11, own_6 |
| static IR drop | at most 1.6% at the workload's power, 2% at 1.25 times the heaviest load, split by segment | VDD 0.43%, VDD_SW 0.29%, VSS 0.50% at the workload's 109.3 mW; at 1.25 times the clear window VDD 5.78 mV, VDD_SW 3.88 mV, VSS 6.78 mV (0.63%) against 21.6 mV, each segment within its share (VSS taps and TopMetal1 3.64 mV against 4.32) | signoff_11, own_6 |
| clock tree | SRAM offset 1.2 to 1.8 ns (slow), slew 0.15 ns | tree pin slew at most 0.111 ns at the slow corner and 0.067 ns at the fast corner in every mode; SRAM offset 1.42 to 1.55 ns at the slow corner (estimate, own session on the flow's extraction) | own_6, offset_1 |
| merge rate, every port saturated | at least 0.99 hits a cycle | 1.0000 | signoff_11 (`+test=workload`) |
| size | about 31,000 cells | 30,807 logic cells (33,707 synthesized cells) | signoff_11 |
| outline | 1.6:1 at 52% utilization | die 3,144 x 1,965 um (6.18 mm2), 53.4% (0.765 mm2 of cells and 2.410 mm2 of SRAM in a 5.95 mm2 core) | signoff_11, own_6 |
| testbench | every run passes on the RTL and both netlists | bench 15 of 15 items, gatesim 22 of 22 | signoff_11 |
| coverage | 90% of lines and branches | 99.3% lines, 99.0% branches | signoff_11 |
| mutants | 85% of 30, 70% of 20 in control | 100% (30 of 30), 100% (20 of 20) | signoff_11 |
| equivalence, crossings | proved, every crossing listed | equiv and rtl pass, 10 of 10 crossing items | signoff_11 |
| own checks | scan, reset, switch-off, MBIST on the final netlist; IR, TopMetal2, utilization, pins, slew, strict antennas on the layout | all eleven pass: gatesim-scan, -reset, -swoff (off over 2^23 units), -mbist, layout-ir, -ir-segments, -tm2, -util, -pins, -slew, -antenna-strict; each fails on its bad input | own_6, negative_1 |
| hand-off views | GDS, abstract LEF, Liberty at three corners, netlists, SPEF, SDC, UPF, checked against the database | every view builds; views-check passes at all three corners | views_4 |

RTL freeze: the RTL was frozen at commit 8d9f48d. One change followed, with
a report as its reason: commit 80698ef replaces the bin division's radix-4
and radix-2 steps with one radix-8 step a cycle, since the remainder loop
missed the slow corner by 0.55 ns after the clock tree and by about 0.9 ns at
global route, 45 gates deep (runs/route_second.rst). The RTL is frozen again
at 80698ef. The closure of the third and fourth layouts needed no RTL
change (runs/closure.rst).

Closed:
- The specification (doc/), the reference model with its generated cases,
  the full-size RTL and the self-checking testbench, which passes on the RTL
  and on the synthesized and final netlists; every drawn mutant is caught.
- The accumulator proof (`make proof`), equivalence of the final netlist with
  the synthesized one and with the RTL, and every clock-domain crossing.
- Timing in every mode and corner, with the flow's estimates fitted to
  sign-off's extraction, repair on global-route parasitics, and an ECO that
  routes again only the nets that it changes (runs/closure.rst).
- The clock tree's pin slew: tree nets that join two channels across a bank
  row are routed straight over the banks on TopMetal1 (runs/closure.rst).
- Routing, DRC (without the kit's extra rules and without density), LVS,
  antennas (sign-off's check and the kit's deck made stricter), slews and
  loads, parasitics, static IR per rail and per grid segment.
- The acceptance runs on the released database (runs/acceptance.rst), the
  hand-off views and the integration notes (doc/integration.rst).

Open:
- Metal fill for the density rules is not built, and the density rules and
  the kit's extra rules are not run; the chip adds fill (doc/integration.rst).
- The accumulators are held at their banks' pin edges by the placer alone,
  without a placement guide: their named cells lie at a median of 28 to 42
  um from their bank's pin edge, and one cell in each of eight accumulators
  more than 130 um from it (acc_2, released database).
- The SRAM clock offset comes from a session of ours (offset_1) whose
  mean register arrival is 0.17 ns above sign-off's, which we have not
  explained; the offset is within the plan's range with either mean.
- A few figures in doc/integration.rst are still an earlier layout's, and
  say so (the clock pins' own slew, the spread of the port registers'
  arrivals).
- The final stage's first-look timing report (build/flow/final_timing.rpt)
  reads hold at -0.58 ns on SRAM data pins, because that session does not
  propagate the clocks; the ECO stage before it reads +0.10 ns and sign-off
  +0.052 ns. The report is not used as a figure.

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
