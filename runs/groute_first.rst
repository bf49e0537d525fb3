First global route after the clock tree
=======================================

``flow/groute.tcl`` on the clock-tree database of commit 71b309e (the RTL
before the lane and port changes, tree buffers every 150 um). The stage first
places a tie cell beside every load (143 tie-low and 1,952 tie-high cells),
then routes with the layer adjustments of the placement probe and 30
congestion iterations. The router ran its 30 iterations, dropped the
non-default rule of one lane clock net, and ran 30 more, in 42 minutes::

   Metal2          361480        186206           51.51%             1 /  1 / 79
   Metal3          668911        382122           57.13%             3 /  1 / 152
   Metal4          884672        182954           20.68%             0 /  2 / 81
   Metal5         1129454        297555           26.35%             4 /  0 / 108
   Total          3044517       1048837           34.45%             8 /  4 / 420

The 386 congested gcells sit in two places at the height of the west arm's
lower pin channel (y 1,400 to 1,700 um): the corridor between the X and T
columns (x 900 to 1,100 um) and the channel's east mouth (x 1,600 to
1,800 um). Most of them have a capacity of 0 in one direction. The stage
therefore skipped timing and antenna repair and stopped after writing its
database, as written. On the routed guides setup reads -10.4 ns and hold
-1.2 ns at slow, led by lane paths through cells with 2 to 4 ns of wire delay
and a clk launch latency of 5.8 ns against 3.6 ns at capture, which points at
long detours around those two spots rather than at logic.

The same stage on the clock-tree database of the present RTL (commit e5d00ea,
still with 100 um channels, 52 minutes) ended worse, with an overflow of
1,205 in 1,139 gcells and -7.9 ns setup and -1.5 ns hold on the guides.
Both runs point at the channel widths, which the floorplan record's probe
then settled at 140 um.
A detailed route of this database was started to measure the router's time
and its violations at this size; its result is not part of this record.

Route with 140 um channels
--------------------------

``flow/groute.tcl`` on the clock-tree database of the 140 um floorplan
(commit 5aecabe, setup +0.036 ns after the tree) routed without overflow
in 12.6 minutes::

   Metal2          361241        188940           52.30%             0 /  0 /  0
   Metal3          668549        368506           55.12%             0 /  0 /  0
   Metal4          886665        178293           20.11%             0 /  0 /  0
   Metal5         1127268        302704           26.85%             0 /  0 /  0
   Total          3043723       1038443           34.12%             0 /  0 /  0

The stage then went on to repair on the guides. repair_design added 276
buffers for capacitance, and setup repair started from -3.524 ns, TNS
-27,917 ns over 15,023 endpoints, led by the transform store's X0 write-data
registers. That is far more than the 0.6 ns by which guides usually read
worse than the tree, so long guides between the forward-kinematics unit and
the west arm's X column are the next thing to read. Setup repair
ended at -1.333 ns, TNS -2,164.6 ns over 7,086 endpoints, led by the
transform unit's product registers (``u_xform.p02``), with 1,509 cells
resized and 54 buffers added. Hold repair then found 729 endpoints, worst
-1.218 ns at the FK row registers' scan inputs. It had not ended when this
record was written, so the hold result, the antenna count and detailed
routing of this database are not known yet.

Detailed route of the first database
------------------------------------

To learn the router's time and behaviour at this size, ``flow/route.tcl``
ran on the first database above (old RTL, overflow 420 left) at eight
threads, outside make. Fill took 215,273 cells. The violations fell from
33,424 after the first pass (14 minutes) to 5,015, 4,261, 170 and then 69
after the fifth pass (about 55 minutes in all), and stayed near 67 through
the 24th pass, as 66 shorts and 3 spacing violations on Metal4. The 25th
pass, with higher rip-up costs, ended at 190. The run had not ended when
this record was written. Total wire is 7.54 m with
856,529 vias; Metal1 carries 13.9 mm. Where the Metal4 shorts lie was not
read yet.
