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

![Placed macros on the L outline](runs/tayra_cdu_placed.png)

The specification is `doc/spec.rst` (function, exact arithmetic, clocking,
reset, test, floorplan), the ports and registers are in `doc/interface.rst`,
and the review findings with their tests are in `doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL of every unit, the reference model,
the top-level testbench, the constraints and the flow through placement are in
place, with LANES = 1. The placed netlist is about 3.2 times the planned
33,000 instances (the traversal's walk stacks, the lane's thirteen multipliers
and the transform unit are the largest parts, see runs/lanes.rst). Setup at
the slow corner in func mode is -0.033 ns after timing repair at placement
(runs/place_lanes1.rst). Clock tree, routing, GDS and the whole `signoff run`
are not done yet.

Known weaknesses: the deadlock proof covers a reduced traversal only; the
bench's slot-reuse step runs against a cycle budget measured on the present
latencies, so it must be measured again after any latency change in the lane,
transform unit or traversal; the cdu_regs read mux and the cdu_caps_in length
stage were not shortened; the CI flow takes about half an hour, over the
20-minute aim, because of the design's size.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bench runs | every run ends in BENCH PASS | 12 of 12 pass | `make bench` (signoff `--only lock,design,bench,goals`), LANES = 1 | met |
| Peak step | at most 68,536 cycles | 65,969 cycles (uneven step 66,002) | workload run of the same | met |
| Mutants | 26 of 30, 14 of 20 control | 23 of 30, 16 of 20; the seven survivors are listed in `tb/pending` | `make ci-function` | open |
| Stop bound | stop out within 5 cycles of the last pair result | proved by k-induction, res_ready unconstrained | `make formal` | met in the proof |
| Traversal deadlock freedom | every started step ends | proved at 3 walks, 3 levels, queue depth 2 | `make formal` | met at reduced size only |
| Reset state | no control output unknown after reset | pass | `make xprop` (Icarus, four-state) | met |
| Planned size | about 33,000 placed instances | 106,520 after timing repair (LANES = 1) | runs/place_lanes1.rst, commit 0c22477 | open |
| Setup at slow, func, placed | WNS no worse than -0.375 ns at placement | -0.033 ns after timing repair (-0.946 ns before it) | runs/place_lanes1.rst, commit 0c22477 | met at placement |
| Utilization over the L | 53% | 55.7% at placement on a 3,340 x 2,090 um box | `make check-placed`, same run | the outline is not fixed |
| Setup and hold, every mode, routed | no negative slack | not run | | open |
| Static IR drop | 1.6% per rail at the peak step's power | not run | | open |
| Chains | lengths within one flop, overlap at most 10% | not stitched yet | | open |
| BIST | March C- passes on all 15 macros, final netlist | passes on RTL in the bench's tap run | `make bench` | open on the final netlist |
| DRC and LVS | clean | not run | | open |

## Tools

The project needs the installed `signoff` command, which is its sign-off; only
`SIGNOFF PASS` counts as signed off. It also uses yosys, OpenROAD, OpenSTA,
KLayout, Verilator, Icarus Verilog and SymbiYosys, and the IHP SG13G2 kit
under `$PDK_ROOT`.

## Test command

`make ci` is the test command, and `.ci/run` calls it. It runs, side by side:

- `signoff run signoff/tayra_cdu.toml --only lock,design,bench,goals,mutants`;
- the formal proofs (`make formal`), the four-state reset simulation
  (`make xprop`) and the unit benches (`make unit`);
- the flow through global placement and global route (`make ci-flow`), which
  fails on an unconstrained endpoint, a constraint that matches nothing, an
  illegal macro or an unconnected supply, then `signoff run --early` on the
  placed database and the floorplan check (`scripts/check_floorplan.tcl`).

Results of long runs go under `build/`, which can be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | hand-written Verilog, one module per file, top level `tayra_cdu.v` |
| `model/` | bit-exact reference model (`python3 model/tayra_model.py --selftest`) |
| `tb/` | top-level testbench, four-state reset simulation, pending list |
| `tests/cases/` | bench programs and their generator, `gen_cases.py` |
| `tests/unit/` | unit benches of each module group |
| `formal/` | SymbiYosys proofs of the stop bound and deadlock freedom |
| `constraints/` | one SDC per mode: func, shift, capture, bist |
| `flow/` | the Tcl flow: setup, synthesis, floorplan, scan, grid, placement, repair, global route |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `runs/` | run table (`runs.csv`), run records and the layout picture |
| `doc/` | specification, interface specification, design review |
