L outline, macros and grid on a macro-only netlist
==================================================

Before the units had logic we built the floorplan, scan and grid stages on a
throw-away netlist that holds the 15 macros under their real hierarchical
names, the top level's ports and a few hundred flops. That was enough to
settle how the outline, the macros and the grid are made.

Outline
-------

OpenROAD here accepts a rectilinear die. ``initialize_floorplan`` takes the
six corners of the L for both die and core and reports::

   [INFO IFP-1002] Added 457 polygon-aware rows for site CoreSite.
   [INFO IFP-0997] Completed polygon-aware row generation using 6 vertices

Rows above the notch's lower edge stop 10 um short of its west edge, pdngen
clips every strap to the L, and the global placer fills the notch with dummy
instances (``GPL-0009 Dummy instances: 1122``). So we use the L die itself and
need no placement blockages, routing obstructions or grid exclusions.
``scripts/check_floorplan.tcl`` confirms on every run that no row, cell, pin,
strap, route guide or wire enters the notch.

``place_pins`` stopped with ``vector::_M_range_check`` on the L die, so every
pin is placed by script with ``place_pin``, in bus order, on its layer's track
grid (Metal3 on the vertical edges, Metal2 on the horizontal ones).

Macros and grid
---------------

The first grid left three rows of cells between back-to-back tree banks, and
pdngen could not reach them::

   [WARNING PDN-0178] Remaining channel (1954.7800, 330.3200) - (2789.7600, 336.5600) on TopMetal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Back-to-back macros now stand one row apart, and ``cut_rows`` with a 2 um halo
removes that row. ``place_macro`` moves a macro by up to 0.42 um to align its
pins with the tracks, which pushed the east stack 0.1 um past the core edge,
so the stack keeps 1 um from it.

The SRAM supply pins run north-south on Metal4 near each macro's east end. A
macro grid restricted to the pin area (``-grid_over_pg_pins``) crosses them with
Metal5 straps and joins those to TopMetal1 and the core grid, which leaves
Metal5 free for signals over the rest of each macro. ``check_power_grid``
then reports both nets connected.

=================================  ==========================  ==========================
Check                              First attempt               Now
=================================  ==========================  ==========================
Grid between back-to-back macros   PDN-0179, unrepaired        no channel, grid complete
East stack against core edge       0.1 um outside the core     1 um inside
Pins on the L                      place_pins crash            placed by script
=================================  ==========================  ==========================

Checks seen failing
-------------------

Each check of the flow was run once on a deliberately broken copy of the
scripts (copies under ``build/``, on the macro-only netlist):

================================  ===============================  =========================================================
Broken input                      Stage that stopped               Message
================================  ===============================  =========================================================
SDC names a missing pin           placement, before placing        ``constraints/func.sdc names objects that do not exist``
res_data without output delay     placement, before placing        ``There are 32 unconstrained endpoints``
Two macros overlapping            floorplan                        ``MPL-0041 ... Found overlap with other macros``
Macro grid left out               power grid                       ``PSM-0069 Check connectivity failed on VDD``
VDDARRAY! never connected         placement, supply pin check      ``15 supply pins are not connected``
Transform row X0 turned R180      check_floorplan                  ``FAIL macro orientation ... is R180``
================================  ===============================  =========================================================

Not checked here: the chain part of ``check_floorplan`` runs only in its
unstitched form, because chains are stitched in a later stage.
