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

The block is **not signed off**. The sign-off of the second layout's final
database ends in SIGNOFF FAIL without the pending list (signoff_5), and in
SIGNOFF OPEN with it (signoff_6): 25 checks pass, and routing, antenna, drc,
slack and electrical are open.

The second layout routes: global routing has no overflow, the router ends
with no marker, LVS passes, and DRC leaves one TopMetal1 spacing marker.
Setup misses at the slow corner, some slews and loads exceed their limits,
and 61 nets break the antenna rule; each stands in signoff/pending with its
figure and cause.

Figures come from the runs named in the last column (runs/runs.csv, with
runs/route_second.rst for the second layout). `signoff_5` is `signoff run
signoff/negombo_mev.toml --record` on the final database of `eco_2`; that
database comes from `route_2` (commit 7e5e75f) and the ECO and final stages
of commit 7eb53ac (`eco_2`), each run by hand with the committed scripts on
four threads, eight for the router, from the clock database that `make`
built (`clock_4`). runs/signoff.csv holds the figures that `--record` wrote.
`signoff_6` is the same sign-off with signoff/pending in place, for the
verdict. `own_2` is the own checks of `make signoff` on the same database.
`make` in a fresh build folder at commit 7e5e75f rebuilt synthesis, the
clock database and `route_2`'s global-routing database byte for byte; it
has not been run end to end since, and commits 703e7f3 and 7eb53ac change
every stage's inputs.

| target | specification | measured | run |
|---|---|---|---|
| clock | 125 MHz (8.0 ns) at every corner | setup -2.09 ns (func, 145 endpoints, TNS -43.8 ns) and -1.90 ns (func_swoff, 46, -10.8 ns) at the slow corner; met at typical (+1.58) and fast (+2.34); scan_shift met | signoff_5 |
| hold | no negative slack | -0.011 ns on four scan paths at the fast corner (func and scan_shift); met elsewhere | signoff_5 |
| routing, DRC, LVS, antennas | clean | router 0 markers; 2 TopMetal1 spacing markers at sign-off and 1 TM1.b in DRC at one place; LVS clean; 61 antenna nets | eco_2, signoff_5 |
| static IR drop | at most 1.6% at the workload's power | VDD 0.41%, VDD_SW 0.28%, VSS 0.48% at 106.3 mW | signoff_5, own_2 |
| clock tree | SRAM offset 1.2 to 1.8 ns (slow), slew 0.15 ns | offset 1.40 to 1.52 ns slow and 0.66 to 0.72 ns fast (placement parasitics); tree pin slew up to 0.21 ns at four pins (slow) and 0.163 ns at one (fast) | clock_4, own_2 |
| merge rate, every port saturated | at least 0.99 hits a cycle | 1.0000 | signoff_5 (`+test=workload`) |
| size | about 31,000 cells | 30,807 logic cells (33,707 synthesized cells); 39,214 placed cells with tree, repair and scan | signoff_5 |
| outline | 1.6:1 at 52% utilization | die 3,144 x 1,965 um, 52.5% | signoff_5, own_2 |
| testbench | every run passes on the RTL and both netlists | bench 15 of 15 items, gatesim 22 of 22 | signoff_5 |
| coverage | 90% of lines and branches | 99.3% lines, 99.0% branches | signoff_5 |
| mutants | 85% of 30, 70% of 20 in control | 93% (28 of 30), 100% (20 of 20) | signoff_5 |
| equivalence, crossings | proved, every crossing listed | equiv and rtl pass, 10 of 10 crossing items | signoff_5 |
| own checks | scan, reset, switch-off, MBIST on the final netlist; IR, TopMetal2, utilization, pins on the layout | gatesim-scan, -reset, -swoff, -mbist, layout-ir, -tm2, -util, -pins pass; layout-ir-segments cannot run; layout-slew fails (0.21 ns against 0.15 ns at four pins) | own_2 |

RTL freeze: the RTL was frozen at commit 8d9f48d. One change followed, with
a report as its reason: commit 80698ef replaces the bin division's radix-4
and radix-2 steps with one radix-8 step a cycle, since the remainder loop
missed the slow corner by 0.55 ns after the clock tree and by about 0.9 ns at
global route, 45 gates deep (runs/route_second.rst). The RTL is frozen again
at 80698ef. A later RTL change needs a reason from a report, a review or a
failing test.

Closed:
- The specification (doc/), the reference model with its generated cases,
  the full-size RTL and the self-checking testbench, which passes on the RTL
  and on the synthesized and final netlists.
- The accumulator proof (`make proof`), equivalence of the final netlist with
  the synthesized one and with the RTL, and every clock-domain crossing.
- Floorplan and routing: 120 um SRAM channels and a 60 um wire strip west of
  the fence's banks, so global routing ends without overflow; the router ends
  with no marker; LVS passes; DRC (without the kit's extra rules and without
  density) leaves one marker; the wells of VDD and VDD_SW stand 1.92 um apart
  at the fence, and the grid's via stacks at the fence's south edge are
  whole.
- The clock tree with its early SRAM branch, the power grid (IR drop
  0.48% at most) and the GDS, streamed from the final database.
- The own checks of the final netlist and layout, run by `make signoff`, each
  with a `-negative` target that was seen to fail on its bad input (on the
  first layout).
- Coverage (99.3% and 99.0%) is part of `make ci`.

Open:
- Setup at the slow corner (signoff/pending): -2.09 ns in func and -1.90 ns
  in func_swoff (signoff_5). The worst paths run into the accumulators'
  read requests, the octets' read-word registers and the MBIST compare, on
  routed wires that cross between the two channels of a half or reach the
  banks from the centre strip. The ECO's first round (eco_1, sizing only)
  gave -2.34 ns at sign-off, the second (eco_2, with buffers) -2.09 ns. The
  ECO sizes against estimates for the nets that it changes and then routes
  the whole block again, and its own scaled extraction read -2.99 ns where
  sign-off read -2.09 ns; repair that sees the routed length, or a floorplan
  that keeps each read word in its channel, is the next step.
- Slews and loads over their limits on the same nets (signoff/pending).
- Two TopMetal1 spacing markers (routing) and one TM1.b (DRC) at one place,
  (725.7, 1069.7) um beside the west edge of an AO bank, which the router
  did not report (signoff/pending); the cause is not read.
- 61 nets break the antenna rule after routing (signoff/pending): diodes go
  in at global route only, because the router cannot run again on its own
  wires (DRT-1010).
- Hold misses by 0.011 ns on four scan paths at the fast corner (signoff_5).
- Clock slew at tree pins against the SDC's 0.15 ns (`make layout-slew`,
  0.21 ns at four pins at the slow corner), and the IR drop cannot be split by grid segment from the sign-off
  run's files (`make layout-ir-segments`), which R9 asks for.
- `make` has not been run end to end at this commit; the release database
  was built stage by stage by hand with the committed scripts (see above).
- Metal fill for the density rules is not built, and the density rules are
  not run.
- Two mutants survive: the SW clock gate's enable stuck on and a high bit of
  the incrementer (doc/design_review.rst). The locked limits plan 62,000
  cells where the requirements give about 31,000; the configuration's own
  goal of at most 46,500 logic cells passes.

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
