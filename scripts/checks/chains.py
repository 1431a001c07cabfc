#!/usr/bin/env python3
import argparse
import re

from netlist import read_netlists
from verdict import CheckError, run

CHAINS = 16
BALANCE = 0.01
BUFFER = re.compile(r"sg13g2_(buf|dlygate|clkbuf)\w*")
INVERTER = re.compile(r"sg13g2_(inv|clkinv)\w*")
LOCKUP = re.compile(r"sg13g2_dllrq\w*")


class Tracer:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.loads = {}
        for name, module in modules.items():
            loads = {}
            for instance, (cell, pins) in module.instances.items():
                for pin, bits in pins.items():
                    for position, bit in enumerate(bits):
                        if bit is not None:
                            loads.setdefault(bit, []).append((instance, pin, len(bits) - 1 - position))
            for target, source in module.assigns:
                loads.setdefault(source, []).append((None, target, 0))
            self.loads[name] = loads

    def links(self, module_name, net):
        """Chain elements fed by a net, through buffers, inverters and assigns."""
        return [item for item, _ in self.reach(module_name, net)]

    def reach(self, module_name, net):
        """Chain elements fed by a net, each with the number of inverters passed on the way."""
        module = self.modules[module_name]
        found = []
        seen = set()
        queue = [(net, 0)]
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and module.directions.get("scan_out") == "output":
                found.append((("port", current), inversions))
                continue
            for instance, pin, index in self.loads[module_name].get(current, []):
                if instance is None:
                    queue.append((pin, inversions))
                    continue
                cell, pins = module.instances[instance]
                if pin == "SCD":
                    found.append((("flop", instance), inversions))
                elif LOCKUP.fullmatch(cell) and pin == "D":
                    found.append((("lockup", instance), inversions))
                elif cell in self.modules and re.fullmatch(r"scan_in", pin):
                    found.append((("block", instance, index), inversions))
                elif BUFFER.fullmatch(cell) and pin == "A":
                    queue.extend((bit, inversions) for bit in pins.get("X", []) if bit)
                elif INVERTER.fullmatch(cell) and pin == "A":
                    queue.extend((bit, inversions + 1) for bit in pins.get("Y", []) if bit)
        return found

    def follow(self, module_name, net, prefix, flops, lockups, trail=None):
        """Walk a chain from a net to an output port of the module; returns that port."""
        return self.walk(module_name, net, prefix, flops, lockups, trail, 0)[0]

    def walk(self, module_name, net, prefix, flops, lockups, trail, inversions):
        """As follow, and also the inversions up to the port. A trail, where given, takes every flop, lockup latch
        and block pin in chain order as (kind, path, cell, inverted)."""
        module = self.modules[module_name]
        while True:
            found = self.reach(module_name, net)
            if len(found) != 1:
                where = f"{prefix}{net}"
                places = [item for item, _ in found]
                raise CheckError(f"the chain at {where} leads to {len(found)} places: {places[:3]}")
            item, passed = found[0]
            inversions += passed
            inverted = inversions % 2 == 1
            if item[0] == "port":
                return item[1], inversions
            if item[0] in ("flop", "lockup"):
                (flops if item[0] == "flop" else lockups).append(prefix + item[1])
                if trail is not None:
                    trail.append((item[0], prefix + item[1], module.instances[item[1]][0], inverted))
                net = self.output(module, item[1], "Q")
            else:
                _, instance, index = item
                cell, pins = module.instances[instance]
                if trail is not None:
                    trail.append(("enter", f"{prefix}{instance}/scan_in[{index}]", cell, inverted))
                port, inversions = self.walk(cell, f"scan_in[{index}]", f"{prefix}{instance}/", flops, lockups, trail,
                                             inversions)
                bit = int(re.search(r"\[(\d+)\]", port).group(1))
                if trail is not None:
                    trail.append(("leave", f"{prefix}{instance}/{port}", cell, inversions % 2 == 1))
                bits = pins.get("scan_out")
                if not bits:
                    raise CheckError(f"{instance} leaves scan_out open")
                net = bits[len(bits) - 1 - bit]

    def output(self, module, instance, pin):
        bits = module.instances[instance][1].get(pin)
        if not bits or bits[0] is None:
            raise CheckError(f"{instance} leaves {pin} open")
        return bits[0]


def flat_scan_flops(modules, name):
    count = 0
    for cell, pins in modules[name].instances.values():
        if "SCD" in pins:
            count += 1
        elif cell in modules:
            count += flat_scan_flops(modules, cell)
    return count


def check(netlists, top):
    modules = read_netlists(netlists)
    if top not in modules:
        raise CheckError(f"no module {top}")
    tracer = Tracer(modules, top)
    lengths = []
    seen = {}
    lines = [f"{'chain':6} {'flops':>6} {'lockups':>8}  ends at"]
    for chain in range(CHAINS):
        flops = []
        lockups = []
        end = tracer.follow(top, f"scan_in[{chain}]", "", flops, lockups)
        for flop in flops:
            if flop in seen:
                raise CheckError(f"{flop} lies on chains {seen[flop]} and {chain}")
            seen[flop] = chain
        lines.append(f"{chain:6d} {len(flops):6d} {len(lockups):8d}  {end}")
        if end != f"scan_out[{chain}]":
            raise CheckError(f"chain {chain} comes out at {end}")
        lengths.append(len(flops))
    scan_flops = flat_scan_flops(modules, top)
    lines.append(f"{len(seen)} of {scan_flops} scan flops on the chains")
    shortest, longest = min(lengths), max(lengths)
    passed = shortest >= (1 - BALANCE) * longest and len(seen) == scan_flops
    figure = (f"{CHAINS} chains of {shortest} to {longest} flops, shortest {100 * shortest / longest:.2f}% "
              f"of the longest (at least {100 * (1 - BALANCE):.0f}%)")
    return passed, figure, lines


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="netlists of the top and its partitions")
    parser.add_argument("--top", default="emap_top")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    run("scan chains", lambda: check(arguments.netlists, arguments.top), arguments.out)
