#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from netlist import read_netlists  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
CHECKS = ("lef", "liberty", "gds", "spef", "sdc")
LIBERTY_CORNERS = ("slow", "typ", "fast")
SPEF_CORNERS = ("slow", "fast")
CELL_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
PROBLEM = re.compile(r"\[(WARNING|ERROR)|^(Warning|Error)\b|^READ error")
TOLERANCE_UM = 0.001


class Level:
    """Files of one level, as an integrator would be given them."""

    def __init__(self, name, views, kit, block):
        self.name = name
        folder = os.path.join(views, name)
        self.lef = os.path.join(folder, f"{name}.lef")
        self.libs = {corner: os.path.join(folder, f"{name}_{corner}.lib") for corner in LIBERTY_CORNERS}
        self.netlist = os.path.join(folder, f"{name}.v")
        self.spefs = {corner: os.path.join(folder, f"{name}_{corner}.spef") for corner in SPEF_CORNERS}
        self.sdc = os.path.join(folder, f"{name}.sdc")
        self.gds = os.path.join(folder, "final.gds")
        self.kit = kit
        self.block = block

    def macros(self):
        if not hasattr(self, "found_macros"):
            with open(self.netlist) as file:
                self.found_macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", file.read(), re.M)))
        return self.found_macros

    def netlist_lefs(self):
        lefs = [self.kit.tech_lef, self.kit.cell_lef]
        lefs += [os.path.join(self.kit.sram, "lef", f"{macro}.lef") for macro in self.macros()]
        if self.block:
            lefs.append(self.block.lef)
        return lefs

    def netlist_libs(self, corner):
        libs = [os.path.join(self.kit.cells, "lib", f"sg13g2_stdcell_{CELL_CORNERS[corner]}.lib")]
        libs += [os.path.join(self.kit.sram, "lib", f"{macro}_{SRAM_CORNERS[corner]}.lib") for macro in self.macros()]
        if self.block:
            libs.append(self.block.libs[corner])
        return libs


class Kit:
    def __init__(self):
        root = os.environ.get("PDK_ROOT")
        if not root:
            raise SystemExit("handoff read-back: FAIL (cannot run: PDK_ROOT is not set)")
        self.cells = os.path.join(root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
        self.sram = os.path.join(root, "ihp-sg13g2", "libs.ref", "sg13g2_sram")
        self.tech_lef = os.path.join(self.cells, "lef", "sg13g2_tech.lef")
        self.cell_lef = os.path.join(self.cells, "lef", "sg13g2_stdcell.lef")
        self.layer_map = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")


class Report:
    def __init__(self):
        self.lines = []
        self.faults = []

    def say(self, text):
        self.lines.append(text)

    def fault(self, text):
        self.faults.append(text)
        self.lines.append(f"MISMATCH {text}")


# SESSIONS
def missing(paths):
    return [path for path in paths if not os.path.isfile(path)]


def session(command, script, environment, log, inputs):
    """One batch session of the layout tool; returns its exit code and printed text."""
    absent = missing(inputs)
    if absent:
        text = "".join(f"READ error missing file {path}\n" for path in absent)
        with open(log, "w") as file:
            file.write(text)
        return 1, text
    started = time.time()
    result = subprocess.run(shlex.split(command) + [script], env={**os.environ, **environment},
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    text = result.stdout + f"\nsession took {time.time() - started:.1f} s\n"
    with open(log, "w") as file:
        file.write(text)
    return result.returncode, text


def problems(text):
    return [line.strip() for line in text.splitlines() if PROBLEM.search(line)]


def read_dump(path):
    records = collections.defaultdict(list)
    if os.path.isfile(path):
        with open(path) as file:
            for line in file:
                fields = line.split()
                if fields:
                    records[fields[0]].append(fields[1:])
    return records


def check_session(report, what, code, text):
    found = problems(text)
    for line in found[:10]:
        report.fault(f"{what}: {line}")
    if len(found) > 10:
        report.fault(f"{what}: further warnings or errors ({len(found) - 10})")
    if code != 0 and not found:
        report.fault(f"{what}: session ended with exit code {code}")
    return code == 0 and not found


# LEF AND LIBERTY
def compare_ports(report, what, pins, ports):
    """pins and ports map a bit name to its direction."""
    absent = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    turned = sorted(name for name in set(pins) & set(ports) if pins[name] != ports[name])
    if absent:
        report.fault(f"{what}: netlist ports without a pin ({len(absent)}): {', '.join(absent[:8])}")
    if extra:
        report.fault(f"{what}: pins that are no netlist port ({len(extra)}): {', '.join(extra[:8])}")
    if turned:
        report.fault(f"{what}: pins of another direction than in the netlist ({len(turned)}): "
                     f"{', '.join(f'{name} {pins[name]}/{ports[name]}' for name in turned[:8])}")
    return not (absent or extra or turned)


def lef_section(report, level, views, ports):
    report.say(f"LEF {level.lef}, read by the layout tool after the kit's technology LEF")
    macro = views["lef_macro"]
    if views["lef_missing"] or not macro:
        report.fault(f"{level.name}: the LEF has no macro {level.name}")
        return None
    _, kind, width, height = macro[0]
    width, height = float(width), float(height)
    report.say(f"  macro {level.name}, class {kind}, size {width:.3f} x {height:.3f} um")
    if kind != "BLOCK":
        report.fault(f"{level.name}: LEF class {kind}, BLOCK expected")
    pins = {name: direction.lower() for name, direction, use in views["lef_pin"] if use == "SIGNAL"}
    supplies = {name: use for name, direction, use in views["lef_pin"] if use in ("POWER", "GROUND")}
    shapes = collections.defaultdict(list)
    for name, layer, *box in views["lef_shape"]:
        shapes[name].append((layer, *map(float, box)))
    layers = collections.Counter(shape[0] for name in pins for shape in shapes[name])
    on_layers = ", ".join(f"{layer} ({count})" for layer, count in sorted(layers.items()))
    supply_pins = ", ".join(f"{name} ({use.lower()})" for name, use in sorted(supplies.items()))
    report.say(f"  {len(pins)} signal pins on {on_layers}, supply pins {supply_pins}")
    if set(supplies.items()) != {("VDD", "POWER"), ("VSS", "GROUND")}:
        report.fault(f"{level.name}: LEF supply pins {sorted(supplies.items())}, VDD power and VSS ground expected")
    bare = sorted(name for name in list(pins) + list(supplies) if not shapes[name])
    if bare:
        report.fault(f"{level.name}: LEF pins without a shape ({len(bare)}): {', '.join(bare[:8])}")
    outside = sorted({name for name, items in shapes.items() for _, x0, y0, x1, y1 in items
                      if x0 < -TOLERANCE_UM or y0 < -TOLERANCE_UM or x1 > width + TOLERANCE_UM
                      or y1 > height + TOLERANCE_UM})
    if outside:
        report.fault(f"{level.name}: LEF pins reaching outside the macro ({len(outside)}): {', '.join(outside[:8])}")
    if compare_ports(report, f"{level.name} LEF against the netlist", pins, ports):
        report.say("  every LEF signal pin is a netlist port of the same direction, and the reverse")
    return {"width": width, "height": height, "pins": set(pins) | set(supplies), "shapes": shapes}


def liberty_section(report, level, views, ports, lef):
    report.say("Liberty, read by the layout tool one corner after the other")
    arcs = {}
    for corner in LIBERTY_CORNERS:
        path = level.libs[corner]
        errors = [fields for fields in views["lib_error"] if fields[0] == corner]
        cells = [fields for fields in views["lib_cell"] if fields[0] == corner]
        if errors or not cells:
            report.fault(f"{level.name} {corner}: {path} gave no cell {level.name}")
            continue
        _, cell, area = cells[0]
        pins = {name: direction for c, name, direction in views["lib_pin"] if c == corner}
        corner_arcs = collections.Counter((source, sink, role) for c, source, sink, role in views["lib_arc"]
                                          if c == corner)
        arcs[corner] = corner_arcs
        roles = collections.Counter()
        for (_, _, role), count in corner_arcs.items():
            roles[role] += count
        kinds = ", ".join(f"{role} {count}" for role, count in sorted(roles.items()))
        report.say(f"  {corner}: {os.path.basename(path)}, cell {cell}, {len(pins)} pins, "
                   f"{sum(corner_arcs.values())} arcs ({kinds})")
        if lef:
            footprint = lef["width"] * lef["height"]
            report.say(f"  {corner}: area {float(area):.1f} um2, {100 * float(area) / footprint:.1f}% of the LEF "
                       f"footprint of {footprint:.1f} um2 (not judged)")
        compare_ports(report, f"{level.name} {corner} Liberty against the netlist", pins, ports)
        timed = {pin for source, sink, _ in corner_arcs for pin in (source, sink)}
        untimed = sorted(set(pins) - timed)
        setup = {sink for _, sink, role in corner_arcs if role in ("setup", "recovery")}
        hold = {sink for _, sink, role in corner_arcs if role in ("hold", "removal")}
        if untimed:
            report.say(f"  {corner}: pins without an arc ({len(untimed)}): {', '.join(untimed[:8])} (not judged)")
        if setup ^ hold:
            report.say(f"  {corner}: checked on one side only: {', '.join(sorted(setup ^ hold))} (not judged)")
    if len(arcs) == len(LIBERTY_CORNERS):
        reference = arcs[LIBERTY_CORNERS[0]]
        for corner in LIBERTY_CORNERS[1:]:
            if arcs[corner] != reference:
                differing = sorted((reference - arcs[corner]) + (arcs[corner] - reference))
                report.fault(f"{level.name}: the {corner} Liberty has other arcs than the {LIBERTY_CORNERS[0]} one: "
                             f"{differing[:4]}")
        if all(arcs[corner] == reference for corner in LIBERTY_CORNERS):
            report.say("  the three corners have the same pins and arcs")


# GDS
def gds_section(report, level, records, lef):
    report.say(f"GDS {level.gds}, read by KLayout with the kit's layer map")
    tops = records["gds_top"]
    report.say(f"  top cells: {', '.join(f'{name} ({x0}, {y0}) to ({x1}, {y1})' for name, x0, y0, x1, y1 in tops)}")
    if len(tops) != 1 or tops[0][0] != level.name:
        report.fault(f"{level.name}: GDS top cells {[top[0] for top in tops]}, only {level.name} expected")
        return
    x0, y0, x1, y1 = map(float, tops[0][1:])
    if lef:
        offset = max(abs(x0), abs(y0), abs(x1 - lef["width"]), abs(y1 - lef["height"]))
        if offset > TOLERANCE_UM:
            report.fault(f"{level.name}: GDS outline ({x0}, {y0}) to ({x1}, {y1}) is not the LEF size "
                         f"{lef['width']} x {lef['height']}")
        else:
            report.say("  the outline equals the LEF size")
    labels = [fields for fields in records["gds_label"] if fields[0] == level.name]
    names = collections.Counter(fields[1] for fields in labels)
    report.say(f"  {len(labels)} pin labels with {len(names)} names, "
               f"{sum(fields[5] == '1' for fields in labels)} of them on a drawn pin shape")
    off_pin = sorted(fields[1] for fields in labels if fields[5] != "1")
    if off_pin:
        report.fault(f"{level.name}: GDS labels on no pin shape ({len(off_pin)}): {', '.join(off_pin[:8])}")
    if not lef:
        return
    absent = sorted(lef["pins"] - set(names))
    extra = sorted(set(names) - lef["pins"])
    if absent:
        report.fault(f"{level.name}: LEF pins without a GDS label ({len(absent)}): {', '.join(absent[:8])}")
    if extra:
        report.fault(f"{level.name}: GDS labels that name no LEF pin ({len(extra)}): {', '.join(extra[:8])}")
    astray = []
    for _, name, layer, x, y, _ in labels:
        x, y = float(x), float(y)
        if not any(shape_layer == layer and sx0 - TOLERANCE_UM <= x <= sx1 + TOLERANCE_UM
                   and sy0 - TOLERANCE_UM <= y <= sy1 + TOLERANCE_UM
                   for shape_layer, sx0, sy0, sx1, sy1 in lef["shapes"].get(name, [])):
            astray.append(f"{name} {layer} ({x}, {y})")
    if astray:
        report.fault(f"{level.name}: GDS labels outside their LEF pin ({len(astray)}): {', '.join(astray[:6])}")
    if not (absent or extra or astray):
        report.say("  every LEF pin has a label, and every label lies inside its LEF pin on the same layer")


# NETLIST AND PARASITICS
def netlist_nets(path, name):
    module = read_netlists([path]).get(name)
    if module is None:
        raise ValueError(f"{path} has no module {name}")
    nets = set()
    for _, pins in module.instances.values():
        for bits in pins.values():
            nets.update(bit for bit in bits if bit is not None)
    for target, source in module.assigns:
        nets.update((target, source))
    for port in module.directions:
        nets.update(module.bits(port))
    return {net.replace("\\", "") for net in nets}


def spef_nets(path):
    names = {}
    nets = set()
    header = {}
    with open(path) as file:
        for line in file:
            if line.startswith("*D_NET"):
                token = line.split()[1]
                nets.add(names.get(token, token).replace("\\", ""))
            elif line.startswith("*") and line[1:2].isdigit() and not nets:
                token, value = line.split(None, 1)
                names[token] = value.strip()
            elif line.startswith(("*DESIGN ", "*C_UNIT", "*R_UNIT")):
                key, value = line.split(None, 1)
                header[key[1:]] = value.strip().strip('"')
    return nets, header


def spef_section(report, level, nets, corner, code, text):
    path = level.spefs[corner]
    report.say(f"SPEF {corner}: {path}")
    if nets is None:
        report.fault(f"{level.name} {corner}: the netlist was not read")
        return
    if not os.path.isfile(path):
        report.fault(f"{level.name} {corner}: no SPEF at {path}")
        return
    parasitic, header = spef_nets(path)
    report.say(f"  design {header.get('DESIGN')}, capacitance unit {header.get('C_UNIT')}, resistance unit "
               f"{header.get('R_UNIT')}, {len(parasitic)} D_NET sections for {len(nets)} netlist nets")
    if header.get("DESIGN") != level.name:
        report.fault(f"{level.name} {corner}: SPEF design {header.get('DESIGN')}")
    absent = sorted(nets - parasitic)
    extra = sorted(parasitic - nets)
    if absent:
        report.fault(f"{level.name} {corner}: netlist nets without a D_NET ({len(absent)}): {', '.join(absent[:8])}")
    if extra:
        report.fault(f"{level.name} {corner}: D_NETs that are no netlist net ({len(extra)}): {', '.join(extra[:8])}")
    if not (absent or extra):
        report.say("  every netlist net has a D_NET and every D_NET is a netlist net")
    if check_session(report, f"{level.name} {corner} SPEF read by the timer", code, text):
        report.say("  read by the timer with the netlist without a warning")
    counts = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", text)
    drivers = re.findall(r"^ (\S+/\S+)$", text, re.M)
    for count, kind in counts:
        listed = f": {', '.join(drivers[:8])}" if kind == "unannotated" and drivers else ""
        report.say(f"  timer: {count} {kind} drivers{listed}")
        if int(count):
            report.fault(f"{level.name} {corner}: {kind} drivers found by the timer ({count})")
    if len(counts) != 2:
        report.fault(f"{level.name} {corner}: no annotation report from the timer")


def sdc_section(report, level, sdc, code, text, dump):
    report.say(f"SDC {sdc}")
    clocks = [fields for fields in dump["sdc"] if fields[0] == sdc]
    if check_session(report, f"{level.name} {os.path.basename(sdc)} read by the timer", code, text) and clocks:
        report.say(f"  read with the netlist and the slow Liberty without a warning, {clocks[0][2]} clocks defined")
    elif not clocks:
        report.fault(f"{level.name}: {sdc} was not read")


# LEVEL
def read_level(level, arguments, mode_sdcs, pool):
    report = Report()
    work = os.path.join(arguments.work, level.name)
    os.makedirs(work, exist_ok=True)
    checks = set(arguments.checks)
    report.say(f"== {level.name}")
    for path in missing([level.netlist]):
        report.fault(f"{level.name}: no netlist at {path}")
        return report

    def netlist_session(name, sdcs, spef, corner):
        dump = os.path.join(work, f"{name}.txt")
        if os.path.exists(dump):
            os.remove(dump)
        environment = {"READ_LEVEL": level.name, "READ_NETLIST": level.netlist,
                       "READ_LEFS": " ".join(level.netlist_lefs()), "READ_LIBS": " ".join(level.netlist_libs(corner)),
                       "READ_SDC": " ".join(sdcs), "READ_SPEF": spef, "READ_OUT": dump}
        inputs = [level.netlist] + level.netlist_lefs() + level.netlist_libs(corner) + sdcs + ([spef] if spef else [])
        code, text = session(arguments.openroad, os.path.join(HERE, "netlist.tcl"), environment,
                             os.path.join(work, f"{name}.log"), inputs)
        return code, text, read_dump(dump)

    # Every session starts at once, and the results are judged in order.
    # A missing timing view is reported, and the others are still read.
    views_dump = os.path.join(work, "views.txt")
    present = [corner for corner in LIBERTY_CORNERS if os.path.isfile(level.libs[corner])]
    for corner in LIBERTY_CORNERS:
        if corner not in present:
            report.fault(f"{level.name} {corner}: missing file {level.libs[corner]}")
    views_job = pool.submit(session, arguments.openroad, os.path.join(HERE, "views.tcl"),
                            {"READ_LEVEL": level.name, "READ_LEFS": f"{level.kit.tech_lef} {level.lef}",
                             "READ_LIBERTY": " ".join(f"{corner} {level.libs[corner]}" for corner in present),
                             "READ_OUT": views_dump}, os.path.join(work, "views.log"), [level.kit.tech_lef, level.lef])
    gds_dump = os.path.join(work, "gds.txt")
    gds_job = None
    if "gds" in checks:
        gds_job = pool.submit(subprocess.run, shlex.split(arguments.klayout_python) + [
            os.path.join(HERE, "gds.py"), "--gds", level.gds, "--map", level.kit.layer_map, "--out", gds_dump],
            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    sdcs = [level.sdc] + mode_sdcs if "sdc" in checks else [level.sdc]
    sdc_jobs = [pool.submit(netlist_session, f"sdc_{index}", [sdc], "", "slow") for index, sdc in enumerate(sdcs)]
    spef_jobs = {}
    if "spef" in checks:
        spef_jobs = {corner: pool.submit(netlist_session, f"spef_{corner}", [], level.spefs[corner], corner)
                     for corner in SPEF_CORNERS}
    nets_job = pool.submit(netlist_nets, level.netlist, level.name) if "spef" in checks else None

    # NETLIST PORTS
    code, text, dump = sdc_jobs[0].result()
    ports = {name: direction for name, direction in dump["port"]}
    report.say(f"Netlist {level.netlist}, linked by the timer with the kit's cells and memories"
               f"{' and the bank views' if level.block else ''}")
    if not ports:
        report.fault(f"{level.name}: the netlist gave no ports")
        check_session(report, f"{level.name} netlist read by the timer", code, text)
    else:
        count = collections.Counter(ports.values())
        report.say(f"  {len(ports)} ports ({', '.join(f'{count[key]} {key}' for key in sorted(count))}), "
                   f"{dump['instances'][0][0] if dump['instances'] else '?'} instances, "
                   f"{dump['nets'][0][0] if dump['nets'] else '?'} nets")

    code, text = views_job.result()
    views = read_dump(views_dump)
    check_session(report, f"{level.name} LEF and Liberty read by the layout tool", code, text)
    lef = lef_section(report, level, views, ports) if "lef" in checks or "gds" in checks else None
    if "liberty" in checks:
        liberty_section(report, level, views, ports, lef)
    if gds_job:
        result = gds_job.result()
        if result.returncode != 0:
            report.fault(f"{level.name}: KLayout could not read {level.gds}: {result.stdout.strip()[-300:]}")
        else:
            gds_section(report, level, read_dump(gds_dump), lef)
    if nets_job:
        try:
            nets = nets_job.result()
        except (OSError, ValueError) as error:
            report.fault(f"{level.name}: the netlist could not be parsed: {error}")
            nets = None
        for corner in SPEF_CORNERS:
            code, text, _ = spef_jobs[corner].result()
            spef_section(report, level, nets, corner, code, text)
    for sdc, job in zip(sdcs, sdc_jobs):
        if sdc == level.sdc or "sdc" in checks:
            code, text, dump = job.result()
            sdc_section(report, level, sdc, code, text, dump)
    return report


def main():
    parser = argparse.ArgumentParser(description="read back the hand-off views of each level")
    parser.add_argument("--views", required=True, help="folder with a subfolder of views per level")
    parser.add_argument("--levels", nargs="+", default=["emap_bank", "emap_top"])
    parser.add_argument("--block", default="emap_bank", help="the partition that the top instantiates")
    parser.add_argument("--configs", default="signoff", help="folder of the sign-off configurations")
    parser.add_argument("--checks", default=",".join(CHECKS))
    parser.add_argument("--openroad", required=True, help="command of the layout tool, without the script")
    parser.add_argument("--klayout-python", required=True, help="Python with the klayout module")
    parser.add_argument("--work", required=True, help="folder for the session logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    arguments.checks = [check for check in arguments.checks.split(",") if check]
    unknown = set(arguments.checks) - set(CHECKS)
    if unknown:
        raise SystemExit(f"unknown checks {sorted(unknown)}")

    kit = Kit()
    block = Level(arguments.block, arguments.views, kit, None)
    started = time.time()
    reports = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for name in arguments.levels:
            config = os.path.join(arguments.configs, f"{name}.toml")
            with open(config, "rb") as file:
                modes = tomllib.load(file).get("mode", [])
            mode_sdcs = [sdc for mode in modes for sdc in mode.get("sdc", [])]
            level = Level(name, arguments.views, kit, block if name != arguments.block else None)
            reports.append(read_level(level, arguments, mode_sdcs, pool))

    faults = [fault for report in reports for fault in report.faults]
    lines = [f"Hand-off views read back from {os.path.abspath(arguments.views)} ({', '.join(arguments.checks)})", ""]
    for report in reports:
        lines += report.lines + [""]
    verdict = "PASS" if not faults else f"FAIL on {len(faults)} count{'s' if len(faults) != 1 else ''}"
    lines.append(f"handoff read-back: {verdict} ({time.time() - started:.0f} s)")
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as file:
        file.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
