import os
import sys

import klayout.db as db

build = os.environ["BUILD"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
top_name = "coyote_rdo"
macros = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

# LEF AND LAYER MAP
# Every path is absolute. With the .lyt's own relative LEF paths, a DEF
# read from another folder loses its vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(tech_dir, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "libs.ref", "sg13g2_sram", "lef", name + ".lef") for name in macros]

layout = db.Layout()
layout.read(os.path.join(build, "final", "final.def"), options)
top_index = layout.cell(top_name).cell_index()

# CELL LAYOUTS
# The LEF abstracts of cells and macros are cleared and replaced by the
# kit's GDS. Vias that the DEF defines stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
for name in macros:
    layout.read(os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", name + ".gds"))

result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# CHECKS
# Every cell that the DEF places must have found its layout. Cells inside
# the SRAMs' own GDS are the kit's and are not judged.
errors = 0
placed = {instance.cell_index for instance in top.each_inst()}
for index in placed:
    cell = result.cell(index)
    if cell.is_empty():
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
for cell in result.each_cell():
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

# Routing vias are the DEF's via cells and any cut drawn in the top cell.
via_layers = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0)}
via_cells = {}
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_"):
        via_cells[cell.cell_index()] = via_cells.get(cell.cell_index(), 0) + instance.size()
for name, (number, datatype) in via_layers.items():
    index = result.find_layer(number, datatype)
    count = 0
    if index is not None:
        count = top.shapes(index).size()
        for cell_index, placed in via_cells.items():
            count += placed * result.cell(cell_index).shapes(index).size()
    print(f"{name} cuts of the routing: {count}")
    if count == 0:
        print(f"ERROR no {name} cut in the routing")
        errors += 1

labels = 0
for number in (8, 10, 30, 50, 67, 126):
    index = result.find_layer(number, 25)
    if index is not None:
        labels += sum(1 for shape in top.shapes(index).each() if shape.is_text())
print(f"pin labels in the top cell: {labels}")
if labels == 0:
    print("ERROR the top cell has no pin labels")
    errors += 1

result.write(os.path.join(build, "final", "final.gds"))
print(f"wrote {os.path.join(build, 'final', 'final.gds')}, {errors} errors")
sys.exit(1 if errors else 0)
