#!/usr/bin/env python3
import argparse

from layout import area, footprint, is_standard_cell, kit_lefs, read_def, read_lefs
from verdict import CheckError, run

ASPECT = 2.0
ASPECT_TOLERANCE = 0.01                # share of the aspect
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01           # points of utilization
CHANNEL_LIMIT_UM = 40.0


def core_box(design):
    rows = design["rows"]
    if not rows:
        raise CheckError("the layout has no rows")
    heights = sorted({y for _, y, _ in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=None)
    if not pitch:
        raise CheckError("the layout has a single row")
    return (min(x for x, _, _ in rows), heights[0], max(end for _, _, end in rows), heights[-1] + pitch)


def bank(path, masters, lines):
    design = read_def(path)
    llx, lly, urx, ury = design["die"]
    aspect = (urx - llx) / (ury - lly)
    core = core_box(design)
    macro_area = 0.0
    cell_area = 0.0
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF view of {component['master']}")
        if master["class"] == "BLOCK":
            macro_area += area(footprint(component, masters))
        elif is_standard_cell(master):
            cell_area += area(footprint(component, masters))
    if macro_area == 0:
        raise CheckError(f"{path} holds no macro")
    utilization = cell_area / (area(core) - macro_area)
    lines.append(f"bank die {urx - llx:.2f} x {ury - lly:.2f} um, aspect {aspect:.4f}")
    lines.append(f"bank core {area(core):.0f} um2, macros {macro_area:.0f} um2, cells {cell_area:.0f} um2, "
                 f"utilization {100 * utilization:.2f}%")
    faults = []
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        faults.append(f"aspect {aspect:.3f}")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {100 * utilization:.1f}%")
    return aspect, utilization, faults


def gap(first, second):
    """Gap between two boxes that face each other across x or y, with the axis, or None where they do not face."""
    if first[1] < second[3] and second[1] < first[3]:
        return "x", max(second[0] - first[2], first[0] - second[2])
    if first[0] < second[2] and second[0] < first[2]:
        return "y", max(second[1] - first[3], first[1] - second[3])
    return None


def channels(path, masters, block, lines):
    design = read_def(path)
    boxes = {component["name"]: footprint(component, masters)
             for component in design["components"] if component["master"] == block}
    if len(boxes) < 2:
        raise CheckError(f"{path} holds {len(boxes)} instances of {block}")
    cells = [footprint(component, masters) for component in design["components"]
             if is_standard_cell(masters[component["master"]])]
    names = sorted(boxes)
    widest = 0.0
    faults = []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            facing = gap(boxes[first], boxes[second])
            if facing is None:
                continue
            axis, width = facing
            a, b = boxes[first], boxes[second]
            if axis == "x":
                space = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
            else:
                space = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
            between = [name for name in names if name not in (first, second) and
                       boxes[name][0] < space[2] and space[0] < boxes[name][2] and
                       boxes[name][1] < space[3] and space[1] < boxes[name][3]]
            if between:
                continue
            inside = sum(1 for cell in cells if cell[0] >= space[0] and cell[2] <= space[2] and
                         cell[1] >= space[1] and cell[3] <= space[3])
            # A gap that holds the top's logic is the spine, not a channel.
            kind = "spine" if inside else "channel"
            lines.append(f"{first} to {second}: {kind} {width:.2f} um wide, {inside} cells in it")
            if kind == "channel":
                widest = max(widest, width)
                if width > CHANNEL_LIMIT_UM + 1e-6:
                    faults.append(f"channel {first} to {second} {width:.2f} um")
    if not any("channel" in line for line in lines):
        raise CheckError("no plain channel between partitions was found")
    return widest, faults


def check(bank_def, top_def, lefs):
    masters = read_lefs(kit_lefs() + lefs)
    lines = []
    aspect, utilization, faults = bank(bank_def, masters, lines)
    if "emap_bank" not in masters:
        raise CheckError("no LEF view of emap_bank")
    widest, more = channels(top_def, masters, "emap_bank", lines)
    faults += more
    if faults:
        lines.append("out of target: " + ", ".join(faults))
    figure = (f"bank aspect {aspect:.3f} (2:1 within 1%), utilization {100 * utilization:.2f}% (52 within 1 point), "
              f"widest channel {widest:.2f} um (at most {CHANNEL_LIMIT_UM:.0f})")
    return not faults, figure, lines


parser = argparse.ArgumentParser()
parser.add_argument("--bank", required=True, help="DEF of the bank")
parser.add_argument("--top", required=True, help="DEF of the top")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--out")
arguments = parser.parse_args()
run("outline and channels", lambda: check(arguments.bank, arguments.top, arguments.lef), arguments.out)
