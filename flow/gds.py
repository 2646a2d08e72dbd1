# GDS merge

import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
top = os.environ["DESIGN_TOP"]
def_file, gds_file = sys.argv[1:3]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# Read every LEF by its full path, since the technology's own paths count from the DEF's folder
lef = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")
] + [os.path.join(lef, f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64")]
config.read_lef_with_def = False

# Take the cells' drawn layouts from the platform's GDS
config.macro_layout_files = [
    os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("R", "L", "SL")
]
config.macro_resolution_mode = 2

layout = db.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)

# The fake SRAMs have no GDS and stay as empty outlines; any other empty cell is a fault
empty = [
    cell.name for cell in layout.each_cell()
    if cell.is_empty() and cell.child_instances() == 0 and not cell.name.startswith("fake")
]
if empty:
    sys.exit(f"gds: cells without layout: {' '.join(sorted(empty)[:10])}")

top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no top cell {top}")
# No dates in the headers, so that a rebuild of the same layout gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: wrote {gds_file}, {layout.cells()} cells")
