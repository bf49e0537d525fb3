Tayra-CDU design review
=======================

The plan was read against the requirements before any design work, by working
concrete cases through it and recomputing its budgets. Each finding below has
its failing case, its severity, the fix that is now in the specification or the
reason for none, and the test or run that covers it. DR-13 to DR-16 came from a
second reading of the plan and the requirements, once the first findings were
fixed, DR-17 from the first global route of the full netlist, DR-18 from
the routed guides of the first full pass, DR-19 to DR-21 from the
hand-off views and the localization test of the signed-off layout, and
DR-22 and DR-23 from the run records of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A single FIFO of child ranges with credit-based issue fills with 16
       ranges after the roots fail, nothing is in flight, and the head range
       waits for a free entry that no verdict will ever free. The step runs to
       its budget and reports a false stop.
     - high
     - Eight depth-first walks with their own stacks of at most eight levels,
       sharing only the issue port, which the sphere queue's credits gate. A
       deeper tree is a configuration fault.
     - Deadlock freedom proved in formal/ at the built sizes (8 walks,
       8 levels, queue depth 8) and at 3 walks, 3 levels and queue depth 2;
       bench geometry run (eight-level trees, all eight walk slots busy,
       depth fault) and workload run.
   * - DR-2
     - Frames stream back to back, so bank B is half written at every step
       boundary and every step takes bank A again with stale clear.
     - high
     - Mailbox hand-over: a complete frame is never overwritten before a step
       takes it. Stale means the same frame as the step before. No frame since
       reset gives stop and fault.
     - Bench frames run: frames faster and slower than steps, a step with no
       frame since reset.
   * - DR-3
     - Software raises stop to 200 mm and slow to 300 mm, stop first. Between
       the two writes a parent clears on the old slow margin and a leaf inside
       the new stop margin is never tested.
     - high
     - Margins, budget and body enables are copied at step start. A write that
       makes stop larger than slow ends with PSLVERR and changes nothing.
     - Bench margins run (writes mid-step, refused write); apb run for every
       PSLVERR case.
   * - DR-4
     - A reset after capsule 19 of 40 makes the rest a valid 21-capsule frame;
       a 17-pose step becomes two results.
     - high
     - First and last flags; the ingress drops words until a first flag after a
       reset or framing error; a step or frame without its last flag by pose 16
       or capsule 128 is discarded with the fault bit.
     - Bench flow run (17 poses, 129 capsules, missing first flag) and resets
       run (each reset alone in mid-step and mid-frame at 150 ns).
   * - DR-5
     - Result N waits with res_ready low while a light step N+1 finishes, so
       its stop cannot be registered within five cycles.
     - medium
     - Traversal of step N+1 starts only after result N is taken, so the
       result register is free whenever a step ends.
     - Assertion in cdu_reduce, proved by k-induction in formal/ with
       res_ready unconstrained; bench flow run with res_ready held low across
       a step end.
   * - DR-6
     - A centre 239.71 mm from the capsule axis rounds to 240.4 mm, and stop
       is missed against a 240 mm threshold.
     - medium
     - The worst-case arithmetic error is derived, rounded up to whole
       millimetres, added to both thresholds and subtracted from the clearance.
     - Model self-test against exact geometry (fails with the allowance set
       to 0); bench geometry run on rounding boundaries.
   * - DR-7
     - With the squared length in the capsule record only 9 bits remain for the
       reciprocal, and a 2 m capsule's closest point is up to 62 mm off.
     - medium
     - The record holds a floating reciprocal with a 24-bit mantissa, and the
       lane forms the closest point from the clamped parameter.
     - Model self-test over long, short and degenerate capsules; bench
       geometry run.
   * - DR-8
     - Four capsule banks side by side need 2,811 um on a 2,800 um edge and
       wall off the south pins.
     - high
     - Capsule banks as a 2 x 2 block with one pin channel, the west part of
       the south edge free of macros, and a 2.8 x 1.75 mm first estimate.
     - Placement runs in runs/ and the floorplan check (pin sides, keep-out,
       utilization over the L, macro orientation).
   * - DR-9
     - A limit of 133,000 cycles passes a build that idles half the time, and
       32,768 fails every correct build.
     - medium
     - The goal is 65,536 / LANES + 3,000 cycles, tightened to the chosen lane
       count at RTL freeze.
     - The workload run's peak_step_cycles figure against the locked goal.
   * - DR-10
     - March C- on all 15 macros at once draws six to seven times the peak
       step's macro power.
     - medium
     - BIST runs in groups whose macro power stays at or below the peak
       step's, sized from the kit's Liberty energies; the power window is the
       peak step's traversal.
     - Bench tap run (BIST on all 15 macros, 38,439 cycles for 15 passes).
       signoff's power check takes its window on the peak step (170.8 mW in
       the run at commit cf7661e). The power of a BIST run itself has not been
       measured.
   * - DR-11
     - Macro input hold of 0.85 to 1.05 ns at slow needs delay cells on up to
       2,300 macro inputs with a balanced tree.
     - medium
     - The macros' clock pins are fed about 0.7 ns ahead of the register
       sinks.
     - Clock tree stage: each macro's clock is tapped from the clock-gate
       tree ahead of the register mean. On the fixed outline's routed layout
       the leads are 0.309 to 0.956 ns at slow, within the specification's
       0.3 to 1.0 ns (runs/outline_fixed.rst). Routed hold passed in every
       mode in the signoff run on the first outline (+0.024 ns at fast,
       commit cf7661e); on the fixed outline func hold reads -0.118 ns before
       the repair rounds on the routed layout.
   * - DR-12
     - The cell ceiling of 66,000 lets a netlist of up to 99,000 cells pass.
     - low
     - None: the ceiling is twice the estimate because synthesis settings move
       the count by half. The lane count is chosen from the placed count.
     - Cell counts at first synthesis and placement in runs/. The measured
       size, about 2.6 times the estimate, replaced it in the specification
       (Size, with ``make synth-units``), and the ceiling is now 200,000.
   * - DR-13
     - A step takes frame 1 from bank 0, frame 2 completes in bank 1, and the
       planner pauses for 500 ms. Sensor fusion cannot deliver anything newer
       although bank 0 is free, and the next step takes frame 2 with stale
       clear on 500 ms old data.
     - high
     - Between steps a new frame is written into the bank that holds the
       older frame. A frame older than the frame age limit at step start marks
       the result stale.
     - Bench frames run: a frame left unused during a pause, then overtaken,
       and a frame that ages past the limit.
   * - DR-14
     - A discarded step reported at once can fill the result register ahead of
       a stop; reported in the next result, it gives step N's result step
       N+1's fault and loses a result.
     - high
     - A discarded step is queued in order as an empty step that returns its
       own stop-and-fault result once the previous result is taken. A
       discarded frame sets the fault bit of the next step to start.
     - Bench flow run, checking result order and parity.
   * - DR-15
     - With one walk per body, a step in which one body visits 121 spheres per
       pose needs about 49,900 cycles against 35,768.
     - high
     - Any free walk slot takes any pending (pose, body), so several poses of
       one body are walked together.
     - The workload run includes the uneven case (uneven_step_cycles 65,998
       at LANES = 1).
   * - DR-16
     - Scan shift and at-speed capture can enable all 15 macros every cycle,
       far above the grid's signed-off current.
     - medium
     - The SRAM wrappers hold the macro enables inactive in scan test mode, in
       shift and capture. BIST still reaches the macros.
     - Wrapper unit bench (tests/unit/test, tb_sram) with scan mode set. The
       top-level scan simulation is not written yet.
   * - DR-17
     - A pin channel between two facing macro rows, closed at one end by the
       core edge and at the other by a 30 to 60 um gap, must carry about 300
       wires to a mouth. No layer below Metal5 crosses a macro and Metal5
       runs east-west, so global routing left an overflow of 13,253, nearly
       all vertical demand over macros.
     - high
     - A corridor of 100 to 150 um on both sides of every macro column, and
       pin channels and column gaps of 140 um (specification, floorplan
       section).
     - Short global route of the placed netlist (overflow 395 at 100 um and 14
       at 140 um after ten iterations, runs/floorplan_corridors.rst) and the
       full global route before detailed routing.
   * - DR-18
     - Global placement filled the pin channels with logic, for example
       forward-kinematics row registers and the clock gates of the X column.
       Their nets to the logic beyond the macro rows detour through the
       corridors: on the routed guides a 450 um net needed about 4.5 mm of
       guides, the clock reached those registers 2.4 ns late, and setup read
       -5.86 ns and hold -1.51 ns before repair.
     - high
     - A soft placement blockage over every pin channel (specification,
       floorplan section), and clock nets on Metal4 and Metal5.
     - Global route after the clock tree with the blockages, against the
       guides of the first full pass (runs/groute_channels.rst).
   * - DR-19
     - The chip grid's taps are interior points on TopMetal2, the kit's top
       metal. The abstract gave each rail only a 4 x 4 um square at each tap
       and obstructed TopMetal2 everywhere else over the L, so no chip wire
       could reach a tap, while the integration notes still named all 29
       straps a rail as supply pins.
     - high
     - The chip feeds each tap on TopMetal2 along its own strap from the
       nearer edge of the L. The abstract gives each tap the strap from that
       edge to the tap as a port and leaves TopMetal2 open over the strap's
       centre line +/- 15 um. Current that a feed delivers between the edge
       and the tap only raises the grid, so the signed-off drop stays a
       bound (integration notes, Power).
     - ``make handoff-abstract-check`` on the abstract of ``make handoff``
       at commit af2902e from the signed-off final database (10 of 10 taps
       pass), and
       ``make handoff-abstract-check-bad``, which fails on VDD's tap 4 with
       its port removed. The feeds' own drop is the chip's and is not
       analysed.
   * - DR-20
     - A chain break stuck at 0 reads 0 in the chain test, since every flop
       holds 0 after the reset. The one capture pattern after a reset leaves
       0 to 5 flops per chain that capture a 1, so a break after flop 900 of
       chain 1 was located only between two of them, to 2.16% of the die
       against the 0.1% that a break stuck at 1 meets.
     - medium
     - 64 capture patterns from an LFSR after the reset capture, the first 49
       with care bits that make every walk read one stack entry back, a
       tester mask of the flops behind macro outputs, and a diagnosis that
       simulates each candidate place with the load that the break gives it
       and compares every chain (interface specification, Scan tests and
       tester results). Stack entries whose mask bit lies past the break on
       the same chain or whose walk's node registers lie before it, and the
       link parameters, stay out of reach (weaknesses).
     - ``make locate-test``: breaks stuck at 0 on five chains held to 0.1%,
       and probes of 15 places (runs/defect_localization.rst).
   * - DR-21
     - The hand-off timing models carry only the late clock-to-output, so a
       chip timed with them takes res_valid at slow as 72 ps later than it
       can arrive. A chip register behind it with less hold slack than that
       passes hold in the chip's timing and fails it in flat timing.
     - medium
     - An early model per corner (``tayra_cdu_<corner>_min.lib``) for
       ``read_liberty -min``, whose clock-to-output tables hold the early
       arrival that sta measures at the table loads.
     - ``make handoff-check``, which holds the early clock-to-output through
       the models to flat timing within 20 ps, and ``make
       handoff-check-early-bad``, which must fail on it with the late model
       read as the early one (runs/handoff_views.rst, Early models).
   * - DR-22
     - Release 1.0's record and release runs both used a build folder copied
       from the working build, so no stage before the hand-off ran in them,
       and three earlier closing rounds on the same inputs had written three
       different databases.
     - medium
     - The release is judged by ``make signoff SIGNOFF_ARGS=--record`` from a
       fresh clone with an empty build folder, and the closing round's
       repeatability at its pinned thread count is measured
       (runs/repeatability.rst).
     - The closing round of release 1.0 run again on its own inputs, at twelve threads and with one routing thread, wrote the working build's database byte for byte; the fresh clone of release 1.1 wrote the same placed and tree-stage databases as the working runs (runs/repeatability.rst, runs/clock_tree.rst). The judging run of release 1.1 had not ended at this commit.
   * - DR-23
     - The tree stage left clk 0.609 ns of skew at slow against the
       specification's 0.5 ns, and the budget was met only by moving 21
       branches on the routed layout, with 40 ps to spare. The hold round
       then repaired hold on nets without extracted wire, so its own figure
       (+0.041 ns) stood 32 ps above signoff's at fast (+0.009 ns).
     - medium
     - The branch balance runs in the tree stage on the placement estimate,
       held to 0.4 ns there, and no clock branch moves after routing
       (specification, Clock tree).
     - ``scripts/clock_report.tcl`` at slow on the fresh clone of release 1.1: 0.375 ns at the tree stage, 0.367 ns on the routed layout (runs/clock_tree.rst). The final layout's figure and the hold round's figure against signoff's come with the judging run of release 1.1.
