Tayra-CDU integration notes
===========================

Tayra-CDU is delivered as one hard block, ``tayra_cdu``, in IHP SG13G2. It is
an L that wraps the south and west sides of the lockstep safety cores, which
sit in its northeast notch. Poses come in on the west edge. Capsules, the core
clock and reset, JTAG and scan use the south edge, and the result port and the
APB slave, with pclk and presetn, face the cores across the notch's two inner
edges. The block has its own power grid up to TopMetal2, which the chip grid
feeds at five points per rail.

What the block does at its ports, its registers and its test access port is
given in the Tayra-CDU interface specification, and its function, clocking and
resets in the Tayra-CDU specification.

``make handoff`` writes the views into ``build/tayra_cdu/handoff/`` from the
final database:

================================  ===============================================
File                              Contents
================================  ===============================================
``tayra_cdu.gds``                 layout
``tayra_cdu.lef``                 abstract: outline, pins and obstructions
``tayra_cdu.v``                   final netlist, with scan chains and BIST
``tayra_cdu_<corner>.lib``        late timing model of a corner (slow, fast,
                                  typical), functional mode
``tayra_cdu_<corner>_min.lib``    early timing model of the same corner
``tayra_cdu_<corner>.spef``       parasitics of the routed block at a corner
``tayra_cdu_func.sdc``            functional constraints as the block was timed
================================  ===============================================

The chain description is written by the stitching stage as
``build/tayra_cdu/scan_chains.csv``, and the TAP instructions are listed in the
interface specification.

Outline and abstract
--------------------

The bounding box is 3,512 um by 2,197 um with its origin at the southwest
corner. The notch takes the northeast corner from x = 2,107.2 um and
y = 1,208.35 um, which is 60% and 55% of the box, so it measures 1,404.8 um by
988.65 um and the L covers 6.327 mm2. Edges are named here for the block in
R0.

The abstract is a ``CLASS BLOCK`` macro whose ``SIZE`` is the bounding box.
Because a LEF macro has no L-shaped size, the outline is given as a polygon on
the ``OVERLAP`` layer, and every obstruction covers the L only, as the same
polygon on each layer from GatPoly to TopMetal1 and as rectangles on
TopMetal2. The notch is therefore free on every layer. A placer that reads
only ``SIZE`` sees the whole box, so it must take the footprint from
``OVERLAP`` before it can put the cores into the notch.

Over the L the block obstructs every routing layer up to TopMetal2, since its
own signals use Metal1 to Metal5 and its grid Metal5, TopMetal1 and TopMetal2.
The only openings are ten corridors on TopMetal2, one for each supply tap,
through which the chip feeds the grid (see Power). No chip wire can cross the
block.

The abstract gives VDD and VSS five ports each, all on TopMetal2, one for
each of the chip grid's taps. A port is the part of the tap's own strap
between the tap and the nearer end of the L. The taps are the power sources
of the sign-off configuration (the ``[power]`` table of
``signoff/tayra_cdu.toml``), and the abstract reads them from that table and
the lanes from the layout's outline and straps, so a moved tap moves in both.

Pins
----

Every signal pin is a 0.42 um wide shape that reaches 1 um into the die from
its edge, on Metal3 on the vertical edges and on Metal2 on the horizontal ones.
Buses are in bit order, bit 0 nearest the start of the row (the south end on a
vertical edge, the west end on a horizontal one). The positions below are pin
centres along the edge, in um from the origin, as ``make pin-edges`` reads them
from the floorplan database of the fixed outline (floorplan script of commit
4ab4640, unchanged since). That script places every pin from the box size, so
the positions hold for the final database too, and the abstract has the exact
shapes.

The west edge is x = 0 and the south edge y = 0. The notch's west edge is
x = 2,107.2 um and its south edge y = 1,208.35 um.

===========  ===================  ======  ====  =======================  ======
Edge         Ports                Layer   Pins  Along the edge           Pitch
===========  ===================  ======  ====  =======================  ======
West         pose_data[127:0]     Metal3  128   y 29.82 to 1,149.96      8.82
West         pose_ready,          Metal3  2     y 1,158.78 and 1,167.60
             pose_valid
South        clk, rst_n, tck,     Metal2  8     x 20.16 to 40.32         2.88
             tms, tdi, tdo,
             trst_n, scan_en
South        scan_in[7:0]         Metal2  8     x 43.20 to 63.36         2.88
South        scan_out[7:0]        Metal2  8     x 66.24 to 86.40         2.88
South        caps_data[127:0]     Metal2  128   x 89.28 to 455.04        2.88
South        caps_ready,          Metal2  2     x 457.92 and 460.80
             caps_valid
Notch west   res_data[31:0]       Metal3  32    y 1,238.16 to 1,342.32   3.36
Notch west   res_ready,           Metal3  2     y 1,345.68 and 1,349.04
             res_valid
Notch south  pclk, presetn        Metal2  2     x 2,137.44 and 2,140.80  3.36
Notch south  apb_paddr[11:0],     Metal2  79    x 2,144.16 to 2,412.96   3.36
             apb_penable,
             apb_prdata[31:0],
             apb_pready,
             apb_psel,
             apb_pslverr,
             apb_pwdata[31:0],
             apb_pwrite
===========  ===================  ======  ====  =======================  ======

The APB pins follow in the order of that list. East of x = 460.80 um the
south edge has no pins. The pins on the notch's edges face the cores, so their
wires stay inside the notch.

Power
-----

The block's grid has Metal1 rails, TopMetal1 straps north-south and
TopMetal2 straps east-west, each 4 um wide at a pitch of 75.6 um, with
Metal5 and TopMetal1 over the macros' Metal4 supply pins. The TopMetal2
straps run over the whole L, VDD and VSS alternating 37.8 um apart, so
33.8 um of free TopMetal2 lies between neighbouring straps. The block has no
other TopMetal2.

The chip grid feeds each rail at five points on those TopMetal2 straps. The
points are fixed as fractions of the box and then moved to the centre line of
the nearest strap of their net (``scripts/power_taps.tcl``), which places them
where the block draws its current:

=====  ===================================  ===================
Tap    Region                               Fraction of the box
=====  ===================================  ===================
1      west arm, top (transform rows)       0.15, 0.94
2      west arm, middle (tree banks T0-T3)  0.45, 0.76
3      south arm, west half                 0.30, 0.29
4      south arm, east end, upper           0.84, 0.47
5      south arm, east end, lower (T4-T7)   0.84, 0.07
=====  ===================================  ===================

The exact points are the ``[power]`` sources of the sign-off configuration
(``signoff/tayra_cdu.toml``), which ``make power-taps`` writes from the
floorplan's grid.

TopMetal2 is the kit's top metal, so the chip cannot reach an interior tap
from above. It feeds each tap on TopMetal2 instead, along the tap's own
strap, from the nearer end of the L on that strap's line. That is the west
edge, the notch's west edge for the west arm's upper rows, or the south
arm's east edge. The abstract makes each such lane one port of the rail: the
strap from its end near the edge to 2 um (half the strap's width) past the
tap, so that it takes in the tap's 4 x 4 um square. A chip wire reaches the
port at the block's edge and can lie over it up to the tap.

The straps stop at the core's edge, 10.08 um inside the west edge and
10.4 um inside the south arm's east edge, and 2.0 um short of the notch's
west edge. A port therefore starts where its strap ends, and the chip's feed
covers the rest of the way to the outline, inside the lane's corridor, where
the block has no metal on TopMetal2. The abstract's check accepts a port
that ends up to 10.5 um short of the outline as reaching it.

Each lane has a corridor in which TopMetal2 is not obstructed, so the chip
can widen its feed there. It runs from the outline's edge to the port's end
at the tap, over the strap's centre line +/- 15 um. The two taps of a region
lie on neighbouring straps, 37.8 um apart, so their corridors share one
33.8 um gap. With 15 um a 7.8 um strip of obstruction stays between them,
which is more than the kit's 5.0 um spacing of wide TopMetal2 (at a parallel
run of 50 um or more), so two feeds that fill their corridors are never too
close to each other. The straps on the far side of each corridor stay
covered, 20.8 um beyond the corridor's edge. A feed
centred on its strap that keeps the 5.0 um spacing to the obstruction can be
20 um wide, five times the strap. TopMetal2 elsewhere over the L stays
obstructed.

The lanes below are those of the abstract that ``make handoff`` wrote at
commit af2902e from the signed-off final database, that of the whole run of
commit 85f8fa4 (Hand-off views, Supply feed lanes in the abstract). The lane
length is measured from the edge to the tap.

====  =====  ====================  =======================  =========  ===================
Tap   Rail   Point (um)            Fed from                 Lane (um)  Port, x (um)
====  =====  ====================  =======================  =========  ===================
1     VDD    527, 2,033.64         west edge                527        10.08 to 529
1     VSS    527, 2,071.44         west edge                527        10.08 to 529
2     VDD    1,580, 1,655.64       notch's west edge        527.2      1,578 to 2,105.2
2     VSS    1,580, 1,693.44       notch's west edge        527.2      1,578 to 2,105.2
3     VDD    1,054, 672.84         west edge                1,054      10.08 to 1,056
3     VSS    1,054, 635.04         west edge                1,054      10.08 to 1,056
4     VDD    2,950, 1,050.84       south arm's east edge    562        2,948 to 3,501.6
4     VSS    2,950, 1,013.04       south arm's east edge    562        2,948 to 3,501.6
5     VDD    2,950, 143.64         south arm's east edge    562        2,948 to 3,501.6
5     VSS    2,950, 181.44         south arm's east edge    562        2,948 to 3,501.6
====  =====  ====================  =======================  =========  ===================

Tap 2 lies 527.2 um from the notch and 1,580 um from the west edge, so the
west arm's middle taps are fed from inside the notch, and their feeds must
pass the lockstep cores on TopMetal2.

``make handoff-abstract-check`` reads the abstract alone, takes the taps from
the ``[power]`` table, and checks for each of them that a TopMetal2 port of
its rail holds the tap and reaches an end of the L, and that neither an
obstruction on TopMetal2 nor a shape of the other rail lies in its corridor.
It also checks that each rail has exactly five taps, each on a port of its
own. ``make handoff-abstract-check-bad`` gives it the abstract without the
port of VDD's tap 4, which must fail on that tap.

The specification's limit is a static drop of 2% per rail at 1.25 times the
peak step's power. Static drop is linear in current, so the block is held to
1.6% at the peak step's own power, which is 19.2 mV at 1.20 V. The sign-off
measures that drop from the five taps, with the taps held ideal at the supply.
Drops add across the hierarchy, so the whole 2% belongs to the block and the
chip grid must hold the taps at the supply. Any drop in the chip grid up to
the taps comes on top of the block's and has to fit into the chip's own
share.

============================================  ================================
Figure                                        Value
============================================  ================================
Peak step power, typical corner, func         170.2 mW
Static drop, VDD and VSS                      1.402% (16.8 mV), 1.370% (16.4 mV)
Current per rail                              about 142 mA (170.2 mW at 1.20 V)
============================================  ================================

These are the figures of the whole signoff run of commit 85f8fa4 on the
final layout (runs/outline_fixed.rst, Whole run of commit 85f8fa4). The
worst drop on both rails lies at a clock buffer of the capsule input unit
near the south edge, about (304, 46) um.

The chip must hold each tap at its rail's voltage. The drop of its own feed
along the lane, from the edge to the tap, is part of the chip's budget. The
sign-off did not model the feeds, but its figures still hold as a bound.
The block's grid is a resistive network, and with the taps held the grid's
voltages are the sum of two cases: the signed-off case, with the cells'
current drawn and no feed, and a case with no cell current in which the
feed delivers current into the strap between the edge and the tap. In the
second case current only enters VDD (and only leaves VSS), so it can only
raise every node of VDD and lower every node of VSS. The drop found with the
sources at the taps alone is therefore the most that the cells can see
beyond the taps.

BIST tests the macros in groups whose macro power stays at or below the peak
step's, so the same budget covers it. Scan shift power has not been analysed.

Clocks
------

======  ============  =======================  ==================================
Clock   Port          Period                   Relation
======  ============  =======================  ==================================
clk     clk, south    7.5 ns, 20 ns in shift   asynchronous to tck, and to pclk
                                               except in shift
pclk    pclk, notch   20 ns                    in phase with clk in shift,
        south                                  otherwise asynchronous
tck     tck, south    50 ns                    asynchronous to both
======  ============  =======================  ==================================

In function, capture and BIST the three clocks are asynchronous. Every path
between them ends in a synchronizer or carries data held until one has passed
its strobe, and the constraints bound each such path by 7.5 ns with no hold
check. The register crossing also needs the pclk period to lie between one and
five clk periods. In scan shift clk runs at 50 MHz and must come from the same
source as pclk, in phase with it, because the chains pass between the two
trees through lockup latches and the shift constraints time those paths as
synchronous.

The block was timed with 225 ps of setup and 50 ps of hold uncertainty on
every clock and 5% derates on cells and nets. The chip's jitter at the clock
pins must fit into that uncertainty. Each clock's insertion delay is in the
timing models:

==============================================  ================================
Figure                                          Value
==============================================  ================================
clk mean arrival at the registers, slow / fast  2.515 ns / 1.133 ns
pclk mean arrival, slow / fast                  0.391 ns / 0.181 ns
tck mean arrival, slow / fast                   0.859 ns / 0.374 ns
==============================================  ================================

These are signoff's clock figures in the whole run of commit 85f8fa4
(runs/outline_fixed.rst, Whole run of commit 85f8fa4). Inside the block the
clk registers spread 0.460 ns at slow and the macros' clock pins are fed
0.37 to 0.96 ns ahead of the registers' mean (project clock report of the
same run), which the chip does not see.

Resets
------

``rst_n`` (clk), ``presetn`` (pclk) and ``trst_n`` (tck) are active low. Each
is asserted asynchronously and released through two synchronizer stages on
its own clock, so a domain leaves reset on the second edge of its clock after
the pin rises, and in function the pin may rise at any time against the
clock. In scan test the resets bypass their synchronizers, and the release is
then timed against clk and pclk with the budgets under "Timing model and
constraints". Each reset acts alone, as the specification's table shows, so no
order is required between them.

Every reset must be held low for at least 150 ns while all three clocks run,
which is 20 clk, 7.5 pclk and 3 tck cycles (specification, "Clocks and
resets"). The length covers the handshakes
between the domains, which must return to idle before the reset ends, so it
does not hold with a clock stopped. At power-up the chip should assert all
three, start the clocks, and release them after at least 150 ns.

After ``rst_n`` rises, pose_ready, caps_ready and res_valid stay low for two
clk edges, and the ingresses then drop words until the next first flag. Every
register access whose setup phase starts at least 18 clk cycles and three
pclk cycles after ``rst_n`` rises (195 ns at the functional clocks) is answered
normally, and one that starts earlier may end with PSLVERR (interface
specification, "Resets"). After ``trst_n`` rises the TAP stays in
Test-Logic-Reset for two rising edges of ``tck``.

``trst_n`` also clears the TAP's mode register, which selects scan and BIST
mode. The chip should therefore assert it with the other resets at power-up
and keep it low, or ``tms`` high, whenever the JTAG port is not in use, so
that no test mode can be entered in operation. ``scan_en`` must be held low in
operation, and every scan input driven.

Test access
-----------

The TAP follows IEEE 1149.1 on its own ports (``tck``, ``tms``, ``tdi``,
``tdo``, ``trst_n``), with a 3-bit instruction register, BYPASS, IDCODE and
the private instructions SCAN_MODE, BIST_MODE, BIST_CTRL and BIST_STATUS. The
codes and registers are in the interface specification, "Test access port".
The TAP has no boundary-scan register and is on no scan chain. Its IDCODE
carries manufacturer 0, a constant in ``cdu_tap`` (``IDCODE_VALUE``), so
putting in the vendor's JEDEC code is an RTL change that must be agreed before
the final build or made as an ECO.

Scan test uses eight chains from ``scan_in[i]`` to ``scan_out[i]``, which
hold every flop of the clk and pclk domains. On the final layout (chain
description of the whole run of commit 85f8fa4) the chains hold 1,811 to
1,813 cells each, 14,493 flops in all, and chain 7, which begins with the APB
unit's pclk registers, one lockup latch. The
chain description lists every scan cell with its chain, position, instance,
cell, clock and placed location, so a failing chain position maps to a place
on the die. The capture patterns that locate a chain break stuck at 0 carry
care bits taken from the chain description (interface specification, "Scan
tests and tester results"), so they must be made again from the description
of the layout that is built. The tester runs a test as follows:

1. Load SCAN_MODE through the TAP. The core and APB resets then come straight
   from ``rst_n`` and ``presetn``, and every SRAM wrapper holds its macro's
   enables low.
2. Shift with ``scan_en`` high at 50 MHz, clk and pclk in phase.
3. Capture with ``scan_en`` low, with clk pulses at 7.5 ns for at-speed
   capture.

Macro contents are undefined after scan test. Memory BIST runs through the TAP
(BIST_MODE, BIST_CTRL, BIST_STATUS) with clk at 133 MHz, ``rst_n`` released,
``scan_en`` low and the unit disabled, and takes 38,439 clk cycles, about
289 us. The interface specification gives the sequence and the expected
status words.

Corners
-------

=======  ===============  ==================================  ===============  ===========
Corner   Supply, temp     Cell views                          SRAM views       Wire scale
=======  ===============  ==================================  ===============  ===========
slow     1.08 V, 125 C    ``sg13g2_stdcell_slow_1p08V_125C``  slow_1p08V_125C  1.12
fast     1.32 V, -40 C    ``sg13g2_stdcell_fast_1p32V_m40C``  fast_1p32V_m55C  0.88
typical  1.20 V, 25 C     ``sg13g2_stdcell_typ_1p20V_25C``    typ_1p20V_25C    1
=======  ===============  ==================================  ===============  ===========

The wire scale multiplies the extracted wire capacitance, as sign-off does at
its corners. The kit has no SRAM view at -40 C, so the fast corner times the
macros at -55 C. All three SPEF files come from one extraction with the kit's
rules and cut resistances and differ only in their capacitance unit.

Timing models
-------------

Each corner has two Liberty models of the block in functional mode, a late
one (``tayra_cdu_<corner>.lib``) and an early one
(``tayra_cdu_<corner>_min.lib``). The chip reads both for every corner it
times, the late model for setup and the early one for hold:

.. code-block:: tcl

   read_liberty -max tayra_cdu_slow.lib
   read_liberty -min tayra_cdu_slow_min.lib

The late model is written by OpenROAD's ``write_timing_model`` from the final
database with the corner's SPEF and the func constraints, in a session of its
own. With several corners loaded, every model would take the slow corner's
clock-to-output. It holds:

- a setup and a hold check from every input that reaches a register to its
  clock, as the worst over all registers behind the port;
- a clock-to-output arc from each clock to every registered output, as a table
  of the output load;
- the clock tree's insertion delay (``min_clock_tree_path`` and
  ``max_clock_tree_path``) at ``clk``, ``pclk`` and ``tck``, for balancing the
  chip's tree against the block's registers.

The constraints are read without their ``set_driving_cell`` lines, on the
clock ports and on the data inputs alike. ``write_timing_model`` counts an
input's driving cell into every arc from that port (for a clock port, into
every arc of the model), and the chip's own drivers are timed again at the
model's pins. The tool also leaves out the port delays, output loads and the
5% OCV derates, so the model is the corner's nominal timing and the chip's own
derates apply to it.

``write_timing_model`` writes the clock-to-output from the late arrival only.
A chip that reads the late model alone therefore takes the lesser of its
rising and falling late delays as the early arrival, which is optimistic for
hold at the chip's registers behind the block's outputs. At slow that figure
is up to 72 ps later than the true one on the ports that the model check
samples (``res_valid``), and the late and early arrivals of one transition
lie up to 84 ps apart (``scan_out[1]``).

The early model is therefore written by ``flow/handoff_model_min.tcl``,
after the late one and in a session of its own with the same database, SPEF
and constraints. It is a copy of the late model in which every
clock-to-output table holds the early arrival that ``sta`` measures with the
table's load on the output net. The port load for each point is the table's
load less the output's own capacitance in the model (the block's wire and
pins). The points below that capacitance, which no chip net can reach, lie
on the line through the early arrival with no port load and the first point
above it, so that the segment a chip's load falls into starts at the
block's own figure. The checks, transition tables and clock tree insertion
are the late model's, because the hold checks already come from the early
data arrival and early and late slews at the ports differ by less than
1 ps. The script first checks that its late arrival at every output
reproduces the late model within 2 ps. Because ``sta`` keeps the reduced
parasitics of a net from its first delay calculation, the SPEF is read again
for each of the seven loads, and the early model takes about six minutes a
corner.

The models have three limits that integration must allow for:

- They are the functional mode only (``scan_en`` at 0, the TAP's SCAN_MODE
  and BIST_MODE clear). Scan shift, capture and BIST at the chip level are
  timed with the netlist, the SPEF and the mode's SDC.
- The late model's clock-to-output lumps the output's wire onto its
  driver's load table, so with load on the chip's side of a long output
  wire it is earlier than flat timing, which sees the wire's resistance in
  front of that load. With at most 0.1 pF of port load it is up to 63 ps
  early at slow, 65 ps at fast and 99 ps at typical (``scan_out[5]`` and
  ``scan_out[6]``, with 0.2 to 0.3 pF of wire), and with
  2.1 pF on ``scan_out[6]`` 2.27 ns at slow. Setup at the chip's registers
  behind a heavily loaded output must be timed flat or given that margin.
  The early model is measured with the load on the net and does not have
  this error.
- The checks at the inputs are single values, taken with an ideal input
  transition at the pin.

``make handoff-check`` times each corner's pair of models against flat
timing of the same layout. The models and the abstract are read in a fresh
OpenROAD session as the only instance of a small top level, and the
hand-off netlist with the corner's SPEF in ``sta``, both under one
port-level SDC (ideal clocks at the pins, input and output delays of 0,
10 fF loads, ``scan_en`` at 0). For 28 representative ports of every
interface it compares the input setup and hold requirements and the late
and early clock-to-output. They must agree within 20 ps. The model's checks
come from the same timing graph, so the inputs agree to the picosecond. The
late output arcs lump the port's wire onto the driver's own load table,
where flat timing sees the routed RC. On the final database of commit
cf7661e that moved ``scan_out[7]`` (0.35 pF of wire) by 9 ps, the largest
difference of the three corners (runs/handoff_views.rst). A model of the
wrong corner misses by far more: ``make handoff-check-bad`` reads the fast
models as the slow ones and must fail, and there its smallest difference
was 44 ps. ``make handoff-check-early-bad`` reads a copy of the late slow
model as the early one and must fail on the early clock-to-output and on no
other figure. The figures of this section for the early models come from
``make handoff`` at commit 5995a92 on the final database of the flow of
commit 85f8fa4 (runs/handoff_views.rst, Early models).

Constraints
-----------

The committed SDC of each mode counts the port budgets from the mean clock
arrival at the registers, through the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``), which are not part of the hand-off. The hand-off
SDC is that file read on the final database with all three corners and
written out again as plain SDC, so every input and output delay names the
register clock pin that those procedures chose (``-reference_pin``). That
register is the one nearest the mean arrival at all
three corners at once, while sign-off chooses one at each corner, so the
budgets of the written file can differ from sign-off's by the spread between
those registers' clock arrivals.

``make handoff-sdc-check`` reads each mode's file in a fresh ``sta`` with the
kit's slow Liberty and the hand-off netlist alone and fails on any warning or
error, and on a file that sources anything or calls those procedures.
``make handoff-sdc-check-bad`` reads the func file with one register misnamed
and must fail.

Scan chain description
----------------------

``tayra_cdu_chains.csv`` lists every element of the eight chains in shift
order, from ``scan_in`` to ``scan_out``:

=========  =============================================================
Column     Meaning
=========  =============================================================
chain      chain number, 0 to 7, as the scan_in and scan_out bits
position   place in the chain, 0 next to scan_in
instance   instance name as the DEF spells it (a backslash before each
           bracket); the netlist has it as an escaped identifier
cell       cell of the instance
clock      clock port whose tree clocks it, clk or pclk
x_um       x of the cell's centre in um, from the block's origin
y_um       y of the cell's centre in um
=========  =============================================================

Lockup latches (``sg13g2_dllrq_1``, named ``scan_lockup_N``) stand in their
place in the chain. They add no shift cycle, so a chain's length in shift
cycles is its count of flops. The description is traced on the final
netlist from each ``scan_out`` port back through the buffers that repair
added, so order, cells and places are those of the routed layout. Placement
repair after stitching moved some cells by up to 70 um and resized others, so
the description that stitching writes is not the one to hand off.
``make check-chains-final`` holds it to the project's chain check on the
final database, with places to 0.02 um, and ``make check-chains-final-bad``
gives that check the description with one flop moved by 1 um, which must
fail.

TAP instruction list
--------------------

``tayra_cdu_tap.txt`` is written by ``scripts/tap_list.py`` from
``rtl/cdu_tap.v``: the instruction codes, their data registers and lengths,
the IDCODE and how the test modes and the BIST read-back are selected. The
meaning of each register is in the interface specification (Test access
port). ``make handoff-tap-check`` holds the list to the interface
specification's table and to the bench generator's codes, and checks that the
top-level testbench's tap run loads every code and then compares a scan of
at least its register's length. ``make handoff-tap-check-bad`` gives it the
tap run without its BIST_STATUS loads, which must fail.

Port budgets
------------

The constraints drive every input with ``sg13g2_buf_4`` and load every output
with 10 fF. A port delay is counted from the mean arrival of its clock at the
block's registers, not from the clock port: each delay is set against the
register clock pin nearest that mean. A budget is thus the time that the chip
may take outside the block, measured from the edge as the block's registers
see it. A chip flop that launches a pose word must therefore have its data at
the pin within 3.4 ns of that edge, and a chip tree that balances its own
flops to the block's registers gives it the full budget. All minimum delays
are zero.

==============================================================  =====  ====================================
Ports                                                           Clock  Outside the block, maximum
==============================================================  =====  ====================================
pose_valid, pose_data                                           clk    3.4 ns in (half the period in shift)
caps_valid, caps_data                                           clk    3.75 ns in (half the period in
                                                                       shift)
res_ready                                                       clk    half the period in
res_valid, res_data                                             clk    3.0 ns out (half the period in
                                                                       shift)
pose_ready, caps_ready                                          clk    half the period out
rst_n, scan_in[6:0]                                             clk    half the period in
scan_en                                                         clk    10 ns before the next edge, of
                                                                       which the layout needs 9.2 ns
                                                                       (run S1.4), so a chip has only
                                                                       0.8 ns at slow for its own path
                                                                       to the port
scan_in[7]                                                      pclk   10 ns in (half pclk's period)
scan_out[7:0]                                                   clk    half the period out
apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata        pclk   8 ns in
apb_prdata, apb_pready, apb_pslverr                             pclk   10 ns out
presetn                                                         pclk   10 ns in
tms, tdi                                                        tck    20 ns in (40% of the period)
tdo                                                             tck    20 ns out
trst_n                                                          tck    25 ns in
==============================================================  =====  ====================================

Half the period is 3.75 ns in function, capture and BIST and 10 ns in shift.
``scan_in[7]`` is counted from pclk because its chain begins with the APB
unit's pclk registers. Apart from the clk period and the clk and pclk
relation in shift, the modes differ only in the case analysis on the TAP's
scan and BIST mode registers (``u_tap.scan_mode_q``, ``u_tap.bist_mode_q``)
and in ``scan_en``.

Function and BIST hold ``scan_en`` at 0. Shift and capture time it against
the tester's lead in the interface specification ("Scan tests and tester
results"), so each of its edges has the whole lead to reach the scan-enable
pins. In shift that is an input delay of half the period. In capture the
input delay is 5 ns and the path is timed over two periods, and the APB
unit's pclk flops get the same 15 ns as a maximum delay.

On the final layout (run S1.4), scan_en reaches the tree's 14,612 pins
1.14 to 7.27 ns after the port at slow when it falls and 1.16 to 8.26 ns
when it rises, the slowest being a transform store input register
(``u_xform_store.u_x0.a_din[47]``) on both edges
(``scripts/scan_enable_report.tcl`` with signoff's extracted wires, which
prints the falling edge). At that register the timing leaves
0.78 ns of the lead at slow, in shift and in capture alike. The APB unit's
pclk flops (``u_apb.prdata_q[30]``) keep 2.49 ns in shift and 2.36 ns in
capture. Hold at fast keeps 0.30 ns, at ``u_caps_in.seg_y[0]`` in both
modes. So the layout needs 9.2 ns of the 10 ns lead. Signoff's own timing
of the same paths leaves 0.97 ns of the lead and 0.34 ns of hold, because
it reads its own copies of the Liberty files and takes another register as
the reference of the input delay. The figures above are the smaller ones.

The figures below are the Liberty models' values at the ports that
``make handoff-check`` samples (bits 0 and the top bit of each bus), in ns
from the clock pin. The late figures and the checks are from the models
built in the whole run of commit 85f8fa4, the early ones from the early
models of ``make handoff`` at commit 5995a92 on the same final database.
Flat timing of the same layout agrees within 0.002 ns on each:

===================================================  ================================================================
Figure                                               Value
===================================================  ================================================================
Setup and hold of pose_data and caps_data, slow      setup -1.80 to -1.19, hold 1.37 to 1.97
Setup and hold of pose_data and caps_data, fast      setup -0.87 to -0.61, hold 0.69 to 0.95
clk to res_data (late), slow / fast                  3.58 to 3.68 / 1.60 to 1.63
pclk to apb_prdata (late), slow / fast               0.870 to 0.872 / 0.368 to 0.384
Setup and hold of the APB inputs, slow               setup 0.35 to 3.06, hold -0.58 to -0.20
Setup and hold of the APB inputs, fast               setup 0.11 to 1.13, hold -0.19 to -0.05
tck to tdo (late), slow / fast                       1.544 / 0.638
clk to res_valid and res_data (early)                slow 3.506 to 3.678, fast 1.549 to 1.633, typical 2.247 to 2.360
pclk to apb_prdata, apb_pready, apb_pslverr (early)  slow 0.767 to 0.835, fast 0.331 to 0.363, typical 0.486 to 0.532
tck to tdo (early)                                   slow 1.435, fast 0.592, typical 0.892
===================================================  ================================================================

Keep-outs
---------

Nothing of the block lies in the notch on any layer: no row, cell, pin, grid
shape or wire. The project's floorplan check holds the final layout to that
(``make check-final``), and it is seen to fail with one wire and one guide
laid into the notch (``make check-final-bad``). The abstract obstructs the L
only.

The core rows and the Metal1 rails stay 10 um inside every edge of the die.
The block's TopMetal2 straps come closer to the notch. The straps of the west
arm end 2.0 um short of the notch's west edge, and the top strap of the south
arm lies 4.3 um below its south edge. Shapes of the cores on TopMetal2 beside
those edges must keep the kit's TopMetal2 spacing to them, which is 2.0 um
and more beside wide metal.
