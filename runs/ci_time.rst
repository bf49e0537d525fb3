CI time
=======

``make ci`` took about 36 minutes in a fresh clone, against the 20-minute
aim. It runs three independent parts: the function checks through signoff,
the proofs (formal, four-state reset simulation, unit benches) and the flow
through placement with the checks of the placed design. We timed each part
on its own at commit 4ab4640 (the 3,512 x 2,197 um outline), with at most
three cores of our own, while two flow runs of the same outline were placing
on the same machine.

Where the time went
-------------------

======================================  =========================================  ==============
Part                                    Run                                        Time
======================================  =========================================  ==============
Synthesis                               ``make synth``                             235 s
Floorplan, scan insertion, grid         the flow's stage logs of the same outline  32 s
Placement, flow (``3_1_place``)         ``flow/place.tcl`` at 4 threads            1,513 s
Floorplan check of the placed design    ``scripts/check_floorplan.tcl``            10 to 12 s
``signoff run --early``                 on a placed database, ``-j 3``             405 s
Function checks (``make ci-function``)  ``-j 3`` instead of CI's ``-j 6``          1,036 s
Formal, one task after another          ``make formal``, commit 4a70585            697, 15, 583 s
Four-state reset simulation             ``make xprop``                             2 s
Unit benches                            ``make unit``                              273 s
======================================  =========================================  ==============

The flow part decided the time, and placement was most of it. To see where
placement spends its time we ran ``flow/place.tcl`` without the routability
passes at 3 threads, with a time stamp on every line of its log (1,175 s in
all, against 1,513 s for the flow's own run at 4 threads, and 1,660 s in
the fresh clone on the earlier outline)::

     64 [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    582 [INFO RSZ-0038] Inserted 13707 buffers in 2128 nets.
    663     final |     +3.9% |   13707 |    27336 |         0
    705 [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
    883     final |     -2.5% |   27814 |    19453 |         0
    913 TIME global_placement        897.3 s
    978 TIME repair_design            50.2 s
   1047 TIME check_power_grid         57.8 s
   1135 TIME check_power_grid         87.8 s

The first timing-driven pass spends 518 s in design repair, which buffers
the 1,722 nets over the fanout limit (13,707 buffers), and another 81 s
keeping its changes. The Nesterov iterations themselves take about 0.25 s
each, and the flow's run needs 1,436 of them against 444 here, since its
routability passes go back to a snapshot each time. A second run left out
the timing-driven passes as well (845 s in all). Global placement then took
68 s, but the design repair after it took 582 s for the same fanout (1,722
nets, 14,093 buffers in 2,607 nets). So that repair costs about ten minutes
whichever way the cells are placed.

Two more things cost time. Under ``make -j3`` the three formal tasks ran one
after another (21.6 minutes), and synthesis, the start of the longest part,
waited behind the four-state simulation and the unit benches (275 s) for a
free job. And at this commit ``make ci-function`` ends in SIGNOFF FAIL:
bench, coverage and mutants pass, but the die-area goal added to the limits
needs a layout::

   ERROR goals        1 of 2 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2; ...

Changes
-------

- CI places the design with ``flow/place_ci.tcl``: ``flow/place.tcl`` with
  plain global placement, without the timing-driven and routability passes,
  into ``build/tayra_cdu/ci``. Every other command of ``place.tcl`` runs, its
  checks among them (constraints, unconstrained endpoints, legality, supply
  pins, power grid). Its database is not the flow's.
- ``make ci`` gives make eight jobs and names the flow first, so synthesis
  starts at once and the three formal tasks run side by side.
- The goals move from ``make ci-function`` to ``make goals-ci``, which runs
  signoff's bench, placement and goals on CI's placed database (the
  configuration's new ``layout`` entry names it). ``make ci-function`` keeps
  lock, design, mutants and coverage.

We ran ``make -j3 ci-flow`` with the changes, on three cores (``taskset``),
with synthesis and the floorplan stages already built. CI's placement took
770 s at its 4 threads, and the checks after it ran side by side: the
floorplan check 12 s, ``goals-ci`` about 130 s and the early run 443 s,
1,215 s in all. On more cores the early run's twelve timing sessions run at
once (about 100 s in an earlier early run). The unit benches took 145 s
under ``make -j3 unit``. The floorplan check gives the same verdicts on the
flow's placement and on ours, and the early run and the goals pass on CI's:

==========================  ============  ======================  =====================
Figure                      Flow          No routability passes   Plain (CI)
==========================  ============  ======================  =====================
Placement time              1,513 s (4)   1,175 s (3)             845 s (3), 770 s (4)
Utilization over the L      51.1%         51.3%                   50.5%
Floorplan check             8 of 8        8 of 8                  8 of 8
Early run                   (not run)     (not run)               PARTIAL, 4 of 4 pass
Goals (die area)            (not run)     (not run)               pass, 7.7159 mm2
Setup WNS at placement      -0.930 ns     -0.788 ns               -11.514 ns
==========================  ============  ======================  =====================

The threads are in parentheses. The flow's column is the placement of the
run in the main build folder; the other two are our probes and the run
above, all from the same floorplan database. Plain global placement gave
the same utilization and slack at 3 and at 4 threads.

=======================  ===================================  =========================
Part                     Before                               After (estimate)
=======================  ===================================  =========================
Flow                     275 + 235 + 32 + 1,513 + 120 s       235 + 32 + 770 + 130 s
                         (about 36 minutes)                   (about 20 minutes)
Proofs                   1,295 s, tasks one after another     697 s, tasks side by side
Function checks          about 17 minutes, then FAIL          about 17 minutes
=======================  ===================================  =========================

So ``make ci`` should take about 20 minutes, set by the flow part.

Not run or not checked
----------------------

``make ci`` was not run whole after the change: at eight jobs it uses about
15 cores, and we kept to three. Its time above is added up from the parts,
and the early run is taken at about two minutes, as on more cores before.
``make ci-function`` was timed at ``-j 3`` only, with bench and goals still
in it; at that count its mutant runs overlapped 1.7 on average, so ``-j 6``
may not halve it. Its new option list (lock, design, mutants, coverage) was
not run on its own. The placement probes ran at 3 threads; the flow and
CI's placement set 4 (``flow/setup.tcl``).

CI's placement is not the flow's, so a fault that only the timing-driven or
routability passes show (a crash, a placement that does not converge) is
found by the flow's own runs, not by CI. Its timing figures mean nothing.

The rest of the time is in design repair of the high-fanout nets, which
neither the CI placement nor more threads remove. Buffer trees built before
placement for the largest nets (``scan_en`` has 15,662 loads) would cut it
in every flow run and in CI; we did not measure how much of the 518 to 582 s
those nets take.
