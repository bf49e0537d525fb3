Floorplan on the fixed outline
==============================

The outline is fixed at 3,512 x 2,197 um, the box that 53% utilization gives
from the RTL freeze figures (specification, Floorplan). The netlist is the
same synthesis as before (RTL of a33bfe5, 85,134 logic cells). This record
covers the first runs on that outline, from the floorplan to global routing,
and the changes they led to.

Changes to the flow
-------------------

- **Outline.** ``BOX_WIDTH`` and ``BOX_HEIGHT`` are 3,512 and 2,197 um. The
  floorplan script derives every macro position, corridor and pin row from
  the core's edges and the notch, so only the west arm's split changed (below).
- **Macro outputs.** The repair after placement puts a four-drive buffer
  beside each macro output that drives more than one load, or one load more
  than 20 um away (920 on this placement). On the first outline two macro
  outputs ended over their 64 fF limit after the repair rounds on the routed
  layout, where the resizer cannot buffer.
- **Reports in functional mode.** Every stage reads its closing figures with
  scan_en and the TAP mode registers held and no clk-pclk hold check, as
  signoff's func mode does. Before, the global-route and repair stages
  reported rst_n through the scan reset bypass as a setup figure.
- **scan_in budgets.** On this placement only chain 7 starts with pclk flops
  (all 93 of the APB unit's), so ``scan_in[7]`` alone is counted from pclk.
  The first run stopped at stitching on the guard that the previous commit
  added (chains {5 7} and {7} against the budgets' {6 7}), as it should.
- **Chip-grid taps.** ``make power-taps`` writes the five taps per rail from
  the floorplan's grid into signoff's ``[power]`` table
  (``scripts/power_taps.tcl``).
- **Floorplan check.** Utilization is taken over the die's L, the area the
  specification sizes, and the final layout is held to 51% to 55%.

West arm split
--------------

The fixed outline's west arm is 103 um wider than before. Two placements of
the same netlist, at four threads, differed only in where that width went:

==============================  =================  =================
Figure                          A: pocket          B: column corridor
==============================  =================  =================
X to T column corridor          140 um             243.2 um
Pocket east of the T column     278 um             175 um
Placement, setup (TNS)          -0.930 (-47.8)     -0.656 (-31.5)
Repair after placement (TNS)    -0.255 (-0.334)    +0.047 (0)
Macro output buffers            944                920
Instances after repair          107,816            106,203
==============================  =================  =================

A's worst paths after placement ran from ``u_regs.cap_addr`` to
``u_regs.rdata_q`` and in the FK multiplier, B's in the lane's first
multiplier stage. On the first outline the global route had congested
under the X2 and T2 pin edges, in that corridor, so B's split is the
floorplan now. Both ran with scan_in[6] and scan_in[7] budgeted from pclk;
B was then placed again with the scan_in[7] budget and came out with the same
figures (placement -0.656 ns, repair +0.047 ns).

Clock tree and global route
---------------------------

The first tree on B (flow of commit bacbc9e, with a first version of the gated
branch balance) read, on placement estimates at slow::

   after the tree   setup +0.038 ns (TNS 0), hold +0.047 ns
   global route     0 congested gcells, Metal2 46.5%, Metal3 48.8%,
                    Metal4 17.0%, Metal5 18.5% of the adjusted capacity

Its repair on the guides (a separate copy of the build, ``make grepair``,
1,036 s) then read::

   on the guides, TAP mode registers free   setup -5.481 ns, hold -0.289 ns
   design repair                            180 buffers in 182 nets
   setup repair                             -0.778 ns (TNS -674.6 ns with
                                            the bypass's recovery paths)
   hold repair                              320 buffers
   end of stage, functional mode            setup -0.806 ns (TNS -124.7 ns),
                                            hold -0.033 ns, 0 congested
                                            gcells, 293 diodes

The worst paths on the guides are the lane's first multiplier stage
(``s1_dx`` to ``s2_px``), the FK multiplier and the transform unit's
products, where setup repair stopped.

Detailed route and extraction
-----------------------------

The same copy then ran ``make route`` at eight threads (5,524 s) and
``make extract`` (73 s). Detailed routing converged to 0 violations, and
antenna repair to 0 nets after its second round::

   [INFO DRT-0199]   Number of violations = 481.    (first pass)
   [INFO DRT-0199]   Number of violations = 56.
   [INFO DRT-0199]   Number of violations = 30.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   antenna nets after repair round 2: 0

On the extracted parasitics of both corners (``5_1_extract_slow.spef`` and
``_fast.spef``, the functional constraints with the TAP mode registers held,
a short OpenSTA session on ``5_route.odb``)::

   worst slack max 0.065
   tns max 0.000
   worst slack min -0.118

The project's clock report on the same routed layout (``scripts/clock_report.tcl``
at slow, with the specification's budget)::

   late all      14400  min 2.385  max 2.981  mean 2.640  skew 0.596 ns
   late gated     4837  min 2.385  max 2.981  mean 2.636  skew 0.596 ns
   late ungated   9563  min 2.417  max 2.950  mean 2.642  skew 0.533 ns
   FAIL clk late skew 0.596 ns, limit 0.500 ns
   PASS macro lead 0.309 ns at u_caps_store.g_bank[2].u_sram.u_macro/B_CLK, minimum 0.300 ns
   PASS macro lead 0.956 ns at u_tree_store.g_bank[0].u_sram.u_macro/A_CLK, maximum 1.000 ns

So the guides' -0.806 ns was pessimistic by about 0.87 ns, as the kit's
notes lead one to expect, and the routed layout meets setup in functional
mode before any repair round. Hold misses by 0.118 ns, which the repair
rounds on the routed layout take up. The other modes were not timed on it.

signoff's own timing and electrical checks ran on the same routed layout
(``signoff run --only slack,electrical,clocks -j 3 -D layout=5_route`` on a
folder holding that ``5_route.odb`` and ``1_synth.v``; its own extraction).
The worst slack of each mode and corner, from its path reports:

=======  ===============  ===============  ==============  ==============
Mode     Setup, slow      Setup, fast      Hold, slow      Hold, fast
=======  ===============  ===============  ==============  ==============
func     +0.206 ns        +2.692 ns        -0.080 ns       -0.029 ns
shift    +4.007 ns        +4.503 ns        +0.203 ns       +0.040 ns
capture  -0.947 ns        +1.693 ns        +0.203 ns       +0.040 ns
bist     +0.206 ns        +2.692 ns        -0.080 ns       -0.029 ns
=======  ===============  ===============  ==============  ==============

::

   OPEN  slack        79 of 84 items passed
         fail hold/func/slow: -0.080 ns, u_caps_store.g_bank[2].u_sram.a_din[24] to the macro's A_DIN[24]; 3 of 31347 endpoints
         fail recovery/capture/slow: -0.947 ns, rst_n to g_lane[0].u_lane.s2_m[16]/RESET_B; 7765 of 14570 endpoints
   OPEN  electrical   4 of 37 items passed
         slew at slow: 26 pins, worst the tree banks' A_REN at 0.808 ns (limit 0.595)
         capacitance at slow: 6 pins, worst u_tree_store.g_bank[6].u_sram.dout_q[36]/Q at 399.6 fF (limit 300)
         fanout: 4 pins, clkbuf_0_g_lane[0].u_lane.pend_clk/X and clkbuf_0_pclk/X at 16 (limit 8)
   FAIL  clocks       40 of 44 items passed, 2459 s
         fail slew/func/typ: 341.26 ps (at most 150), u_tree_store.g_bank[5].u_sram.dout_q[31]/CLK; 3 of 14571 pins over

Setup passes in every mode but capture, whose miss is the recovery of the
scan reset bypass from rst_n, and the hold misses are a handful of macro
inputs. Every one of these is a class that the repair rounds on the routed
layout fix by rule on the first outline (runs/eco_routed.rst,
runs/eco_close.rst): the synchronizer's delay behind the bypass and a
stronger bypass tree, the roots with fanout 16 split, buffers on nets over a
limit and on slow clock branches, then hold repair. No macro output is over its capacitance limit.

A trial that was undone
-----------------------

Before the routed figure was known, two changes to the clock stage were
tried on the same placement (the flow of commit 368da97): repair after the
tree to 0.4 ns of setup margin, to make up for the guides' loss, and a
branch balance that timed every move and undid those that moved other
gates away from the free mean. The stage ran for about 100 minutes, 90 of
them in the balance, which moved 13 of 87 gates and left the branch means
at -0.026 to +0.386 ns (against -0.037 to +0.353 ns for the one-round
balance), and repair after the tree reached +0.084 ns (TNS 0) with 482
cells resized and 298 buffers added. The routed figure above showed the
margin not to be needed, and the balance gained nothing for its time, so
both were taken out again and the flow's clock stage is that of commit
bacbc9e. The gated branches stay up to 0.35 ns behind the free registers
after the tree, which the specification's budget does not allow; the
balance needs another method (for example cloning the late gates or
building their subtrees with the register tree), which is open.

Main line
---------

The copy's build, whose stage inputs through ``4_3_grepair`` are those of
the present flow, is the main build now. Its ``5_route`` ran again at the
Makefile's twelve threads (4,026 s), since ``flow/route.tcl`` now shares its
procedures with ``flow/droute.tcl``, and wrote a ``5_route.odb`` byte for
byte the eight-thread run's (md5 64ee8591b0698775754028d8effd6ce5 both). So
the merge of those procedures left the routing stage's result as it was,
and the full detailed route here does not depend on the thread count;
``make extract`` then found its inputs unchanged. Every routed figure above
therefore holds for the main build's ``5_route.odb``.

Repair rounds
-------------

The two repair rounds on the routed layout ran on the main build in this
order: ``5_2_eco`` (``flow/eco.tcl``), ``5_3_extract`` and ``5_4_eco``
(``flow/eco_close.tcl``), each on four threads with twelve for detailed
routing.

**First round, first run.** It stopped two minutes in with GRT-0703 ("No
segment was found in the routing that connects to the pin position") in
``remove_buffers``, which took the delay cell ``hold62999`` off rst_n while
the incremental global route was open. The resizer merges the two routed
nets there, and on this layout that merge failed. The procedure now moves
the delay cell's loads onto the port's net and deletes the cell and its
net in the database, so the port's net is routed again at the end of the
incremental route. Setup repair in this round no longer removes buffers,
for the same reason.

**First round** (commit c48f299, 2,209 s): design repair (20 buffers), the
rst_n delay cell out, 10 buffers beside macro inputs and 5 beside drivers,
setup repair (30 cells resized), 4 buffers beside far register clock pins
and 194 hold buffers; 1,441 nets changed, 0 congested gcells, detailed route
29 → 0 violations, 0 antenna nets. signoff ``--only
slack,electrical,clocks -D layout=5_2_eco``:

- setup at slow: func and bist +0.341 ns, shift +3.996 ns; capture misses
  recovery through the scan reset bypass by 1.382 ns on 7,992 endpoints;
- hold passes, the worst +0.034 ns at fast;
- electrical passes on every item (its pending row failed as stale);
- clocks 40 of 44: clock-pin slew 332 ps at typical on two tree-bank
  register clock pins.

**Closing round, first trial** (commit c48f299, 1,046 s). The round gained
a clk skew step (``flow/clock_skew.tcl``). On the first round's extracted
layout the clk registers spread 0.587 ns (2.389 to 2.976 ns, mean
2.640 ns). Between 1% and 99% of the 14,400 pins they lie within 2.521 to
2.848 ns, so the spread sits in a few branches at either end:

- late: four register-file gates and two leaves of the free tree;
- early: single registers that the tree builder hung on an upper net
  instead of a leaf.

The step moves each such branch, whole, to another point of its own tree,
the same gate's subtree or the free tree. It chooses the point from the
arrivals on the extracted layout plus 0.1 ns per mm of new wire. It made 27
moves. On the result:

- skew rose to 0.714 ns, and tree bank 0's lead to 1.218 ns (limit 1.0);
- signoff: slack 78 of 84, with hold -0.015 ns at fast and -0.001 ns at
  slow, one endpoint each; setup at slow +0.326 ns (func) and +0.113 ns
  (capture, whose recovery now passes);
- electrical 37 of 37; clocks 44 of 44 (slew 89.9 ps).

``scripts/clock_report.tcl`` named three causes:

1. A register moved 342 um onto a point below a late branch that another
   move made 0.13 ns earlier, and it landed at 2.308 ns.
2. A moved delay buffer of the free tree had tree bank 0's macro buffer
   below it, so the macro moved 0.24 ns earlier with it.
3. The round's slew rule put a buffer beside two slow tree-bank registers
   on a 600 um tree net. Their input wires loaded that net, and its leaves
   came out 0.12 ns later (3.022 ns).

**Closing round, second trial** (commit afd37e1, 1,892 s). Changes to the
step:

- all moves are planned on the arrivals read before the first one;
- no point below a moved branch is taken;
- no node above a macro's clock buffer is moved;
- reach is 250 um for registers and tree nodes and 1,000 um for macro
  buffers;
- a slow register clock pin moves to a point beside it;
- a macro too far ahead with no point gets a delay cell
  (``sg13g2_dlygate4sd2_1``) ahead of its buffer;
- hold repair takes a 0.1 ns margin.

The step made 28 moves and one delay cell. The round changed the nets, routed
them to 0 violations and repaired 2 antenna nets in one round.

- ``scripts/clock_report.tcl`` at slow: clk skew **0.399 ns** (2.502 to
  2.901 ns, mean 2.641 ns; gated 0.359 ns, ungated 0.399 ns). Macro leads
  are 0.556 to 0.919 ns. pclk skew is 0.031 ns and tck 0.117 ns. Every
  verdict passes.
- signoff ``--only slack,electrical,clocks -D layout=5_4_eco``:
  - slack passes every item. Setup at slow: func and bist +0.319 ns,
    capture +0.105 ns, shift +3.979 ns. Hold: +0.099 ns at fast, +0.254 ns
    at slow.
  - Electrical passes every item.
  - Clocks 40 of 44. Port skew 0.248 ns passes. Clock-pin slew is 317.0 ps
    at typical on one pin, ``u_tree_store.g_bank[5].u_sram.dout_q[38]/CLK``,
    in every mode.

  The slack, electrical and clock-report rows left ``signoff/pending``.
- The slew miss: the step moved the other slow register off that
  600 um net. It then skipped this pin, because the net was marked
  changed, and the slew rule also skips changed nets. In the first trial
  that rule had buffered this pin.

**Third trial** (commit e0e62a5's step, run on a copy of the first
round's database and SPEFs at four routing threads). The slow-pin rule now
moves a pin whatever state its net is in. It moved
``u_tree_store.g_bank[5].u_sram.dout_q[38]/CLK`` 130 um onto a buffered
register net at an estimated 2.700 ns; 29 moves in all and the delay cell.

- ``scripts/clock_report.tcl`` at slow: clk skew 0.473 ns (2.500 to
  2.973 ns). The tree-bank leaves below the 600 um net end 0.07 ns later
  than in the second trial, because the round's slew rule buffered one more
  pin there. Macro leads are 0.556 to 0.919 ns. Every verdict passes.
- signoff ``--only slack,electrical,clocks -D layout=5_4_eco`` on that
  copy: slack 84 of 84 and electrical 37 of 37. Clocks pass every item; the
  only failure is the pending row, now stale.

This step is the flow's from commit e0e62a5. It has not run through
``make signoff``: the whole run below is of commit 6407447, which has the
second trial's step.

Whole run
---------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
6407447. Its ``build`` linked to the main build, so the stamps found every
stage through ``6_gds`` up to date, and the parts then ran. The signoff part
took 6,560 s on eight threads; drc took 6,533 s of it. There is no lock
folder beside that clone, so signoff's lock check had nothing to compare
(N/A); CI compares it.

Verdict: ``SIGNOFF FAIL``. 26 checks pass, sdc fails and clocks is open.
runs/signoff.csv is this run's record (17 figures).

- **Outline and goals.** Die 7,715,864 um2, inside the goal of 7,640,000
  to 7,795,000. ``make check-final``: utilization over the L 52.8% (cells
  1,932,505 um2, macros 1,410,052 um2), notch empty on every layer, pins,
  macros and layers as specified.
- **slack 84 of 84.**
  - Setup at slow: capture +0.105 ns, func and bist +0.319 ns, shift
    +3.979 ns.
  - Hold: +0.099 ns at fast in every mode, +0.254 ns at slow in func and
    bist.
- **electrical** 37 of 37.
- **clocks** 40 of 44. Port skew 0.248 ns. Clock-pin slew is 317.0 ps at
  typical on ``u_tree_store.g_bank[5].u_sram.dout_q[38]/CLK`` (the
  pending row).
- **sdc** 37 of 40. ``scan_in[7]`` is budgeted at [0, 3.75] ns from pclk in
  func, capture and bist, where the limits give a port half its clock's
  period, 10 ns of pclk's 20. When the port moved to pclk (commit 9f1c69a)
  its budget kept clk's half period. The earlier whole runs counted it from
  clk. CI's ``--early`` run judges the placement before stitching, where
  scan inputs reach no register, and did not flag it. Commit a452e75 sets
  10 ns; that is an input of every stage from placement on.

  ``signoff run --early`` on the stitched placements (``3_3_stitch.odb``)
  shows both sides:

  - the main build's, with commit 6407447's SDC, fails sdc 37 of 40 on the
    same three items ("[0, 3.75] ns as written");
  - the rebuild's, with commit a452e75's SDC, passes 40 of 40.
- **The other checks.** ir: VDD 1.415% and VSS 1.380% (limit 1.6%) from
  the five taps per rail. drc 3 of 3 (862 rules). lvs 11 of 11. antenna,
  routing 6 of 6, gatesim 24 of 24, equiv, rtl, crossings, power
  (170.2 mW at typical), mutants, corners, parasitics, grid, macros,
  placement, structure, size, design, bench and coverage all pass.
- **Project parts.** All pass but two: ``make handoff`` (the three models
  within 0.020 ns of flat timing, and the fast model read as slow fails),
  the floorplan check and its failing case, the chain checks, scan shift
  on all 8 chains and its failing case, ``make bist-tap`` and its bad case,
  ``make clock-report`` (clk skew 0.399 ns), ``make xprop`` and
  ``make formal``.
- **The two that failed.** ``make locate-test`` and
  ``make locate-test-bad`` failed before simulating. The fault list's
  capture case named chain 4, and on this stitching chain 4 captures no 1
  after a reset. Commit a452e75 lets the case take the first chain that
  does. Run alone (``make locate-test``) on the same final database, the test then passes 12 of
  12:
  - four breaks stuck at 1 located to 0.0020 to 0.0041% of the die;
  - four memory words to 0.0141 to 0.0144%;
  - a break stuck at 0 contained at 2.86% and a capture fault at 3.86%,
    neither held to the bound;
  - the bad case fails on its displaced break, as it should.

Rebuild for commit a452e75
--------------------------

The scan_in[7] budget reaches every stage from placement on, so the flow
was started again from the main build's floorplan, grid and scan stages
(their inputs unchanged) in a build of its own, at commit a452e75's inputs:

==============================  ======================  ==================
Stage                           This rebuild            Main build (bacbc9e)
==============================  ======================  ==================
Placement, setup (TNS)          -0.693 ns (-28.8 ns)    -0.656 ns (-31.5 ns)
Repair after placement          +0.031 ns (TNS 0)       +0.047 ns (TNS 0)
After the tree, setup / hold    +0.044 / +0.050 ns      +0.038 / +0.047 ns
Global route                    0 congested gcells      0 congested gcells
Repair on the guides, setup     -0.926 ns               -0.806 ns
Repair on the guides, hold      -0.003 ns               -0.033 ns
==============================  ======================  ==================

The guides' setup figure was about 0.87 ns pessimistic on the main build.
The repair on the guides took 1,554 s and left 0 congested gcells and 0
antenna violations on the guides.

The rebuild then went on to the GDS with the flow of commit f404e7b (the
stage logs of ``5_route`` to ``6_gds``; the figures are the stages' own
reports on estimated or extracted parasitics, not signoff's):

- ``5_route``: 4,777 s on twelve threads (CI's flow ran beside it for
  part of the time). 0 violations; 20 antenna nets after detailed route, 0
  after the third repair round.
- ``5_2_eco``: 4,011 s. On the routed layout's parasitics: setup -1.052 ns
  (TNS -2,788.9 ns, capture-mode recovery through the scan reset bypass
  among them), hold -0.112 ns, 23 slew, 10 fanout and 20 capacitance
  violations. Setup repair left -0.305 ns on recovery paths; after the
  round's reset rules and hold repair (158 buffers): setup +0.041 ns, hold
  +0.050 ns. 45 diodes; 0 violations and 0 antenna nets after two repair
  rounds.
- ``5_4_eco`` first stopped at its guard: ``rst_n input buffer input270
  drives 1 synchronizer pins, expected 2``. The first round's setup repair
  had put ``rebuffer63243`` (one-drive) between the rst_n split and
  ``u_core_reset.stable`` alone. Commit f404e7b takes such a buffer out
  (one that drives synchronizer pins and nothing else) before the delay
  cell goes in. The round then ran in 2,272 s:

  ==========================================  ==============================
  Step                                        Setup / TNS / hold (ns)
  ==========================================  ==============================
  Read (5_3_extract parasitics)               -0.395 / -187.7 / +0.002
  Reset synchronizer and bypass tree          -0.357 / -1.886 / +0.002
  (706 of 2,403 buffers made eight-drive)
  Nets over a limit (2), weak drivers (4),    +0.028 / 0 / +0.002
  long stages (2)
  clk skew step, late branches, slow pins     -0.021 / -0.042 / -0.009
  Setup repair                                +0.100 / 0 / -0.009
  Hold repair                                 +0.102 / 0 / +0.100
  ==========================================  ==============================

  clk skew before the step: 14,400 register clock pins from 2.313 to 3.076
  ns, 0.763 ns. The step moved 98 branches, put a delay cell ahead of the
  clock buffers of tree banks 0 and 1 (leads 0.985 and 1.010 ns), two
  buffers halfway on late branches and four on register clock pins over
  0.15 ns of slew. One slow pin, ``u_tree_store.g_bank[4].u_sram.dout_q[32]``,
  had no tree point within 150 um and was left. 2,090 nets changed, 1,579
  lost their wires; 0 congested gcells; 0 violations and 0 antenna nets
  after one antenna round.
- ``6_final`` 16 s, ``6_gds`` 31 s.

CI on a stitched placement
--------------------------

CI's ``signoff run --early`` judged CI's placed database before stitching,
where no scan input reaches a register, so it could not see scan_in[7]'s
budget. ``make ci-flow`` now stitches CI's placement with
``flow/stitch.tcl`` (``make stitch-ci``, into ``build/tayra_cdu/ci``) and
runs ``--early`` on the stitched database. Both runs below used the same
stitched database: CI's placement of commit a03ff18 (same floorplan and
netlist as the present flow), stitched outside the make targets with the present
``flow/stitch.tcl`` in 85 s. Its chains hold 1,811 or 1,812 flops, and only
chain 7 starts with pclk flops, as the SDC assumes.

==========================================  ===========================
SDC                                         ``signoff run --early``
==========================================  ===========================
Present (commit a452e75 and later)          sdc 40 of 40, SIGNOFF PARTIAL
scan_in[7] at 3.75 ns (commit a452e75's     sdc 37 of 40, SIGNOFF FAIL:
parent), in a scratch checkout              input_delay/func, capture,
                                            bist on scan_in[7]
==========================================  ===========================

Stitching adds about 85 s to the CI flow's chain.

Whole run of commit 3c2e6e8
---------------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
3c2e6e8 (empty pending list), beside the lock folder, with its build
folder linked to the rebuild's (every stamp through ``6_gds`` matched).
It did not run to its end: it was stopped at about 1,700 s together with a
release run of the same commit, which had been started from the same
shell and shared its process group, once slack had failed. No record was
written. Finished before the stop: lock, design, bench (17 of 17), size,
placement, structure, antenna, grid, equiv, coverage, crossings,
parasitics, corners (18 of 18) and electrical (37 of 37) passed, and the
project's hand-off part passed (1,621 s). drc, lvs, ir, power, clocks,
sdc, routing, macros, rtl, mutants and gatesim had not finished.
slack failed 82 of 84 on one hold endpoint at fast, in func and bist:

    fail hold/func/fast_1p32V_m40C: -0.013647 ns (at least 0),
    u_caps_store.g_bank[3].u_sram.a_din[0]$_DFF_PN0_/Q to
    u_caps_store.g_bank[3].u_sram.u_macro/A_DIN[0]; 1 of 31347 endpoints miss

The path runs from the register through ``hold60569`` (a delay cell of the
first round, 0.261 ns) to the macro, whose clock comes through
``delaybuf_15_clk`` and a 0.328 ns stage of long wire into its clock buffer;
the macro's hold time is 0.361 ns. The closing round repairs hold with a
0.1 ns margin, but on parasitics in which the nets that it changed (the
skew step's among them) have no extracted wire. The next endpoints at fast
had +0.010 to +0.029 ns (func) and +0.013 to +0.043 ns (shift, capture).

Hold round
----------

A stage after the closing round, ``5_5_extract`` (``flow/extract.tcl`` on
``5_4_eco``) and ``5_6_hold`` (``flow/eco_hold.tcl``), repairs hold only,
with every net's extracted wire, at a margin of 0.05 ns (``HOLD_MARGIN``),
and with the closing round's hold exceptions. It ran on a copy of the
rebuild's folder while the whole run read the original:

- Before: setup +0.081 ns, hold -0.042 ns (the same macro input; the
  flow's figure is 0.03 ns more pessimistic than signoff's there).
- The first attempt stopped at its own guard: the resizer put delay cells
  on presetn and trst_n ahead of their input buffers although the nets
  were marked. Such cells are now taken out again, as the closing round
  does with rst_n (``remove_reset_port_delays``).
- 18 cells added, 2 taken out again (``hold64118`` on presetn,
  ``hold64182`` on trst_n). After: setup +0.081 ns, hold +0.041 ns (the
  tck reset synchronizer's removal checks, which the presetn and trst_n
  cells would have padded); the macro inputs +0.051 ns and more.
- 38 nets changed, 0 congested gcells, 0 violations and 0 antenna nets
  after detailed routing; 1,189 s.

``runs/tayra_cdu_routed.png`` is drawn from this round's final layout
(``scripts/layout_picture.tcl``, 560 px wide).

On the copy's final layout (``make gds``, then ``signoff run --only
slack,electrical,clocks,routing,antenna,sdc``, 1,710 s, SIGNOFF PARTIAL),
every item passed:

====================  ==============================================
Check                 Result
====================  ==============================================
slack                 84 of 84. Setup at slow: func, capture and bist
                      +0.278 ns, shift +3.928 ns; typical least
                      +1.599 ns (capture). Hold: fast +0.013 ns, typical
                      +0.078 ns, slow +0.184 ns, in every mode
clocks                44 of 44; clock-pin slew 108.8 ps; signoff's
                      clock_skew_ns 0.659, port_skew_ns 0.457
electrical            37 of 37
routing               6 of 6
antenna               1 of 1
sdc                   40 of 40
====================  ==============================================

clk skew on that layout
-----------------------

The project's clock report (``scripts/clock_report.tcl`` at slow, on the
copy's ``6_final.odb``) fails the specification's budget:

    clock clk
      late all     14400  min 2.423  max 3.114  mean 2.633  skew 0.691 ns
      late gated    4837  min 2.423  max 3.114  mean 2.611  skew 0.691 ns
      late ungated  9563  min 2.482  max 3.013  mean 2.644  skew 0.531 ns

Macro leads are 0.399 to 0.920 ns (budget 0.3 to 1.0). The closing round's
skew step had started from 0.763 ns (2.313 to 3.076 ns) and moved 98
branches. Grouped by the clock gate above each register (a session of
``openroad`` on the same layout, not committed), the two ends are whole
gated subtrees, which the step, moving single branches within 250 um,
cannot shift:

- early: the lane's pipeline gate ``g_lane[0].u_lane.u_pipe_gate``, 2,411
  registers at 2.423 to 2.527 ns (mean 2.468). The gate's own clock pin
  is at 1.113 ns, near the root.
- late: FK register gates, 16 registers each, ``u_fk.g_row[1].g_reg[3]``
  3.110 ns, ``g_row[2].g_reg[3]`` 3.070, ``g_row[2].g_reg[2]`` 3.065,
  ``g_row[2].g_reg[0]`` 2.988, ``u_a1_gate`` 2.977, whose gates' clock
  pins are at 2.45 to 2.54 ns; and the pose divider's gate
  ``u_caps_in.u_divider_gate``, 90 registers at 2.947 to 2.999 ns.

A probe in the same session (edits not written, arrivals re-timed with
the extracted parasitics of the unchanged nets, new nets at pin load
only) put a ``sg13g2_dlygate4sd1_1`` ahead of the lane gate's clock pin
and moved the late gates' clock pins to free-tree nets within 250 um
whose arrival, plus 0.1 ns per mm, came nearest the wanted one. The lane
then lies inside the body (its registers no longer among the earliest),
and six of the seven late gates (all but the pose divider's) found points
0.19 to 0.43 ns earlier by the estimate; with the estimate held to within
0.05 ns of the wanted arrival, three of the six FK gates found none. Left are the divider's
gate (no point within 0.5 ns of its target inside 250 um, 2.943 to
2.995 ns) and the free tree's early tail (``u_pose_in`` from 2.482 ns,
``u_caps_store`` from 2.490 ns): about 0.52 ns. The balance of whole
gated subtrees belongs in the clock stage, as the budget asks, and is
open.

Whole run of commit 28aed1f
---------------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
28aed1f beside the lock folder, with its build folder linked to the copy
on which the hold round ran (every stamp through ``6_gds`` matched), and a
``signoff run --release -j 6`` from a second clean checkout of the same
commit started ten minutes later on the same build. Two whole runs side by
side needed more than the machine's 47 GB: at 2,285 s the kernel's OOM
killer ended the first run's signoff process (11 GB), so its signoff part
failed without a report and wrote no record. Its orphaned DRC processes
were then ended by their process ids. The checks it had finished all passed:

    lock, design, bench 17/17, size, placement, structure, antenna, equiv,
    coverage, crossings, grid, parasitics, electrical 37/37, slack 84/84,
    corners 18/18, macros 11/11, exceptions, clocks 44/44, constrained,
    sdc 40/40

The project's own parts of that run, on the new final layout:

==========================  =====================================================
Part                        Result
==========================  =====================================================
handoff                     pass, 1,609 s; the Liberty models agree with flat
                            timing within 0.008 ns (slow), 0.009 ns (fast,
                            typical) over 44 figures; the fast model read as
                            slow fails on 44 of 44, as it should
check-final                 pass: utilization over the L 53.1% (cells
                            1,950,801 um2, macros 1,410,052 um2), notch empty,
                            14,493 scan flops all stitched; its bad case fails
check-chains                pass, and its bad case fails
scan-shift                  pass, 8 chains of 1,811 or 1,812 flops; bad case fails
bist-tap                    pass (239 s), and its bad case fails
locate-test                 pass 12 of 12 (786 s): four breaks stuck at 1 to
                            0.0025 to 0.0056% of the die, four memory words to
                            0.0141 to 0.0144%, a break stuck at 0 contained at
                            2.16% and a capture fault at 4.04% (neither held
                            to the bound); its bad case fails
clock-report                fail: clk late skew 0.691 ns, limit 0.5 ns (pclk
                            0.035 ns, tck 0.080 ns pass)
xprop                       pass
formal                      still running when the run was stopped; no result
==========================  =====================================================

The release run of the same commit ran to its end (3,762 s): ``SIGNOFF
FAIL``, 29 checks passed, and only record failed, 18 of 19:

    fail setup_slack_ns: 0.27808, recorded as 0.10455 (within 0.15)

runs/signoff.csv is still the record of the whole run of commit 6407447,
whose layout had 0.105 ns of setup slack; this layout has 0.278 ns, more
than 2% of the period away. Every other release bar passed on the new
final layout:

==============  ================================================================
Check           Result
==============  ================================================================
slack           84 of 84; setup at slow +0.278 ns (func, capture, bist), +3.928
                ns (shift); hold +0.013 ns (fast), +0.078 (typical), +0.184
                (slow)
clocks          44 of 44; clock-pin slew 108.8 ps, port skew 0.457 ns
electrical      37 of 37
sdc             40 of 40
drc             3 of 3: 590 KLayout rules (the release leaves out the extra
                rules), 3,214 s; 0 shapes missing from the GDS
lvs             11 of 11, 2,405 s
ir              VDD 1.401%, VSS 1.370% (at most 1.6%), from the five taps
power           170.1 mW at typical on the workload
routing         6 of 6; antenna 1 of 1
gatesim         24 of 24
mutants         26 of 30 (86.7%), control 16 of 20 (80%)
goals           peak step 65,970 cycles; die 7,715,864 um2
cell area       1,950,801 um2; 111,998 placed cells; wire 7,086,639 um
==============  ================================================================

The next whole run with ``--record`` writes the new figures; a release run
after it compares with them.

Branch balance in the hold round
--------------------------------

The hold round now balances whole clk branches before it repairs hold
(``flow/clock_branches.tcl``, sourced by ``flow/eco_hold.tcl``; commit
4cc3eb3). It reads the same closing-round database and SPEFs as the hold
round of commit 28aed1f, so everything up to ``5_5_extract`` is that
rebuild's. Its rules (window of -0.11 to +0.31 ns around the registers'
mean at slow, moves at the highest node whose registers lie mostly outside,
points within 600 um, a delay cell timed in place for an early node, macro
leads against the new mean) are in the script's header; how they came
about:

- Four dry runs on the closing round's database (the script sourced after
  the SPEFs, nothing written). The first read distances in um as mm and
  found no point for any late branch, and split the lane's gate into 18
  leaf branches because its registers reach 4 ps inside the window; the
  second took upper nodes of the register tree (2,364 registers behind one
  delay cell) for single early registers; the third made one decision per
  highest node and left four of the five FK gates below
  ``clkbuf_leaf_19_clk`` where they were, and hung a register-file leaf on
  its one-drive gate's output.
- Trial 1, routed on a copy of the build: the delay loop reused the round's
  own variable ``stage``, so its database and reports came out as ``1.odb``
  and ``1_*`` (the stage's stamp was written all the same; the trial's
  files were moved to a scratch folder and the stage ran again). The clock report
  on ``1.odb``: clk skew 0.438 ns, but capsule bank 3's lead 0.294 ns
  against the minimum of 0.3. The pose divider's delay chain had been hung
  on ``delaynet_15_clk``, which also feeds the buffers of capsule banks 2
  and 3, and the mean rose by 0.036 ns with the lane's delay.
- Trials 2 to 4 were stopped at their decisions, before routing. Trial 2
  (macro-lead rule added, nets that lead to a macro buffer no points) hung
  two macro buffers on second- and third-level nets of the register tree
  730 and 790 um away, and moved a divider leaf and then the whole divider
  on top of it. Trial 3 (no point with more than 256 registers below it,
  no option that overlaps a moved one) took the cheapest option first, so
  one divider leaf took the only point of the divider's own tree. Trial 4
  (highest option first) put a ``sg13g2_dlygate4sd2_1`` ahead of tree bank
  2 at a lead of 0.944 ns; with no setup repair in this round, that delay
  would come off every read path from the bank, so the macro margin became
  0.02 ns.
- Trial 5 is commit 4cc3eb3. 21 branches moved and one delay cell
  (``sg13g2_dlygate4sd1_1`` ahead of the lane's pipeline gate, +0.151 ns by
  timing it in place); 19 leaves were left, those of the pose divider's gate
  and of the FK a1 gate, for which no point within the rules landed them
  inside. Hold repair then added 34 cells (2 on reset ports taken out
  again), 107 nets changed, 0 congested gcells, 0 route violations, 0
  antenna nets; 1,227 s at twelve threads. The flow's own figures after the
  round: setup +0.081 ns and hold +0.041 ns (the changed nets have no
  extracted wire there).

The project's clock report (``scripts/clock_report.tcl`` at slow on that
``6_final.odb``) passes:

    clock clk
      late all     14400  min 2.526  max 2.986  mean 2.669  skew 0.460 ns
      late gated    4837  min 2.568  max 2.986  mean 2.718  skew 0.418 ns
      late ungated  9563  min 2.526  max 2.939  mean 2.645  skew 0.412 ns
    macro leads 0.366 ns (capsule bank 3) to 0.957 ns (tree bank 2)
    pclk skew 0.035 ns, tck 0.080 ns

The estimate against the measured arrivals (a session of ``openroad`` on
the same layout, not committed): the lane came 0.075 ns later than timed
in place (2.649 to 2.754 ns), the moved late branches landed 0.065 ns
earlier to 0.153 ns later than estimated (one register behind
``clock_sink_buffer_2``: 2.782 estimated, 2.935 measured), and the single
early registers within 0.01 ns but for two tree-bank registers (+0.083 ns)
and one capsule-bank register (+0.040 ns). The late end is the pose
divider's gate (2.757 to 2.986 ns), which found no point within 600 um
outside the nets that lead to the capsule banks' buffers; the FK a1 gate
came to 2.932 ns without a move, once the FK branches beside it left its
tree net.

Whole run of commit 85f8fa4
---------------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
85f8fa4 beside the lock folder, alone on the machine, with its build folder
linked to the copy on which trial 5 ran (every stamp through ``6_gds``
matched, so no stage ran). A first start at commit 4cc3eb3 was stopped
after ``make handoff`` failed in 9 s: the chain description traced each scan
cell's clock through buffers and gates only, and the delay cell ahead of
the lane's gate ended the trace (``the clock of
g_lane[0].u_lane.s1_vz[4] leads to no port``). Commit 85f8fa4 lets it pass
delay cells. The second start ended after about 2 h 5 min:

    SIGNOFF PASS tayra_cdu: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

==============  ================================================================
Check           Result
==============  ================================================================
slack           84 of 84; setup at slow +0.278 ns (func, capture, bist), +3.927
                ns (shift); typical least +1.578 ns (capture); hold +0.009 ns
                (fast), +0.085 (typical), +0.184 (slow), in every mode
clocks          44 of 44; clock-pin slew 106.9 ps, port skew 0.300 ns
electrical      37 of 37
sdc             40 of 40
drc             3 of 3: 862 KLayout rules with the extra rules, 7,462 s; 0
                shapes missing from the GDS
lvs             11 of 11, 2,224 s
ir              VDD 1.402%, VSS 1.370% (at most 1.6%), from the five taps
power           170.2 mW at typical on the workload
routing         6 of 6; antenna 1 of 1
gatesim         24 of 24
mutants         26 of 30 (86.7%), control 16 of 20 (80%)
goals           peak step 65,970 cycles; die 7,715,864 um2
cell area       1,951,077 um2; 112,015 placed cells; wire 7,089,527 um
==============  ================================================================

Every project part passed: handoff (1,321 s; the three Liberty models
within 0.020 ns of flat timing, and the fast model read as slow fails on 44
figures), check-final (utilization over the L 53.1%), the chain checks
(14,494 rows traced from the final layout), scan shift and BIST through the
TAP with their bad cases, locate-test (12 of 12; breaks at 0.0025 to
0.0056% of the die, memory words at 0.0141 to 0.0144%) and its bad case,
the clock report (clk skew 0.460 ns, macro leads 0.366 to 0.957 ns), the
four-state reset simulation and the formal proofs (1,341 s). runs/signoff.csv
is this run's record.

Release run of commit 0b86970
-----------------------------

``signoff run signoff/tayra_cdu.toml --release -j 8`` from a clean checkout
of commit 0b86970 (the commit that carries the record above) beside the
lock folder, on the same build folder, started once the record run had
ended, with CI's ``.ci/run`` from a clean checkout of commit 44f0cbf beside
it (passed, about 23 minutes):

    SIGNOFF PASS tayra_cdu: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

record passed 19 of 19 items; every figure equals the record run's (setup
+0.278 ns, hold +0.009 ns, power 170.2 mW, cell area 1,951,077 um2, wire
7,089,527 um, IR 1.402%). drc ran the release deck's 590 rules in 2,333 s,
lvs 11 of 11 in 2,069 s. The whole run took about 46 minutes.

