# Pipe GDS stream

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = os.environ["DESIGN"]
def_file, gds_file = sys.argv[1], sys.argv[2]
macro_masters = ["fakeram_256x64", "fakeram_256x128"]
pin_datatype, drawn_datatype = 251, 0

# Read the DEF with the platform's layer map
# The technology file names its LEF relative to the DEF's folder, so every LEF is given here by its full path.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(platform, "lef", f"{master}.lef") for master in macro_masters]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: FAIL: the DEF has no cell {design}")

# Empty the cells that the LEF drew, keeping the vias
# The SRAM macros have no layout in the kit, so they stay empty and the checks take them as black boxes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Bring in the cells' layouts
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# Copy the design alone into the output, without the libraries' unused cells
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design)
output_top.copy_tree(top)

# Check that every cell has a layout, but the black boxes
empty = sorted(cell.name for cell in output.each_cell() if cell.is_empty() and cell.name not in macro_masters)
if empty:
    sys.exit(f"gds: FAIL: cells without a layout: {', '.join(empty[:10])}")
orphans = sorted(cell.name for cell in output.each_cell() if cell.name != design and cell.parent_cells() == 0)
if orphans:
    sys.exit(f"gds: FAIL: cells placed nowhere: {', '.join(orphans[:10])}")

# Copy the pin shapes to the drawn layers
# The DEF reader puts pins on datatype 251, and the DRC deck reads metal on datatype 0 alone.
copied = 0
for index in list(output.layer_indexes()):
    info = output.get_info(index)
    if info.datatype != pin_datatype:
        continue
    shapes = output_top.shapes(index)
    output_top.shapes(output.layer(info.layer, drawn_datatype)).insert(shapes)
    copied += shapes.size()
print(f"gds: {copied} pin shapes copied to datatype {drawn_datatype}")

# Write the stream
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
output.write(gds_file, save_options)
count = sum(1 for _ in output_top.each_inst())
print(f"gds: wrote {gds_file}: {count} instances in {design}, black boxes: {', '.join(macro_masters)}")
