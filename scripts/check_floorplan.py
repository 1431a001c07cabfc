#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

# TARGETS OF THE SPECIFICATION
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
# The outline is sized for the routed cell area, and the tree and repair add their share after placement.
PLACED_UTILIZATION = (0.45, 0.54)
ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
CHAIN_BALANCE = 0.01
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LOWEST_LAYER = "Metal1"
HIGHEST_LAYER = "TopMetal1"

# Edge of the macro that its pins face, by placement orientation, for pins on the south edge of the LEF view.
FACING = {"N": "south", "FS": "north", "S": "north", "FN": "south"}


def kit_path(*parts):
    return os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", *parts)


# LEF
def read_lef(path, macros):
    name = None
    pin = None
    use = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pin_y": [], "height": None}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "RECT" and use == "SIGNAL":
                macros[name]["pin_y"].append((float(words[2]), float(words[4])))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


def pin_edge(macro):
    """Edge of the LEF view on which every signal pin lies, or None."""
    height = macro["size"][1]
    if all(low <= 1e-3 for low, _ in macro["pin_y"]):
        return "south"
    if all(high >= height - 1e-3 for _, high in macro["pin_y"]):
        return "north"
    return None


# DEF
def read_def(path):
    design = {"components": [], "pins": []}
    with open(path) as source:
        text = source.read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / design["units"] for value in box.groups())

    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for item in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            design["components"].append({"name": name, "master": master, "status": status,
                                         "x": int(x) / design["units"], "y": int(y) / design["units"],
                                         "orient": orient})
        elif re.search(r"-\s+\S+\s+\S+", item):
            design["components"].append({"name": item.split()[1], "master": item.split()[2], "status": "UNPLACED"})

    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for item in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", item)
        if not name:
            continue
        use = re.search(r"\+ USE (\S+)", item)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item)
        pin = {"name": name.group(1), "use": use.group(1) if use else "SIGNAL",
               "layer": layer.group(1) if layer else None, "placed": place is not None}
        if place:
            x, y = int(place.group(1)), int(place.group(2))
            llx, lly, urx, ury = (int(value) for value in layer.groups()[1:]) if layer else (0, 0, 0, 0)
            corners = {"N": (llx, lly, urx, ury), "S": (-urx, -ury, -llx, -lly),
                       "E": (lly, -urx, ury, -llx), "W": (-ury, llx, -lly, urx)}.get(place.group(3), (llx, lly, urx, ury))
            pin["box"] = tuple(value / design["units"] for value in
                               (x + corners[0], y + corners[1], x + corners[2], y + corners[3]))
        design["pins"].append(pin)
    return design


# CHECKS
def check(settings, design, chains, macros):
    faults = []
    notes = []
    die_llx, die_lly, die_urx, die_ury = design["die"]
    core_llx, core_lly, core_urx, core_ury = [float(value) for value in settings["core_box"].split()]
    core_area = (core_urx - core_llx) * (core_ury - core_lly)

    # Outline
    aspect = (die_urx - die_llx) / (die_ury - die_lly)
    notes.append(f"outline {die_urx - die_llx:.2f} x {die_ury - die_lly:.2f} um, aspect {aspect:.3f}")
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        faults.append(f"outline aspect {aspect:.3f} is not {ASPECT}:1")

    # Utilization
    placed = [c for c in design["components"] if c["master"] in macros]
    unknown = sorted({c["master"] for c in design["components"] if c["master"] not in macros})
    if unknown:
        faults.append(f"cells without a LEF view: {', '.join(unknown[:5])}")
    blocks = [c for c in placed if c["master"].startswith("RM_IHPSG13_")]
    cells = [c for c in placed if not c["master"].startswith("RM_IHPSG13_")
             and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap"))]
    macro_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in blocks)
    cell_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in cells)
    utilization = cell_area / (core_area - macro_area)
    notes.append(f"utilization {100 * utilization:.1f}% ({cell_area:.0f} um2 of cells, {len(cells)} cells)")
    if not PLACED_UTILIZATION[0] <= utilization <= PLACED_UTILIZATION[1]:
        faults.append(f"placed utilization {100 * utilization:.1f}% is outside {100 * PLACED_UTILIZATION[0]:.0f} to "
                      f"{100 * PLACED_UTILIZATION[1]:.0f}%")
    planned = float(settings["planned_cell_area"]) / (core_area - macro_area)
    notes.append(f"planned utilization {100 * planned:.1f}% (area allowance {float(settings['area_growth'])})")
    if abs(planned - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"planned utilization {100 * planned:.1f}% is outside {100 * UTILIZATION:.0f} +- "
                      f"{100 * UTILIZATION_TOLERANCE:.0f}%")
    unplaced = [c["name"] for c in design["components"] if c.get("status") == "UNPLACED"]
    if unplaced:
        faults.append(f"{len(unplaced)} cells not placed, such as {unplaced[0]}")

    # Macros: orientation, place and halo
    halo = float(settings["halo"])
    for block in blocks:
        width, height = macros[block["master"]]["size"]
        if block["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (block["x"], block["y"], block["x"] + width, block["y"] + height)
        edge = pin_edge(macros[block["master"]])
        facing = FACING.get(block["orient"]) if edge == "south" else None
        if facing != "south":
            faults.append(f"macro {block['name']} placed {block['orient']} has its pins facing {facing}")
        if block["status"] not in ("FIXED", "FIRM"):
            faults.append(f"macro {block['name']} is {block['status']}, not fixed")
        if box[0] < core_llx - 1e-3 or box[1] < core_lly - 1e-3 or box[2] > core_urx + 1e-3 or box[3] > core_ury + 1e-3:
            faults.append(f"macro {block['name']} lies outside the core")
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        intruders = []
        for cell in cells:
            if cell["status"] == "UNPLACED":
                continue
            cell_width, cell_height = macros[cell["master"]]["size"]
            if (cell["x"] < keep_out[2] - 1e-3 and cell["x"] + cell_width > keep_out[0] + 1e-3 and
                    cell["y"] < keep_out[3] - 1e-3 and cell["y"] + cell_height > keep_out[1] + 1e-3):
                intruders.append(cell["name"])
        if intruders:
            faults.append(f"{len(intruders)} cells inside the {halo} um halo of {block['name']}, such as {intruders[0]}")

    # Pins
    side = settings["pin_side"]
    astray = []
    signal_pins = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    for pin in signal_pins:
        if not pin["placed"]:
            astray.append(pin["name"])
            continue
        llx, lly, urx, ury = pin["box"]
        at = {"bottom": abs(lly - die_lly), "top": abs(ury - die_ury),
              "left": abs(llx - die_llx), "right": abs(urx - die_urx)}
        if at[side] > 1e-3:
            astray.append(pin["name"])
    notes.append(f"{len(signal_pins)} signal pins, {len(signal_pins) - len(astray)} on the {side} edge")
    if astray:
        faults.append(f"{len(astray)} signal pins not placed on the {side} edge, such as {', '.join(astray[:4])}")

    # Routing layers
    low, high = settings["signal_layers"].split("-")
    if LAYER_ORDER.index(low) < LAYER_ORDER.index(LOWEST_LAYER) or high != HIGHEST_LAYER:
        faults.append(f"signal layers {low} to {high}, not within {LOWEST_LAYER} to {HIGHEST_LAYER}")
    for pin in design["pins"]:
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and \
                LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(HIGHEST_LAYER):
            faults.append(f"pin {pin['name']} on {pin['layer']}, above {HIGHEST_LAYER}")

    # Scan chains
    expected = int(settings["scan_segments"])
    lengths = [chain["length"] for chain in chains]
    notes.append(f"scan: {len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    if len(chains) != expected:
        faults.append(f"{len(chains)} scan chains, not {expected}")
    if lengths and min(lengths) < (1 - CHAIN_BALANCE) * max(lengths):
        faults.append(f"scan chains of {min(lengths)} and {max(lengths)} flops differ by more than "
                      f"{100 * CHAIN_BALANCE:.0f}%")
    for chain in chains:
        if chain["flops"] and "meta_q" in chain["flops"][-1]:
            faults.append(f"scan chain {chain['name']} ends on a synchronizer's first stage")
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description="Check a placed partition against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="settings.json written by the floorplan stage")
    parser.add_argument("--chains", required=True, help="scan_chains.json written by the placement stage")
    parser.add_argument("--lef", action="append", default=[], help="further LEF views, such as a hardened block")
    args = parser.parse_args()

    macros = {}
    lefs = [kit_path("sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [kit_path("sg13g2_sram", "lef", name) for name in sorted(os.listdir(kit_path("sg13g2_sram", "lef")))]
    for path in lefs + args.lef:
        read_lef(path, macros)
    with open(args.settings) as file:
        settings = json.load(file)
    with open(args.chains) as file:
        chains = json.load(file)
    design = read_def(args.def_file)

    faults, notes = check(settings, design, chains, macros)
    for note in notes:
        print(f"note: {note}")
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"check_floorplan: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
