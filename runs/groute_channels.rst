Global route with empty pin channels
====================================

Cause
-----

Two probes (``openroad`` sessions outside make, four threads) read the
clock-tree database of the first full pass (RTL of commit a33bfe5, 140 um
floorplan, setup +0.036 ns and hold +0.047 ns on placement parasitics),
placed the tie cells as ``flow/groute.tcl`` does, routed globally with 30
congestion iterations and reported timing before any repair. They differed
only in the clock nets' layers. Both ended without overflow in 14 minutes::

   clock layers      setup WNS   hold WNS   latest clk arrival   earliest
   Metal2-Metal5     -5.856 ns   -1.509 ns  5.339 ns             2.917 ns
   Metal4-Metal5     -2.598 ns   -0.930 ns  4.088 ns             2.384 ns

The worst paths were a forward-kinematics clock gate's enable, a tree
bank's BIST compare and the transform unit's products. Each ran through
nets of 0.2 to 0.47 pF that connect cells in the west arm's upper pin
channel (y 1,820 to 1,958 um) with cells below the macro rows (y 1,420 to
1,560 um). Their placed length is short and their guides are not::

   net                                  pins  bounding box  sum of guide boxes
   u_xform.r11[14] (row1_q[30] Q)          9  541 um        4,702 um
   u_fk.g_row[2].g_reg[3].load             2  450 um        4,543 um
   _157667_ (tree bank 1 compare)          2  287 um        1,987 um

The sum counts every guide box once, vias and overlaps included, so it
overstates the wire; the ratio still shows the detour. Global placement had
put forward-kinematics row registers, their clock gates and BIST collar
logic into the channels, and a channel opens only at its ends, so every
such net and the clock to those registers runs out through a corridor and
back. That is design-review finding DR-18.

Fix
---

``flow/floorplan.tcl`` puts a soft placement blockage over each of the
seven pin channels, over the width of its two macros (corridors and column
gaps stay open), and ``flow/rc.tcl`` routes clock nets on Metal4 and Metal5
with their mean resistance and capacitance as the clock wire estimate. The
rest of the flow is unchanged. After global placement the channels held
only the few cells that legalization moved there, and setup read -1.764 ns
before repair (-0.936 ns on the first full pass, same stage), led by the
reset tree's recovery paths, which repair buffers.

Placement and tree
------------------

``make groute`` from synthesis (unchanged netlist) at four threads. Global
placement took 29 minutes. Timing repair ended at -0.616 ns (report -0.743 ns,
TNS -8.99 ns, 104,845 instances), led by the register file's read mux
(``u_regs.cap_addr`` to ``u_regs.rdata_q``) and a lane path through a chain of
40 ``rebuffer`` cells, against -0.057 ns on the first full pass: with the
channels empty the same cells sit about 12% closer together. Stitching made
8 chains of 1,811 or 1,812 flops (14,493 scan flops, two lockup latches).

The tree stage took 52 minutes. clk's 14,400 register sinks arrive at a mean
of 2.562 ns at slow (3.257 ns on the first full pass, clock wires then
estimated as Metal2 and Metal3), with 2,816 tree buffers; each macro clock
leads that mean by 0.597 to 0.805 ns. Setup repair after the tree went from
-1.544 to -0.612 ns; 303 chained ``rebuffer`` cells were removed and the
paths repaired again without buffers; hold repair added 606 buffers. The
stage ended at setup -0.702 ns (TNS -33.6 ns), hold +0.050 ns and 106,783
instances, led by the traversal's walk slots (``u_traverse.g_walk[7].mask_q``
to ``g_walk[3]``'s node and sibling registers) and the register read mux.

Global route
------------

``flow/groute.tcl`` at four threads routed in 15.6 minutes and left 5
congested gcells, each one track over (one each on Metal2, Metal3 and
Metal5, two on Metal4)::

   Metal2          361241        181982           50.38%             0 /  1 /  1
   Metal3          668549        396388           59.29%             1 /  0 /  1
   Metal4          886665        188801           21.29%             0 /  1 /  2
   Metal5         1127268        278684           24.72%             1 /  0 /  1
   Total          3043723       1045855           34.36%             2 /  2 /  5

Three sit at the west edge at y 1,591 to 1,613 um, where the X column's
wires leave the west corridor, one beside T6 at the east edge and one at the
T column's east side. The flow now lets up to ten such gcells pass to the
detailed router, which judges them (``GROUTE_OVERFLOW_MAX``), and repair on
the guides became a stage of its own (``flow/grepair.tcl``) that reads the
guides from the database, so repair can be run again without routing again.
A session that read the database back gave the same slack as the routing
session (-8.351 ns, hold -0.390 ns).

Before repair, with the TAP's mode registers freed from case analysis so
that repair buffers their nets, the worst setup paths start at
``u_tap.scan_mode_q`` (-8.351 ns, unbuffered) and ``rst_n`` (recovery,
-3.910 ns); the worst clk path is the transform unit's product
(``u_xform.row0_q[38]`` to ``p02``, -2.997 ns, with 1.9 ns on the register's
own overloaded output), and hold is -0.390 ns at the X column's write data.
The clk figure is no better than the second probe's -2.598 ns on the first
full pass: the empty channels took the detours out of the forward-kinematics
and BIST nets, but the transform unit's products remain.

Repair on the guides
--------------------

Repair with an incremental reroute on the guides read back from the
database stopped twice in setup repair, at the same gcell (51, 211), with
``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed ...
usage=65535``: an edge usage wrapped below zero. The second attempt had
taken the tree's non-default rules off its 281 clock nets first, so those
rules are not the cause. In both, repair_design had run and setup repair
started from -1.401 ns (TNS -451 ns, 627 endpoints on the worst fifth), led
by the traversal's walk slots, once the TAP's mode registers were held by
case analysis again.

``flow/grepair.tcl`` therefore repairs design rules and hold on the guides
without an incremental reroute, routes every net again, and repairs
antennas. Setup repair is left out of it: each round took over half an
hour at this size, and setup misses are judged on the extracted layout.

The first stage of that kind ended without its database: after antenna
repair the session refused the estimate from global routing (EST-0005), so
the stage now writes its database before its reports and reports on
placement estimates when that happens. Its second run added 282 buffers and
resized 15 cells for 189 slew and 91 capacitance misses, found 222 hold
endpoints (worst -0.390 ns) and added only 3 hold buffers (RSZ-0064, worst
-0.172 ns left at forward-kinematics scan inputs), and routed again with 6
congested gcells. The detailed router then refused the database at once
(``[ERROR DRT-0352] Input route guides are congested``): global routing had
flagged all 25,907 guides of the 1,316 nets through those gcells.
``flow/route.tcl`` now writes those guides again unflagged and reports their
count, so that the router's own violations judge the spots.

The floorplan check on that database failed its notch keep-out: 417 route
guides lay in the notch, since the global router's grid is the die's
bounding box. The repair stage now puts routing obstructions over the notch
on every routing layer before it routes again, and ``flow/final.tcl`` takes
them out of the final database, DEF and GDS.

The repair stage of commit f83dcae put the obstructions in after its first
estimate from the guides, which had already built the router's grid, so its
second route was the same as before (6 congested gcells, the same usage on
every layer) and the floorplan check on its database still failed the notch
keep-out. The stage now creates them before that estimate; that version has
not run yet. The detailed route below therefore runs on a database with
wires in the notch, and its layout fails the requirement that nothing of
ours enters the notch.

Detailed route and first sign-off
---------------------------------

``flow/route.tcl`` at twelve threads on the repair stage's database of
commit f83dcae: fill, the 25,907 flagged guides written again unflagged,
pin access in 4.3 minutes, then::

   pass   violations   minutes
   0      30,299       about 12
   1       4,854       9.8
   2       3,673       8.8
   3          33       4.0
   4           0       0.0

Detailed routing ended with no violation in 34.3 minutes (7.3 GB).
``check_antennas`` then found 32 nets and 37 pins over the rule. The final
stage first stopped on obstructions that the tools reserve (ODB-1111) and
now leaves those; the GDS stage first stopped on eight empty edge and corner
cells inside the SRAM layouts and now checks only the cells that the DEF
places. The GDS has 344 cells.

The floorplan check on the final database stopped with a Tcl error where it
reads a wire's bounding box (``dbWire getBBox`` returns a type that Tcl
cannot use), so the notch keep-out of the routed wires is not judged; the
guides in the notch stand.

``signoff run signoff/tayra_cdu.toml -j 10`` on that database was stopped
before its end. Of the checks that had ended::

   PASS  lock, design, bench (17 of 17), placement, size, structure,
         grid, macros, coverage, mutants
   FAIL  antenna      32 nets, worst ratio 540 against 200 on Metal3
   FAIL  crossings    14 of 18: chains 6 and 7 end on pclk flops
                      (u_apb.settle[1], u_apb.addr_q) into scan_out[6] and
                      scan_out[7], which are timed against clk
   ERROR parasitics, slack, clocks, electrical, sdc, constrained,
         exceptions, corners: the extracted SPEF stops at line 61,278
         (STA-1670) on a net that flow/cts.tcl named
         clk_macro_u_tree_store_g_bank\_7\__u_sram_u_macro

The backslash comes from the database's escaped bus index; flow/cts.tcl now
drops it. drc, lvs, gatesim, power, ir, equiv and rtl had not ended. Each
miss stands in signoff/pending.
