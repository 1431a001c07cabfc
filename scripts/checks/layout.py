import os
import re

from verdict import CheckError

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")
SWAPPED = ("E", "W", "FE", "FW")


def kit_lefs():
    root = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(root, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    folder = os.path.join(root, "sg13g2_sram", "lef")
    return lefs + [os.path.join(folder, name) for name in sorted(os.listdir(folder)) if name.endswith(".lef")]


def read_lefs(paths):
    """Size and class of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "size": None}
                elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return masters


def read_def(path):
    """Units, die, rows and placed components of a DEF, read line by line because a routed DEF is large."""
    design = {"units": None, "die": None, "rows": [], "components": []}
    if not os.path.exists(path):
        raise CheckError(f"no layout {path}")
    with open(path) as source:
        in_components = False
        pending = ""
        for line in source:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    in_components = False
                    continue
                pending += line
                if ";" not in line:
                    continue
                found = COMPONENT.search(pending)
                pending = ""
                if not found:
                    raise CheckError(f"unread component in {path}: {line.strip()}")
                name, master, status, x, y, orient = found.groups()
                if status is None:
                    raise CheckError(f"component {name} of {path} is not placed")
                design["components"].append({"name": name, "master": master, "status": status,
                                             "x": int(x), "y": int(y), "orient": orient})
            elif line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise CheckError(f"the die of {path} is not a rectangle")
                design["die"] = tuple(numbers)
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            elif line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith(("NETS ", "SPECIALNETS ")):
                break
    if design["units"] is None or design["die"] is None or not design["components"]:
        raise CheckError(f"{path} lacks its units, die or components")
    scale = 1.0 / design["units"]
    design["die"] = tuple(value * scale for value in design["die"])
    for component in design["components"]:
        component["x"] *= scale
        component["y"] *= scale
    design["rows"] = [(x * scale, y * scale, end * scale) for x, y, end in design["rows"]]
    return design


def footprint(component, masters):
    master = masters.get(component["master"])
    if master is None or master["size"] is None:
        raise CheckError(f"no LEF view of {component['master']}")
    width, height = master["size"]
    if component["orient"] in SWAPPED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def is_standard_cell(master):
    """Logic cells count into cell area; fill, decap and taps do not."""
    kind = master["class"] or ""
    return kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP")
