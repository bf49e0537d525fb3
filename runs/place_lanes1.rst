Placement with LANES = 1 after the first path fixes
===================================================

This run took the RTL of commit 0c22477 (LANES = 1, the shared-multiplier
forward kinematics and the path splits in the lane, transform unit, FK and
traversal) through ``make place`` on the 3,340 x 2,090 um L. Timing is at the
slow corner in func mode, with scan flops, clock gates, 5% derates, 225 ps of
setup uncertainty, placement parasitics and ideal clocks.

Synthesis gave 180,026 cells, of which 93,338 are the buffers that ABC inserts
and the floorplan stage removes, so 86,688 cells remain with 13,863 flops
(``build/tayra_cdu/synth_stat.txt``). Scan replacement turned 13,788 of them
into scan flops and left the TAP's 75 flops plain. Global placement then read::

   [INFO GPL-0006] Number of instances:             90174
   [INFO GPL-0019] Utilization:                    50.019 %

and the floorplan check on the placed database (``make check-placed``) read::

   PASS utilization over the L 55.7% (cells 1713659 um2, macros 1410052 um2, core 5607158 um2)

=====================  ===============  ===============  ===============
Figure                 First placement  This run, after  This run, after
                       (LANES = 2)      global placement timing repair
=====================  ===============  ===============  ===============
WNS, ns                -2.899           -0.946           -0.033
TNS, ns                -1,428.4         -249.3           -0.033
Instances              149,348          about 89,500     106,520
Outline, um            3,720 x 2,330    3,340 x 2,090    3,340 x 2,090
=====================  ===============  ===============  ===============

Timing repair (``flow/repair.tcl``, 130 s) needed only 12 buffers and 215
upsized cells to bring the slow-corner setup to -0.033 ns, inside the target
of -0.375 ns (about 5% of the period)::

   [INFO RSZ-0040] Inserted 12 buffers.
   [INFO RSZ-0051] Resized 215 instances: 215 up, 0 up match, 0 down, 0 VT
   worst slack max -0.033
   tns max -0.033

The one endpoint left is ``u_tree_store.data_q[34]`` to ``u_xform.p12[27]``.
Of the 106,520 instances in ``3_place.odb``, 17,852 are buffers (port
buffers, the ``scan_en`` tree, design repair and the buffers that synthesis
left on direct connections) and 1,742 are tie cells holding the scan data
pins until the chains are stitched. Hold (-0.761 ns) is not meaningful before
the clock tree.

The violating endpoints by unit, from ``find_timing_paths`` on
``3_1_place.odb`` with the flow's own settings:

=================  ==========  ========  ==========================================================
Unit               Endpoints   WNS, ns   Worst path
=================  ==========  ========  ==========================================================
``cdu_xform``      187         -0.946    ``u_tree_store.data_q`` to the ``p12`` products: the
                                         multiplier takes the tree word straight from the store's
                                         output register across the die
``cdu_lane``       335         -0.930    ``s6_t16`` to ``s7_ox``: t16 x d in one stage
``cdu_traverse``   637         -0.615    ``scan_en`` to the walk entries' SCE pins
other units        430         -0.299    ``scan_en`` to SCE pins
=================  ==========  ========  ==========================================================

The ``scan_en`` paths are an artifact of this stage. The flow frees the case
analysis on ``scan_en`` so that repair builds its buffer tree, and the port's
budget (half the period) plus that tree then miss at 7.5 ns. In func mode the
sign-off SDC holds ``scan_en`` at 0, and in shift mode the period is 20 ns. The
two real paths need one more register each in the RTL: the tree word and the
transform rows at the transform unit's input, and a split of t16 x d in the
lane. The first adds one cycle to every walk round trip, so the bench's
slot-reuse budget has to be measured again with it.

Global route
------------

``flow/groute.tcl`` on ``3_place.odb`` took 37 minutes and ended with
congestion::

   Metal2          360860        193487           53.62%             1 /  5 / 4532
   Metal3          668867        388313           58.06%            13 /  1 / 3939
   Metal4          885629        181640           20.51%             1 / 14 / 9816
   Metal5         1129587        270295           23.93%            12 /  1 / 1723
   Total          3044943       1033735           33.95%            27 / 21 / 20010
   [WARNING GRT-0115] Global routing finished with congestion.

Average use is only 34%, so the 20,010 overflow comes from local spots, many
of them reported with a capacity of 0, which points at the macro edges and
their pin channels rather than at the cell area. On the routed guides the
slow-corner setup reads -12.2 ns (TNS -813 ns), led by ``u_fk.row`` to
``u_fk.mul_a``: the multiplier's operand select over the 1,536-bit link
parameter bus, whose wires from ``cdu_regs`` detour around the congestion.
That select needs a register at its output, and the congestion map must be
read against the macro placement before the next route. Both are open.

Not checked in this record: hold after a clock tree, the other modes and the
fast corner.
