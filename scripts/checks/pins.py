#!/usr/bin/env python3
"""Every signal pin of a level's abstract at its place in the committed pin table.

A pin matches when its LEF port is one rectangle on the table's layer with the table's centre and size. A pin that
the table lists and the abstract lacks, or the reverse, fails the check as a moved pin does.
"""
import argparse
import csv
import os

from verdict import CheckError, run

TOLERANCE = 0.0005                     # um, half the database unit


def read_table(path):
    if not os.path.exists(path):
        raise CheckError(f"no pin table {path}")
    with open(path) as source:
        rows = [line for line in source if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(rows)
    if reader.fieldnames != ["pin", "edge", "layer", "x_um", "y_um", "width_um", "height_um"]:
        raise CheckError(f"{path} has no pin table header")
    table = {}
    for row in reader:
        if row["pin"] in table:
            raise CheckError(f"{path} lists {row['pin']} twice")
        table[row["pin"]] = (row["layer"], float(row["x_um"]), float(row["y_um"]), float(row["width_um"]),
                             float(row["height_um"]))
    if not table:
        raise CheckError(f"{path} lists no pin")
    return table


def read_lef(path):
    """Signal pins of the abstract's macro, each with its port rectangles."""
    if not os.path.exists(path):
        raise CheckError(f"no abstract {path}")
    pins = {}
    name, use, layer, shapes = None, None, None, []
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN" and len(words) == 2:
                name, use, layer, shapes = words[1], "SIGNAL", None, []
            elif name is None:
                continue
            elif words[0] == "USE":
                use = words[1]
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise CheckError(f"{path}: cannot read '{line.strip()}' of pin {name}")
                shapes.append((layer, *map(float, words[1:])))
            elif words == ["END", name]:
                if use not in ("POWER", "GROUND"):
                    pins[name] = shapes
                name = None
    if not pins:
        raise CheckError(f"{path} has no signal pin")
    return pins


def check(table_path, lef_path):
    table = read_table(table_path)
    pins = read_lef(lef_path)
    lines = []
    for name in sorted(set(table) | set(pins)):
        if name not in pins:
            lines.append(f"  {name}: in the table, not in the abstract")
            continue
        if name not in table:
            lines.append(f"  {name}: in the abstract, not in the table")
            continue
        layer, x, y, width, height = table[name]
        shapes = pins[name]
        if len(shapes) != 1:
            lines.append(f"  {name}: {len(shapes)} port rectangles, not one")
            continue
        shape_layer, left, bottom, right, top = shapes[0]
        found = (shape_layer, (left + right) / 2, (bottom + top) / 2, right - left, top - bottom)
        if shape_layer != layer or any(abs(a - b) > TOLERANCE for a, b in zip(found[1:], table[name][1:])):
            lines.append(f"  {name}: {shape_layer} at {found[1]:.3f}, {found[2]:.3f} size {found[3]:.3f} x "
                         f"{found[4]:.3f}; the table gives {layer} at {x:.3f}, {y:.3f} size {width:.3f} x {height:.3f}")
    level = os.path.splitext(os.path.basename(lef_path))[0]
    if lines:
        return False, f"{len(lines)} of {len(table)} pins of {level} differ from {os.path.basename(table_path)}", lines
    return True, f"{len(table)} pins of {level} at their places in {os.path.basename(table_path)}", []


def check_levels(pairs):
    passed, figures, lines = True, [], []
    for table_path, lef_path in pairs:
        level_passed, figure, level_lines = check(table_path, lef_path)
        passed = passed and level_passed
        figures.append(figure)
        lines.extend(level_lines)
    return passed, "; ".join(figures), lines


parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("TABLE", "LEF"))
parser.add_argument("--out")
arguments = parser.parse_args()
run("pin map", lambda: check_levels(arguments.level), arguments.out)
