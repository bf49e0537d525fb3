Rebuild with corner-scaled estimates
====================================

The closing repair round (runs/eco_close.rst) left signoff's setup open on
the two scan_in paths whose budgets were taken against the wrong clock, and
four flow changes waited for a rebuild from the floorplan, since each one
reaches every stage. This rebuild makes all of them at once and starts from
synthesis's unchanged netlist (RTL of a33bfe5).

Changes
-------

- **scan_in budgets.** Stitching puts each chain's pclk run first, and only
  chains 6 and 7 hold pclk registers (the APB unit's). Their scan inputs are
  now counted from pclk, the others from clk as before
  (``constraints/interfaces.sdc``). The stitching stage stops if any other
  set of chains starts with pclk flops. A probe on the closing round's
  database with this change read setup +14.7 ns in func and +8.5 ns in
  shift on those two paths, and hold +0.34 ns.
- **Constraint files as stage inputs.** ``constraints/clocks.sdc`` and
  ``constraints/interfaces.sdc`` were read by every stage but were no
  stage's input in the Makefile, so a change there reran nothing. They are
  now among the inputs of every stage that reads the SDC.
- **Estimates at signoff's scale.** signoff's SPEFs carry 1.12 times the
  extracted wire capacitance at slow and 0.88 times at fast.
  ``flow/rc.tcl`` now sets the layer and wire RC per corner with that scale,
  and takes the kit's cut resistances (20 ohm for Via1 to Via4), which the
  extraction uses, in place of the correlation set's tenth of them. On one
  placed net the estimate went from 7.88 fF at both corners to 8.82 fF at
  slow and 6.93 fF at fast.
- **Macro clock taps.** The tap search of ``flow/cts.tcl`` now leaves out
  the register tree behind ``clkbuf_regs_0_clk`` and its trunk, so the
  macros hang on the clock-gate tree ahead of any gate. The tool's ignored
  ``-balance_levels`` (CTS-0132) is gone.
- **Rows beside the macros.** The second attempt below cut the rows 4 um
  clear of every macro in the floorplan, which the global-route stage used
  to do after the tree (DRC NW.b1, runs/grepair_incremental.rst). The third
  attempt went back to the earlier order.
- **One extraction script.** ``flow/extract.tcl`` serves both extraction
  stages, and the cut resistances and the scale live in ``flow/spef.tcl``.
- **Shared flow settings.** The repair cells kept out of use, the freeing
  of scan_en and the TAP mode registers' case analysis moved into
  ``flow/setup.tcl``. Placement, the repair after placement and stitching
  now also leave scan_en's setup untimed, as the later stages did.

First attempt: 2.6 um row halo
------------------------------

The first attempt cut the rows 2.6 um clear of the macros in the
floorplan, which meets NW.b1 (2.4 um in x and 2.5 um in y would do), and
had every other change but the shared settings, so placement, the repair
after placement and stitching still timed scan_en's setup. It ran to
global routing (``make grepair``, four threads), which stopped at
its limit of ten congested gcells::

   [INFO GRT-0096] Final congestion report:
   Metal2          361238        184562           51.09%             0 /  1 /  4
   Metal4          886660        192695           21.73%             0 /  2 / 25
   Metal5         1127268        290281           25.75%             2 /  0 /  5
   global route: 11 congested gcells

Ten of the eleven gcells lie in one row, y 1,569.6 to 1,576.8 um, from x
907 to 1,022 um: the first gcell row below the pin edges of X2 and T2
(y 1,576.3 um) at the mouth of the corridor between the two macro columns.
The flow with the 4 um cut left 2 gcells elsewhere. With 2.6 um the placer
put cells right under the pin edges, where every macro pin's access wires
also run. The second attempt keeps rows 4 um clear from the floorplan on.

The first attempt's other figures, against the flow of commit cf7661e on
the same netlist (stage reports, slow corner, estimated parasitics):

============================  ================  =================
Figure                        cf7661e           first attempt
============================  ================  =================
Placement, setup              -1.764 ns         -2.602 ns
Repair after placement        -0.743 ns         -1.460 ns
Instances after the tree      106,762           109,848
After the tree, setup / hold  -0.763 / +0.050   -1.450 / +0.046
Macro clock lead              0.467 to 0.805    0.520 to 0.875 ns
clk skew after the tree       0.559 ns          0.502 ns
Global route                  2 gcells          11 gcells
============================  ================  =================

Setup reads worse on every stage because the estimates now carry
signoff's 12% more wire capacitance at slow and the kit's cut resistance;
the same database read the same way would read worse too. The skew row
compares both trees under the new estimates (``scripts/clock_report.tcl``
on each ``4_1_cts.odb``). The taps moved to the clock-gate tree took the
ungated registers' mean from 2.874 to 2.695 ns, but made the gated ones
later (2.653 to 2.821 ns), so skew fell by 0.057 ns only, against 0.18 ns
in the in-memory probe of runs/grepair_incremental.rst.

The clock report itself stopped on the first try (``STA-0107 fast is not
the name of a scene``): it loads one corner a session, and ``flow/rc.tcl``
set both. ``flow/rc.tcl`` now sets the corners that the session defines.

Second attempt
--------------

With rows 4 um clear from the floorplan (1,077 rows, as the old
global-route cut left them) the same netlist ran again (``make grepair``,
four threads, flow of commit 9f1c69a). Global routing after the tree now
leaves no congested gcell::

   Metal2          361354        195710           54.16%             0 /  0 /  0
   Metal3          668601        398502           59.60%             0 /  0 /  0
   Metal4          886900        181817           20.50%             0 /  0 /  0
   Metal5         1127473        266123           23.60%             0 /  0 /  0
   global route: 0 congested gcells

Setup before global routing came out worse than in the first attempt
(stage reports, slow corner, estimated parasitics):

============================  ================  =================
Figure                        first attempt     second attempt
============================  ================  =================
Placement, setup              -2.602 ns         -4.857 ns
Repair after placement        -1.460 ns         -4.540 ns
After the tree, setup / hold  -1.450 / +0.046   -3.133 / +0.050
Instances after the tree      109,848           108,697
Macro clock lead              0.520 to 0.875    0.492 to 0.824 ns
clk skew after the tree       0.502 ns          0.620 ns
Global route                  11 gcells         0 gcells
============================  ================  =================

The worst path after the tree runs inside the transform unit
(``u_xform.tree_word_q[37]`` to ``u_xform.p02[22]``, 40 cells), where an
xnor2_1 takes 1.094 ns into a long net that design repair buffered. After
placement, setup repair strung 38 ``rebuffer`` cells, nearly all
one-drive, along that path and stopped at -2.740 ns; the tree stage takes such
chains out (587 cells) and repairs again without buffering. The latest
clk registers are again the ``u_fk.g_row[2].g_reg[2]`` gated branch
(3.155 ns), which the repair rounds on the routed layout handle by rule.

The repair stage on the guides (2,905 s) then read::

   on the guides, TAP mode registers free   setup -5.976 ns, hold -0.928 ns
   design repair                            282 buffers in 260 nets
   setup repair                             -3.210 ns (TNS -4,118.5 ns with
                                            the bypass's recovery paths)
   hold repair, 7 buffers                   -0.181 ns at u_regs.u_sync.meta[0]
                                            (RSZ-0064)
   end of stage                             setup -3.208 ns, hold -0.165 ns,
                                            0 congested gcells, 306 diodes

The flow of commit cf7661e stood at -0.686 ns and -0.243 ns at the same
point, so detailed routing was not started on this database. The
u_xform path above is still the worst. Its five far gates (``_257841_`` to
``_257851_``) sit at x 1,824 to 1,992 um and y 1,950 to 2,022 um, in the
pocket between the T column and the notch, and reach the rest of the path
at x 750 to 1,000 um through two long wires each way. The pocket held
about 2,500 cells in both this and the cf7661e placement, so its use is not
new; which logic lands there is. One suspect is the site area that the 4 um
cut takes from the west arm's channels before placement, where the earlier
flow placed with a 2 um cut and cut again to 4 um only after the tree.

Third attempt: rows cut after the tree
--------------------------------------

The third attempt runs the flow of the second with the earlier order: the
floorplan cuts rows 2 um clear of the macros, and the global-route stage
cuts them again 4 um clear after the tree (``make grepair`` in a copy of
the checkout, four threads). Up to stitching it read:

============================  =================  =================
Figure                        second attempt     third attempt
============================  =================  =================
Placement, setup (TNS)        -4.857 (-330.0)    -3.498 (-336.4)
Repair after placement (TNS)  -4.540 (-147.0)    -1.229 (-14.8)
Stitching                     chains 6 and 7     chains 6 and 7
                              start with pclk    start with pclk
After the tree, setup (TNS)   -3.133 (-66.8)     -1.206 (-14.1)
After the tree, hold          +0.050             +0.049
Global route                  0 gcells           3 gcells
============================  =================  =================

The worst path after placement repair is now inside the lane
(``g_lane[0].u_lane.s4_part1[31]``), and the flow of commit cf7661e read
-0.743 ns (TNS -8.99 ns) at the same point with the old estimates. So the
flow goes back to cutting the rows after the tree, with the reason in
``flow/groute.tcl``. The third attempt's repair on the guides was running when
this was written (its global-route stage ran with the same cut and a
comment line fewer than ``flow/groute.tcl`` now has); that repair and
detailed routing are next.

Fresh clone
-----------

A clone made at commit 9ce8045 with an empty build folder
(``/var/cache/tayra/fresh``, its build folder a link beside it) had run
``make signoff`` through detailed routing and the first extraction in
earlier sessions, with stamps and databases byte for byte those of the
working build. Brought to c5c0fa6 with ``git pull``, the same clone ran
``make signoff`` to its end, from the stages that the pull left unchanged
on: ``5_2_eco`` (3,940 s), ``5_3_extract`` (71 s), ``5_4_eco`` (3,184 s),
``6_final`` and ``6_gds``, then the signoff run (7,215 s at eight jobs, drc
7,185 s of it) beside the project's parts::

   PASS  signoff-run  7215 s
   PASS  handoff, check-final, check-final-bad, check-chains,
         check-chains-bad, scan-shift, scan-shift-bad, clock-report,
         xprop, formal
   SIGNOFF OPEN tayra_cdu (not signed off): 27 passed; open: slack,
         electrical; not applicable: lock, frozen, rebuilt, levels, faults

``5_2_eco.odb`` is byte for byte the working build's. ``5_4_eco.odb`` is
not: its log equals the working build's up to the detailed router's track
assignment (72,740 vertical and 71,282 horizontal wires against 72,730 and
71,304), and the first pass then left 5,579 violations against 5,602. Its
inputs differ only in the SPEFs' date line, and the cause of the
difference was not found. The signoff figures match the working
build's within signoff's record check (19 of 19 items): setup -0.270 ns
on the same two scan_in paths, hold +0.024 ns, power 170.79 mW, cell area
1.9436 mm2, wire length 7.586 m, IR drop 1.54% (VDD) and 1.40% (VSS),
clk skew 0.845 ns by the project's clock report, utilization 59.8%. Two
pins are over their capacitance limit instead of three: place46543/X at
608.5 fF and u_xform_store.u_x1's A_DOUT[9] at 67.75 fF, while the tree
bank's A_DOUT[47] now stays within 64 fF.
