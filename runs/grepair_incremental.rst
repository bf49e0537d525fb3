Repair on the guides with incremental routing
=============================================

The rebuild of runs/route_rebuild.rst missed setup by 7.17 ns on signoff's
extracted parasitics, and its DRC failed NW.b1 338 times. Both came from the
stages between the clock tree and detailed routing, so this run starts again
from the tree database (``4_1_cts.odb``, flow of commit e5506cf, RTL of
a33bfe5) with three changes to ``flow/groute.tcl`` and ``flow/grepair.tcl``.

Causes
------

**Full second route.** The repair stage repaired on the stored guides and
then routed every net again. That second route left nets that cross a macro
row round its east end: net48529 (pins at x = 442 to 898 um) had guides over
x = 439 to 1,015 um in the first route and 439 to 2,002 um in the second,
and 620 fF in signoff's SPEF. No repair ever saw those detours. We now
repair on the stage's own global route and let the router route again only
the nets that repair changed, as the stock flow does: repair, then
``global_route -start_incremental``, ``detailed_placement`` and
``global_route -end_incremental``. Since the router's state does not survive
a database, the stage routes once more on the groute stage's placement
before repairing (17 minutes, same result). Setup repair on the guides is
now part of the stage.

**Rows beside the macros.** DRC on the rebuilt database
(``signoff run --only drc``, 8,004 s at four jobs) failed only NW.b1
(1.8 um between NWells of different nets), 338 times: at the capsule banks'
west edges, above tree bank 7, and above transform bank 1 and tree bank 1.
The floorplan cut rows with a 2 um halo, and the cells' NWell overhangs their
boundary by up to 0.30 um at the sides and 0.39 um at the supply edge, while
the macros' NWell reaches 0.225 um past their pin edge, which left 1.565 to
1.79 um. signoff's DRC sees the macros as black boxes, so the two NWells do
not share a net there. The groute stage now cuts the rows again 4 um clear
of every macro before it legalizes (1,058 rows became 1,077, 1.5% of the
sites, largest move 39.2 um). A halo of 2.4 um in x and 2.5 um in y would
be enough and belongs in ``flow/floorplan.tcl``; it moves there at the next
rebuild from the floorplan, because it changes every stage.

**Crossings in shift mode.** In shift mode clk and pclk come from one
tester clock, so signoff timed the pclk to clk crossings for hold (-1.89 ns
at u_regs.u_sync.meta[0] from u_apb.req_q at slow, -0.91 ns at fast, where the clk tree is 1.1 ns
later than pclk's). func.sdc leaves them out. Hold repair now runs with
those hold exceptions removed.

The notch obstructions moved from the repair stage to the groute stage, so
the first route also keeps out of the notch.

Results
-------

``make grepair`` at four threads (groute stage 1,040 s, repair stage
5,847 s). Slack on the guides at slow, the TAP mode registers free during
setup repair, so that rst_n through the scan reset bypass is timed::

   global route            2 congested gcells (limit 10), 17 minutes
   on the guides           setup -7.674 ns, hold -0.326 ns
   after repair_design     270 buffers, 16 resized; 0 congested gcells
   after setup repair      -2.689 ns (13,854 endpoints, most on the
                           reset bypass) to -0.686 ns, TNS -492.1 ns,
                           2,729 endpoints; 70 buffers, 1,429 resized
   hold repair             263 endpoints, -1.826 ns to -0.243 ns at
                           u_regs.u_sync.meta[0] (RSZ-0064), 5 buffers
   incremental route       0 congested gcells
   antennas                365 nets, 178 jumpers and 301 diodes, 0 left

The stage's own report ends on placement parasitics (-0.889 ns setup,
-0.167 ns hold), because after antenna repair the session no longer offers
its routes to the estimate (EST-0005).

net48529's guides now span x = 439 to 929 um. Over the whole database 223
signal nets still have guides that reach more than 200 um beyond the box of
their pins (worst 1,147 um, net46147), all from the first route round the
macro rows and the notch. Repair saw those, since it ran on the guides.

A first try with hold repair inside the incremental window was stopped: it
legalized the whole block after every two hold buffers (five placements in
25 minutes). Its setup repair ended at -0.683 ns, which the stage above
repeats within 3 ps.

Clock tree
----------

A probe on the tree database (placement parasitics, not a stage) traced the
clk skew of 1.14 ns at slow (1.143 ns on the routed database by the
corrected clock report). The tree builder treats the 120 clock gates as
macro sinks with a shallow tree of their own, and the 9,563 ungated
registers get a second tree twice as deep behind three balancing buffers.
The flow's macro clock taps then land on the two first-level nets of the
register tree (10 of 15), which makes those nets span 2.3 and 2.7 mm and
puts 0.165 ns on every ungated register. ``-balance_levels`` is ignored in
this build (CTS-0132), and ``-delay_buffer_derate 0.5`` changed nothing.
Moving the ten taps onto the clock-gate tree, in memory only, took skew
from 0.516 to 0.337 ns. That change to ``flow/cts.tcl`` has not run as a
stage. The three gated roots with fanout 16 (cur_clk, pend_clk, port_clk)
come from the tree builder merging levels, and no option in this build caps
their fanout.

Detailed route
--------------

``make gds`` (detailed route at 12 threads, 4,884 s in all) took the
repaired database from 31,054 violations to 0 in seven passes (31,054,
4,712, 3,920, 82, 3, 3, 0). 25 nets then broke antenna rules. The first
repair round left one (its route went 496, 27, 14, 0) and the second none
(14, 1, 1, 0). The GDS has 345 cells.

.. image:: tayra_cdu_routed.png

The image was of this database when written. (The file has since been drawn again from later layouts; it now shows the hold round's, runs/outline_fixed.rst, Hold round.)

Sign-off on this database
-------------------------

``make signoff`` (``signoff run signoff/tayra_cdu.toml -j 8`` beside the
project's parts) on this database. The project's parts passed: handoff,
check-final (utilization 59.4%, cells 1,920,163 um2), check-final-bad,
check-chains and its bad case, scan-shift (all 8 chains on the final
netlist) and its bad case, xprop. signoff, as far as it had reported::

   PASS  lock, design, bench (17 of 17), size, structure, antenna (1 of 1),
         placement, equiv (6 of 6), crossings (18 of 18), grid, coverage,
         macros (11 of 11), corners (18 of 18), routing (6 of 6),
         exceptions, constrained (33 of 33), sdc (40 of 40), power (5 of 5),
         lvs (11 of 11, the SRAM macros as the kit's black boxes), rtl
         (6 of 6), gatesim (24 of 24, BIST of all 15 macros on the final
         netlist among them)
   FAIL  ir           only its pending row, which is removed: static drop
                      VDD 1.53% (18.4 mV), VSS 1.40% (16.8 mV), under 1.6%
   FAIL  parasitics   3 of 4, only its pending row, which is removed
   OPEN  slack        71 of 84 (was 62)
   OPEN  electrical   0 of 37
   OPEN  clocks       39 of 44 (was 33): clk port skew 0.595 ns in capture
                      at slow on 32 registers, clock slew 299 ps at typ on
                      5 pins

============================  ==================  ==================
slack at slow unless named    rebuilt database    this database
============================  ==================  ==================
func setup                    -7.172 ns, 506      -2.134 ns, 256
func hold (fast)              -0.209 ns           -0.101 ns, 11
shift hold                    -1.890 ns           -0.348 ns, 1
capture recovery              -5.454 ns, 14,265   -1.343 ns, 10,830
max capacitance               620 fF              459 fF
============================  ==================  ==================

The worst setup path now runs from u_traverse.issue_valid_q into
u_tree_store.g_bank[0].u_sram.a_men through _234822_/Y, a nor2_1 with one
load and 420 fF of routed wire, at 5.34 ns of slew. Its driver sits at
(1,733, 1,074) um and its load at (1,839, 1,430) um, across the row of
tree banks, and the net's guides in ``4_3_grepair.odb`` already run west to
x = 885 um, the corridor between the transform store and tree store columns.
Repair on the guides had ended at -0.686 ns, and no repair follows the last
incremental reroute, so nets that the reroute sent round a macro row are
never repaired. place54229 (459 fF, guides over x = 2,289 to 3,261 um for
pins within x = 2,990 to 3,241 um) is the same case in the south arm. A
design repair round after the last reroute, or on the extracted layout, is
the next step, and the corridors through the macro rows remain the cause. The capture-mode recovery through the scan reset
bypass improved but still misses on most of the reset's endpoints.

mutants then passed (2 of 2), and drc passed (3 of 3, 8,382 s; the SRAM
macros as the kit's black boxes, density not checked by signoff). Its wells
part left 516 NW.b1 markers in the raw report, all inside the outlines of
tree banks 5 and 6, where their array NWell strips face each other across
2.18 um, and none outside a macro (338 outside on the rebuilt database).
The run ended ``SIGNOFF FAIL``: 24 checks passed; ir and parasitics failed
only on their pending rows (removed in this record's commits); slack,
clocks and electrical are open; and the record check failed because
``runs/signoff.csv`` has no row, which needs a run with ``--record``.
