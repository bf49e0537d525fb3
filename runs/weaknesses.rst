Known weaknesses
================

These are the weaknesses known at the latest commit, found by runs, probes
and reading. Each names the run or document that shows it.

- Antennas: ``check_antennas`` leaves out a gate's own Metal1, which the
  kit's rule deck counts, so the margin round (``flow/eco_antenna.tcl``)
  gives a diode to every pin within 10% of a limit. A gate whose Metal1
  alone is more than a tenth of the limit would still pass the flow; only
  the strict check of the GDS (``make antenna-strict``) judges it, and it
  takes about 40 minutes and 5 GB (runs/antenna_macros.rst).
- Where the rows along a macro's pin edge are full, each repair round after
  routing sets its new macro diodes 45 to 72 um from their pins, beyond the
  40 um reach, and the next round adds another: 133, 97, 70 and 67 in the
  four rounds of the rebuilt layout, with 77 inputs (mostly of
  ``u_xform_store.u_x2``) left without a diode within 44 um. The strict
  check passed those nets on the first final GDS of that build.
- The margin round repairs slew from the closing round's extraction; the
  nets that the hold, fanout and margin rounds change are not extracted
  before it, and only signoff's electrical check judges them.
- ``make antenna-cases`` has cases for cumulative metal on Metal1 and
  Metal2 only; the via rules (Ant.d) and the higher layers have none.
- The bench's slot-reuse step runs against a cycle budget measured on the
  present latencies, so it must be measured again after any latency change
  in the lane, transform unit or traversal.
- The cdu_regs read mux was not shortened.
- CI's run of commit c0af0a8 passed in 1,093 s, within the 20-minute aim,
  but with little to spare; beside a whole run ``.ci/run`` took 23 to 29
  minutes. Most of the placement's time, in CI as in the flow, goes to
  design repair of about 1,700 nets over the fanout limit
  (runs/ci_time.rst).
- On extracted parasitics the resizer cannot buffer a net (RSZ-0075), so the
  repair rounds on the routed layout buffer long nets by scripted, fixed
  rules. Their own slack figures leave new nets without parasitics
  (EST-0027) and keep a buffered net's whole old wire on its driver's side.
- The router's retry after a pin without an access point (DRT-1231) in
  ``flow/droute.tcl`` was seen to climb to 244,578 violations once, on a run
  that also placed diodes before routing.
- An incremental reroute on guides read back from a database stopped with
  GRT-0228, so the repair stage routes once more before it repairs
  (17 minutes).
- Global routing leaves a few gcells one track over, which the detailed
  router is given (at most ten).
- The first detailed route (``flow/route.tcl``) neither retries after
  DRT-1231 nor unflags the guides of its antenna diodes' nets before routing
  them again, as the repair rounds on the routed layout do. It keeps its
  earlier steps, so that the procedures it now shares with them
  (``flow/droute.tcl``) leave its result as it was.
- ``report_worst_slack`` in the repair rounds counts the arrival at a pin
  with no check (an antenna diode on the bypass reset tree) as negative
  slack; the -29.176 ns of the closing round was that (runs/eco_close.rst).
- Three closing rounds of commit cf7661e's flow, run from the same inputs
  at twelve threads, gave three databases, which parted at the detailed
  router's track assignment. On release 1.0's flow the closing round run
  again at twelve threads, and with one routing thread, wrote its database
  byte for byte
  (runs/repeatability.rst), so we cannot now reproduce the variation, and
  its cause inside the router is not found.
- The tree stage meets its 0.4 ns share of the clk skew budget on the
  placement estimate (0.375 ns on the flow of commit a40a5f7 with release
  1.0's placement, 0.378 ns on commit 82cb796 with the mended RTL's), and
  the routed layout of the first kept it (0.367 ns), but the macros' clock
  leads do not
  survive routing: a macro's clock comes over up to 1 mm of wire, which the
  estimate misjudged by up to 0.23 ns, so three macros left the 0.3 to
  1.0 ns window on the routed layout. The closing round moves their buffers
  on extracted parasitics, which is a clock change after routing, for the
  macros only (runs/clock_tree.rst). Two leaves of the register tree in the
  south arm's east corner (11 registers) find no point within the step's
  rules and are the late end of the tree stage (2.974 ns). Moves are decided
  by an estimate of 0.1 ns per mm of wire. The macros' taps are chosen by
  their arrival and a wire estimate of 0.25 ns per mm, and they keep off
  nets with more than 256 registers below, but a tap still puts up to
  1.8 mm of wire on a smaller gate's clock net, which the balance then has
  to make good.
- The first repair round's slew rule for register clock pins puts a buffer
  beside a slow pin, whose delay comes on top of the pin's long wire. On
  release 1.1's clone it made u_tree_store.g_bank[2].u_sram.a_men the
  latest register by 0.15 ns and took the spread from 0.367 to 0.500 ns
  (runs/clock_tree.rst, The first repair round). The pin should move to a
  point beside it, or the tree stage should split the east corner's long
  leaf nets.
- clk's insertion is about 2.7 ns at slow, over a third of the period: the
  port's net runs 2.8 mm to the register tree's root, and the tree builder
  uses sixteen-drive buffers 300 um apart in ten H-tree levels. A planned
  trunk with fewer levels was not tried.
- ``flow/clock_branches.tcl`` writes its search for a point twice, once for
  branches and once for macros (``duplicates --change`` of release 1.0).
  Folding them would change a stage input of the tree stage and the closing
  round.
- Hold at fast had 9 ps of slack in release 1.0's record run (0.0094 ns,
  every mode), because the hold round repaired on nets that the branch
  balance had changed without extracted wire. The hold round no longer
  moves clock branches; its figure against signoff's has not been measured
  on release 1.1's final layout yet.
- scan_in[7]'s budget in the SDC was clk's half period counted from pclk
  until commit a452e75, and CI did not catch it: CI's ``signoff run
  --early`` judged the placed database before stitching, where no scan
  input reaches a register. CI now stitches its own placement and judges
  that (``make stitch-ci``); with the old SDC it fails the three items
  (runs/outline_fixed.rst, CI on a stitched placement). CI's placement is
  not the flow's, so its stitching can still differ from the flow's.
- A chain break stuck at 0 is located by simulating candidate places, and
  it is held to the 0.1% bound only where the diagnosis leaves a few of
  them. Registers that hold their value unless a decoded enable selects
  them fit every place under random loads. The capture patterns make every
  walk read one stack entry back, which reaches the traversal stacks, but
  not a stack entry whose mask bit lies past the break on the same chain
  (the die then loads that bit as 0 and never reads the entry), and the
  link parameters get no care bits. Where a walk's node and last-sibling
  registers lie on the same chain before the break, what they read back
  unloads as 0, so that walk's stack is not reached either. In a probe of
  15 places stuck at 0 on the fifth run's layout, 11 met the bound. Two
  among the link parameters (0.57 and 0.47% of the die), one among walk 5's
  entries with their mask bits on the same chain (0.18%) and one among walk
  1's entries with its node registers before the break (the rest of chain
  7) did not (runs/defect_localization.rst, Care bits for the traversal
  stacks).
- The capture fault of the localization test fails one flop in 48 of its 65
  patterns, and always the same one, so its cone stays at 5.32% of the die
  (run S1.3). Cones narrow only when one stuck net fails several flops.
- The repair rounds do without the resizer's buffer removal, which stopped
  the first round on the fixed outline with GRT-0703 while merging routed
  nets, so buffers that setup repair would have removed stay.
- Only chain 7's scan input is counted from pclk, so stitching gathers the
  pclk flops of every region into chain 7's. Where the APB unit lies across
  a region's edge (24 flops in chain 5's region on CI's placement of the
  mended RTL), chain 7 then runs out to them and back.
- CI places the design with ``flow/place_ci.tcl``, which leaves out the
  timing-driven and routability passes, so CI's placed database is not the
  flow's (runs/ci_time.rst).
- The early timing model of each corner is the late model edited by
  ``flow/handoff_model_min.tcl``, not written by the tool, so its checks,
  transition tables and clock tree insertion are the late model's, and its
  points below an output's own capacitance lie on the line through the
  early arrival with no port load and the first measured point. Its session
  reads the SPEF once for each of the seven table loads and takes about six
  minutes a corner. The model check samples 14 of the 78 outputs at one
  load (10 fF).
- The late timing models lump each output's wire onto its driver's load
  table, so they are early against flat timing when the chip puts load
  behind a long output wire. At slow ``scan_out[6]`` (0.25 pF of wire) is
  63 ps early with 60 fF and 2.27 ns early with 2.1 pF of port load
  (runs/handoff_views.rst, Early models), which is optimistic for setup at
  the chip's registers behind it. The model check's 10 fF load does not
  show it. The late models are left as the tool writes them.
- The chip feeds each supply tap on TopMetal2 along the tap's own strap
  from the nearer edge of the L, and the abstract gives each tap that
  stretch of strap as a port, with TopMetal2 open over the lane
  (integration notes, Power; ``make handoff-abstract-check``). The drop
  of these feeds is the chip's and is not analysed here, and the signed-off
  drop is a bound only while the chip holds every tap at its rail's
  voltage. An estimate, not a run: a 20 um feed along the longest lane
  (1,054 um, tap 3) has 0.76 ohm at the kit's 0.0145 ohm per square, so a
  fifth of the rail's 142 mA (28 mA) would drop about 22 mV on it, more
  than the block's own 16.8 mV. Current also enters the grid at every
  TopMetal1 strap that a lane crosses, so the true figure is lower, but the
  current through each tap is not in our records.
- The feeds of tap 2 of each rail reach the block at the notch's west edge,
  so they must pass the lockstep cores on TopMetal2, whose use of that
  layer we do not know.
- The supply ports start where the straps end, 2.0 to 10.4 um inside the
  outline and not on it, so a chip flow that expects a block's pins on its
  boundary must be let route the last stretch inside the open corridor.
- The IDCODE manufacturer field is a parameter of ``rtl/cdu_tap.v``, so a
  vendor's JEDEC code needs an RTL change.
- The locked limits' comment gives the corrected planned size as about
  100,000 logic cells, while signoff's own count of the synthesized netlist
  is 85,134 (specification, Size).
- ``flow/stitch.tcl`` keeps its own copy of the clock-root procedure that
  ``scripts/chains.tcl`` now shares with the chain checks, since stitching
  is a stage input and changing it reruns every stage after placement.
- ``flow/eco_hold.tcl``, ``flow/eco_fanout.tcl`` and the antenna margin
  round's ``flow/eco_antenna.tcl`` repeat the closing round's last steps (legalize
  the new cells with the rest locked, take off the changed nets' wires,
  global route, fill, detailed route with antenna repair; about 45 lines of
  ``flow/eco_close.tcl``, and six of ``flow/eco.tcl``), and the closing
  round's removal of a buffer ahead of the reset synchronizer repeats the
  shape of ``remove_reset_port_delays`` in ``flow/eco_lib.tcl`` (a cell
  taken out and its loads joined to its input net). Sharing them means
  changing those scripts, which are stage inputs, and reruns every stage
  from ``5_2_eco`` on (``duplicates --change`` lists all three).
- The hold round takes out any delay cell that the resizer puts on a reset
  port, as the closing round does on rst_n, so the reset synchronizers'
  removal checks keep the slack that they had (+0.041 ns in the flow's
  figure for the tck reset synchronizer, under the round's 0.05 ns
  margin).
- A step that ends early has its result loaded at most 1,200 clk cycles
  after its budget runs out (specification, Step flow). The traversal's own
  bench measured 1,047 to 1,174 cycles over 117 budgets with heavy trees and
  128 near capsules, and the derivation gives about 1,175, so the bound has
  about 25 cycles to spare. The overrun proof counts the harness's time, in
  which a sphere leaves the pool within three cycles and a lane answers
  within four, where a real lane takes about 145 cycles at 128 capsules, so
  it bounds the end at 113 of those cycles and does not prove the 1,200.
  The stop-bound proof also holds forward kinematics to closing a normal
  step with its last pose, which ``cdu_fk`` does at least two cycles later,
  and the proofs run with two lanes where the unit has one (formal README,
  Neighbour rules).
- Forward kinematics still computes each pose that arrives after its step
  has ended (about 380 cycles each), so the next step starts that much
  later.
- A TREE_DATA_HI write that rst_n cuts can end with PSLVERR while its word
  is already in its bank, for about four clk cycles plus the synchronizer's
  delay after the clk side has taken it (interface specification, Resets).
  The access times of that section come from RTL simulation, and a
  synchronizer that resolves late can add one cycle of its own clock to
  each.
- BIST_STATUS shows done from the seventh tck edge after done rises (the
  third before), because the TAP confirms its copy of the fields. The
  gate-level BIST bench on the synthesized netlist reads done one poll later
  than on release 1.0's netlist (328.2 us against 306.4 us from the start).
- Shift mode now times the functional paths at the shift clock's 20 ns,
  clk to pclk included, since scan_en is not held there.
- On the final layout of run S1.4 the scan-enable tree takes 9.2 ns of
  the tester's 10 ns lead at slow, which leaves a chip 0.8 ns for its own
  path to the port (integration notes, Port budgets). The path to the
  slowest register (``u_xform_store.u_x0.a_din[47]``) starts with a 0.65 ns
  delay cell that hold repair put at the port and runs through buf_1
  stages with slews up to 1.45 ns. Hold from scan_en keeps 0.30 ns at fast,
  with the tester's edge taken right at the clock edge (no minimum time
  after it is given).
- ``scripts/scan_enable_report.tcl`` prints the tree's range for a falling
  edge only. On S1.4 the rising edge reaches the slowest pin 1 ns later
  (8.26 against 7.27 ns), which was read in a session set up as the
  script's, not by a committed script.
- The flow's own timing, which reads the kit's Liberty files, and
  signoff's, which reads copies of its own, differ on the same layout and
  wires. On S1.4 the flow's view leaves 0.19 ns less of the scan_en lead
  (0.78 against 0.97 ns) and shows capture mode 0.036 ns short at rst_n's
  recovery check into ``g_lane[0].u_lane.s10_slow_reach[11]``, where
  signoff gives +0.077 ns at other traversal registers. Each also takes a
  different register as the reference of the input delays.
- Nine mutants of signoff's draw survive the bench on the mended RTL (26 of
  30 over all modules and 15 of 20 in control logic, both above the bars;
  signoff's mutants part at commit 968e2ca). We found no port behaviour that
  the specification defines and that any of them changes, by reading the
  mutated nets in signoff's mutated netlist and, for 96 and 103, by running
  the crossing and reset programs with and without the mutant. Equivalence
  was not proved for any of them (signoff's own proof did not finish for 30
  and 96).

  - 6 puts X1 in every BIST pass. An injection at X1 is still reported with
    the same macro, port and address, and no port reads a transform row
    before forward kinematics writes it.
  - 17 inverts address bit 6 of every BIST access to X0 to X2, which only
    reorders the march. The reported address comes from the controller's
    own tag.
  - 20 takes the reset off ``u_mbist.u_mode_sync.stable``. The core reset
    keeps its first stage at 0 for two clk edges, so it is cleared before
    the controller leaves reset.
  - 30 clocks lane 0's pipeline in every cycle. The accumulator and the
    verdict load only with ``s16_valid``, so the verdicts stay the same.
  - 96 loads ``cap_addr`` in idle cycles instead of the cycle of
    ``req_sync``. The address changes only as ``xreq`` rises, two clk cycles
    earlier, so the last idle load already holds it.
  - 98 moves the clearing of ``u_caps_in.count`` from ST_DIFF into ST_IDLE,
    which every capsule passes first and where the count is not read.
  - 103 lets presetn clear the APB command registers in operation, which is
    the fault that the unit bench ``tb_command_skew`` catches with a skewed
    clear. Without skew a write that presetn cuts before the clk side takes
    it becomes a read of ID, and in reset_cut's presetn sweep five tree
    words (presetn at 65 to 77 ns) stay old where the design writes them.
    The interface specification allows both, since an access that presetn
    cuts may or may not take effect, and the signoff bench cannot reach
    the unit bench.
  - 105 keeps ``newest_q`` through a reset, so the first frame after it goes
    to bank 0 instead of bank 1. Both banks are handled alike and every
    frame flag is reset.
  - 109 takes the reset off ``u_fk.tail_closed``, which is read only while
    ``tail_valid`` is set and is cleared at the reset's first clk edge.
- The unit bench ``tb_command_skew`` repeats the harness of ``tb_crossing``
  (the unit's ports, clocks and register tasks; ``duplicates --change`` lists
  twelve shared runs), since it drives the same two units with a skewed
  clear of the command bits. The two could share an include file.
- In one trial of the tree stage with other macro taps (each tap's subtree
  kept apart), the branch balance's first pass left 693 of the 14,399 clk
  register clock pins without an arrival, so one of its moves can break the
  tree. The clock report's check of sinks without an arrival fails such a
  layout, but the cause inside ``flow/clock_branches.tcl`` is not found
  (run record Layout of the mended RTL, Fourth run).
- The macro taps are chosen by arrival and a wire estimate of 0.25 ns per
  mm, one macro a tap, with the arrivals read again after each tap. On the
  mended RTL's placement no tap within reach of tree banks 4 to 7, at the
  south arm's east end, gives them their lead (0.003 to 0.139 ns at the tree
  stage of commit f921e19), and only the closing round's feed
  (``flow/macro_feed.tcl``) brings them into the window. Every stage before
  it repairs those macros' inputs against clocks 0.4 to 0.9 ns later than
  the final ones, and the closing round's own setup and hold repair sees no
  wire on the feeds' nets; only the hold round after it, on the extracted
  layout, sees them. The feed's tap is chosen on a model of its delay
  (0.62 ns + 0.24 ns per mm) fitted to one extracted round of this
  floorplan, so another placement can need it refitted. A feed built in the
  tree stage instead (``runs/cts_feed_trial.patch``) kept the east banks
  in their window but its layout missed the skew budget (0.663 ns), and it
  was not kept. Several taps can still sit on one delay chain that leads to
  a small gate, whose registers then carry their wires (run record Layout
  of the mended RTL).
- The branch balance in the closing round estimates a macro move at 0.1 ns
  per mm: capsule bank 2, moved 989 um for an estimated lead of 0.354 ns,
  came to 0.250 ns. A move over 600 um now takes a feed instead; shorter
  moves keep that estimate.
- On the tree of commits aa7351a and f921e19, hold repair on the guides
  stops at -0.193 ns on ``u_regs.u_sync.meta[0]`` (the APB request's first
  synchronizer stage, timed against pclk as shift mode times it) after 6 to
  11 buffers, with RSZ-0064, though that path keeps 4.7 ns of its setup
  bound; the cause inside the resizer was not found. The repair rounds
  after routing mend it: the fifth run's hold round, which times that
  crossing, found no hold miss at its 0.05 ns margin.
  The stage's own figure in the functional case leaves that crossing out,
  so it shows -0.001 ns.- ``duplicates --change`` finds the fanout round's legalization, routing and
  write (``flow/eco_fanout.tcl``) repeated from the hold round and the
  closing round, the two macro-halo searches of ``flow/macro_feed.tcl``
  repeated within it, and the dry run's set-up
  (``scripts/macro_feed_dry.tcl``) repeated from the closing round. Sharing
  them through ``flow/eco_lib.tcl`` would change an input of every stage
  from the tree stage on and rerun the layout, so it waits for the next
  run from the tree stage.
- The fanout round's guards (a buffer still over the limit, a twin that
  takes its input net over it) have no failing case of their own.
- The first repair round splits only clock roots named ``clkbuf_0_*``; a
  delay buffer of the tck tree kept 15 loads through every round until the
  fanout round after the hold round, and signoff's electrical check found
  it (run record Layout of the mended RTL).
