#!/usr/bin/env python3
import argparse
import os

from verdict import CheckError, run

SCALE = 1.25                           # margin on the heavier load
LIMIT = 0.02                           # of the supply, top and bank together
RAILS = ("VDD", "VSS")


def read_drop(path, level):
    if not os.path.exists(path):
        raise CheckError(f"no drop result {path}")
    found = {"power": 0.0}
    ended = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "drop":
                if words[1] != level:
                    raise CheckError(f"{path} is of {words[1]}, not {level}")
                found[words[2]] = float(words[3])
            elif words[0] == "supply":
                found["supply"] = float(words[1])
            elif words[0] == "power":
                found["power"] += float(words[2])
            elif words[0] == "unannotated":
                found["unannotated"] = int(words[1])
            elif words[0] == "saif":
                found["annotated"] = int(words[1])
            elif words[0] == "end":
                ended = True
    if not ended or any(key not in found for key in RAILS + ("annotated", "supply")):
        raise CheckError(f"{path} is cut short")
    if found.get("unannotated", 0) > 0.01 * (found["annotated"] + found.get("unannotated", 0)):
        raise CheckError(f"{path}: {found['unannotated']} pins have no simulated activity")
    return found


def check(folder, loads, banks):
    lines = [f"{'load':6} {'rail':4} {'top mV':>8} {'bank mV':>8} {'sum mV':>8} {'x1.25 %':>8}   power W"]
    worst = None
    for load in loads:
        top = read_drop(os.path.join(folder, f"emap_top_{load}.txt"), "emap_top")
        bank_results = [read_drop(os.path.join(folder, f"emap_bank{bank}_{load}.txt"), "emap_bank")
                        for bank in range(banks)]
        for rail in RAILS:
            bank = max(result[rail] for result in bank_results)
            if any(result["supply"] != top["supply"] for result in bank_results):
                raise CheckError("the levels were analysed at different supplies")
            total = SCALE * (top[rail] + bank) / top["supply"]
            lines.append(f"{load:6} {rail:4} {1e3 * top[rail]:8.2f} {1e3 * bank:8.2f} {1e3 * (top[rail] + bank):8.2f} "
                         f"{100 * total:8.3f}   {top['power']:.4f}")
            if worst is None or total > worst[0]:
                worst = (total, load, rail)
    figure = (f"static drop {100 * worst[0]:.3f}% of the supply ({worst[2]}, {worst[1]} load, top and bank, "
              f"at {SCALE} times the load), limit {100 * LIMIT:.0f}% per rail")
    return worst[0] <= LIMIT, figure, lines


parser = argparse.ArgumentParser()
parser.add_argument("--results", required=True)
parser.add_argument("--loads", nargs="+", default=["load", "bist"])
parser.add_argument("--banks", type=int, default=4)
parser.add_argument("--out")
arguments = parser.parse_args()
run("static drop", lambda: check(arguments.results, arguments.loads, arguments.banks), arguments.out)
