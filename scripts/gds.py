import glob
import os
import re
import sys

import klayout.db as db

level = os.environ["LEVEL"]
# a speed grade's level keeps its design's cell name
design = re.sub(r"_g[0-9]+$", "", level)
platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]

# the kit's layer map and LEF views; the reader draws each cell's LEF pins, and
# the cell layouts are then read over them
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
cell_layouts = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_[RLS]*_220121a.gds")))
empty_allowed = []
if design == "pob_top":
    lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64")]
    # the reader takes relative LEF paths from the DEF's folder
    lefs.append(os.path.abspath(os.environ["BLOCK_LEF"]))
    cell_layouts.append(os.path.abspath(os.environ["BLOCK_GDS"]))
    # the kit ships the memories as views without a layout
    empty_allowed = ["fakeram_256x128", "fakeram_256x64"]
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)

# the memories go out as empty cells, as in the stock flow, since their LEF has
# every fourth signal pin 24 nm from an M4 supply strip of the same memory, which
# the deck reads as M4.S.2 (40 nm) with no wire of the design involved
for name in empty_allowed:
    layout.cell(name).clear()
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: {def_file} holds no cell {design}")
for path in cell_layouts:
    layout.read(path)

# every cell that the design places must have a layout by now
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0 and cell.name not in empty_allowed:
        missing.append(cell.name)
if missing:
    sys.exit("gds: no layout for " + ", ".join(sorted(missing)))

# only the design's own tree goes out
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
# no time stamps, so that the same layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(gds_file, save_options)
print(f"gds: wrote {gds_file}, {result.cells()} cells")
