Lane squarer, port registers and a shorter clock tree
=====================================================

The first clock tree (``cts_first.rst``) left two RTL paths at slow in func
mode: the lane's 16 x 16 squares in one stage (``s9_ey`` to ``s10_sy``,
-0.379 ns) and the pose port's first flag decoded into the enables of 126
skid-buffer flops (``pose_data[127]`` to ``u_pose_in.main_angles``,
-0.31 ns). We changed three modules:

- ``cdu_lane`` squares each error by bytes. Stage 10 registers h^2, h l and
  l^2 of the signed high byte h and the low byte l, and stage 11 sums the
  nine terms into d2. The compares and the two limit squares move one stage
  later beside the root bits, so the lane latency is unchanged. The split was
  checked against the plain square for every error in [-16384, 16383].
- ``cdu_pose_in`` takes pose_valid and pose_data into flops at the port and
  frames from the registered word. pose_ready still comes from a flop, and
  the port holds at most two words under back-pressure.
- ``cdu_caps_in`` takes caps_data into a port register, which also holds the
  capsule's p0, radius and flags while it is in work. caps_valid stays in the
  handshake, since the interface specification has the port take exactly one
  word of a held-back frame before caps_ready falls.

The clock tree now places buffers every 300 um instead of 150 um, which a
trial tree on the old placement showed to lower the mean register arrival
from 4.12 to 3.21 ns.

Function checks on the new RTL (signoff ``--only lock,design,bench,goals``
and ``mutants``, four jobs): all 12 bench runs pass, peak step 65,970 cycles
(was 65,969), uneven step 66,003, mutants 26 of 30 and 16 of 20 control.
``make xprop``, ``make -C formal bound`` (680 s), and the lane and I/O unit
benches pass.

Flow to the clock tree, four threads, ``make cts OUT=build/v2``:

==============================  ===============  ===============
Figure                          Before           After
==============================  ===============  ===============
Placed WNS after repair         -0.572 ns        +0.050 ns
Placed TNS after repair         -2.374 ns        0
Mean clk arrival, slow          4.124 ns         3.192 ns
Macro clock lead, slow          0.60 to 0.75 ns  0.42 to 0.63 ns
Setup WNS after the tree        -0.379 ns        -0.091 ns
Setup TNS after the tree        -18.8 ns         -0.101 ns
Hold WNS after the tree         +0.048 ns        +0.050 ns
Hold buffers                    1,546            937
Chained rebuffer cells removed  511              6
Instances after the tree        110,669          106,892
CTS stage time                  24 min           13 min
==============================  ===============  ===============

``scripts/clock_report.tcl`` on the same database (placement parasitics, one
corner a session) reads the clk registers' late arrival as 2.976 to 3.785 ns
at slow (mean 3.314, skew 0.809 ns; 0.529 ns among gated and 0.672 ns among
ungated registers) and 1.668 to 2.378 ns at fast (skew 0.710 ns). The
earliest are lane registers behind their clock gate, the latest the
transform store's row registers. pclk and tck skew are 0.026 and 0.070 ns at
slow. The longer buffer distance thus shortened the tree by 0.9 ns but
widened the skew from 0.59 ns on the first tree, which the next tree must
balance.

All figures are on placement parasitics. The two endpoints left are in
``cdu_caps_in`` (``p0`` to ``seg_y``, -0.091 ns, and ``seg_z``, -0.009 ns),
where the p1 - p0 subtraction now starts from the port register. The macro
lead fell below the 0.7 ns aim because the tap estimate's wire delay was
tuned on the 150 um tree. Global and detailed routing of this netlist have
not been run.
