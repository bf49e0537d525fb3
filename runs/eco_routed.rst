Repair on the routed layout
===========================

The database of runs/grepair_incremental.rst routed clean and passed drc,
lvs, gatesim and 21 other checks, but signoff's timing on its extracted
layout missed setup by 2.134 ns at slow, recovery in capture mode by
1.343 ns, held 100 pins over slew and 62 over capacitance, five clock roots
over the fanout limit, five register clock pins over the slew bar at
typical, 32 capture-mode port registers over the port skew bar, and six
scan ports without a buffer. No repair had run after the last reroute. This
pass adds two stages after detailed routing, ``5_1_extract`` and
``5_2_eco``, and starts from the routed database of that record
(``5_route.odb``, flow of commit 1c3c45e, RTL of a33bfe5).

Finding: sign-off's corner scaling
----------------------------------

signoff's three SPEFs of that database (``build/signoff/parasitics``) are
one extraction with three capacitance units: ``*C_UNIT 1.12 PF`` at slow,
``1 PF`` at typical and ``0.88 PF`` at fast, resistance unscaled
(``signoff help timing``: slow with maximum RC, fast with minimum RC). The
flow's estimates (``flow/rc.tcl``) carry no such scale, so every stage
from placement on saw 12% less wire capacitance at slow than sign-off, and
12% more at fast. Our extraction of ``5_route.odb`` with the kit's cut
resistances and the same rules file gives a SPEF identical to signoff's
typical one but for its date line; with the C_UNIT changed it equals the
slow and fast ones. Without the scale, the same session read -1.456 ns at
slow where signoff reads -2.134 ns.

``flow/extract.tcl`` now writes ``5_1_extract_slow.spef`` and
``5_1_extract_fast.spef`` with that scale; it writes no database, since
extraction drops the router's patches (``signoff help layout``).
``scripts/clock_report.tcl`` takes the same scale and cut resistances
(``flow/spef.tcl``). ``flow/rc.tcl`` is unchanged: it feeds every stage,
so scaling its estimates waits for the next rebuild from the floorplan.

The repair stage
----------------

``flow/eco.tcl`` reads ``5_route.odb`` and both SPEFs, takes the fill out,
opens the incremental global router, and then, in order:

1. ``repair_design`` (slew, capacitance and fanout margins of 10%);
2. takes out the delay cell that hold repair had put between rst_n and its
   input buffer (``hold62937``, 0.77 ns at slow): the core reset
   synchronizer and the scan reset bypass share that buffer, so in capture
   mode the delay stood in every recovery path;
3. buffers by hand every net still over a slew or capacitance limit, beside
   the macro pins it reaches or beside its driver, because the resizer
   cannot rebuild a net's buffering on extracted parasitics (RSZ-0075,
   ``makeBufferedNet failed``, 881 times in the first run);
4. ``repair_timing -setup`` with the TAP mode registers free, so that the
   reset bypass is timed;
5. a buffer beside each gate that still takes over 0.35 ns driving over
   25 fF on a failing path (the worst clk path, walk 7 to walk 2 of the
   traversal, had three such stages of 0.56 to 1.03 ns);
6. splits each of the five clock roots with sixteen loads into two buffers
   of eight on the same input net;
7. moves the one clock buffer whose leaves all lie over 0.5 ns after the
   clk mean (``clkbuf_8_84__f_clk_regs``, the transform store's west
   registers) up one tree level;
8. puts a buffer beside each register clock pin over 0.15 ns of slew at
   slow (four nets; the five pins signoff named at typical are the only
   ones over 0.2 ns at slow);
9. buffers the scan ports that meet logic directly (the six that signoff
   named);
10. ``repair_timing -hold`` with the shift-mode crossings;
11. legalizes, takes the wires off every net whose pins, masters or places
    changed, closes the incremental global route, places the fill, and
    routes, with antenna repair after detailed routing as in
    ``flow/route.tcl``.

Runs of the stage
-----------------

All at four threads, twelve for detailed routing (``make eco``):

- First run: 46 buffers from design repair, setup repair resized 817 cells
  and swapped 107 pins (no buffer: RSZ-0075), 233 hold buffers; 3,482 nets
  changed, 3,178 lost their wires; detailed routing went from 9,770 to 0
  violations and antenna repair from 21 nets to 0 in two rounds. The stage
  then stopped in a Tcl error before writing its database, because its
  script had been edited while it ran.
- Second run, with diodes placed on the guides before detailed routing:
  stopped in the router on DRT-1231 (a pin without an access point) at
  ``u_apb.wdata_q[8]/SCD``.
- Third run: stopped at the supply check, 222 supply pins of the
  hand-placed buffers open, because global_connect skips cells marked
  do-not-touch (ODB-0383).
- Fourth run: DRT-1231 again on eight pins, then nine others after their
  nets lost their wires; the third attempt climbed to 244,578 violations
  and was stopped. Both runs with diodes placed before detailed routing
  met DRT-1231 and the run without them did not, so the step was taken out.
- Fifth run, without those diodes: detailed routing went from 14,815
  violations after the first pass to 0, with no DRT-1231; 56 nets broke the
  antenna rule, and the first antenna round stopped on DRT-0352 (congested
  guides after the diodes' nets were routed again globally). The antenna
  rounds now write such guides again unflagged, as ``flow/route.tcl`` does
  before its first route.
- Sixth run: the same repair and routing figures as the fifth, then the
  antenna rounds (below).

Estimated slack in the stage (new nets carry no parasitics, EST-0027, so
these are no sign-off figures), fifth and sixth runs (identical)::

   extracted, TAP mode registers free   setup -2.230 ns (TNS -7,049.9),
                                        hold -0.139 ns
   after repair_design                  -1.569 ns
   delay cell on rst_n out              -1.368 ns (TNS -420.9,
                                        3,229 endpoints)
   after setup repair                   -0.859 ns (TNS -68.0)
   after hold repair, 232 buffers       setup -0.976 ns, hold +0.050 ns
   nets changed / wires taken off       5,190 / 4,786
   global route after the repair        0 congested gcells

Results
-------

Sixth run, 4,855 s at four threads and twelve for detailed routing:
detailed routing of the 4,786 unwired nets went from 14,815 violations
after the first pass to 0; 56 nets broke the antenna rule, 1 after the
first round and 0 after the second; no DRT-1231 came. ``make gds`` then
wrote the final database and the GDS (12 s and 24 s), and the layout
picture (``runs/tayra_cdu_routed.png``) was of that database. (The file has since been drawn again from later layouts; it now shows the hold round's, runs/outline_fixed.rst, Hold round.)

``signoff run --only slack,clocks,electrical -j 14`` on it (``build/signoff-eco``):

- slack 76 of 84 (71 before the stage). Setup at slow -3.882 ns in func,
  bist and capture on 138 endpoints (was -2.134 ns on 256), worst
  u_fk.row[0] to u_fk.mul_a[0]; that path has not been read yet. Hold at
  fast -0.065 ns on 3 endpoints (was -0.101 ns on 11); the shift-mode miss
  at u_regs.u_sync.meta[0] and the typical misses are gone. Recovery in
  capture -1.362 ns on 10,739 endpoints, unchanged: the stage took the
  delay cell off rst_n, and its own hold repair put one back at the same
  place (``hold63188``, 0.772 ns), ahead of the bypass mux.
- electrical 13 of 37 (0 before): fanout and port buffers pass; slow slew
  50 pins (was 100), worst tree banks 4 and 5 A_DIN[38] at 5.2 ns;
  capacitance 9 pins (was 62), worst wire63145/X 589.9 fF.
- clocks had not ended when this record was written.

The stage helped design rules and hold and made setup worse; the next
round reads the u_fk path, keeps the reset delay behind the bypass (hold
repair must not put it back on the shared input), and covers the nets that
the buffering rules missed.

Reproduction from a clean checkout
----------------------------------

A fresh clone of commit 9ce8045 with an empty build folder ran
``make signoff`` beside this work. Its stage times were synthesis 257 s,
placement 1,660 s, placement repair 1,251 s, stitching 107 s, clock tree
1,729 s, global route 1,010 s and the repair stage before detailed routing
4,895 s. Every stamp through ``4_3_grepair`` equals the working build's, its
``4_3_grepair.odb`` has the same SHA-256, and all of its reports through
that stage are byte for byte the same. It was paused while the repair
stage routed and stopped in its own detailed route, so it did not reach
GDS or the signoff run.

Not done
--------

- No whole signoff run has judged the repaired layout; drc, lvs, gatesim,
  ir and the record were not run on it.
- The flow's estimates before routing still lack the corner scale.
- The comment in ``flow/eco.tcl`` on the diodes says "the two runs that had
  this step": three runs had it, and the two that reached detailed routing
  met DRT-1231.

