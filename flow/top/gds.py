# Top GDS stream with the partitions merged in

import os
import sys
import tempfile

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = "srh_top"
partition = "srh_pipe"
def_file, gds_file = sys.argv[1], sys.argv[2]
pipe_lef, pipe_gds = os.environ["PIPE_LEF"], os.environ["PIPE_GDS"]
black_boxes = ["fakeram_256x64", "fakeram_256x128"]
pin_datatype, drawn_datatype = 251, 0

# Read the DEF with the platform's layer map and every LEF by its full path
# The technology file names its LEFs relative to the DEF's folder, which would lose the vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(platform, "lef", f"{master}.lef") for master in black_boxes]
lef_files.append(pipe_lef)
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: FAIL: the DEF has no cell {design}")

# Empty the cells that the LEFs drew, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Bring in the partition's layout
# Its own via cells can share a name with the top's but not their shapes, so they get the partition's name first.
if not os.path.exists(pipe_gds):
    sys.exit(f"gds: FAIL: no partition GDS at {pipe_gds}")
pipe = db.Layout()
pipe.read(pipe_gds)
if pipe.cell(partition) is None:
    sys.exit(f"gds: FAIL: {pipe_gds} has no cell {partition}")
renamed = 0
for cell in pipe.each_cell():
    if cell.name != partition and layout.cell(cell.name) is not None and layout.cell(cell.name).name.startswith("VIA_"):
        cell.name = f"{cell.name}_{partition}"
        renamed += 1
print(f"gds: {renamed} via cells of the partition renamed")
conflict = db.LoadLayoutOptions()
conflict.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
with tempfile.TemporaryDirectory() as folder:
    copy = os.path.join(folder, f"{partition}.gds")
    pipe.write(copy)
    layout.read(copy, conflict)

# Put each partition's box where the DEF places it
# A DEF location is the lower-left corner of the placed box, but the reader puts the cell's origin there, which
# drops a mirrored (FS) partition below the die.
moved = 0
for inst in list(top.each_inst()):
    if inst.cell.name != partition:
        continue
    box = inst.bbox()
    if box.empty():
        sys.exit(f"gds: FAIL: partition {partition} has no layout to place")
    shift = db.Vector(inst.trans.disp.x - box.left, inst.trans.disp.y - box.bottom)
    if shift.x or shift.y:
        inst.transform(db.Trans(shift))
        moved += 1
print(f"gds: {moved} partitions moved onto their places")

# Bring in the standard cells' layouts
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"), conflict)

# Copy the design alone into the output, without the libraries' unused cells
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design)
output_top.copy_tree(top)

# Check that every cell has a layout, but the black boxes
empty = sorted(cell.name for cell in output.each_cell() if cell.is_empty() and cell.name not in black_boxes)
if empty:
    sys.exit(f"gds: FAIL: cells without a layout: {', '.join(empty[:10])}")
copies = sorted(cell.name for cell in output.each_cell() if "$" in cell.name)
if copies:
    sys.exit(f"gds: FAIL: cells copied under new names: {', '.join(copies[:10])}")

# Copy the top's pin shapes to the drawn layers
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
partitions = sum(1 for inst in output_top.each_inst() if inst.cell.name == partition)
print(f"gds: wrote {gds_file}: {partitions} partitions from {pipe_gds}, black boxes: {', '.join(black_boxes)}")
