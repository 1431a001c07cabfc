#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from chains import CHAINS, Tracer  # noqa: E402
from netlist import read_netlists  # noqa: E402
from verdict import CheckError, run  # noqa: E402

FORMAT = "format emap-scan-chains 1"
SEGMENTS = 4
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_BUFFER = re.compile(r"sg13g2_(buf|clkbuf|dlygate)\w*")
CLOCK_INVERTER = re.compile(r"sg13g2_(inv|clkinv)\w*")
CLOCK_GATE = re.compile(r"sg13g2_\w*gcp\w*")


# CLOCK ROOTS
class Clocks:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}

    def driver_map(self, name):
        if name not in self.drivers:
            module = self.modules[name]
            drivers = {}
            for instance, (cell, pins) in module.instances.items():
                for pin, bits in pins.items():
                    block = self.modules.get(cell)
                    if pin in OUTPUT_PINS or (block and block.directions.get(pin) == "output"):
                        for bit in bits:
                            if bit is not None:
                                drivers[bit] = (instance, pin)
            for target, source in module.assigns:
                drivers[target] = (None, source)
            self.drivers[name] = drivers
        return self.drivers[name]

    def root(self, path, pin):
        """Chip clock pin behind a cell pin, through buffers, inverters, clock gates and block ports."""
        parts = path.split("/")
        stack = [self.modules[self.top]]
        for instance in parts[:-1]:
            stack.append(self.modules[stack[-1].instances[instance][0]])
        bits = stack[-1].instances[parts[-1]][1].get(pin)
        if not bits or bits[0] is None:
            raise CheckError(f"{path} leaves {pin} open")
        net = bits[0]
        inversions = 0
        for _ in range(256):
            module = stack[-1]
            base = net.split("[")[0]
            if module.directions.get(base) == "input":
                if len(stack) == 1:
                    return net, inversions % 2 == 1
                stack.pop()
                instance = parts[len(stack) - 1]
                pins = stack[-1].instances[instance][1].get(base)
                if not pins:
                    raise CheckError(f"{instance} leaves {base} open")
                index = int(net[len(base) + 1:-1]) if "[" in net else 0
                net = pins[len(pins) - 1 - index]
                continue
            driver = self.driver_map(module.name).get(net)
            if driver is None:
                raise CheckError(f"the clock of {path} reaches {net}, which nothing drives")
            instance, output = driver
            if instance is None:
                net = output
                continue
            cell, pins = module.instances[instance]
            if CLOCK_BUFFER.fullmatch(cell):
                net = pins["A"][0]
            elif CLOCK_INVERTER.fullmatch(cell):
                net = pins["A"][0]
                inversions += 1
            elif CLOCK_GATE.fullmatch(cell):
                net = pins["CLK"][0]
            else:
                raise CheckError(f"the clock of {path} passes {cell} {instance}")
        raise CheckError(f"the clock of {path} has no root within 256 cells")


# CHAINS FROM THE NETLISTS
def digest(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


def trace(modules, top):
    tracer = Tracer(modules, top)
    clocks = Clocks(modules)
    clocks.top = top
    chains = []
    for chain in range(CHAINS):
        trail = []
        end, inversions = tracer.walk(top, f"scan_in[{chain}]", "", [], [], trail, 0)
        elements = []
        flops = 0
        for kind, path, cell, inverted in trail:
            if kind == "flop":
                flops += 1
            clock = ""
            if kind in ("flop", "lockup"):
                root, clock_inverted = clocks.root(path, "CLK" if kind == "flop" else "GATE_N")
                clock = ("~" if clock_inverted else "") + root
            elements.append({"kind": kind, "position": flops, "inverted": inverted, "clock": clock, "cell": cell,
                             "path": path})
        chains.append({"chain": chain, "in": f"scan_in[{chain}]", "out": end, "inverted": inversions % 2 == 1,
                       "elements": elements})
    return chains


def polarity(inverted):
    return "-" if inverted else "+"


def describe(chains, top, netlists):
    lines = [FORMAT, f"design {top}"]
    lines += [f"netlist {os.path.basename(path)} {digest(path)}" for path in netlists]
    lines.append(f"chains {len(chains)}")
    for chain in chains:
        length = sum(element["kind"] == "flop" for element in chain["elements"])
        lockups = sum(element["kind"] == "lockup" for element in chain["elements"])
        lines.append(f"chain {chain['chain']} {chain['in']} {chain['out']} {length} {lockups}")
        for element in chain["elements"]:
            sign = polarity(element["inverted"])
            if element["kind"] in ("enter", "leave"):
                lines.append(f"{element['kind']} {element['position']} {sign} {element['path']}")
            else:
                lines.append(f"{element['kind']} {element['position']} {sign} {element['clock']} {element['cell']} "
                             f"{element['path']}")
        lines.append(f"end {chain['chain']} {polarity(chain['inverted'])}")
    return "\n".join(lines) + "\n"


# AGAINST THE FLOW'S CHAIN REPORTS
def plain(name):
    return name.replace("\\", "")


def first_difference(traced, reported):
    for index, (left, right) in enumerate(zip(traced, reported)):
        if left != right:
            return f"position {index + 1}: netlist {left}, report {right}"
    return f"netlist {len(traced)} flops, report {len(reported)}"


def compare(chains, modules, top, top_report, bank_report):
    faults = []
    if len(top_report) != CHAINS:
        faults.append(f"the top report lists {len(top_report)} chains, {CHAINS} expected")
    if len(bank_report) != SEGMENTS:
        faults.append(f"the bank report lists {len(bank_report)} segments, {SEGMENTS} expected")
    banks = sorted(name for name, (cell, _) in modules[top].instances.items() if cell == "emap_bank")
    rows = []
    for chain in chains:
        k = chain["chain"]
        if k >= len(top_report):
            continue
        report = top_report[k]
        elements = chain["elements"]
        enters = [element for element in elements if element["kind"] == "enter"]
        if len(enters) != 1:
            faults.append(f"chain {k} passes {len(enters)} bank segments, 1 expected")
            continue
        boundary = elements.index(enters[0])
        own = [element for element in elements[:boundary] if element["kind"] != "leave"]
        inside = [element for element in elements[boundary:] if element["kind"] in ("flop", "lockup")]
        own_flops = [element["path"] for element in own if element["kind"] == "flop"]
        own_lockups = sum(element["kind"] == "lockup" for element in own)
        bank, pin = enters[0]["path"].split("/")
        segment = int(re.search(r"\[(\d+)\]", pin).group(1))
        bank_flops = [element["path"].split("/", 1)[1] for element in inside if element["kind"] == "flop"]
        bank_lockups = sum(element["kind"] == "lockup" for element in inside)
        length = len(own_flops) + len(bank_flops)

        if (chain["in"], chain["out"]) != (report["in"], report["out"]):
            faults.append(f"chain {k} runs from {chain['in']} to {chain['out']}, the report from {report['in']} to "
                          f"{report['out']}")
        if length != report["length"]:
            faults.append(f"chain {k} is {length} flops long, the report {report['length']}")
        if own_flops != [plain(name) for name in report["flops"]]:
            faults.append(f"chain {k} top segment differs at "
                          f"{first_difference(own_flops, [plain(name) for name in report['flops']])}")
        if own_lockups != report["lockups"]:
            faults.append(f"chain {k} has {own_lockups} lockup latches at the top, the report {report['lockups']}")
        expected_bank = banks[k // SEGMENTS] if k // SEGMENTS < len(banks) else "?"
        if bank != expected_bank or segment != k % SEGMENTS:
            faults.append(f"chain {k} enters {bank} at {pin}, {expected_bank} at scan_in[{k % SEGMENTS}] expected")
        if segment < len(bank_report):
            reported = [plain(name) for name in bank_report[segment]["flops"]]
            if bank_flops != reported:
                faults.append(f"chain {k} bank segment {segment} differs at {first_difference(bank_flops, reported)}")
            if bank_lockups != bank_report[segment]["lockups"]:
                faults.append(f"chain {k} has {bank_lockups} lockup latches in {bank}, the report "
                              f"{bank_report[segment]['lockups']}")
        rows.append(f"{k:5d} {chain['in']:12} {chain['out']:13} {len(own_flops):4d} {bank:>8} {segment:3d} "
                    f"{len(bank_flops):5d} {length:6d} {own_lockups + bank_lockups:7d}")
    return faults, rows


def check(arguments):
    netlists = [arguments.top_netlist, arguments.bank_netlist]
    modules = read_netlists(netlists)
    if arguments.top not in modules:
        raise CheckError(f"no module {arguments.top}")
    chains = trace(modules, arguments.top)
    with open(arguments.top_chains) as file:
        top_report = json.load(file)
    with open(arguments.bank_chains) as file:
        bank_report = json.load(file)
    faults, rows = compare(chains, modules, arguments.top, top_report, bank_report)

    lines = [f"{'chain':>5} {'scan in':12} {'scan out':13} {'top':>4} {'bank':>8} {'seg':>3} {'flops':>5} "
             f"{'length':>6} {'lockups':>7}"] + rows
    elements = [element for chain in chains for element in chain["elements"]]
    lengths = [sum(element["kind"] == "flop" for element in chain["elements"]) for chain in chains]
    lockups = sum(element["kind"] == "lockup" for element in elements)
    inverted = sum(element["inverted"] for element in elements)
    clocks = sorted({element["clock"] for element in elements if element["clock"]})
    lines.append(f"{sum(lengths)} flops and {lockups} lockup latches on {len(chains)} chains, clocked from "
                 f"{', '.join(clocks)}, {inverted} elements inverted from scan_in")
    lines += [f"difference: {fault}" for fault in faults]
    if faults:
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        noun = "difference" if len(faults) == 1 else "differences"
        return False, f"{len(faults)} {noun} between the netlists and the flow's chain reports", lines

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as file:
        file.write(describe(chains, arguments.top, netlists))
    figure = (f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops agree with the flow's chain reports, "
              f"description in {arguments.out}")
    return True, figure, lines


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="scan chain description from the routed netlists")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--top-chains", required=True, help="the flow's chain report of the top")
    parser.add_argument("--bank-chains", required=True, help="the flow's chain report of the bank")
    parser.add_argument("--top", default="emap_top")
    parser.add_argument("--out", required=True, help="chain description")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    run("scan chain description", lambda: check(arguments), arguments.report)
