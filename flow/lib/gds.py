import argparse
import os
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LAYOUT FROM DEF
# The kit's own layer map puts drawn metal on datatype 0, pin shapes on 2 and pin names on 25.
tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(tech, "sg13g2.map")
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_lef_labels = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.produce_regions = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Every cell that a LEF gives is replaced by its drawn layout, so that only drawn geometry and the routing remain.
# A cell that no GDS holds stops the merge.
drawn = {}
for path in args.gds:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        drawn.setdefault(cell.name, (library, cell.cell_index()))

macros = set()
for path in args.lef:
    with open(path) as file:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", file.read(), re.M))

missing = []
for cell in list(layout.each_cell()):
    if cell.name not in macros:
        continue
    if cell.name not in drawn:
        missing.append(cell.name)
        continue
    library, index = drawn[cell.name]
    cell.clear()
    cell.copy_tree(library.cell(index))
if missing:
    raise SystemExit(f"gds: no layout for {', '.join(sorted(set(missing)))}")

# A block's GDS brings its own copies of the kit's cells and vias, which copy_tree names NAME$1 and so on. Their
# instances go back to the cell of that name, so that every cell appears once.
by_name = {cell.name: cell.cell_index() for cell in layout.each_cell()}
for cell in list(layout.each_cell()):
    match = re.fullmatch(r"(.+)\$\d+", cell.name)
    if not match or match.group(1) not in by_name:
        continue
    for parent in list(cell.each_parent_inst()):
        parent.child_inst().cell_index = by_name[match.group(1)]
    layout.delete_cell(cell.cell_index())

layout.cleanup()
layout.write(args.out)
print(f"gds: {top.name} written with {len(drawn)} cell layouts read, to {args.out}")
