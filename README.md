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

The block is **not signed off**. The first full sign-off run on the routed
database (signoff_1) ended in SIGNOFF FAIL with six failing checks. Each stands in
signoff/pending, and the second run on the same database (signoff_2) ends in
SIGNOFF OPEN: 24 checks pass, and routing, antenna, drc, lvs, slack and
electrical are open.

Figures come from the runs named in the last column (runs/runs.csv):
`signoff_1` is `signoff run signoff/negombo_mev.toml` on the database of
`route_1`, which the flow of commit c4f6905 built (runs/route_first.rst);
`signoff_2` is the same run with signoff/pending in place; `own_1` is the
own checks of `make signoff` on the same database; `clock_3` is the clock
stage of commit ad3397c. runs/signoff.csv holds the figures that
`signoff run --record` wrote from signoff_1.

| target | specification | measured | run |
|---|---|---|---|
| clock | 125 MHz (8.0 ns) at every corner | setup -3.17 ns (func) and -1.59 ns (func_swoff) at the slow corner, met at typical and fast; TNS -173.1 ns over 288 endpoints (func) | signoff_1 |
| hold | no negative slack | +0.008 ns worst (fast corner), met in every mode and corner | signoff_1 |
| routing, DRC, LVS, antennas | clean | 5,368 router markers, 2,293 DRC markers, 61 LVS shorts, 244 antenna nets | signoff_1 |
| static IR drop | at most 1.6% at the workload's power | VDD 0.41%, VDD_SW 0.26%, VSS 0.47% at 105.1 mW | signoff_1, own_1 |
| clock tree | SRAM offset 1.2 to 1.8 ns (slow), slew 0.15 ns | offset 1.47 to 1.54 ns slow and 0.68 to 0.74 ns fast; slew up to 0.27 ns at seven pins | clock_3, own_1 |
| merge rate, every port saturated | at least 0.99 hits a cycle | 1.0000 | signoff_1 (`+test=workload`) |
| size | about 31,000 cells | 29,959 logic cells synthesized; 38,028 placed cells with tree, repair and scan | signoff_1 |
| outline | 1.6:1 at 52% utilization | die 3,144 x 1,965 um, 52.3% | signoff_1, own_1 |
| testbench | every run passes on the RTL and both netlists | bench 15 of 15 items, gatesim 22 of 22 | signoff_1 |
| coverage | 90% of lines and branches | 99.3% lines, 99.0% branches | signoff_2 |
| mutants | 85% of 30, 70% of 20 in control | 93% (28 of 30), 100% (20 of 20) | signoff_2 |
| equivalence, crossings | proved, every crossing listed | equiv and rtl pass, 10 of 10 crossing items | signoff_1 |
| own gate-level checks | scan, reset, switch-off, MBIST on the final netlist | all four pass | own_1 |

RTL freeze: the RTL is frozen at commit 8d9f48d, the last commit that
changed rtl/. The clock tree, routing and gate-level runs called for no RTL
change; the two faults that they found were in the flow. A later RTL change
needs a reason from a report, a review or a failing test.

Closed:
- The specification (doc/), the reference model with its generated cases,
  the full-size RTL and the self-checking testbench, which passes on the RTL
  and on the synthesized and final netlists.
- The accumulator proof (`make proof`), equivalence of the final netlist with
  the synthesized one and with the RTL, and every clock-domain crossing.
- The clock tree with its early SRAM branch (runs/route_first.rst), the
  power grid (IR drop 0.47% at most) and the GDS, streamed from the final
  database.
- The own checks of the final netlist and layout, run by `make signoff`:
  scan shift through all 16 chains, four-state reset, `VDD_SW` off and on
  with every PD_SW output unknown, MBIST, IR by rail, TopMetal2 spacing,
  utilization and pin order. Each `-negative` target was run against the
  final database and netlist, and each check failed on its bad input.
- Coverage (99.3% and 99.0%) is part of `make ci`.

Open:
- Routing is not finished (signoff/pending). Global routing could not clear
  the overflow where the SW channels meet the fence's west edge, and route_1
  stopped the router after four rounds. The cell density at the mouths of
  the SW channels has to come down first.
- Setup misses at the slow corner (-3.17 ns), and slews and loads exceed
  their limits, on nets whose routed wires are far longer than placement
  estimated. No repair has run on the routed database, and the scripted ECO
  stage (`flow/eco.tcl`) has not run.
- DRC also finds NW.b where AO and PD_SW wells meet at the fence, and via
  sizes V1.a to V4.a in the grid's stacks at the fence's south edge.
- Clock slew reaches 0.27 ns at seven tree pins against the SDC's 0.15 ns
  (`make layout-slew`), and the IR drop cannot be split by grid segment from
  the sign-off run's files (`make layout-ir-segments`), which R9 asks for.
- Metal fill for the density rules is not built, and the density rules are
  not run.
- Two mutants survive in signoff_2: the SW clock gate's enable stuck on and
  a high bit of the incrementer (doc/design_review.rst). The locked limits plan 62,000 cells where the requirements
  give about 31,000; the configuration's own goal of at most 46,500 logic
  cells passes.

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
| `make` | the whole flow into build/flow/: synthesis, floorplan, power grid, placement, clock tree, routing, final database and GDS, and the layout picture |
| `make signoff` | `signoff run` on the final layout, then the own checks on it (scripts/run_signoff.sh) |
| `make signoff-negative` | each own check on its bad input |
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
| flow/ | the Tcl flow: synthesis, floorplan, power grid, placement, clock tree, routing, final stage and GDS stream |
| upf/ | the power intent |
| scripts/ | the floorplan, layout and sign-off scripts |
| gatesim/ | the gate-level checks of the final netlist |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| runs/ | the run table, run records and the layout picture |
