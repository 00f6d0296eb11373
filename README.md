# Negombo-MEV

Negombo-MEV is the muon decay event validator and histogrammer of a muSR
timing ASIC. It merges seventeen time-ordered hit streams (sixteen positron
detectors and the muon counter) into one stream in time order, opens a data
gate for each muon, rejects pile-up and multiple-positron events, and
histograms each valid start-stop difference into a 512-bin bank of its
detector. The sixteen banks are RM_IHPSG13_2P_512x32_c2_bm_bist two-port
SRAMs. The block is built in IHP SG13G2 at 125 MHz. Detectors 9 to 16 and
everything that serves only them sit in a switched domain on `VDD_SW`.

![Placed layout](runs/placed.png)

The specification is in doc/: doc/plan.rst (the design with its floorplan,
clocking and power), doc/interface.rst (ports, registers and behaviour) and
doc/design_review.rst (the review findings and what covers them).

## Status

Figures below come from commit 8d9f48d (the RTL and flow as they stand),
from the runs named in the last column: `function` is `make function` and
`place_c` is `make place` (runs/placement_first.rst). The size rows come
from the depth study at commit f877103 (runs/synthesis_depth.rst), before
two timing fixes of the RTL. The block is **not signed off**: no
full `signoff run` has been made yet, because the layout stops at placement.

| target | specification | measured | run |
|---|---|---|---|
| clock | 125 MHz (8.0 ns) at the slow corner | placed WNS -0.13 ns, TNS -0.25 ns in `func`, 5 endpoints (ideal clocks) | place_c |
| merge rate, every port saturated | at least 0.99 hits a cycle | 1.0000 | function (`+test=workload`) |
| size | about 31,000 cells | 30,819 logic cells at depth 2 (33,725 with buffers and ties) | synth_d2 |
| buffer depth | 2 to 6, nearest 31,000 cells | `HIT_BUFFER_DEPTH` = 2 | synth_d2 |
| outline | 1.6:1 at 52% utilization | die 3,144 x 1,965 um, 51.3% placed | place_c |
| pins | south edge in detector order, ring and scan west | 42 of 42 floorplan and scan targets met | place_c, `make check-floorplan` |
| testbench | every run passes | 11 of 11 runs, 4.3 s together | function |
| coverage | 90% of lines and branches | 99.3% lines, 99.0% branches | function |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% | function |
| constraints | every mode, no unmatched name | `signoff --early`: sdc, constrained, exceptions pass | CI early step |
| static IR drop | at most 1.6% at the workload's power | not measured | |
| DRC, LVS, antennas | clean | not run | |

Closed:
- The specification (doc/), the reference model with twelve generated cases,
  the full-size RTL and the self-checking testbench, which passes on the RTL.
- The accumulator counts every increment exactly: `make proof` closes by
  k-induction (formal/accumulator.sby), and three mutated copies fail it.
- Constraints for `func`, `func_swoff` and `scan_shift`, and the flow from
  synthesis through floorplan, power grid, scan stitching and placement.
- `make ci` (model, proof, bench, coverage, mutants, flow checks, early
  sign-off and floorplan check) passes in a clean clone.

Open:
- Clock tree, routing, GDS and the full sign-off in every mode and corner.
  `flow/clock.tcl` is a first attempt that is not part of `make`, and
  `flow/eco.tcl` has never run.
- Five endpoints miss by up to 0.13 ns at placement, in the increment loops
  of two switched-domain accumulators whose cells are spread over two SRAM
  channels, and on the event unit's difference register.
- Static IR drop, DRC, LVS and antennas have not been run. The grid is built
  as the plan derives it, but no drop has been measured.
- The project's own final-netlist checks are still to be written: the scan
  shift simulation, the four-state reset simulation, the `VDD_SW` off and on
  simulation, MBIST on the final netlist, the IR segment reading, TopMetal2
  spacing and clock slew.
- Two mutants survive every test: the SW clock gate's enable stuck on (the
  domain is held in reset and clamped, so no port shows it) and the newest
  forward select of an accumulator (increments through the ports are at
  least two cycles apart, so only the proof reaches it). A third, a high
  bit of the +1, needs a count near 2^20 that no short run reaches.
- The locked limits give 62,000 as the planned cell count, twice the
  requirements' 31,000. The configuration adds its own goal of at most
  46,500 logic cells (1.5 times 31,000), which is judged in a full run.

## Tools

The project needs these tools on the machine: `signoff` (the sign-off
command, which judges what the project builds), Yosys with `read_slang`,
OpenROAD, Verilator, SymbiYosys with z3, Python 3, GNU make and the IHP
SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow platform in `$FLOW_HOME`.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

| target | what it does |
|---|---|
| `make` | synthesis, floorplan, power grid and placement into build/flow/, and the layout picture |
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
| tests/ | generated cases (tests/cases) and the floorplan check's bad-input test |
| formal/ | the accumulator proof |
| constraints/ | one SDC for each mode, with shared files |
| flow/ | the Tcl flow: synthesis, floorplan, power grid, placement |
| upf/ | the power intent |
| scripts/ | the floorplan and scan target check |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| runs/ | the run table, run records and the layout picture |
