State on the first outline
==========================

This record keeps the project's state on the first outline (3,340 x 2,090 um)
as the README gave it up to commit 00ccf1c, while the outline was being fixed at
3,512 x 2,197 um. The figures name their runs. What changed since is in
runs/outline_fixed.rst.

The design is not signed off. The RTL of every unit, the reference model,
the top-level testbench, the constraints and the flow to GDS have run at full
size with LANES = 1. The present floorplan keeps the macro pin channels empty
of logic and routes clock nets on Metal4 and Metal5 (design-review finding
DR-18, runs/groute_channels.rst). The repair stage before detailed routing
repairs setup, hold and design rules on its own global route and reroutes
only the nets it changed (runs/grepair_incremental.rst). Two repair rounds
on the extracted routed layout follow detailed routing (below). On the final
database ``make signoff SIGNOFF_ARGS=--record`` ran whole at commit cf7661e:
``SIGNOFF OPEN``, 27 checks pass and two are open, slack (81 of 84 items) and
electrical (33 of 37), both listed in ``signoff/pending``; drc (3 of 3, in
8,518 s), lvs, gatesim (24 of 24, BIST on all 15 macros), clocks, ir, power
and the other checks pass, and the project's own parts all pass
(runs/eco_close.rst, whole run). A fresh clone with an empty build folder
has since run every stage from synthesis to GDS and the signoff run in its
own build folder: synthesis to the first extraction at commits 9ce8045 and
cf7661e, whose stage inputs c5c0fa6 leaves unchanged, and the rest in one
``make signoff`` at c5c0fa6, with the same verdict and the same setup figures
(runs/rebuild_scaled.rst, Fresh clone).

The flow at the present commit is ahead of that database, and no rebuild
with it has reached detailed routing yet (runs/rebuild_scaled.rst). In it scan_in[6] and scan_in[7] are budgeted
against pclk, the clock of their chains' first registers; every stage's
estimates carry signoff's corner scale and the kit's cut resistances; the
macro clock taps hang on the clock-gate tree; and the constraint files are
inputs of every stage that reads them. An attempt that cut the rows 4 um
clear of the macros in the floorplan left no congested gcell, but setup on
the guides stood at -3.208 ns (the flow of commit cf7661e read -0.686 ns
there) on a transform-unit path whose gates were placed apart. Cutting them
after the tree again, as before, took the repair after placement from
-4.540 to -1.229 ns and setup after the tree from -3.133 to -1.206 ns,
with 3 congested gcells after global routing; that attempt was in its
repair on the guides when this was written, and detailed routing has not
started on either.

Four stages now follow detailed routing. ``5_1_extract`` writes the routed
layout's parasitics with the wire capacitance scaled as signoff scales it
(1.12 at slow, 0.88 at fast), and ``5_2_eco`` repairs on them and routes again
only the nets whose pins changed (runs/eco_routed.rst). ``5_3_extract`` and
``5_4_eco`` do the same once more on that result with rules taken from the
paths and nets that signoff named there (runs/eco_close.rst): the reset
synchronizer's delay behind the scan reset bypass, a stronger bypass reset
tree, buffers for nets over a limit, for weak drivers and long stages on
failing paths and for late clock branches, then setup and hold repair. On
the database of ``5_4_eco`` signoff's slack passes 81 of 84 items, electrical
33 of 37 and clocks all of its own (``signoff run --only
slack,electrical,clocks``, runs/eco_close.rst): setup misses only on the two
scan_in paths to their chains' first registers (-0.270 ns), hold passes in
every mode (+0.024 ns at fast), capture recovery passes, and three pins are
over their capacitance limit.
Open items stand in ``signoff/pending``. The design is flat, so flat timing
is signoff's own and no partition views are needed.

RTL freeze. The RTL is frozen at commit a33bfe5 (LANES = 1): the runs of
this pass asked for flow changes only. From the final database of the
closing repair round (``make check-final`` in ``make signoff``,
runs/eco_close.rst) the cells take 1.944 mm2 and the macros 1.410 mm2; at
53% utilization that needs 6.328 mm2 of L, which at the present aspect
ratio, with the notch at 40% of the width and 45% of the height, is a
bounding box of about 3,512 x 2,197 um (notch 1,405 x 989 um). The block
now takes 59.8% of its 3,340 x 2,090 um L. Later RTL changes need a reason
from a report, a review finding or a failing test.

The block is about three times the first estimate of 33,000 placed
instances. The specification now plans the measured size (85,134 logic cells
synthesized, 110,601 placed cells on the final database) and breaks it down
by unit from ``make synth-units``: the traversal's walk stacks, the lane's
multipliers and the transform unit hold three quarters of the cells
(specification, Size).

Known weaknesses
----------------


- The bench's slot-reuse step runs against a cycle budget measured on the
  present latencies, so it must be measured again after any latency change
  in the lane, transform unit or traversal.
- The cdu_regs read mux was not shortened.
- ``make ci`` took about 36 minutes in a fresh clone, over the 20-minute aim.
  With CI's own placement and the parts rearranged it should take about
  20 minutes, an estimate from its parts timed one at a time, since ``make
  ci`` was not run whole after the change (runs/ci_time.rst). Most of the
  placement's time, in CI as in the flow, goes to design repair of about
  1,700 nets over the fanout limit.
- On extracted parasitics the resizer cannot buffer a net (RSZ-0075), so the
  repair rounds on the routed layout buffer long nets by hand by fixed
  rules. Their own slack figures leave new nets without parasitics
  (EST-0027) and keep a buffered net's whole old wire on its driver's side.
- The closing round is not repeatable byte for byte. A fresh clone's
  ``5_4_eco`` started from a ``5_2_eco.odb`` equal to the working build's and
  SPEFs equal but for their date line, and its detailed routing differed
  from the track assignment on (runs/rebuild_scaled.rst, Fresh clone).
- The router's retry after a pin without an access point (DRT-1231) in
  ``flow/droute.tcl`` was seen to climb to 244,578 violations once, on a run
  that also placed diodes before routing.
- clk's skew at slow is 0.845 ns on the final database of the closing round
  by the project's clock report (1.143 ns on the database before the repair
  rounds), so the tree builder's balancing is open and the repair rounds on
  the routed layout move and buffer late branches by hand. The macro taps
  on the clock-gate tree gave 0.502 and 0.620 ns after the tree in the two
  rebuild attempts, against 0.559 ns for the earlier tree under the same
  estimates (runs/rebuild_scaled.rst).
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
- The global-route stage's slack report times rst_n through the scan reset
  bypass, since that stage frees the TAP mode registers, so it is no
  functional figure.
- ``report_worst_slack`` in the repair rounds counts the arrival at a pin
  with no check (an antenna diode on the bypass reset tree) as negative
  slack; the -29.176 ns of the closing round was that (runs/eco_close.rst).
