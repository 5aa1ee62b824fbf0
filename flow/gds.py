import glob
import os
import re
import sys

import klayout.db as db

platform_dir, def_path, gds_path = sys.argv[1:4]
platform_dir = os.path.abspath(platform_dir)

# cells without a layout of their own
allowed_empty = re.compile(r"fakeram.*")

tech = db.Technology()
tech.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = tech.load_layout_options

# LEF geometry stands in for nothing: each cell is a ghost until its GDS is read
lef_dir = os.path.join(platform_dir, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(lef_dir, name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
needed = {layout.cell(index).name for index in top.called_cells()}

cell_gds = sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds")))
for path in cell_gds:
    layout.read(path)

# the libraries bring many cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = sorted(name for name in needed if layout.cell(name) is None or layout.cell(name).is_empty())
missing = [name for name in empty if not allowed_empty.match(name)]
if missing:
    sys.exit("no layout for cells: " + " ".join(missing))
if empty:
    print("cells left empty: " + " ".join(empty))

layout.write(gds_path)
print(f"wrote {gds_path}: {len(needed)} cells under {top.name}")
