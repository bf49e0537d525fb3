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

![Final layout rebuilt with the macro diodes (run S1.4 below), notch empty](runs/tayra_cdu_routed.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the review findings with their tests in
`doc/design_review.rst`, what the chip team needs in `doc/integration.rst`,
the flow in `doc/flow.rst` and the releases in `doc/releases.rst`.

## Status

Release 1.0 (commit c0af0a8) is signed off: `make signoff
SIGNOFF_ARGS=--record` in a clean checkout of commit 85f8fa4 gave **SIGNOFF
PASS** with every project part passing, and `signoff run --release` on the
same build gave **SIGNOFF PASS**, record 19 of 19. Both runs used a build
folder copied from the working build (Tayra-CDU releases, Release 1.0). Its
RTL is that of commit a33bfe5 (LANES = 1), on the fixed outline of
3,512 x 2,197 um.

The present RTL mends faults of that RTL at the ports: a step that waits
for poses that never come now ends on its cycle budget, every dropped pose
word sets its fault bit, an APB access that either reset meets ends whole
or with PSLVERR, and BIST_STATUS reads a whole result or zero. scan_en is
now timed in shift and capture, and the hold round's guard compares with
the loads it had before hold repair. These changes and release 1.1's flow
(Tayra-CDU releases, Release 1.1) went into one new layout, the fifth run
of the run record Layout of the mended RTL, with the closing round's macro
feed and the fanout round after the hold round.

On that layout `make signoff SIGNOFF_ARGS=--record` (run **S1.3** below)
gave **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults
and record not applicable), and all 17 of the project's own parts passed.
That GDS, however, had a net into an SRAM over the kit's antenna limit
(228 on Metal4 against 200) that neither signoff nor the flow's
`check_antennas` saw, since neither counts the macros' own metal and gates.

The flow now puts a diode beside every macro input and every gate that a
macro drives, gives a diode to each gate pin within 10% of a limit after
the last repair round, and `make antenna-strict` runs the kit's antenna
deck on the final GDS with each diode or driver counted only from the
layer that joins it (run record Antenna diodes at the macros, and the
strict antenna check). The layout was rebuilt with these changes from an
empty build folder. Its first sign-off was stopped on two faults of the
new flow (diode names that are no Verilog identifiers, and one address net
5 ps over the macros' slew limit), both mended in the flow. The strict
check passed that build's first final GDS with no gate over the limits.
On the mended build `make signoff SIGNOFF_ARGS=--record` (run **S1.4**
below) gave **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels,
faults and record not applicable), all 18 of the project's own parts
passed, and `make antenna-strict` found no gate over the kit's antenna
limits. The layout is signed off in that build folder, which was built
from empty. `signoff run --release` has not been run on it, so release 1.1
is not released (Tayra-CDU releases, Release 1.1).

## Targets

Runs: **S1.4** is `make signoff SIGNOFF_ARGS=--record` at commit
4a03c92 on the rebuild with the macro diodes, from an empty build
folder: synthesis to the tree from commit 407a0f9, the global-route stage
to the fanout round from commit 9d20c1b, the antenna margin round and the
final stages from commit 8aa765d (run record Antenna diodes at the
macros, and the strict antenna check). Its stamps matched every stage.
**S1.3** is `make signoff SIGNOFF_ARGS=--record` at commit
3c79d98 in the fifth run's build folder: synthesis to the first
extraction from the flow of commit f921e19, whose stage inputs are the same
as this commit's, the first repair round run again on this machine, the
closing round from commit 5b72a8e and the fanout round from commit a43d7eb
(run record Layout of the mended RTL). Its stamps matched every stage, so
no stage ran again. **S1.1** and **S1.2** are the same command at commits
64b5ad7 and 5649f84 on the same build. **R1.0** is the record run of release 1.0 (clean checkout of
commit 85f8fa4, signoff's record of that run). Other runs are named in the
row.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bench, peak step | BENCH PASS, at most 68,536 cycles | 17 of 17, 65,970 cycles | S1.4 (signoff bench) | met |
| Mutants, coverage | 26 of 30 (14 of 20 control), 90% | 26 of 30 (15 of 20), 98.89% lines, 97.78% branches; nine survivors listed in Known weaknesses | signoff mutants and coverage, commit 968e2ca; S1.4 mutants and coverage PASS | met |
| Stop bound, deadlock freedom, reset state | proved; no control output unknown | proved with the pose port and the 20-bit cycle budget free, at the built walk, level and queue sizes with two lanes; a step whose budget runs out ends within 113 cycles of the harness's lane timing; four-state reset simulation passes | `make formal` and `make xprop` in S1.4 | met (the 1,200-cycle bound of Step flow rests on its derivation and the unit bench) |
| Outline, utilization | die 7,640,000 to 7,795,000 um2, 53% +/- 2 of the L | 7,715,864 um2, 53.5% | S1.4 (`make check-final`) | met |
| clk skew, final | at most 0.5 ns at slow, macros 0.3 to 1.0 ns ahead (specification, Clock tree) | 0.454 ns (2.520 to 2.974 ns); macro leads 0.430 to 0.943 ns; pclk 0.022 ns, tck 0.210 ns | S1.4 (`make clock-report`) | met |
| Setup, every mode | no negative slack | +0.247 ns at slow in func and bist, +0.077 ns in capture, +0.970 ns in shift | S1.4 (signoff slack) | met |
| Hold, every mode | no negative slack | +0.067 ns at fast | S1.4 (signoff slack) | met |
| scan_en lead | the tester's 10 ns (interface specification, Scan tests and tester results) | the layout needs 9.2 ns of it, so a chip has only 0.8 ns at slow for its own path to the port: tree 1.14 to 7.27 ns falling and 1.16 to 8.26 ns rising at slow, 0.78 ns of the lead left at `u_xform_store.u_x0.a_din[47]` in shift and capture, hold 0.30 ns at fast | S1.4 (`scripts/scan_enable_report.tcl` with signoff's extracted wires; run record scan_en's lead on the rebuilt layout) | met |
| Clock tree | clock-pin slew 150 ps, port skew 0.5 ns | signoff clocks 44 of 44 | S1.4 | met |
| Static IR drop | 1.6% per rail | VDD 1.41%, VSS 1.38%, 171.2 mW | S1.4 (signoff ir, power) | met |
| DRC, LVS, antennas | clean, notch empty | drc 3 of 3, lvs 11 of 11, antenna 1 of 1; notch empty (`make check-final`) | S1.4 | met |
| Antennas with the macros' metal and gates | no gate over the kit's limits | no gate over the limits on the final GDS (`make antenna-strict`, 2,190 s at three threads); S1.3's GDS had one at an SRAM input (228 against 200) | S1.4 | met |
| Slew, capacitance, fanout | within limits | electrical 37 of 37 | S1.4 | met |
| Scan shift and BIST | every chain shifts, March C- on 15 macros | 8 chains, gatesim 24 of 24; `scan-shift`, `bist-tap` and their bad cases pass | S1.4 | met |
| Defect location | chain break (stuck at 0 or 1), memory word within 0.1% of the die | stuck at 1: 0.0021 to 0.0100%; stuck at 0: 0.0022 to 0.0602% (five of five; the traversal breaks at 0.0602, 0.0152 and 0.0108%); memory words 0.0141 to 0.0144%; a probe of 15 stuck-at-0 places on S1.3's layout in Known weaknesses | S1.4 (`make locate-test`, 16 of 16) | met |
| Supply feeds | every tap reachable in the abstract | 10 of 10 taps, bad case fails | `make handoff` (abstract check and its bad case) in S1.4 | met |
| Early timing model | within 20 ps of flat timing | every figure within 20 ps at slow, fast and typical | `make handoff` (model check) in S1.4 | met |

## Closed and open

Closed in the RTL and its tests: the faults at the ports above, each with a
test of the top-level bench that fails on the RTL of commit a33bfe5 (the
presetn skew case is a unit bench, since the bench cannot reach inside the
design); the liveness proof without its assumption that every step closes
within six cycles; the interface specification's figures at the ports.
Closed in the layout: the net into an SRAM over the kit's antenna limit,
by diodes at every macro input and every gate a macro drives, and a margin
round after the last repair (run S1.4, `make antenna-strict`); the macros' clock leads (the closing round's feed),
the clock buffer over the fanout limit (the fanout round), scan_en timed at
sign-off in shift and capture.
Closed in the tests: the three stuck-at-0 chain breaks of `make locate-test`
that fell among traversal registers, by care bits in the capture patterns
and a diagnosis that compares every chain (run record Defect localization
and BIST through the TAP on the final netlist, Care bits for the traversal
stacks).
Open: Known weaknesses (runs/), among them chain breaks stuck at 0 among
the link parameters, and among stack entries whose mask bit lies on the
same chain past the break or whose walk's node registers lie before it
(4 of 15 places in a probe missed the bound), and the antenna items there.
`signoff run --release` has not been run on the rebuilt layout.
The changes went into a new run from the mended RTL rather than an ECO on
release 1.0's database, so there is no ECO script or patch for release
1.0's layout. `runs/cts_feed_trial.patch` is a tree-stage change that a
trial ran and that the flow does not use (run record Layout of the mended
RTL, Tree-stage feed trial); it applies to `flow/cts.tcl` from commit
6c85e84 on.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only
`SIGNOFF PASS` counts as signed off. It also uses yosys, OpenROAD, OpenSTA,
KLayout, Verilator, Icarus Verilog and SymbiYosys, and the IHP SG13G2 kit
under `$PDK_ROOT`.

## Test command

`make ci` is the test command, and `.ci/run` calls it: the flow through
placement with its checks, signoff's lock, design, bench, mutants and
coverage checks, the formal proofs, the four-state reset simulation, the
unit benches and the strict antenna check's four small layouts
(implementation flow, CI). `make signoff` rebuilds every stage from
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
