"""Placid-GCAL GDS merge."""

import os
import sys

import klayout.db as db

# read the arguments
def_path, gds_path = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology_file = os.path.join(platform, "KLayout", "asap7.lyt")
lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeram_256x128.lef"),
    os.path.join(platform, "lef", "fakeram7_64x256.lef"),
    os.path.join(platform, "lef", "fakeram7_128x64.lef"),
]
cell_layouts = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
]

# read the routed DEF with the platform's layer map
# Macros come in as empty cells named after their masters, and take the kit's drawn cells below. The LEF
# paths are absolute, because the technology file counts them from the DEF's folder.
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
# Each kit cell that the design uses gets its drawn layout. The SRAMs have none on this machine and stay
# empty cells, which the checks take as black boxes.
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
empty = sorted(name for name in used if layout.cell(name).bbox().empty())
print(f"gds: {len(drawn)} cells drawn from the kit, {len(empty)} left empty: {' '.join(empty)}")

# write the stream
layout.write(gds_path)
print(f"gds: wrote {gds_path}")
