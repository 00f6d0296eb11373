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

FIGURES_LINE

| target | specification | measured | run |
|---|---|---|---|
TABLE_ROWS

Closed:
CLOSED_LIST

Open:
OPEN_LIST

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
