import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_path, gds_path = sys.argv[1], sys.argv[2]
top_name = "pimc"

# TECHNOLOGY
# The platform's .lyt gives the layer map. Its LEF paths count from the DEF's folder, so the LEFs are named here
# with full paths, or the signal vias would be lost with only a warning. The cell LEFs are read too, because
# a flipped instance is only put in its place when the reader knows the cell's size.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeram7_256x32.lef"),
    os.path.join(lef_dir, "fakeregfile_64x64.lef"),
]

# ROUTED DESIGN
# Standard cells are left to the kit's GDS below. The memories have no GDS in the kit, so they stay as their
# LEF abstracts (pins on datatype 251) and are black boxes for the decks.
layout = db.Layout()
layout.read(def_path, options)

# CELL LAYOUTS
# The DEF reader draws every standard cell from its LEF. Each is emptied, so that the cell holds exactly the
# kit's layout once its GDS is read.
macros = {"fakeram7_256x32", "fakeregfile_64x64"}
top = layout.cell(top_name)
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name not in macros and not cell.name.startswith("VIA"):
        cell.clear()
for vt in ("L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

top = layout.cell(top_name)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# EMPTY CELLS
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in macros or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    print("gds: FAIL cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

layout.write(gds_path)
print(f"gds: wrote {gds_path}, {len(list(top.called_cells()))} cells under {top_name}")
