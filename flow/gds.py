# Stream the routed tayra_cdu DEF to GDS with the kit's cell layouts
#
# Run as: klayout -b -r flow/gds.py -rd def_file=... -rd gds_file=... -rd top=tayra_cdu

import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
macros = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# LEF paths are given in full, since the technology file would look for them
# beside the DEF and silently drop every via it cannot find.
tech = pya.Technology()
tech.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(tech_dir, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(cells, "lef", "sg13g2_tech.lef"),
    os.path.join(cells, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(srams, "lef", name + ".lef") for name in macros]
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Abstracts out, layouts in
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(cells, "gds", "sg13g2_stdcell.gds"))
for name in macros:
    layout.read(os.path.join(srams, "gds", name + ".gds"))

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Every cell that the DEF places must have its layout, and nothing may hang
# loose. Cells deeper down come from the kit's own layouts, and the SRAM
# layouts hold some empty edge and corner cells of their bit arrays.
errors = 0
placed = set()
top_cell = result.cell(top)
for index in top_cell.each_child_cell():
    placed.add(index)
for cell in result.each_cell():
    if cell.cell_index() in placed and cell.is_empty():
        print("ERROR: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print("ERROR: cell %s is not placed under %s" % (cell.name, top))
        errors += 1
if errors:
    sys.exit(1)

result.write(gds_file)
print("wrote %s with %d cells" % (gds_file, result.cells()))
