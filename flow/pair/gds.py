"""Placid-GCAL pair GDS merge."""

import os
import sys

import klayout.db as db

# read the arguments
def_path, views, gds_path = sys.argv[1], sys.argv[2], sys.argv[3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology_file = os.path.join(platform, "KLayout", "asap7.lyt")
lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.abspath(os.path.join(views, "gcal.lef")),
]
cell_layouts = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
]
copy_layout = os.path.join(views, "gcal.gds")

# read the routed DEF with the platform's layer map
# The LEF paths are absolute, because the technology file counts them from the DEF's folder.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = db.Layout()
layout.dbu = technology.dbu
layout.read(def_path, options)
top = layout.top_cells()[0]
print(f"gds: read {def_path}, top cell {top.name}")

# merge the drawn cells
# Each kit cell that the pair uses gets its drawn layout. The copy's stream is then read over the empty gcal
# cell, and a cell of the same name in it (the kit's cells, drawn alike) replaces the one already there, so
# that every cell name stays single.
used = {layout.cell(index).name for index in top.each_child_cell()}
drawn = set()
for path in cell_layouts:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name not in used or cell.name in drawn:
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)
        drawn.add(cell.name)
copy_options = db.LoadLayoutOptions()
copy_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
layout.read(copy_layout, copy_options)
names = [cell.name for cell in layout.each_cell()]
renamed = [name for name in names if "$" in name]
empty = sorted(name for name in used if layout.cell(name).bbox().empty())
tops = [cell.name for cell in layout.top_cells()]
print(f"gds: {len(drawn)} kit cells drawn, copy stream merged, {len(names)} cells, {len(renamed)} renamed, "
      f"{len(empty)} left empty, top cells {' '.join(tops)}")
if renamed or empty or tops != [top.name]:
    sys.exit(f"gds: merge left renamed cells {renamed[:5]}, empty cells {empty[:5]} or top cells {tops}")

# write the stream
layout.write(gds_path)
print(f"gds: wrote {gds_path}")
