First clock tree
================

``flow/cts.tcl`` on the stitched placement (corridor floorplan, commit
71b309e, four threads, 24 minutes). The clk tree has a mean register
arrival of 4.124 ns at slow on placement parasitics. Each macro's clock pins
hang on a buffer of their own, tapped from the register tree at the point
whose estimated arrival is nearest 0.7 ns ahead of that mean
(``reports/4_1_cts_macro_clocks.txt``)::

   register sinks: mean slow arrival 4.124 ns, macro target 3.424 ns
   u_caps_store.g_bank\[0\].u_sram.u_macro/A_CLK    3.458 ns, lead 0.666 ns

Over the 38 macro clock pins the lead is 0.60 to 0.75 ns at slow. The
development tree measured with ``scripts/clock_report.tcl`` gave 0.23 to
0.42 ns at fast, so hold repair still buffers the macro inputs there.

Repair after the tree went in three steps. Setup repair first reached
-0.090 ns but strung 511 single buffers into chains of four or more on side
paths, one of them 40 long, and after hold repair that path read -2.0 ns.
The flow now removes every chain of four or more rebuffer cells and repairs
setup again without new buffers, then repairs hold:

=============================  ============  ===========
Figure                         Before chains  After
=============================  ============  ===========
Setup WNS, slow, func          -2.005 ns      -0.379 ns
Setup TNS                      -7.7 ns        -18.8 ns
Hold WNS (placement RC)        -0.076 ns      +0.048 ns
Hold buffers                   571            1,546
Instances                      109,860        110,669
=============================  ============  ===========

The "before" column is a development run of the same script without the chain
removal, on the earlier placement, so it is an indication only. The worst
paths left are the lane's squarer (``s9_ey`` to ``s10_sy``, -0.379 ns) and
the pose port's first flag into the skid buffer's enables (``pose_data[127]``
to ``u_pose_in.main_angles``, -0.31 ns). Both are RTL changes: the squarer
is split over two stages, and the pose and capsule ports get an input
register.

A trial tree with ``-distance_between_buffers 300`` instead of 150 on the same
placement lowered the mean arrival from 4.12 to 3.21 ns, with macro leads of
0.34 to 0.71 ns; it was stopped before repair. Not checked here: timing in
the other modes, and hold at fast on extracted parasitics.
