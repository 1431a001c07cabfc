#!/usr/bin/env python3
import argparse
import re

from layout import area, footprint, is_standard_cell, kit_lefs, read_def, read_lefs
from verdict import CheckError, run

LIMIT = 0.10


def level_share(def_path, masters, pattern, delay_cells):
    design = read_def(def_path)
    total = 0.0
    hold = 0.0
    count = 0
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF view of {component['master']}")
        if not is_standard_cell(master):
            continue
        cell_area = area(footprint(component, masters))
        total += cell_area
        if pattern.fullmatch(component["name"]) or delay_cells.fullmatch(component["master"]):
            hold += cell_area
            count += 1
    if total == 0:
        raise CheckError(f"{def_path} has no standard cells")
    return count, hold, total


def check(levels, lefs, pattern, delay_cells):
    masters = read_lefs(kit_lefs() + lefs)
    lines = [f"{'level':10} {'hold cells':>10} {'hold um2':>10} {'cells um2':>11} {'share':>7}"]
    worst = None
    for name, path in levels:
        count, hold, total = level_share(path, masters, pattern, delay_cells)
        share = hold / total
        lines.append(f"{name:10} {count:10d} {hold:10.0f} {total:11.0f} {100 * share:6.2f}%")
        if count == 0:
            raise CheckError(f"no hold cell in {path}: the hold repair did not run or names its cells otherwise")
        if worst is None or share > worst[0]:
            worst = (share, name)
    return worst[0] < LIMIT, f"hold cells {100 * worst[0]:.2f}% of cell area at {worst[1]}, limit {100 * LIMIT:.0f}%", lines


parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "DEF"), required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--names", default=r"hold\d+", help="instance names that the hold repair gives its cells")
parser.add_argument("--delay-cells", default=r"sg13g2_dlygate\w+", help="delay cells, which only hold repair adds")
parser.add_argument("--out")
arguments = parser.parse_args()
run("hold cell area", lambda: check(arguments.level, arguments.lef, re.compile(arguments.names),
                                    re.compile(arguments.delay_cells)), arguments.out)
