Rebuild from the stitched placement: macro clocks, chain ends, notch, antennas
===============================================================================

What was run
------------

``make gds`` at four threads (twelve for detailed routing), RTL unchanged
since commit a33bfe5 (LANES = 1), from the cached placement of the present
floorplan. The stages from ``3_3_stitch`` on ran again because of four
changes, each asked for by a check of the stopped signoff run on the first
routed database (runs/groute_channels.rst):

- ``flow/cts.tcl``: the macro clock buffers hang only on the free clk tree.
  signoff's ``equiv`` had found the twelve clock pins of capsule banks 1 to
  3 different from the netlist, and ``gatesim`` on the final netlist failed
  10 of 12 bench runs (capsule results and BIST of the capsule banks) while
  the same runs passed on the synthesized netlist. The final netlist showed
  why: the three banks' clock buffers took their input from
  ``clknet_0_g_lane[0].u_lane.pipe_clk``, a tree buffer behind the
  transform lane's clock gate, which also carries clock clk and so passed
  the old candidate filter. The tap search now walks from the clk port
  through buffers only (1,761 nets, 1,696 candidate buffers).
- ``flow/stitch.tcl``: each chain starts with its pclk run and ends on a clk
  flop; chains 6 and 7 had ended on u_apb flops into scan_out, which
  signoff's ``crossings`` failed.
- ``flow/grepair.tcl`` (committed before, first run here): the notch
  obstructions stand before the first estimate, which builds the router's
  grid.
- ``flow/route.tcl``: antenna repair after detailed routing.

Figures
-------

Stitching (``logs/3_3_stitch.log``): 14,493 scan flops (14,400 clk, 93 pclk),
two lockup latches, every chain's last element a clk flop
(``scan_chains.csv``).

Clock tree (``reports/4_1_cts_slack.txt``, 32 minutes)::

   setup -0.763 ns, TNS -35.5 ns, hold +0.050 ns; 603 hold buffers,
   106,762 instances; clk register sinks 14,400, mean slow arrival
   2.561 ns; macro clock pins 1.79 to 1.90 ns (leads 0.66 to 0.77 ns)

The worst setup endpoint in the flow's report is scan_in[7] into
u_apb.addr_q[0] (-0.763 ns), the first flop of chain 7: the flow frees
scan_en for shift hold repair, so scan_in paths are timed here against
func budgets; signoff's modes hold scan_en. The functional worst is
unchanged from the first pass: u_traverse.g_walk[7].mask_q[8] into the
walk slot 3 registers (-0.729 ns) and u_regs.cap_addr[6] into
u_regs.rdata_q (-0.632 ns).

Global route (``logs/4_2_groute.log``, 7.5 minutes): no congested gcell
(5 on the first pass). Its slack report (-8.35 ns, TNS -48,172 ns) is led by
rst_n through the scan reset bypass into recovery checks: the stage frees
the TAP mode registers for buffering, so the bypass is timed there. That
report is not a functional figure.

Repair on the guides (``reports/4_3_grepair_slack.txt``, 20.6 minutes): 265
buffers for 172 slew, 80 capacitance and 1 fanout violations, hold repair on
145 endpoints (RSZ-0064: not all within the 0.03 ns margin), global route
again with 7 congested gcells (limit 10), 333 + 7 diodes and 193 jumpers
from antenna repair on the guides. The estimate from the guides failed after
antenna repair (EST-0005), so the stage's report uses placement parasitics::

   setup -0.889 ns, TNS -36.4 ns, hold +0.051 ns

Detailed route (``logs/5_route.log``, 69 minutes at twelve threads): 24,500
guides on 1,201 nets written again unflagged, then::

   first route      30,827 -> 4,742 -> 3,709 -> 48 -> 2 -> 2 -> 0
   check_antennas   30 nets, 38 pins
   repair round 1   596 -> 66 -> 42 -> 0;  3 antenna nets left
   repair round 2    46 -> 2 -> 1 -> 0;    0 antenna nets

``6_final`` took 9 s and ``6_gds`` 21 s; the GDS has 344 cells. The layout
picture ``runs/tayra_cdu_routed.png`` was drawn from that final database by
``scripts/layout_picture.tcl``. (The file has since been drawn again from later layouts; it now shows the hold round's, runs/outline_fixed.rst, Hold round.)

The floorplan check now reads routed wires point by point. On the first
pass's final database (commit f83dcae) it failed the notch keep-out with
417 entries (the twenty it prints are route guides); with a Metal3 wire laid into the notch by
``scripts/notch_bad.tcl``, it names that wire (``make check-final-bad``).

Probe: extracted timing of the first pass
-----------------------------------------

OpenRCX with the kit's rules on the first pass's routed database (macro
clock names cleaned in the session): setup -8.27 ns, TNS -785 ns, hold
-0.36 ns. The worst nets ran far from their pins: a 55 um connection near
x = 1,950 um had wire from x = 870 to 1,999 um (0.46 pF on an a221oi_1),
consistent with guides through the notch, which the detailed router then
had to leave around the obstructions. A trial ``repair_timing`` on that
SPEF (sizing and pin swaps; every buffering move failed with RSZ-0075)
reached -5.97 ns, and ``global_route -end_incremental`` then stopped on
unplaced cells (DPL-0036). That database is superseded; the probe says only
that a post-route setup ECO needs legalisation and its own buffering
estimates, which is not written yet.

Whole signoff run on the rebuilt database (partial)
---------------------------------------------------

``make signoff`` (``signoff run signoff/tayra_cdu.toml -j 8`` beside the
project's parts) was started on the final database and GDS of this rebuild.
At the commit of this record it had reported::

   PASS  lock, design, bench (17 of 17), placement, size, structure, grid,
         equiv (6 of 6), coverage, macros
   FAIL  antenna (1 of 2) and crossings (18 of 19): each only because its
         pending row no longer fails; the rows are removed
   FAIL  corners (18 of 19): likewise, row removed
   OPEN  parasitics  0 of 3: net57684 (tree store A_DIN[6] to four banks,
         16 antenna diodes) has no or partial parasitics
   OPEN  electrical  0 of 37: 164 pins over slew at func slow (9.57 ns
         worst), 92 over capacitance (place48529/X 620 fF), 5 gated-clock
         tree roots at fanout 16
   OPEN  slack       62 of 84: func slow setup -7.172 ns (506 endpoints),
         typ -0.950 ns; hold -0.175 to -0.209 ns in func, -1.890 ns in
         shift at u_regs.u_sync.meta[0]; capture recovery -5.454 ns on
         14,265 endpoints from rst_n through the scan reset bypass

and of the project's parts: handoff, check-chains, check-chains-bad and
scan-shift (all eight chains on the final netlist) pass; check-final failed
on 385 route guides only; check-final-bad passed when run again after
the guide and wire verdicts were split (its first run in make signoff
failed because the wire it lays lay behind the first twenty guides).

Where the setup miss comes from: net48529, a reset buffer's net with pins
between x = 442 and 898 um in the west arm's upper macro field, has route
guides and wire out to x = 2,001 um, the east end of the macro rows, and
620 fF. The same net ran the same way on the first pass. Nets that cross a
macro row go round its end, which placement parasitics, and so every repair
before routing, do not see. Setup repair on the guides (left out for its
run time) or gaps through the macro rows would answer it; neither has run.

The 385 guides all lie in the gcell column or row that the notch's edges
cut: none lies wholly in the notch, and the deepest reaches 4.8 um in, under
one 7.2 um gcell (a probe over every guide of the final database). The
floorplan check now fails a guide only when it reaches more than one gcell
into the notch, and reports the others' count; ``make check-final`` then
passes all eight verdicts, and ``make check-final-bad``, whose bad database
now also holds a Metal4 guide 70 um into the notch, fails on both the wire
and the guide.

Clock report on the final database (``make clock-report``, in
``make signoff``; OpenRCX parasitics from detailed routing, one corner a
session)::

   slow  clk   14,400 sinks, late arrival 1.628 to 2.077 ns (mean 1.803),
               skew 0.450 ns; ungated 9,563 sinks 0.139 ns, gated 4,837
               sinks 0.450 ns
         pclk  95 sinks, 0.371 to 0.372 ns
         tck   77 sinks, 0.641 to 0.697 ns
   fast  clk   0.715 to 0.914 ns, skew 0.199 ns
         pclk  0.163 ns; tck 0.278 to 0.306 ns

The skew of clk comes from the gated branches (the lane's register bank
behind its clock gates is latest, u_regs link values at 2.077 ns); the
ungated tree holds 0.139 ns. ``make scan-shift-bad`` (chain 3 described one
flop short) failed as it must, and ``make xprop`` passed.

Later in the same run: routing PASS (6 of 6); exceptions, constrained and
sdc failed only on their pending rows, which are removed; clocks 33 of 44,
with clk port skew over its limits in every mode (worst 0.795 ns at slow in
shift and capture, u_xform_store.u_x1.a_din[33] at 3.472 ns against a mean
of 2.677 ns) and clock slew of 292 ps at typ on five pins. signoff's mean clk
arrival at slow (2.677 ns) lies 0.87 ns above the project's clock report
(1.803 ns) on the same database; the cause of that difference is not found,
so the project's skew figures stand below signoff's and are not a sign-off
figure. The project's formal proofs passed in the same ``make signoff``.

Still later in the same run: power PASS (5 of 5; activity from the
workload run without cell delays, so glitch power is left out), lvs PASS
(11 of 11, the SRAM macros as the kit's black boxes), gatesim PASS (24 of
24 on the synthesized and final netlists, BIST of all 15 macros in the tap
run among them), rtl PASS (6 of 6), mutants PASS (2 of 2), ir FAIL (VSS
1.95% at a clk tree buffer near 1,327 x 1,441 um, VDD 1.62%, against 1.6%).
drc had not ended at this point.

Probe: setup repair on the guides of this rebuild
-------------------------------------------------

A scratch session (not a stage) read ``4_2_groute.odb``, set the notch
obstructions as the repair stage does, held the TAP mode registers and
estimated from the guides: setup -2.128 ns, TNS -243.5 ns. repair_design
(79 s, 252 buffers) took it to -1.066 ns; ``repair_timing -setup`` with
a 0.05 ns margin then ran 2,525 s (42 minutes, four threads) and ended at
-0.560 ns, TNS -65.1 ns, 340 endpoints, worst u_traverse.g_walk[2].last_q[1]
(1,432 resized, 1,051 buffers, 17 removed, 1,243 pin swaps). The guides of
the first global route show neither the -7.17 ns of signoff's SPEF nor the
detour of net48529, which appears with the repair stage's second route:
its guides span x = 439 to 1,015 um (51 guides) in ``4_2_groute.odb`` and
x = 439 to 2,002 um (100 guides) in ``4_3_grepair.odb``. The first route
crossed the upper macro field through the corridor near x = 1,000 um; the
second, with 7 congested gcells, went round the east end of the macro rows
beside the notch. So repair on the first guides alone would not have met
signoff's figure: the corridors through the macro field need capacity, or
repair must run on the second route's guides.

Clock report corrected
----------------------

The clock report extracted parasitics with OpenRCX but never read them into
the timer, which takes extracted parasitics only from a SPEF, so every net
carried its pin load alone (17.3 fF on a net into one sg13g2_buf_16, where
signoff's path shows 119 to 154 fF). The report now writes and reads the
SPEF. Run again on this database at slow (``scripts/clock_report.tcl``,
``CLOCK_DB`` a copy of ``6_final.odb``)::

   slow  clk   14,400 sinks, late arrival 2.357 to 3.499 ns (mean 2.743),
               skew 1.143 ns; gated 4,837 sinks 0.869 ns, ungated 9,563
               sinks 0.932 ns
         pclk  95 sinks, 0.426 to 0.451 ns
         macro clock pins lead the register mean by 0.411 to 0.981 ns

The latest sink, u_xform_store.u_x1.a_din[33] at 3.499 ns behind 16
buffers, is signoff's latest port register (3.472 ns), and the mean lies
66 ps above signoff's port register mean, so the two now agree. The
earliest sinks are lane registers behind a clock gate and 12 buffers. The
figures of the earlier section above are superseded: the tree's skew at
slow is 1.14 ns, and its depth from 12 to 16 buffers is the tree builder's,
which is open.
