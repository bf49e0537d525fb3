Tayra-CDU integration notes
===========================

Tayra-CDU goes into the chip as one flat hard block on an L-shaped outline,
with the lockstep safety cores in its northeast notch. ``make handoff`` writes
every view that chip integration takes from the block's final database into
``build/tayra_cdu/handoff`` (``$(OUT)/handoff``) and then checks what it wrote.
The views are made from the routed layout only, so a new layout needs nothing
but another ``make handoff``.

======================================  =========================================================
File                                    Contents
======================================  =========================================================
``tayra_cdu.gds``                       layout, streamed from the final DEF with the kit's cell
                                        and SRAM layouts
``tayra_cdu.v``                         netlist with the scan chains, lockup latches, clock gates
                                        and BIST collars (fill cells left out)
``tayra_cdu.lef``                       abstract: outline, signal pins, obstructions, supply taps
``tayra_cdu_slow.lib`` and so on        timing model, one a corner
``tayra_cdu_slow.spef`` and so on       parasitics of the routed layout, one a corner
``tayra_cdu_func.sdc`` and so on        constraints, one a mode (func, shift, capture, bist)
``tayra_cdu_chains.csv``                scan chain description
``tayra_cdu_tap.txt``                   TAP instruction list
======================================  =========================================================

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

Abstract
--------

The LEF macro's ``SIZE`` is the bounding box, since LEF has no other shape for
it. The L itself is given twice: as a polygon on the ``OVERLAP`` layer, which
placers use for overlap checks, and as the obstruction on every layer from
``GatPoly`` to ``TopMetal2``. The notch is therefore free on every layer for
the cores and their wiring. Signal pins are 1 um deep rectangles on Metal2 and
Metal3, on the edges that the specification's floorplan gives each interface.

The block's grid carries VDD and VSS on TopMetal2 straps that run east-west
over the whole L, but the abstract gives each rail only at the chip grid's
five taps, as a square of the strap's width (4 x 4 um) centred on the tap. The
static IR drop was signed off with the supply entering at exactly those
points, so the chip grid must connect there and nowhere else. The taps are the
power sources of the sign-off configuration (the ``[power]`` table of
``signoff/tayra_cdu.toml``), and the abstract reads them from that table, so
a moved tap moves in both.

Timing models
-------------

Each model is written by OpenROAD's ``write_timing_model`` from the final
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

The model has three limits that integration must allow for:

- It is the functional mode only (``scan_en`` at 0, the TAP's SCAN_MODE and
  BIST_MODE clear). Scan shift, capture and BIST at the chip level are timed
  with the netlist, the SPEF and the mode's SDC.
- The early clock-to-output is not modelled. The tool writes only the late
  arrival, so the model's early figure is the lesser of its rising and falling
  late delays, which is later than the true early arrival (by up to 86 ps at
  slow, on ``scan_out[0]`` of the final database of commit cf7661e,
  runs/handoff_views.rst). Hold at the chip's registers behind the block's
  outputs must be timed flat or given that margin.
- The checks at the inputs are single values, taken with an ideal input
  transition at the pin.

``make handoff-check`` times each model against flat timing of the same
layout. The model and the abstract are read in a fresh OpenROAD session as the
only instance of a small top level, and the hand-off netlist with the corner's
SPEF in ``sta``, both under one port-level SDC (ideal clocks at the pins,
input and output delays of 0, 10 fF loads, ``scan_en`` at 0). For 28
representative ports of every interface it compares the input setup and hold
requirements and the late clock-to-output. They must agree within 20 ps. The
model's checks come from the same timing graph, so the inputs agree to the
picosecond. Its output arcs lump the port's wire onto the driver's own load
table, where flat timing sees the routed RC. On the final database of commit
cf7661e that moved ``scan_out[7]`` (0.35 pF of wire) by 9 ps, the largest
difference of the three corners (runs/handoff_views.rst). A model of the
wrong corner misses by far more: ``make handoff-check-bad`` reads the fast
model as the slow one and must fail, and there its smallest difference was
44 ps.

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
``make handoff-chain-check`` holds it to the project's chain check on the
final database, and ``make handoff-chain-check-bad`` gives that check the
description without the first element of chain 3, which must fail.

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
