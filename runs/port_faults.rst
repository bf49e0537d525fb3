Layout of the mended RTL
========================

The RTL mends at the ports (a step that ends on its budget without its
remaining poses, every dropped pose word flagged, the APB crossing held
whole through both resets, the BIST status copy and the free-running
BIST_CTRL synchronizer), scan_en timed in shift and capture, and the hold
round's guard go into one new layout from an empty build folder. This
record covers its runs. Release 1.0's database was not kept on this
machine, so an ECO on it would first have needed the same full rebuild.

First run
---------

The first run, from the merged tree of commit 83918fa, was stopped in the
repair on the guides (``4_3_grepair``). Two findings:

- Hold repair started at -10.382 ns on ``u_apb.state[1]$_DFF_PN0_/SCE``
  and ended there after 304 hold buffers. The stage times clk to pclk as
  shift mode does (it takes off the crossing's hold exceptions), and the
  scan_en multicycle from the port, which applied to every endpoint, moved
  the hold check of the APB unit's pclk flops by one period. The
  multicycles now stop at clk, in ``free_scan_enable`` and in
  ``constraints/capture.sdc``, and the pclk flops keep their 15 ns maximum
  delay.
- ABC had built the core reset's scan bypass out of the register file's
  new scan-mode reset (``u_regs.answer_rst_n = rst_n | ~scan_mode``): a
  ``nand2b_1`` on rst_n and scan_mode drove the 33 answer registers and,
  through a ``nor2b_1``, the whole 14,364-register reset tree. Synthesis
  now keeps ``cdu_reset_sync`` as a module until the logic is mapped, so
  the bypass is a pair of ``nand2_2`` gates of its own, as the closing
  round expects.

Global route read -8.304 ns before design repair, -2.583 ns after it and
-0.869 ns after setup repair (8,017 endpoints, all reset recovery). The
second run reads -6.306 and -2.884 ns at the same points, so most of that
figure is the capture-mode recovery path from rst_n through the bypass and
its placement-buffered tree, which the closing round strengthens, as in
release 1.0. The reset structure was not its cause.

CI then stopped at stitching on its own placement: 24 of the APB unit's
flops fell into chain 5's region, and chains 5 and 7 both started with
pclk flops. Stitching now gathers every pclk flop into chain 7, the one
chain whose scan input is counted from pclk. On the flow's placement it
writes ``3_3_stitch.odb`` byte for byte as before (md5 390246dd...).

Second run
----------

The second run is ``make gds`` of commit 968e2ca in an empty build
folder, at the flow's fixed thread counts (four, twelve for routing). It
was stopped in the repair on the guides, once the tree stage had been
read. Stitching of commit 48c0556 writes the same database, and the stages
up to it are those of the third run below.

The tree stage left clk with 0.516 ns of skew at slow (2.574 to 3.089 ns,
``scripts/clock_report.tcl`` on ``4_1_cts.odb``), over its 0.4 ns share
of the 0.5 ns budget (specification, Clock tree). The late end was the
lane's pipeline gate, whose 2,400 registers ended 2.92 to 3.09 ns after
the port. The gate's clock net, ``clknet_leaf_26_clk``, also carried five
of the macros' clock buffers, four of them 1.8 mm east and one 1.5 mm
north, so it drove 0.760 pF and the gate's clock pin saw 1.728 ns with a
0.609 ns slew. The macro taps are chosen by arrival alone, and the branch
balance finds no point for a node of 2,400 registers, because no point may
have more than 256 registers below it. Release 1.1's trial on release
1.0's placement had left 0.375 ns.

The tree stage now takes no macro tap on a net with more than 256
registers below, the balance's own rule for its points (commit 82cb796).
71 of the 105 tree buffers remain taps.

scan_en at the tree stage of this run (estimated wires, slow, the modes'
own SDC with the clock tree built): in capture the APB unit's pclk flops
kept 2.156 ns of the tester's 10 ns lead and every clk pin at least
2.593 ns, in shift 2.310 and 2.593 ns, and hold at fast had 0.245 ns.

Third run
---------

The third run is ``make gds`` of commit 82cb796 in the same build folder,
so it reran stitching (the same database) and every stage from the tree
on.

=================  ========  ===================  =================  ==============================
Stage              Time      Setup (worst, TNS)   Hold (worst)       Notes
=================  ========  ===================  =================  ==============================
synthesis          117 s                                             176,309 cells, 2,030,515 um2
3_1_place          782 s     -0.358, -10.671
3_place            99 s      -0.016, -0.016       -0.755
3_3_stitch         65 s                                              8 chains, 14,492 flops
4_1_cts            510 s     -0.015, -0.036       +0.050             clk skew 0.378 ns at slow,
                                                                     698 hold buffers
4_2_groute         94 s                                              no overflow, 27.8% of tracks
4_3_grepair        1,472 s   -0.718, -157.546     +0.024             343 hold buffers, no overflow
5_route            2,010 s                                           no DRC error, no antenna
5_1_extract        66 s      -0.304, -63.756      -0.302             read by the first repair round
=================  ========  ===================  =================  ==============================

Setup and hold are each stage's own figures in the functional case, on
its own parasitic estimate. The clk skew is the clock report's on
``4_1_cts.odb`` (2.549 to 2.927 ns; macro leads 0.414 to 0.785 ns), where
the second run had 0.516 ns.

scan_en at the tree stage (``scripts/scan_enable_report.tcl``): the tree
reaches its 14,612 pins 0.498 to 5.002 ns after the port at slow, the APB
unit's pclk flops keep 2.466 ns of the lead in capture and 2.619 ns in
shift, every clk pin 2.902 ns, and hold at fast has 0.100 ns.

The repair on the guides read -2.456 ns after design repair (13,631
endpoints, the worst on the register file's answer registers' reset) and
ended at -0.692 ns on a transform-unit product. The rebuild of commit
a452e75's inputs had ended this step at -0.926 ns (run table).

On the routed layout the clock report read 0.692 ns of clk skew at slow
(2.491 to 3.183 ns) and a lead of 0.181 ns at capsule bank 2, against
0.378 ns and 0.414 ns at the tree stage. The late end was the capsule
ingress divider's registers. The divider's gate takes its clock through
a chain of four delay buffers, and nine macro buffers had their taps on
that chain's nets (five on ``delaynet_18_clk``), because the taps are
chosen by arrival and the chain's nets had the arrival the macros want.
With the routed wires the divider's registers came 0.3 ns later than the
tree stage's placement estimate had them. The run was stopped in the first
repair round.

Fourth run
----------

The tree stage now gives each tap one macro buffer at most (commit
aa7351a). A trial that kept the taps' subtrees apart as well (no register
below two taps) was dropped: after the balance's first pass 693 of the
14,399 register clock pins had no arrival, and setup repair then read
-2.547 ns at a link register's scan enable. Its cause was not found.

=================  ========  ===================  =================  ==============================
Stage              Time      Setup (worst, TNS)   Hold (worst)       Notes
=================  ========  ===================  =================  ==============================
4_1_cts            504 s     -0.018, -0.046       +0.050             708 hold buffers
4_2_groute         84 s                                              no overflow, 27.8% of tracks
4_3_grepair        1,068 s   -0.664, -147.436     +0.002             6 hold buffers, no overflow
5_route            1,676 s                                           no DRC error, no antenna
5_1_extract        37 s
=================  ========  ===================  =================  ==============================

Hold repair on the guides stopped at -0.193 ns on ``u_regs.u_sync.meta[0]``
with six buffers, where the third run's inserted 343 and ended at
+0.030 ns. The stage times clk and pclk together there, as shift mode
does, and the stage's own figure in the functional case (+0.002 ns)
leaves that crossing out, so the repair rounds after routing have to
take it.

The clock report on the routed layout (``5_route.odb``, slow):

================================  ==============  ==============  ==============
Figure                            Third run       Fourth run      Budget
================================  ==============  ==============  ==============
clk skew, tree stage              0.378 ns        0.329 ns        0.4 ns
macro leads, tree stage           0.414 to        -0.327 to       0.3 to 1.0 ns
                                  0.785 ns        0.913 ns
clk skew, routed                  0.692 ns        0.496 ns        0.5 ns
latest register, routed           3.183 ns        2.990 ns
macro leads, routed               0.181 to        -0.119 to       0.3 to 1.0 ns
                                  0.914 ns        1.005 ns
================================  ==============  ==============  ==============

The register skew is inside the budget by 4 ps, again with the capsule
ingress divider's registers at the late end. Four macros are outside
their lead window: tree banks 5 and 7 come after the registers' mean
(-0.119 and -0.048 ns), bank 6 is 0.075 ns ahead and bank 4 1.005 ns. The
taps of tree banks 1 to 7 lie on the seven nets of one delay chain
(``delaynet_31_clk`` to ``delaynet_37_clk``). The taps are chosen one
after another on the arrivals read before the first of them, so every tap
on the chain slows the nets after it, and the later banks come later, at
the tree stage already (bank 7 at -0.327 ns). The closing round moves a macro's buffer whose lead has left its
window; on release 1.1's flow with release 1.0's placement it brought
three macros back from 0.294, 1.021 and 1.057 ns, a smaller correction
than the 0.42 ns that bank 5 needs here. The fourth run is ``make gds`` of that commit in the same build
folder, from the tree stage on.

Fifth run
---------

The taps now read the tree's arrivals again after each tap (commit
f921e19). The fifth run is ``make gds`` of that commit in the same build
folder, from the tree stage on.

=================  ========  ===================  =================  ==============================
Stage              Time      Setup (worst, TNS)   Hold (worst)       Notes
=================  ========  ===================  =================  ==============================
4_1_cts            661 s     +0.008, 0.000        +0.050             679 hold buffers
4_2_groute         74 s                                              no overflow
4_3_grepair        972 s     -0.672, -147.455     -0.001             11 hold buffers, no overflow
5_route            1,464 s                                           no DRC error, no antenna
5_1_extract        32 s      -1.230, -4,346.284   -0.213             read by the first repair round
=================  ========  ===================  =================  ==============================

As in the fourth run, hold repair on the guides stopped at -0.193 ns on
``u_regs.u_sync.meta[0]``, the clk side's first stage for the APB
request, which that stage times against pclk as shift mode does. The
third run's repair had ended at +0.030 ns with 343 buffers. The repair
rounds after routing and sign-off's shift mode still have to be read for
it.

The tree stage left 0.329 ns of register skew at slow (2.555 to
2.884 ns), but the leads of tree banks 4 to 7 stayed near zero (0.003 to
0.139 ns; the others 0.446 to 0.917 ns). Those four banks lie at the south
arm's east end (x = 3,003 um), and every tap within reach of them comes
too late once the wire to the bank's buffer is counted, so the late leads
come from the taps' places, not from their order. This run's tree stage
has no feed for them; the closing round's feed below came after it.

On the routed layout the clock report read 0.485 ns of register skew at
slow (2.524 to 3.009 ns, the capsule ingress divider's registers last)
and macro leads of -0.077 to 0.956 ns: tree banks 4, 5 and 7 at -0.077,
0.059 and 0.190 ns. The first repair round read -1.230 ns of setup
(TNS -4,346 ns) on the extracted layout, against -0.304 ns in the third
run, and -0.043 ns after its first setup repair, on a traversal
register's reset (its log). We did not read the paths behind the
-1.230 ns.

Fifth run, repair rounds
------------------------

The first repair round ran again from its start in the same build folder
(about 2,000 s), since the folder had come back without it:

- ``5_2_eco``: setup -1.230 ns (TNS -4,346.284 ns) and hold -0.213 ns
  before it, on the routed layout's extracted wires; -0.043 ns (TNS
  -0.599 ns) after its setup repair; +0.124 ns and +0.050 ns after its hold
  repair, on its own figures, in which its new nets have no wire. Detailed
  routing ended with no violation and no antenna net.

The closing round (``5_4_eco``) then got a feed for the macros that the
branch balance cannot reach (``flow/macro_feed.tcl``, specification,
Clock tree). Each version was read with the clock report at slow on the
round's own database (extracted by the report):

=========================  ============================================  =====================================
Flow of commit             Feed                                          Clock report on ``5_4_eco``
=========================  ============================================  =====================================
4cf222e                    four stages to the group's centre, one        stopped after routing: the step's
                           last buffer for tree banks 4 to 7             loop set the round's stage name, and
                                                                         the database was written as ``4.odb``
18ab1a9                    the same, in a procedure                      skew 0.414 ns; banks 4 and 5 at 0.557
                                                                         and 0.541 ns, 6 and 7 at 0.345 and
                                                                         0.344 ns; capsule bank 2 at 0.250 ns
                                                                         (FAIL)
9322692                    a last buffer beside each macro buffer;       skew 0.414 ns; banks 4 and 5 at 0.450
                           a balance move over 600 um fed instead        and 0.452 ns, 6 and 7 at 0.228 and
                           (capsule bank 2)                              0.230 ns; capsule bank 2 at 0.492 ns
                                                                         (FAIL)
5b72a8e                    five stages to a branch point beside the      skew 0.422 ns (2.518 to 2.940 ns);
                           macros on the clk port's side, a last         leads 0.438 to 0.958 ns; banks 4 to 7
                           buffer for each macro there; model 0.62 ns    at 0.777 to 0.823 ns, capsule bank 2
                           + 0.24 ns/mm aimed at 0.85 ns                 at 0.668 ns (PASS)
=========================  ============================================  =====================================

Capsule bank 2 is in the feeds because the balance moved its buffer
989 um, to ``clknet_leaf_27_clk``, for an estimated lead of 0.354 ns, and
it came to 0.250 ns. In the second version the group's centre, moved off
banks 5 and 6, lay in the channel of banks 4 and 5, so banks 6 and 7 took
a detour round their macros and came 0.22 ns after banks 4 and 5. The
model of the last version is fitted to the second version's extracted
readings (1.43 ns from the point to the macro buffers' outputs over
2,988 um, 0.97 ns over 1,088 um); its feed for tree banks 4 to 7 starts at
``delaynet_60_clk`` (0.658 ns, 2,190 um) and its model put their lead at
0.854 ns, read 0.777 to 0.823 ns.

The last version's stages (``make gds`` of commit 5b72a8e in the same
build folder, from ``5_4_eco`` on):

- ``5_4_eco``, 1,147 s: before it -1.013 ns (TNS -4,034.086 ns) and
  -0.007 ns on the first round's extracted layout; +0.114 ns and +0.100 ns
  after it, on its own figures, in which the feeds' nets have no wire.
  606 cells legalized, 1,202 nets changed, no congested gcell, no
  violation after detailed routing, no antenna net after two repair
  rounds.
- ``5_6_hold``, 629 s: no hold miss at the 0.05 ns margin on the closing
  round's extracted layout, two delay cells on reset ports, rst_n's split
  keeps its two loads; +0.112 ns and +0.019 ns after it.
- ``6_final`` 7 s, ``6_gds`` 14 s.

``make signoff SIGNOFF_ARGS=--record`` on that layout (commit 8804b95) was
stopped after 40 minutes: signoff's electrical check failed on fanout,
``delaybuf_8_tck`` driving 15 loads against the kit's 8, in every mode and
corner (electrical 25 of 37). The first repair round splits only the
roots ``clkbuf_0_*``, and this delay buffer of the tck tree has had 15
loads since the tree stage. Every other item that had ended by then
passed, among them slack (84 of 84; setup +0.083 ns at slow in capture),
lvs, antenna, clocks, power and ir; of the project's parts, handoff,
check-final and its bad case, hold-guard-bad, check-chains and its bad
case, the scan-shift cases and bist-tap passed.

The fanout round (``flow/eco_fanout.tcl``, commit a43d7eb, stage
``5_7_fanout``, 553 s) gave ``delaybuf_8_tck`` a twin on its input net
that took 8 of its 15 loads; 3 nets changed, no congested gcell, no
violation after detailed routing and no antenna net. ``6_final`` 9 s,
``6_gds`` 18 s.

The hold stop of the repair on the guides at ``u_regs.u_sync.meta[0]``
(-0.193 ns) was mended by the first repair round's hold repair: the hold
round found no miss.

``runs/tayra_cdu_routed.png`` is drawn from this run's final layout, after
the fanout round (``scripts/layout_picture.tcl``, 560 px wide).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at commit 64b5ad7 in the fifth
run's build folder, after the fanout round (every stage's inputs
unchanged, so nothing was built again): signoff-run 4,663 s, **SIGNOFF
PASS**, 29 checks passed (drc 3 of 3 in 4,632 s, lvs 11 of 11, electrical
37 of 37, slack 84 of 84, clocks 44 of 44, ir 2 of 2: VDD 1.41%, VSS
1.38%), with signoff's record in ``runs/signoff.csv``: setup +0.083 ns
(slow, capture, rst_n's recovery at a traversal register), hold +0.072 ns
(fast), 171.2 mW. Setup at slow by mode, from signoff's reports: func and
bist +0.312 ns, capture +0.083 ns, shift +2.119 ns; scan_en keeps 2.119 ns
of its lead in shift and 2.474 ns in capture.

The project's parts: 16 of 17 passed. ``make clock-report``: clk skew
0.421 ns at slow (2.518 to 2.940 ns), macro leads 0.438 to 0.957 ns
(tree banks 4 to 7 at 0.779 to 0.824 ns), pclk 0.022 ns, tck 0.209 ns.
``make check-final``: utilization 53.0%, notch empty. ``make formal``
1,069 s. ``make locate-test`` failed: the chain breaks stuck at 1 were
located to 0.0021 to 0.0100% of the die and the memory words to 0.0141 to
0.0144%, but three of the five breaks stuck at 0 (chain 3 after flop 181,
chain 6 after flop 453, chain 2 after flop 1629, all among traversal
registers) to 0.3313, 0.1463 and 0.2276%, over the 0.1% bound. The
diagnosis left 36 to 43 places open for each. Run again afterwards with
every one of the 32 patterns in the diagnosis (``make locate-test
LOCATE_DIAGNOSE_PATTERNS=32``), the three came to 0.1875, 0.1463 and
0.1399%, and the test failed again.

After the run, on its hand-off views (commit 64e320e):
``make handoff-abstract-check`` passed (10 of 10 taps) and its bad case
failed as it must; ``make handoff-check`` passed at every corner, the
models within 0.008 ns of flat timing (72 figures, the worst at
``scan_out[7]``, late).

Tree-stage feed trial
---------------------

A second build folder took the fifth run's stitched database, and the
flow of commit 6c85e84 with a feed built in the tree stage
(``flow/cts.tcl``: a macro whose lead stays under 0.45 ns after its tap
leaves it, and the macros within 800 um of each other share four
sixteen-drive buffers from a tap chosen by timing the feed). That change
was not kept; it is ``runs/cts_feed_trial.patch``, which applies to
``flow/cts.tcl`` of commit 6c85e84 and later. Its stages ran beside the fifth run's, at a lower priority,
and its closing round had the feed of commit 9322692, which built none.

- ``4_1_cts``, 781 s: tree banks 4 to 7 fed from ``delaynet_54_clk``
  (0.961 ns, 3,152 um), leads 0.662 to 0.671 ns; every macro 0.433 to
  0.912 ns; setup -0.018 ns, hold +0.050 ns. A first version, whose taps
  were only the register taps' candidates (at most 256 registers below),
  found no point earlier than 1.85 ns and left the banks behind the
  registers' mean (-0.15 to -0.39 ns); it was stopped.
- ``4_3_grepair``: setup -0.692 ns; hold repair stopped at -0.187 ns on
  the same synchronizer stage.
- ``5_route``, 2,583 s; then both repair rounds and the hold round to GDS
  (setup +0.135 ns, hold +0.018 ns on the hold round's own figures).
- Clock report at slow on its final layout: register skew 0.663 ns
  (FAIL; the capsule ingress divider's registers last at 3.171 ns), tree
  banks 4 to 7 at 0.402 to 0.520 ns, capsule bank 2 at 0.275 ns (FAIL).

So the feed in the tree stage kept the east banks in their window to the
end, but that layout missed the skew budget, which the fifth run meets;
signoff was not run on it.
