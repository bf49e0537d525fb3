First placement of the full RTL (LANES = 2)
===========================================

This is the first run of the whole flow on the complete RTL: ``make synth``,
``make floorplan`` and ``make place`` with LANES = 2, then ``flow/groute.tcl``.
The cells came to 1.88 mm2 after synthesis, so the 2.8 mm by 1.75 mm outline
would have been 117% full::

   [INFO GPL-0019] Utilization:                   116.741 %
   [ERROR GPL-0301] Utilization 116.741 % exceeds 100%.

We sized the box to the measured area instead. Scan adds about 15 um2 to each
of the 16,136 flops and repair about 10%, so the cells reach about 2.33 mm2
and 53% of the L needs (1.41 + 2.33) / 0.53 = 7.06 mm2. At the planned 1.6 to 1
aspect that is a 3.72 mm by 2.33 mm box (``BOX_WIDTH`` and ``BOX_HEIGHT`` in the
Makefile). This outline only lets the flow run. It is not a floorplan that
the block should keep, because the RTL is about 3.6 times the planned size
(see the lane count record).

Results
-------

Timing is at the slow corner in func mode, with scan flops, clock gates, 5%
derates and 225 ps of setup uncertainty, on placement parasitics and ideal
clocks.

=============================  =================  ==================
Figure                         After placement    After timing repair
=============================  =================  ==================
WNS, ns                        -2.957             -2.899
TNS, ns                        -1,536.9           -1,428.4
Hold WNS, ns (before the tree)                    -0.752
Instances                                         149,348
Cell and macro area, mm2                          3.626
=============================  =================  ==================

Repair was bounded at 500 passes. An unbounded first attempt had not finished
its first pass after ten minutes and was stopped. The worst endpoints by unit
after repair were these:

=================  ==========  ========  =========================================================
Unit               Violating   WNS, ns   Worst path and cause
=================  ==========  ========  =========================================================
``cdu_xform``      406         -2.899    ``p00`` to the sphere queue: three products, the
                                         translation and the rounding are summed, saturated and
                                         written into all eight queue entries in one cycle
``cdu_lane`` (1)   253         -2.687    ``s3_tn`` to ``s4_low``: the tn x m partial product in
                                         one stage
``cdu_lane`` (0)   233         -2.423    ``s4_high`` to ``s5_t16``: 52-bit add, shift by k and
                                         clamp in one stage
``cdu_traverse``   284         -2.259    ``g_walk[*].issuing_q`` to ``last_grant_q``: the
                                         round-robin grant over eight walks
``cdu_fk``         20          -1.627    ``mul_b`` to ``product``: 16 x 16 multiplier behind its
                                         operand select
``cdu_regs``       25          -0.727    ``cap_addr`` to ``rdata_q``: the read mux over the
                                         link parameters
``cdu_caps_in``    30          -0.318    ``length2`` accumulation
=================  ==========  ========  =========================================================

Every path above misses by far more than placement can recover, so each needs
one more register stage or a narrower stage in its unit. The target at this
point is a WNS of -0.375 ns.

Global route
------------

The global router ran with adjustments of 0.65 on Metal2, 0.5 on Metal3 and
0.15 above. It needed its extra iterations to remove overflow, and it
reported the reason on the way in::

   [WARNING GRT-0281] Net scan_en has a large fanout of 15662 terminals.

Case analysis holds ``scan_en`` at 0 in func mode, and repair_design skips a
constant net, so the scan enable reached placement as one unbuffered net. The
placement stage now frees ``scan_en`` before repair. That fix has not been run
yet, so the congestion figures below are from the run with the unbuffered
net. Global routing took 44 minutes and ended with congestion::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          477054        238101           49.91%             1 /  5 / 3228
   Metal3          886921        486569           54.86%            16 /  1 / 2904
   Metal4         1170151        236542           20.21%             1 / 11 / 7885
   Metal5         1497441        351725           23.49%            10 /  1 / 844
   Total          4031567       1312937           32.57%            28 / 18 / 14861

On global-route parasitics the setup WNS fell to -8.210 ns (TNS -2,732.6 ns).
We have not yet read those paths, so whether they come from the congested
regions or from the unbuffered scan enable is open.

Not checked
-----------

Shift, capture and bist timing, the fast corner, and any clock tree. The
placement picture (``tayra_cdu_placed.png``) shows the outline, macros and pins
only, because the image writer here drew no standard cells.
