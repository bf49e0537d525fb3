# Tayra-CDU

Tayra-CDU is the swept-volume collision detection unit of a seven-axis robot
safety controller. In each 1 ms safety cycle it takes up to 16 poses of the
arm's stopping path, turns each into eight body transforms by CORDIC forward
kinematics, walks each body's bounding-sphere tree, and tests every visited
sphere against every capsule that sensor fusion reports. Each step ends in one
32-bit result with the stop and slow-down flags and the smallest clearance,
for the lockstep safety cores. The block is one flat level, `tayra_cdu`, in
IHP SG13G2 at 133 MHz, with 15 SRAM macros, full scan, clock gating, a JTAG
TAP and memory BIST, on an L-shaped outline around the safety cores.

![Routed layout on the L outline after the closing repair round, notch empty (runs/eco_close.rst)](runs/tayra_cdu_routed.png)

The specification is `doc/spec.rst` (function, exact arithmetic, clocking,
reset, test, floorplan), the ports and registers are in `doc/interface.rst`,
and the review findings with their tests are in `doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL of every unit, the reference model,
the top-level testbench, the constraints and the flow to GDS have run at full
size with LANES = 1. The present floorplan keeps the macro pin channels empty
of logic and routes clock nets on Metal4 and Metal5 (design-review finding
DR-18, runs/groute_channels.rst). The repair stage before detailed routing
repairs setup, hold and design rules on its own global route and reroutes
only the nets it changed (runs/grepair_incremental.rst). Two repair rounds
on the extracted routed layout follow detailed routing (below). On the final
database `make signoff SIGNOFF_ARGS=--record` ran whole at commit cf7661e:
`SIGNOFF OPEN`, 27 checks pass and two are open, slack (81 of 84 items) and
electrical (33 of 37), both listed in `signoff/pending`; drc (3 of 3, in
8,518 s), lvs, gatesim (24 of 24, BIST on all 15 macros), clocks, ir, power
and the other checks pass, and the project's own parts all pass
(runs/eco_close.rst, whole run). A fresh clone with an empty build folder
has since run every stage from synthesis to GDS and the signoff run in its
own build folder: synthesis to the first extraction at commits 9ce8045 and
cf7661e, whose stage inputs c5c0fa6 leaves unchanged, and the rest in one
`make signoff` at c5c0fa6, with the same verdict and the same setup figures
(runs/rebuild_scaled.rst, Fresh clone).

The flow at the present commit is ahead of that database, and no rebuild
with it has reached detailed routing yet (runs/rebuild_scaled.rst). In it scan_in[6] and scan_in[7] are budgeted
against pclk, the clock of their chains' first registers; every stage's
estimates carry signoff's corner scale and the kit's cut resistances; the
macro clock taps hang on the clock-gate tree; and the constraint files are
inputs of every stage that reads them. An attempt that cut the rows 4 um
clear of the macros in the floorplan left no congested gcell, but setup on
the guides stood at -3.208 ns (the flow of commit cf7661e read -0.686 ns
there) on a transform-unit path whose gates were placed apart. Cutting them
after the tree again, as before, took the repair after placement from
-4.540 to -1.229 ns and setup after the tree from -3.133 to -1.206 ns,
with 3 congested gcells after global routing; that attempt was in its
repair on the guides when this was written, and detailed routing has not
started on either.

Four stages now follow detailed routing. `5_1_extract` writes the routed
layout's parasitics with the wire capacitance scaled as signoff scales it
(1.12 at slow, 0.88 at fast), and `5_2_eco` repairs on them and routes again
only the nets whose pins changed (runs/eco_routed.rst). `5_3_extract` and
`5_4_eco` do the same once more on that result with rules taken from the
paths and nets that signoff named there (runs/eco_close.rst): the reset
synchronizer's delay behind the scan reset bypass, a stronger bypass reset
tree, buffers for nets over a limit, for weak drivers and long stages on
failing paths and for late clock branches, then setup and hold repair. On
the database of `5_4_eco` signoff's slack passes 81 of 84 items, electrical
33 of 37 and clocks all of its own (`signoff run --only
slack,electrical,clocks`, runs/eco_close.rst): setup misses only on the two
scan_in paths to their chains' first registers (-0.270 ns), hold passes in
every mode (+0.024 ns at fast), capture recovery passes, and three pins are
over their capacitance limit.
Open items stand in `signoff/pending`. The design is flat, so flat timing
is signoff's own and no partition views are needed.

**RTL freeze.** The RTL is frozen at commit a33bfe5 (LANES = 1): the runs of
this pass asked for flow changes only. From the final database of the
closing repair round (`make check-final` in `make signoff`,
runs/eco_close.rst) the cells take 1.944 mm2 and the macros 1.410 mm2; at
53% utilization that needs 6.328 mm2 of L, which at the present aspect
ratio, with the notch at 40% of the width and 45% of the height, is a
bounding box of about 3,512 x 2,197 um (notch 1,405 x 989 um). The block
now takes 59.8% of its 3,340 x 2,090 um L. Later RTL changes need a reason
from a report, a review finding or a failing test.

The placed netlist is about 3.2 times the planned 33,000 instances (the
traversal's walk stacks, the lane's multipliers and the transform unit are the
largest parts, see runs/lanes.rst). The synthesized netlist still passes
signoff's size check against the specification's ceiling.

Known weaknesses:

- The bench's slot-reuse step runs against a cycle budget measured on the
  present latencies, so it must be measured again after any latency change
  in the lane, transform unit or traversal.
- The cdu_regs read mux was not shortened.
- `make ci` took about 36 minutes in a fresh clone, over the 20-minute aim,
  because placement of the full design alone takes about 27 minutes. The
  formal proofs, now about 20 minutes with `live_full` (`make formal`,
  commit 4a70585), run beside it.
- On extracted parasitics the resizer cannot buffer a net (RSZ-0075), so the
  repair rounds on the routed layout buffer long nets by hand by fixed
  rules. Their own slack figures leave new nets without parasitics
  (EST-0027) and keep a buffered net's whole old wire on its driver's side.
- The closing round is not repeatable byte for byte. A fresh clone's
  `5_4_eco` started from a `5_2_eco.odb` equal to the working build's and
  SPEFs equal but for their date line, and its detailed routing differed
  from the track assignment on (runs/rebuild_scaled.rst, Fresh clone).
- The router's retry after a pin without an access point (DRT-1231) in
  `flow/droute.tcl` was seen to climb to 244,578 violations once, on a run
  that also placed diodes before routing.
- clk's skew at slow is 0.845 ns on the final database of the closing round
  by the project's clock report (1.143 ns on the database before the repair
  rounds), so the tree builder's balancing is open and the repair rounds on
  the routed layout move and buffer late branches by hand. The macro taps
  on the clock-gate tree gave 0.502 and 0.620 ns after the tree in the two
  rebuild attempts, against 0.559 ns for the earlier tree under the same
  estimates (runs/rebuild_scaled.rst).
- An incremental reroute on guides read back from a database stopped with
  GRT-0228, so the repair stage routes once more before it repairs
  (17 minutes).
- Global routing leaves a few gcells one track over, which the detailed
  router is given (at most ten).
- The congested-guide and antenna steps of `flow/route.tcl` and
  `flow/droute.tcl`, and the net signature, violator and state report
  procedures of `flow/eco.tcl` and `flow/eco_lib.tcl`, are still written
  twice.
- The global-route stage's slack report times rst_n through the scan reset
  bypass, since that stage frees the TAP mode registers, so it is no
  functional figure.
- `report_worst_slack` in the repair rounds counts the arrival at a pin
  with no check (an antenna diode on the bypass reset tree) as negative
  slack; the -29.176 ns of the closing round was that (runs/eco_close.rst).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bench runs | every run ends in BENCH PASS | 12 of 12 pass | signoff `--only lock,design,bench,goals`, commit e5d00ea | met |
| Peak step | at most 68,536 cycles | 65,970 cycles (uneven step 66,003) | workload run of the same | met |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 16 of 20 | signoff `--only mutants`, commit e5d00ea (runs/rtl_timing_v2.rst) | met |
| Coverage | 90% of lines and branches | 98.99% lines, 97.88% branches | signoff `--only coverage`, commit 15db06d | met, now in CI |
| Stop bound | stop out within 5 cycles of the last pair result | proved by k-induction, res_ready unconstrained | `make -C formal bound`, commit e5d00ea | met in the proof |
| Traversal deadlock freedom | every started step ends | proved at the built sizes (8 walks, 8 levels, queue depth 8) with the harness's progress bounds, in 9.7 minutes, and at 3 walks, 3 levels, queue depth 2 without them | `make formal` (task `live_full`), RTL of a33bfe5 | met |
| Reset state | no control output unknown after reset | pass | `make xprop` (Icarus, four-state), commit e5d00ea | met |
| Planned size | about 33,000 placed instances | 104,845 after placement, 106,783 after the clock tree | runs/groute_channels.rst, commit 8fb0ebb | open |
| Setup at slow, func, placed | WNS no worse than -0.375 ns at placement | -0.616 ns after timing repair (-0.057 ns with logic in the channels, commit 5aecabe) | runs/groute_channels.rst, commit 8fb0ebb | open |
| Setup at slow, func, after the tree | no negative slack | -0.763 ns, TNS -35.5 ns, hold +0.050 ns, 603 hold buffers (placement parasitics) | runs/route_rebuild.rst, flow of commit e5506cf | open |
| Global route | no overflow | 2 congested gcells after the tree in the flow of commit 1c3c45e, which cuts the rows 4 um clear after the tree as the present flow does; 0 with rows 4 um clear from the floorplan, 11 with 2.6 um | runs/grepair_incremental.rst; `make grepair` in the rebuild, commit 9f1c69a (runs/rebuild_scaled.rst) | open (the detailed router is given the two) |
| Utilization over the L | 53% | 59.8% on the final database (cells 1.944 mm2, macros 1.410 mm2) on a 3,340 x 2,090 um box | `make check-final` in `make signoff SIGNOFF_ARGS=--record` at commit cf7661e (runs/eco_close.rst) | the outline is not fixed; RTL freeze figures above |
| Detailed route | no violation | 0 violations and 0 antenna nets after each repair round on the routed layout (closing round: 5,602 violations after the first pass, 0 after the fifth; antennas 14, 1, 0); notch empty of wires and shapes, 353 guides cut by its edges reach in by under one gcell; signoff routing 6 of 6 | runs/eco_close.rst; `make check-final` in `make signoff SIGNOFF_ARGS=--record` at commit cf7661e (runs/eco_close.rst) | met |
| Setup and hold, every mode, routed | no negative slack | slow setup -0.270 ns on 2 endpoints in func, bist and capture, both scan_in[6] and scan_in[7] to their chains' first (pclk) registers; every other setup and recovery path meets; hold +0.024 ns at fast, the worst of every mode (signoff slack 81 of 84; was -2.134 ns setup, -0.101 and -0.348 ns hold, -1.343 ns capture recovery before the repair rounds) | signoff in `make signoff SIGNOFF_ARGS=--record` at commit cf7661e (runs/eco_close.rst) | open (scan_in budget, signoff/pending) |
| Static IR drop | 1.6% per rail at the peak step's power | VDD 1.538% (18.5 mV), VSS 1.402% (16.8 mV) | signoff in `make signoff SIGNOFF_ARGS=--record` at commit cf7661e (runs/eco_close.rst) | met |
| Chains | 8 chains within one flop, overlap at most 10% | every chain ends on a clk flop, two lockup latches; check passes | `make check-chains` and its failing case in `make signoff`, flow of commit e5506cf | met before routing |
| Scan shift | a pattern flushed through every chain | all 8 chains pass on the final netlist; the bench told of a chain one flop short fails | `make scan-shift` and `make scan-shift-bad` in `make signoff SIGNOFF_ARGS=--record` at commit cf7661e (runs/eco_close.rst) | met |
| BIST | March C- passes on all 15 macros, final netlist | gatesim 24 of 24 bench runs pass on the final netlist, the tap run's BIST among them; through the TAP alone, the clean run reads 0x00000003 and four injected failures read back their macro, port and address, while T3 with two address bits joined fails | signoff in `make signoff SIGNOFF_ARGS=--record` at commit cf7661e (runs/eco_close.rst); `make bist-tap` and `make bist-tap-bad` on the same final netlist (runs/defect_localization.rst) | met |
| Defect localization | a chain break stuck at 1 and a memory word line located within 0.1% of the die | four simulated breaks located to 0.0029 to 0.0079% and four failing words to 0.0155 to 0.0159%, each area containing its fault; a break stuck at 0 (1.64%) and a capture fault (7.0%) are contained but not held to the bound | `make locate-test` and `make locate-test-bad` on the final database of commit cf7661e (runs/defect_localization.rst) | met |
| Equivalence, crossings, antennas | pass | equiv 6 of 6, crossings 18 of 18, antenna 1 of 1, parasitics 3 of 3 | signoff in `make signoff SIGNOFF_ARGS=--record` at commit cf7661e (runs/eco_close.rst) | met |
| DRC and LVS | clean | drc 3 of 3 in 8,518 s (macros as black boxes, density not checked by signoff), lvs 11 of 11 | signoff in `make signoff SIGNOFF_ARGS=--record` at commit cf7661e (runs/eco_close.rst) | met |
| Clock tree | clock-pin slew at most 150 ps at typical; port registers within 0.5 ns of the mean (0.6 ns in shift) | slew 90.2 ps, port skew at most 0.406 ns, clk mean arrival 2.688 ns at slow; clk skew 0.845 ns at slow by the project's clock report | signoff clocks 44 of 44 and `make clock-report` in `make signoff SIGNOFF_ARGS=--record` at commit cf7661e (runs/eco_close.rst) | met |
| Slew, capacitance, fanout | within Liberty's and the SDC's limits | slew and fanout pass; capacitance over on 3 pins at slow (608.5 fF against 600, two macro outputs at 71.0 and 67.8 fF against 64) | signoff electrical 33 of 37 in `make signoff SIGNOFF_ARGS=--record` at commit cf7661e (runs/eco_close.rst) | open (signoff/pending) |

## Tools

The project needs the installed `signoff` command, which is its sign-off; only
`SIGNOFF PASS` counts as signed off. It also uses yosys, OpenROAD, OpenSTA,
KLayout, Verilator, Icarus Verilog and SymbiYosys, and the IHP SG13G2 kit
under `$PDK_ROOT`.

## Test command

`make ci` is the test command, and `.ci/run` calls it. It runs, side by side:

- `signoff run signoff/tayra_cdu.toml --only lock,design,bench,goals,mutants,coverage`;
- the formal proofs (`make formal`), the four-state reset simulation
  (`make xprop`) and the unit benches (`make unit`);
- the flow through global placement and global route (`make ci-flow`), which
  fails on an unconstrained endpoint, a constraint that matches nothing, an
  illegal macro or an unconnected supply, then `signoff run --early` on the
  placed database and the floorplan check (`scripts/check_floorplan.tcl`).

Results of long runs go under `build/`, which can be a link to a cache folder.

`make signoff` builds every stage from a clean checkout to GDS, then runs
`signoff run` whole on eight threads beside the project's own parts one
after another: the hand-off views (`make handoff`: abstract LEF, netlist,
SPEF, SDC and a Liberty model per corner, each corner in a session of its
own, the model without the SDC's driving cells), and the project's checks: the floorplan check
on the final layout, the chain check and its failing case, the scan shift
simulation and its failing case, memory BIST through the TAP on the final
netlist (`make bist-tap`), the defect localization test and its failing case
(`make locate-test`, `make locate-test-bad`), the clock skew and insertion
report, the four-state simulation and the formal proofs. It writes
`build/signoff-summary.txt`. It takes several hours. `make signoff SIGNOFF_ARGS=--record` writes the
run's figures to `runs/signoff.csv` (signoff's own record, committed as it
wrote it), which signoff's record check compares later runs with; the
present file is from the whole run at commit cf7661e. A fresh clone, made
at commit 9ce8045 with an empty build folder and brought to c5c0fa6 with
`git pull`, ran `make signoff` there to its end: every stage ran in that
clone's own build folder, and the stamps, which hash the stages' inputs,
are what let the later commits go on from the stages that they left
unchanged (runs/rebuild_scaled.rst, Fresh clone). The stages after the tree are `4_2_groute` (global route),
`4_3_grepair` (design, setup, hold and antenna repair on the guides with
incremental reroutes), `5_route` (fill and detailed route on twelve
threads), `5_1_extract` (parasitics of the routed layout, one SPEF a corner),
`5_2_eco` (repair on them, then detailed routing of what changed),
`5_3_extract` and `5_4_eco` (the closing round of the same on that result;
both extraction stages run `flow/extract.tcl`),
`6_final` and `6_gds`. signoff's configuration takes the flow's folder as a variable:
`signoff run signoff/tayra_cdu.toml -D flow_out=DIR` judges another build.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | hand-written Verilog, one module per file, top level `tayra_cdu.v` |
| `model/` | bit-exact reference model (`python3 model/tayra_model.py --selftest`) |
| `tb/` | top-level testbench, four-state reset simulation, scan shift and capture testbench, BIST testbench through the TAP |
| `tests/cases/` | bench programs and their generator, `gen_cases.py` |
| `tests/unit/` | unit benches of each module group |
| `formal/` | SymbiYosys proofs of the stop bound and deadlock freedom |
| `constraints/` | one SDC per mode: func, shift, capture, bist |
| `flow/` | the Tcl flow: setup, synthesis, floorplan, scan, grid, placement, repair, stitching, clock tree, global and detailed route, extraction and repair on the routed layout, final database, GDS, hand-off views |
| `scripts/` | floorplan check, chain check, scan shift and BIST simulations, defect localization, clock report, layout picture |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `runs/` | run table (`runs.csv`), run records and the layout picture |
| `doc/` | specification, interface specification, design review |
