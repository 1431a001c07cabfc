import argparse
import re

import klayout.db as db

parser = argparse.ArgumentParser(description="top cell, outline and pin labels of a GDS")
parser.add_argument("--gds", required=True)
parser.add_argument("--map", required=True, help="the kit's layer map")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LAYER NAMES
# The map gives pin names as NAME LAYER/PIN on datatype 25 and pin shapes as LAYER PIN,LEFPIN.
label_layers = {}
pin_layers = {}
with open(args.map) as file:
    for line in file:
        fields = line.split()
        if len(fields) != 4 or fields[0].startswith("#"):
            continue
        name, purpose, number, datatype = fields
        if name == "NAME" and purpose.endswith("/PIN"):
            label_layers[(int(number), int(datatype))] = purpose.split("/")[0]
        elif purpose == "PIN,LEFPIN":
            pin_layers[name] = (int(number), int(datatype))

# LAYOUT
layout = db.Layout()
layout.read(args.gds)
lines = [f"gds_dbu {layout.dbu}"]
for cell in layout.top_cells():
    box = cell.dbbox()
    lines.append(f"gds_top {cell.name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")

# LABELS OF THE TOP CELLS
for cell in layout.top_cells():
    pins = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        name = label_layers.get((info.layer, info.datatype))
        if name is None:
            continue
        if name not in pins:
            target = layout.find_layer(*pin_layers[name]) if name in pin_layers else None
            pins[name] = db.Region(cell.shapes(target)) if target is not None else db.Region()
        for shape in cell.shapes(layer_index).each():
            if not shape.is_text():
                continue
            text = shape.text
            point = db.Box(text.x - 1, text.y - 1, text.x + 1, text.y + 1)
            on_pin = 1 if not pins[name].interacting(db.Region(point)).is_empty() else 0
            position = shape.dtext
            label = re.sub(r"\s", "_", text.string)
            lines.append(f"gds_label {cell.name} {label} {name} {position.x:.3f} {position.y:.3f} {on_pin}")

with open(args.out, "w") as file:
    file.write("\n".join(lines) + "\n")
