Second layout: wider channels, radix-8 division, ECO stage
==========================================================

The first routed layout (runs/route_first.rst) did not route: global
routing overflowed where the SW channels meet the fence's west edge. This
record follows the changes that made the second layout route, and the runs
that measured them. Each flow run below was on four threads, eight for
detailed routing. Timing figures from the flow's own sessions have both
corners loaded (slow for setup, fast for hold) and are estimates unless a
line names a sign-off run.

Global routing
--------------

The placed cells of the first layout filled 70 to 75% of the SW channel rows
near the channels' west mouths and near the column gap, in 100 x 50 um
windows, against about 45% elsewhere. A count of the nets on the first
clock database showed why: 267 nets join the two SW channels, 89 join the
lower channel to the centre strip and 58 to the fence's lower band. Most of
them carry read words: the eight banks' words meet at the octet's read
register, so 128 bits cross between the channels of a half, through the
40 um strip west of the fence's SRAM columns, the 20 um column gap or
TopMetal1 over the banks.

Commit b7eb2a1 widens the channels from 90 to 120 um and the strip to 60 um.
On the placement of that floorplan (run gr_exp, uncommitted flow between
b7eb2a1 and ed02f7b, global route only):

.. list-table::
   :header-rows: 1

   * - layer adjustments (Metal2, Metal3, above)
     - overflow
     - wire length
     - time
   * - 0.3, 0.2, 0 (the routing stage's)
     - 0 gcells
     - 3.99 m
     - 35 s
   * - 0.65, 0.5, 0.15 (the placement's)
     - not cleared after nine rounds
     - 
     - stopped

The first layout had 4.36 m of global wire and 258 gcells of overflow with
the routing stage's adjustments. The channel rows now hold 40 to 65% in the
same windows, and no window above 73%.

The router then reached no marker in 18 rounds on that placement (13
minutes on eight threads), against 3,982 markers after nine rounds before.
The fill cells went from 723,000 (fill_2 and fill_1 only) to about 200,000
with fill_8 and fill_4 (202,275).

The division loop
-----------------

At global route on the same placement, the worst setup paths ended on the
event unit's remainder register: -0.90 ns from the register back to itself,
-1.25 ns from the bin width setting. Two causes were read from the paths:

- A run of 25 buf_1 rebuffer cells (3 ns) sat behind a rebuffer with two
  loads, which the placement stage's chain removal did not see as the start
  of a run. Commit ed02f7b removes such runs too.
- Without the chain, the loop was still a radix-4 step followed by a radix-2
  step: two subtractions in series, 45 gates deep, 7.5 ns at the slow corner
  with the launch and capture registers 0.42 ns apart in the tree. Useful
  skew on the clock stage's placement estimate took the block from -0.55 to
  -0.42 ns and left the loop itself, whose registers launch and capture it.

Commit 80698ef changes the RTL to one radix-8 step a cycle (doc/plan.rst,
Event unit and bin division), after RTL freeze, with these reports as the
reason. The bench passes (15 of 15), fails when digit 7 is taken as 6, and
coverage and mutants pass unchanged (run function_3 in runs/runs.csv).

Clock tree
----------

With the tree builder's wider rule on the upper tree nets, global routing
took the SW tree's upper nets around the SRAM stack, their capacitance
doubled, and the arrivals of one accumulator's registers came 1.1 ns apart:
setup -1.42 ns and hold -0.45 ns at global route. Without the rule (commit
d2a2ae3) the same placement read -0.94 and -0.09 ns.

The clock stage also clocks later the registers that end paths with under
0.2 ns of setup slack, as far as the paths that they launch and hold allow,
and carries ring_clk from its west-edge port to its tree root on a buffer
line (0.64 ns of slew at the root before).

Routing and ECO
---------------

Runs route_2 to signoff_5 below start from the clock database of clock_4
(commit d2a2ae3, built by ``make``). A ``make`` of commit 7e5e75f in a fresh
build folder gave the same netlist, clock database and global-routing
database, byte for byte.

- route_2 (``flow/route.tcl`` of commit 7e5e75f, run by hand): global
  routing without overflow, setup -0.94 ns, TNS -119.6 ns and hold -0.09 ns
  at global route (estimate). Diodes at global route cleared its antenna
  violations in four rounds (149, 35, 32, 1, 0). The router reached no
  marker after 47 rounds in 53 minutes; 59 nets broke the antenna rule on
  the routed wires.
- signoff_3 (that database through the final stage, no ECO): SIGNOFF FAIL.
  The fill with fill_8 overlapped 13,496 cells (placement), which also gave
  FEOL markers in DRC and 162 LVS shorts; setup -3.56 ns at the slow corner,
  slews up to 4.7 ns, 59 antenna nets, one TopMetal1 short. Commit 703e7f3
  goes back to fill_2 and fill_1 and places the fill again in the final
  stage.
- eco_1 (``flow/eco.tcl`` of commit 7e5e75f): sizing only, then every wire
  routed again (no marker after 20 rounds). The flow's nominal extraction
  read -2.52 ns before and -1.62 ns after.
- signoff_4 (eco_1 through the final stage of commit 703e7f3): SIGNOFF FAIL.
  Placement, DRC and LVS pass. Setup -2.34 ns at the slow corner (TNS
  -56.9 ns), hold -0.015 ns on one scan path at the fast corner, 61 antenna
  nets; routing failed on 19,653 Min_Area markers, because the ECO wrote its
  database after an extraction, which drops the wires' patches. Sign-off
  scales the nominal rules' capacitance by 1.12 at the slow corner and 0.88
  at the fast one, which the flow's extraction did not.
- eco_2 (``flow/eco.tcl`` of commit 7eb53ac): extraction scaled as sign-off
  scales it (-3.56 ns before, as signoff_3 read), a setup round with buffers
  (93 buffers, 277 resized cells) and one without, every wire routed again
  (no marker after 16 rounds), database written before the last extraction.
  The repair's own view ended at -0.57 ns, but after routing the flow's
  scaled extraction read -2.99 ns (TNS -166 ns): the new buffers were placed
  against estimates, and the routed wires came out longer. Sign-off read
  -2.09 ns on the same database (signoff_5), so the flow's scaling is the
  more pessimistic of the two here; the cause is not read.
- signoff_5 (eco_2 through the final stage of commit 7eb53ac, with
  ``--record``): SIGNOFF FAIL. Placement, LVS, IR (0.48% at most) and 24
  checks in all pass. Setup -2.09 ns in func (145 endpoints, TNS -43.8 ns)
  and -1.90 ns in func_swoff at the slow corner, met at typical and fast;
  hold -0.011 ns on four scan paths at the fast corner; slews up to 3.18 ns
  on 56 pins and loads up to 509 fF on 17 at the slow corner; 61 antenna
  nets. Routing has two TopMetal1 spacing markers and DRC one TM1.b, all at
  (725.7, 1069.7) um beside the west edge of an AO bank, which the router did
  not report. With these in signoff/pending, signoff_6 reran the whole
  sign-off on the same database: SIGNOFF OPEN, 25 checks pass (record
  among them), and routing, antenna, drc, slack and electrical are open.
