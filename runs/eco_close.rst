Closing repair round on the routed layout
=========================================

The first repair round on the routed layout (runs/eco_routed.rst, stage
``5_2_eco``) left signoff's setup at slow at -3.882 ns, capture-mode
recovery at -1.362 ns, 50 pins over slew and 9 over capacitance, port skew
of 0.647 ns in capture (limit 0.5) and three register clock pins over the
slew bar at typical. This pass reads the paths and nets behind those
figures and adds two stages: ``5_3_extract`` (``flow/extract_eco.tcl``)
extracts the first round's database, and ``5_4_eco``
(``flow/eco_close.tcl``, procedures in ``flow/eco_lib.tcl``) edits it on
those parasitics and routes again only the nets whose pins changed.
``flow/final.tcl`` now reads ``5_4_eco.odb``. Flow of commit cf7661e, RTL of
a33bfe5.

What the first round's database showed
--------------------------------------

Read in signoff's reports of that database (``signoff run --only
slack,electrical`` and ``--only clocks``) and in project probes on the
database with the extraction of ``5_3_extract``, which equals signoff's
slow SPEF but for its date line:

- The worst setup path, u_fk.row[0] to u_fk.mul_a[0] (-3.882 ns), ran
  through ``_166882_`` (a22oi_1) driving 497 fF at 4.94 ns. Its two pins
  lie 250 um apart, but the net's guides span x 14 to 1,044 um: the route
  goes round the macro rows, as net48529 did before
  (runs/grepair_incremental.rst).
- The next misses (-3.199 ns) were the tree banks' A_DIN[38], driven by
  ``wire63145``, a one-drive buffer that the first round's design repair
  placed, with 590 fF over 640 um of four banks in a column.
- Other nets over a limit were of the same two kinds: buffers the first
  round made or moved, too weak for the routed wire (``place46952``, a
  two-drive buffer 830 um from its load with guides out to x 2,002 um), and
  macro outputs over their 64 fF limit.
- Capture recovery: the first round's hold repair put a 0.772 ns delay
  cell (``hold63188``) between rst_n and its input buffer, which feeds
  both the core reset synchronizer and the scan reset bypass mux. Behind
  the mux the reset tree ran eleven levels, eight of them one- and
  two-drive buffers at 0.26 to 0.56 ns each. At fast, the synchronizer's
  removal check passed by 0.194 ns with the delay cell and would miss by
  about 0.09 ns without it.
- Port skew in capture: the 32 latest registers (u_xform_store.u_x0) sit
  behind ``clkbuf_leaf_519_clk_regs``, whose input lies 0.70 ns of wire
  after ``clkbuf_8_84__f_clk_regs`` (607 fF on five loads).
- Clock slew: u_fk.g_row[2].g_reg[2].data[3]/CLK at 0.269 ns at slow on a
  299 fF leaf net (219 ps at typical, limit 150).
- scan_in[7] to u_apb.addr_q[0]/SCD (-0.224 ns) and scan_in[6] to
  u_apb.settle[1]/SCD: the clk-to-pclk crossing bound of 7.5 ns applies,
  and the input delay is taken against clk's mean arrival plus half a core
  period, so about 0.43 ns remain for some 2 mm of wire and the setup time.

The stage
---------

``flow/eco_close.tcl`` reads ``5_2_eco.odb`` and the two SPEFs, takes the
fill out, opens the incremental global router, and then:

1. takes out any delay cell that a reset port drives, puts one delay cell
   (``reset_sync_delay_1``, dlygate4sd3_1) between rst_n's input buffer and
   the synchronizer's two registers only, and keeps the nets ahead of the
   split from hold repair (do-not-touch);
2. makes every buffer of the bypass's reset tree below eight-drive with
   under 0.15 ns of setup slack an eight-drive one: 241 of 2,421;
3. for each net over a slew or capacitance limit (21): a four-drive buffer
   outside the macro edge beside each macro input over its limit (35), a
   four-drive buffer beside each macro output over its limit (3), and a
   sixteen-drive driver: weaker buffers and inverters resized (15), other
   drivers given a sixteen-drive buffer beside them (3);
4. on every path still failing: a gate over 0.35 ns driving over 25 fF gets
   a buffer beside it, a weaker buffer is resized (120 in all), and a stage
   whose load lies over 500 um away with over 0.3 ns of slew or 0.1 ns of
   wire delay gets sixteen-drive repeaters on the straight line, one each
   whole 1,000 um (10 stages, 12 repeaters); port stages are left out;
5. a sixteen-drive buffer halfway between driver and load group for each
   group of clock loads reached over 0.25 ns after their driver's output
   (7), and one at the centre of each group of register clock pins over
   0.15 ns of slew at slow (1);
6. ``repair_timing -setup`` without buffer removal or gate cloning (134
   cells resized, 220 pin swaps), then ``repair_timing -hold`` with the
   shift-mode crossings (151 buffers);
7. locks every cell that the round neither added nor resized, legalizes
   (716 cells moved, at most 144 um), places them again as before, takes
   the wires off every changed net, closes the incremental global route,
   places the fill and routes with antenna repair after detailed routing
   (``flow/droute.tcl``).

Diodes on changed nets move with the loads they sit beside (within 15 um).
The first run of the stage destroyed them instead, while the incremental
global route was open; antenna repair after detailed routing then stopped
with signal 11 in ``dbInst::getBBox`` (``RepairAntennas::setDiodeLoc``).
A second run stopped at step 5 because the database's escaped instance
names did not match the timer's (``timer pin
u_fk.u_cordic.z\[10\]$_DFFE_PN0P_/CLK not found``). The third run is the
one recorded here.

Runs
----

Third run, ``make eco-close`` (four threads, twelve for detailed routing),
3,810 s. The stage's own slack figures (new nets carry no parasitics,
EST-0027, and a net given a buffer keeps its whole old wire on the driver's
side, so these are no sign-off figures)::

   extracted, TAP mode registers free   setup -3.993 ns, hold -0.113 ns
   after step 6, setup repair           setup -1.048 ns (TNS -1.952 ns)
   after hold repair, 151 buffers       hold +0.050 ns
   nets changed / wires taken off       1,663 / 1,369
   global route after the round         0 congested gcells
   detailed route                       5,602 violations after the first
                                        pass, 0 after the fifth
   antenna nets                         14, then 1, then 0 (two rounds)

After steps 1 and 2 ``report_worst_slack -max`` printed -29.176 ns, while
``report_checks`` of every path group, in a probe session on the same
edits, showed -3.993 ns at worst (u_fk.mul_a[0]); the figure went away with
the resizer's first pass, which reports one buffer removed. The database
afterwards lacks only ``hold63188`` of the first round's cells (fill and
diodes aside). A later probe that replayed steps 1 and 2 on the same
database found the vertex behind it (``sta::worst_slack_vertex``):
``ANTENNA_370/A``, an antenna diode's input on the bypass reset tree, which
has no timing check. Its arrival is 29.176 ns, on a path from the TAP's
scan_mode register (tck, falling edge) through the bypass mux and five
buffers, which ``report_checks`` calls unconstrained, while
``report_worst_slack`` reports its arrival as negative slack. So
the figure is no timing miss; ``flow/eco_close.tcl`` says so beside its
state report.

``make gds`` wrote the final database and the GDS (11 s and 25 s); the
layout picture ``runs/tayra_cdu_routed.png`` was of that database. (The file has since been drawn again from later layouts; it now shows the hold round's, runs/outline_fixed.rst, Hold round.)

Sign-off figures
----------------

``signoff run --only slack,electrical,clocks -j 14`` on that database
(``build/signoff-close``)::

   fail setup/func/slow_1p08V_125C: -0.27 ns (at least 0), scan_in[7] to
        u_apb.addr_q[0]$_DFFE_PN0P_/SCD; 2 of 31368 endpoints miss, by
        0.5376 ns in all  (the same in capture and bist)
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst place46543/X
        608.5 fF (at most 600), u_tree_store.g_bank[2].u_sram.u_macro/
        A_DOUT[47] 70.96 fF (at most 64)  (the same in every mode)
   fail pending/*: nothing fails under the pending row tayra_cdu:clocks

- slack: 81 of 84 items (76 before). Setup at slow -0.270 ns on 2
  endpoints (was -3.882 ns on 138), both scan_in crossings; every other
  setup and recovery path meets, capture recovery among them (was
  -1.362 ns on 10,739 endpoints). Hold passes in every mode; the worst is
  +0.024 ns at fast (was -0.065 ns).
- electrical: 33 of 37 (13 before). Slew and fanout pass everywhere;
  capacitance at slow is over on 3 pins (place46543/X 608.5 fF, limit 600;
  two macro outputs at 71.0 and 67.8 fF, limit 64), none of which was over
  before the round.
- clocks: 44 of 45 items, the miss being only its pending row, now removed.
  Port skew at most 0.406 ns, clock slew at typical at most 90.2 ps, clk
  mean arrival 2.688 ns at slow.

The two repeaters that step 4 put on wire59027's stage of the scan_in[7]
path made it 0.05 ns worse than the first round's -0.224 ns: the budget,
not the buffering, decides it. Chains 6 and 7 begin with their regions'
pclk run (``flow/stitch.tcl``), the APB unit's registers, while the other
six begin on clk registers. A probe on this database (OpenROAD's timer,
signoff's SPEFs, copies of the mode SDCs) took the budgets of scan_in[6]
and scan_in[7] against pclk: setup +14.74 ns in func and +8.49 ns in
shift, hold +0.34 ns. Taking every scan_in port against pclk instead broke
shift-mode hold on the other six chains' first registers by up to 1.89 ns
(u_fk.u_cordic.y[10]). The constraint sits in
``constraints/interfaces.sdc`` and reaches every stage from placement, so
it waits for the next rebuild.

Whole run
---------

``make signoff SIGNOFF_ARGS=--record`` at commit cf7661e, on the same
database (every stamp unchanged), 8,560 s for the signoff part at eight
threads::

   SIGNOFF OPEN tayra_cdu (not signed off): 27 passed; open: slack,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

- Open, both listed in ``signoff/pending`` with the figures above: slack
  81 of 84 and electrical 33 of 37, the same items as in the timing-only
  run.
- Passed: lock, design, bench 17 of 17, size, structure, placement,
  antenna, grid, equiv 6 of 6, crossings 18 of 18, coverage, macros,
  parasitics 3 of 3, corners 18 of 18, power 5 of 5 (170.8 mW at typical
  on the workload run), routing 6 of 6, exceptions, clocks 44 of 44,
  constrained 33 of 33, sdc 40 of 40, lvs 11 of 11 (macros as black
  boxes), gatesim 24 of 24 (BIST on all 15 macros on the final netlist),
  rtl 6 of 6, ir (VDD 1.538%, VSS 1.402%, limit 1.6%), mutants 2 of 2,
  drc 3 of 3 (8,518 s; macros as black boxes, density not checked by
  signoff), goals.
- record: 17 figures written to ``runs/signoff.csv``, the first record, so
  nothing was compared.
- The project's parts all passed: handoff, check-final (utilization over
  the L 59.8%, cells 1,943,560 um2, macros 1,410,052 um2), check-final-bad,
  check-chains and its bad case, scan-shift (8 chains on the final
  netlist) and its bad case, clock-report (clk skew 0.845 ns at slow, mean
  2.851 ns), xprop and formal.

Not done
--------

- The three capacitance pins need one more round of the same rules; the
  whole signoff run started on this database instead.
- ``constraints/interfaces.sdc`` and ``constraints/clocks.sdc`` are not in
  any stage's inputs in the Makefile (only the four mode SDCs are), so a
  change there reruns no stage. They join the inputs at the next rebuild.
- The -29.176 ns figure above.
