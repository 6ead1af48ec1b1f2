import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file = sys.argv[1:3]

# reader options from the platform's technology, with the layer map kept
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram_256x64", "fakeregfile_64x64")]
options.lefdef_config.lef_files = lef_files

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell("dmu")

# cell views from the kit's GDS
# the placed cells are emptied and filled again from the library, so that
# each stays an instance of the library's own layout
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for flavor in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"))

# the SRAM and register-file macros have no layout in the kit and stay
# black boxes
black_boxes = re.compile(r"fake(ram|regfile)_.*")
errors = 0
for cell in layout.each_cell():
    if cell.is_empty() and cell.parent_cells() and not black_boxes.match(cell.name):
        print(f"error: {cell.name} has no layout")
        errors += 1

output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell("dmu")
output_top.copy_tree(top)
for cell in output.top_cells():
    if cell.name != "dmu":
        print(f"error: {cell.name} is not placed in dmu")
        errors += 1
output.write(gds_file)
print(f"wrote {gds_file}, {len(list(output.each_cell()))} cells")
sys.exit(1 if errors else 0)
