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

![Final layout of release 1.0 (flow of commit 85f8fa4), notch empty](runs/tayra_cdu_routed.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the review findings with their tests in
`doc/design_review.rst`, what the chip team needs in `doc/integration.rst`,
the flow in `doc/flow.rst` and the releases in `doc/releases.rst`.

## Status

Release 1.0 (commit c0af0a8) is signed off: `make signoff
SIGNOFF_ARGS=--record` in a clean checkout of commit 85f8fa4 gave **SIGNOFF
PASS** with every project part passing, and `signoff run --release` on the
same build gave **SIGNOFF PASS**, record 19 of 19. Both runs used a build
folder copied from the working build (Tayra-CDU releases, Release 1.0). Its RTL is that
of commit a33bfe5 (LANES = 1), on the fixed outline of 3,512 x 2,197 um.

The present RTL mends faults of that RTL at the ports: a step that waits
for poses that never come now ends on its cycle budget, every dropped pose
word sets its fault bit, an APB access that either reset meets ends whole
or with PSLVERR, and BIST_STATUS reads a whole result or zero. scan_en is
now timed in shift and capture, and the hold round's guard compares with
the loads it had before hold repair. These changes and release 1.1's flow
(Tayra-CDU releases, Release 1.1) go into one new layout from an empty build folder.
That layout is routed with no DRC error and was in its first repair round
when this was written. It **is not signed off**: `make signoff` has not
been run on it, and its macros' clock leads miss their window (run record
Layout of the mended RTL). The rows below that name R1.0 give release 1.0's figures on
its own RTL, and the present RTL has no such figure yet.

## Targets

Runs: **R1.0** is the record run of release 1.0 (clean checkout of commit
85f8fa4, signoff's record in runs/); **L1.1** is `make gds` of commit
f921e19, which took synthesis and placement from the run of commit 968e2ca
in the same, first empty, build folder (run record Layout of the mended
RTL, Fifth run). Other runs are named in the row.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bench, peak step | BENCH PASS, at most 68,536 cycles | 17 of 17, 65,970 cycles | `make bench`, commit 48c0556 | met |
| Mutants, coverage | 26 of 30 (14 of 20 control), 90% | 26 of 30 (15 of 20), 98.89% lines, 97.78% branches; nine survivors listed in Known weaknesses | signoff mutants and coverage, commit 968e2ca | met |
| Stop bound, deadlock freedom, reset state | proved; no control output unknown | proved with the pose port and the 20-bit cycle budget free, at the built walk, level and queue sizes with two lanes; a step whose budget runs out ends within 113 cycles of the harness's lane timing; pass | `make formal`, `make xprop`, commit 48c0556 | met (the 1,200-cycle bound of Step flow rests on its derivation and the unit bench) |
| Outline, utilization | die 7,640,000 to 7,795,000 um2, 53% +/- 2 of the L | 7,715,864 um2, 53.1% | R1.0 | met in 1.0 |
| clk skew, tree stage | at most 0.4 ns at slow, macros 0.3 to 1.0 ns ahead (specification, Clock tree) | 0.329 ns; macro leads 0.003 to 0.917 ns, tree banks 4 to 7 under 0.3 ns | L1.1, `4_1_cts` | skew met, leads missed |
| scan_en lead | the tester's 10 ns (interface specification, Scan tests and tester results) | 7.6 ns needed (tree 0.50 to 5.00 ns), 2.466 ns left in capture, hold +0.100 ns at fast | tree stage of commit 82cb796, estimated wires (`scripts/scan_enable_report.tcl`) | met at the tree stage |
| clk skew, routed | at most 0.5 ns at slow, macros 0.3 to 1.0 ns ahead | 0.485 ns; leads -0.077 to 0.956 ns, tree banks 4, 5 and 7 under 0.3 ns | L1.1, `5_route` | skew met, leads missed |
| Setup, first repair round | no negative slack after the rounds | -1.230 ns at slow on extracted wires before it, -0.043 ns after its first setup repair (a traversal register's reset) | L1.1, `5_2_eco` log | open, round running |
| clk skew, final | at most 0.5 ns at slow, macros 0.3 to 1.0 ns ahead | 0.460 ns, leads 0.366 to 0.957 ns | R1.0 (`make clock-report`) | met in 1.0 |
| Setup, every mode | no negative slack | +0.278 ns at slow (func, capture, bist) | R1.0 | met in 1.0 |
| Hold, every mode | no negative slack | +0.009 ns at fast | R1.0 | met in 1.0, 9 ps |
| Clock tree | clock-pin slew 150 ps, port skew 0.5 ns | 106.9 ps, 0.300 ns | R1.0 | met in 1.0 |
| Static IR drop | 1.6% per rail | VDD 1.402%, VSS 1.370%, 170.2 mW | R1.0 | met in 1.0 |
| DRC, LVS, antennas | clean, notch empty | drc 3 of 3, lvs 11 of 11, antenna 1 of 1 | R1.0 | met in 1.0 |
| Slew, capacitance, fanout | within limits | electrical 37 of 37 | R1.0 | met in 1.0 |
| Scan shift and BIST | every chain shifts, March C- on 15 macros | 8 chains, gatesim 24 of 24; bad cases fail | R1.0 | met in 1.0 |
| Defect location | chain break (stuck at 0 or 1), memory word within 0.1% of the die | breaks 0.0021 to 0.0132%, words 0.0141 to 0.0144% | `make locate-test` on 1.0's layout, commit d72a7aa | met in 1.0 on the test breaks |
| Supply feeds | every tap reachable in the abstract | 10 of 10 taps, bad case fails | `make handoff-abstract-check` on 1.0, commit af2902e | met in 1.0 |
| Early timing model | within 20 ps of flat timing | within 0.5 ps at every corner | `make handoff-check` on 1.0, commit 5995a92 | met in 1.0 |

## Closed and open

Closed in the RTL and its tests: the faults at the ports above, each with a
test of the top-level bench that fails on the RTL of commit a33bfe5 (the
presetn skew case is a unit bench, since the bench cannot reach inside the
design); the liveness proof without its assumption that every step closes
within six cycles; the interface specification's figures at the ports.
Open: the macros' clock leads on the present RTL's placement (tree banks
4 to 7 at the south arm's east end get no tap that leads them by 0.3 ns),
the layout's repair rounds and its sign-off, and the rest of Known
weaknesses (runs/).
The changes went into a new run from the mended RTL rather than an ECO on
release 1.0's database, so there is no ECO script or patch.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only
`SIGNOFF PASS` counts as signed off. It also uses yosys, OpenROAD, OpenSTA,
KLayout, Verilator, Icarus Verilog and SymbiYosys, and the IHP SG13G2 kit
under `$PDK_ROOT`.

## Test command

`make ci` is the test command, and `.ci/run` calls it: the flow through
placement with its checks, signoff's lock, design, bench, mutants and
coverage checks, the formal proofs, the four-state reset simulation and the
unit benches (implementation flow, CI). `make signoff` rebuilds every stage from
a clean checkout and runs the signoff command and the project's own checks
(implementation flow, make signoff). Results go under `build/`, which can be a
link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | hand-written Verilog, one module per file, top level `tayra_cdu.v` |
| `model/` | bit-exact reference model (`python3 model/tayra_model.py --selftest`) |
| `tb/` | top-level testbench, four-state reset simulation, scan and BIST testbenches |
| `tests/` | bench programs and their generator, unit benches |
| `formal/` | SymbiYosys proofs of the stop bound and deadlock freedom |
| `constraints/` | one SDC per mode: func, shift, capture, bist |
| `flow/` | the Tcl flow from synthesis to GDS and the hand-off views |
| `scripts/` | the project's checks, simulations, defect localization, reports |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `runs/` | run table, run records, signoff's record and the layout pictures |
| `doc/` | specification, interface, design review, integration notes, flow, releases |
