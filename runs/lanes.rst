Lane count from the first full synthesis
========================================

We synthesized the first complete RTL flat for LANES = 1, 2 and 3 with
``make synth LANES=N`` (the LANES parameter of ``tayra_cdu`` set by chparam),
and counted cells without the buffers that ABC inserts, since the floorplan
stage removes them before placement. The counts include the 15 macros. The
placed estimate adds 15 to 20% for scan, the clock tree and repair, and about
2,300 tie cells that hold the scan data pins until the chains are stitched.

=====  ==========  ======  =============  ===========================
LANES  Cells       Flops   Area, mm2      Placed estimate
=====  ==========  ======  =============  ===========================
1      101,228     14,093  1.53           119,000 to 124,000
2      129,107     16,211  1.88           151,000 to 157,000
3      162,823     18,259  2.29           190,000 to 198,000
=====  ==========  ======  =============  ===========================

Each lane costs about 30,000 cells and 0.38 mm2. The rest of the block is
about 71,000 cells, of which a hierarchical synthesis (default mapping) gives
24,300 to ``cdu_traverse`` (4,900 of its flops are the eight walk stacks),
23,500 to ``cdu_fk`` with its CORDIC, 15,300 to ``cdu_xform`` and 4,500 to
``cdu_regs`` (the 1,536 link-parameter flops).

No lane count comes near the planned 33,000 placed instances. LANES = 1 is the
nearest, at about 3.6 times the plan, and it would also need an L of about
6.3 mm2 at 53% utilization instead of 4.0 mm2. The lane count therefore does not
settle the size. The traversal stacks, the FK datapath and the transform unit
must shrink before the outline is fixed, and the cell ceiling of 66,000 in the
limits is exceeded by every lane count today.

Not checked: the counts come from one synthesis each with the delay-oriented
ABC script, and the placed figure is an estimate, not a placement of each
variant.
