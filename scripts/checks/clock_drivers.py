#!/usr/bin/env python3
import argparse
import os
import re
from collections import Counter

from verdict import CheckError, run

DRIVER_CELLS = ("sg13g2_buf_16", "sg13g2_inv_16")
OUTPUTS = ("X", "Y")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(\S+)?\s*\)")


# TECHNOLOGY
def default_widths(path):
    """Default width of each routing layer, in um."""
    if not os.path.exists(path):
        raise CheckError(f"no technology LEF {path}")
    widths, layer, routing = {}, None, False
    with open(path) as source:
        for line in source:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer, routing = words[1], False
            elif layer and words == ["END", layer]:
                layer = None
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif layer and routing and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1].rstrip(";"))
    if not widths:
        raise CheckError(f"{path} gives no routing layer a width")
    return widths


# LAYOUT
def statements(source, first):
    """The statements of a DEF section, each joined into one line, up to its END line."""
    text = first
    for line in source:
        if line.startswith("END "):
            return
        text += " " + line.strip()
        if text.rstrip().endswith(";"):
            yield text.strip()
            text = ""


def wire_layers(routing):
    """Layers that carry a wire in a net's routing: elements with two points or a rectangle."""
    layers = set()
    for element in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", routing)[1:]:
        words = element.split()
        if not words:
            continue
        if len(POINT.findall(element)) >= 2 or "RECT" in words:
            layers.add(words[0])
    return layers


def read_def(path):
    """Clock drivers of the largest cells with their output net's loads, rule and wire layers."""
    if not os.path.exists(path):
        raise CheckError(f"no layout {path}")
    masters, rules, drivers = {}, {}, {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "NONDEFAULTRULES":
                rule = None
                for statement in statements(source, ""):
                    parts = statement.split()
                    rule = parts[1]
                    rules[rule] = {parts[index + 1]: float(parts[index + 3]) / 1000.0
                                   for index, word in enumerate(parts) if word == "LAYER" and parts[index + 2] == "WIDTH"}
            elif words[0] == "COMPONENTS":
                for statement in statements(source, ""):
                    parts = statement.split()
                    masters[parts[1]] = parts[2]
            elif words[0] == "NETS":
                for statement in statements(source, ""):
                    head = statement.split("+", 1)[0]
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    driver = [inst for inst, pin in pins
                              if masters.get(inst) in DRIVER_CELLS and pin in OUTPUTS]
                    if not driver or "+ USE CLOCK" not in statement:
                        continue
                    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
                    loads = Counter(masters.get(inst, inst) for inst, pin in pins if inst not in (driver[0], "PIN"))
                    drivers[driver[0]] = {"net": statement.split()[1], "loads": loads,
                                          "rule": rule.group(1) if rule else None, "layers": wire_layers(statement)}
    if not masters:
        raise CheckError(f"{path} has no components")
    if not drivers:
        raise CheckError(f"{path}: no {' or '.join(DRIVER_CELLS)} drives a clock net")
    return masters, rules, drivers


# PARASITICS
def net_capacitances(path, nets):
    """Total capacitance of the named nets, in pF."""
    if not os.path.exists(path):
        raise CheckError(f"no parasitics {path}")
    names, found, scale = {}, {}, None
    units = {"PF": 1.0, "FF": 1e-3}
    with open(path) as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * units[words[2].upper()]
            elif line.startswith("*") and line[1:2].isdigit() and len(line.split()) == 2:
                index, name = line.split()
                if name in nets:
                    names[index] = name
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1])
                if name in nets:
                    if scale is None:
                        raise CheckError(f"{path} has no *C_UNIT before its nets")
                    found[name] = float(words[2]) * scale
    missing = sorted(set(nets) - set(found))
    if missing:
        raise CheckError(f"{path} has no capacitance for {missing[0]} and {len(missing) - 1} more nets")
    return found


def level(name, def_path, spef_path, lef):
    masters, rules, drivers = read_def(def_path)
    widths = default_widths(lef)
    capacitances = net_capacitances(spef_path, {driver["net"] for driver in drivers.values()})
    instance = max(drivers, key=lambda inst: capacitances[drivers[inst]["net"]])
    driver = drivers[instance]
    layers = sorted(driver["layers"], key=lambda layer: list(widths).index(layer) if layer in widths else 99)
    if not layers:
        raise CheckError(f"{def_path}: {driver['net']} has no routed wire")
    rule = rules.get(driver["rule"], {})
    wire = sorted({rule.get(layer, widths.get(layer)) for layer in layers if layer in widths})
    loads = ", ".join(f"{count} {master}" for master, count in sorted(driver["loads"].items()))
    return [f"{name}: driver {instance} {masters[instance]}, {len(drivers)} drivers of clock nets in these cells",
            f"{name}: net {driver['net']}, {sum(driver['loads'].values())} loads ({loads})",
            f"{name}: capacitance {capacitances[driver['net']]:.3f} pF, rule {driver['rule'] or 'default'}",
            f"{name}: wire {' or '.join(f'{width:.2f}' for width in wire)} um on {', '.join(layers)}"]


def report(arguments):
    lines = []
    for name, def_path, spef_path in arguments.level:
        lines += level(name, def_path, spef_path, arguments.lef)
    return True, f"largest net of the {' and '.join(DRIVER_CELLS)} clock drivers at {len(arguments.level)} levels", lines


parser = argparse.ArgumentParser(description="clock driver of the largest cells with the largest net, at each level")
parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "SPEF"))
parser.add_argument("--lef", required=True, help="technology LEF with the layers' default widths")
parser.add_argument("--out")
arguments = parser.parse_args()
run("clock drivers", lambda: report(arguments), arguments.out)
