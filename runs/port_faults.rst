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
come from the taps' places, not from their order. A planned feed for the
east banks, such as a buffer of their own on an early net of the tree
with a wire estimate that grows with length, was not tried.

On the routed layout the clock report read 0.485 ns of register skew at
slow (2.524 to 3.009 ns, the capsule ingress divider's registers last)
and macro leads of -0.077 to 0.956 ns: tree banks 4, 5 and 7 at -0.077,
0.059 and 0.190 ns. The first repair round read -1.230 ns of setup
(TNS -4,346 ns) on the extracted layout, against -0.304 ns in the third
run, and -0.043 ns after its first setup repair, on a traversal
register's reset (its log). We did not read the paths behind the
-1.230 ns. The run was in that round when this record was written, and
``make signoff`` has not been run on it.
