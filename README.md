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

The signoff command gives **SIGNOFF PASS** on the third layout's final
database: all 28 applicable checks pass (signoff_8). The block is **not
signed off** as the requirements define it, since two of the project's own
checks miss: `layout-slew` (clock-tree pin slew) and `layout-ir-segments`
(the IR split by grid segment). Both stand in signoff/pending with their
figures.

Setup and hold are met in func, func_swoff and scan_shift at the slow,
typical and fast corners, routing, DRC, LVS and antennas are clean, and no
slew or load is over its limit. The clock tree's pins reach 0.287 ns of slew
at the slow corner where the SDC asks for 0.15 ns, on the nets that a buf_16
drives along the SW channels and on two core_clk arms; sign-off's own clock
rule (typical corner) passes. runs/closure.rst follows each class of miss
of the second layout to its cause and fix.

Figures come from the runs named in the last column (runs/runs.csv).
`make_3` is `make` from an empty build folder at commit 53e0e6d, on four
threads and eight for the router (52 minutes). `make_4` is `make` at commit
90a26c5 in the same folder, which reran only the ECO, final and picture
stages, since their inputs alone changed (the stages' stamps hold their
inputs' checksums); flow/, constraints/, rtl/ and design.json are unchanged
from 90a26c5 to the commit that these figures are committed with.
`signoff_8` is `make signoff SIGNOFF_ARGS=--record` on make_4's database at
commit c68bd1e, which wrote runs/signoff.csv, and `own_4` is the own checks
of the same run. `signoff_9`, `signoff run signoff/negombo_mev.toml` on the
same database without `--record`, also ends in SIGNOFF PASS, with 29 checks
passing, the record check among them.

| target | specification | measured | run |
|---|---|---|---|
| clock | 125 MHz (8.0 ns) at every corner | setup +0.102 ns in func and +0.242 ns in func_swoff at the slow corner, +1.75 ns at typical, +2.47 ns at fast; scan_shift +17.46 ns | signoff_8 |
| hold | no negative slack | +0.093 ns in func and scan_shift and +0.100 ns in func_swoff at the fast corner, +0.19 ns at typical, +0.34 ns at slow | signoff_8 |
| routing, DRC, LVS, antennas | clean | global route without overflow, the router without markers; sign-off routing, parasitics, DRC (without the kit's extra rules and density) and LVS pass; no antenna net (sign-off) and no marker of the kit's deck made stricter (own_4) | make_4, signoff_8 |
| static IR drop | at most 1.6% at the workload's power, 2% at 1.25 times the heaviest load | VDD 0.43%, VDD_SW 0.29%, VSS 0.48% at the workload's 109.4 mW; at 1.25 times the clear window VDD 5.84 mV, VDD_SW 3.90 mV, VSS 6.53 mV (0.60%) against 21.6 mV | signoff_8, own_4 |
| clock tree | SRAM offset 1.2 to 1.8 ns (slow), slew 0.15 ns | offset 1.42 to 1.47 ns at the slow corner (placement parasitics); tree pin slew up to 0.287 ns at 14 pins at the slow corner and 0.244 ns at 6 at the fast corner (own_4); sign-off's clock rule passes | make_3, own_4 |
| merge rate, every port saturated | at least 0.99 hits a cycle | 1.0000 | signoff_8 (`+test=workload`) |
| size | about 31,000 cells | 30,807 logic cells (33,707 synthesized cells) | signoff_8 |
| outline | 1.6:1 at 52% utilization | die 3,144 x 1,965 um (6.18 mm2), 53.4% (0.765 mm2 of cells and 2.410 mm2 of SRAM in a 5.95 mm2 core) | signoff_8, own_4 |
| testbench | every run passes on the RTL and both netlists | bench 15 of 15 items, gatesim 22 of 22 | signoff_8 |
| coverage | 90% of lines and branches | 99.3% lines, 99.0% branches; the check passes in signoff_8 | function_4, signoff_8 |
| mutants | 85% of 30, 70% of 20 in control | 100% (30 of 30), 100% (20 of 20); the check passes in signoff_8 | function_4, signoff_8 |
| equivalence, crossings | proved, every crossing listed | equiv and rtl pass, 10 of 10 crossing items | signoff_8 |
| own checks | scan, reset, switch-off, MBIST on the final netlist; IR, TopMetal2, utilization, pins, slew, strict antennas on the layout | gatesim-scan, -reset, -swoff (with the off time over 2^23 units), -mbist, layout-ir, -tm2, -util, -pins and -antenna-strict pass; layout-slew misses (0.287 ns against 0.15 ns); layout-ir-segments misses on VSS taps and TopMetal1 (4.38 mV against a 4.32 mV share) | own_4 |

RTL freeze: the RTL was frozen at commit 8d9f48d. One change followed, with
a report as its reason: commit 80698ef replaces the bin division's radix-4
and radix-2 steps with one radix-8 step a cycle, since the remainder loop
missed the slow corner by 0.55 ns after the clock tree and by about 0.9 ns at
global route, 45 gates deep (runs/route_second.rst). The RTL is frozen again
at 80698ef. The closure of the third layout needed no RTL change: the 20
worst paths of the second layout keep 1.3 to 4.7 ns of slack once their
wires are buffered (runs/closure.rst).

Closed:
- The specification (doc/), the reference model with its generated cases,
  the full-size RTL and the self-checking testbench, which passes on the RTL
  and on the synthesized and final netlists; every drawn mutant is caught.
- The accumulator proof (`make proof`), equivalence of the final netlist with
  the synthesized one and with the RTL, and every clock-domain crossing.
- Timing in every mode and corner, with the flow's estimates fitted to
  sign-off's extraction, repair on global-route parasitics, and an ECO that
  routes again only the nets that it changes (runs/closure.rst).
- Routing, DRC (without the kit's extra rules and without density), LVS,
  antennas (sign-off's check and the kit's deck made stricter), slews and
  loads, parasitics, static IR per rail.
- The acceptance runs on the final netlist of the second layout
  (runs/acceptance.rst), and on the third layout's by `make signoff`.
- The hand-off views (`make views`) and the integration notes
  (doc/integration.rst).

Open:
- Clock-tree pin slew: up to 0.287 ns at 14 tree pins against 0.15 ns at
  the slow corner, 0.244 ns at the fast one (`make layout-slew`,
  signoff/pending). Three ways were tried (runs/closure.rst); the lowest H-tree level of the SW tree
  drives four or five leaf buffers over 550 to 700 um of channel, and a
  buffer added on one branch moves its registers past sign-off's port-skew
  rule.
- The IR split by segment: VSS's taps and TopMetal1 take 4.38 mV against
  their 4.32 mV share at 1.25 times the load (`make layout-ir-segments`,
  signoff/pending); the rail's whole drop is far under its limit.
- The accumulators are not held at their own banks' pin edges by a
  placement guide; the read-word registers of an octet sit near its centre.
- Metal fill for the density rules is not built, and the density rules and
  the kit's extra rules are not run.
- doc/integration.rst and runs/acceptance.rst quote the second layout's
  figures; `make views` and the acceptance runs of `make signoff` were run on
  the third layout's database (views_2, own_4), and all their checks pass.
- Release 1.0 is not made, since the block is not signed off.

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
