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
