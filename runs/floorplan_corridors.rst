Macro corridors and pin channels
================================

The LANES = 1 placement routed globally with an overflow of 20,010 in the
earlier record. We ran a short global route (ten congestion iterations,
layer adjustments as in ``flow/groute.tcl``) on a fresh placement of the same
RTL, commit 135aa3b with the tck-domain flops kept out of scan, and sorted the
congestion report by location and direction::

   Metal2          360860        172588           47.83%             0 /  2 / 1075
   Metal3          668867        361281           54.01%             4 /  0 / 350
   Metal4          885629        173082           19.54%             1 /  3 / 11298
   Metal5         1129587        253607           22.45%             5 /  1 / 530
   Total          3044943        960558           31.55%            10 /  6 / 13253

Of the 13,253, 11,999 were vertical demand in gcells of capacity 0, and every
one of them lay over a macro row: the west arm's four rows (y 1,400 to
1,900 um) and the capsule block with T4 to T7 (y 100 to 400 um). The macros
block Metal1 to Metal4 and Metal5 runs east-west, so no wire can leave a pin
channel north or south over a macro. The channels were closed at one end (the
X column stood against the west edge, T4 to T7 against the east edge) and had
only 30 to 60 um gaps at the other, so the router pushed the channel wires
over the macros.

The fix keeps a corridor on both sides of every macro column and widens the
pin channels from 80 to 100 um (``flow/floorplan.tcl``, the widths are in the
specification's floorplan section). The same short route on the new
placement::

   Metal2          361480        168568           46.63%             0 /  3 / 36
   Metal3          668911        340073           50.84%             2 /  0 / 30
   Metal4          884672        167944           18.98%             0 /  3 / 32
   Metal5         1129454        256854           22.74%             3 /  1 / 63
   Total          3044517        933439           30.66%             5 /  7 / 161

The 161 left are horizontal, at the east mouth of the T3 channel and the west
mouth of the capsule channel, where the wires turn into the corridors.

=====================  ================  ===============
Figure                 80 um, closed     100 um, open
=====================  ================  ===============
Overflow (10 iter.)    13,253            161
Placed WNS, slow func  -0.244 ns         -0.572 ns
Placed TNS             (not kept)        -2.374 ns
Instances              about 107,000     107,465
=====================  ================  ===============

Both placements ran ``flow/place.tcl`` and ``flow/repair.tcl`` at four
threads. The new worst path is a lane multiplier stage (``s9_ey`` to
``s10_sy``) that timing repair after the clock tree works on. The layout
picture ``tayra_cdu_placed.png`` now shows the 140 um floorplan after the
clock tree (below). Not checked here:
the full global route with 30 iterations, which runs after the clock tree.

Wider channels
--------------

The first global route after the clock tree (``groute_first.rst``) left its
overflow at the mouths of the west arm's lower channel (T2 facing T3) and in
the column gap beside it. We widened the pin channels and the gaps between
macro columns (X and T, and the capsule block's two columns) from 100 to
140 um and ran the same ten-iteration probe on the global placement of the
present RTL (commit e5d00ea), before timing repair, at both widths:

=====================  ==============  ==============
Figure                 100 um          140 um
=====================  ==============  ==============
Overflow (10 iter.)    395             14
Metal2 / 3 / 4 / 5     (not kept)      1 / 5 / 3 / 5
Placed WNS after repair +0.050 ns      -0.057 ns
Instances after repair 103,736         105,554
=====================  ==============  ==============

The west arm's lowest macro row now ends at y 1,321 um, 172 um above the
notch's level, and the capsule block's west edge at x 750 um, clear of the
south edge pins.

The clock tree stage on this placement (``flow/cts.tcl``, four threads,
14 minutes) ends with setup met at slow in func mode on placement
parasitics: WNS +0.036 ns, TNS 0, hold WNS +0.047 ns, 583 hold buffers,
36 chained rebuffer cells removed, 108,545 instances, mean clk arrival
3.257 ns and macro clock leads of 0.41 to 0.77 ns.
