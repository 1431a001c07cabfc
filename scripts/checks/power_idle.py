#!/usr/bin/env python3
import argparse
import os
import re

from verdict import CheckError, run

LIMIT = 0.15
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def read_power(path):
    """Total power of each group, in watts, and the activity annotation of one power session."""
    if not os.path.exists(path):
        raise CheckError(f"no power result {path}")
    groups = {}
    annotated = unannotated = None
    ended = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "saif":
                annotated = int(words[1])
            elif words[0] == "unannotated":
                unannotated = int(words[1])
            elif words[0] in GROUPS and len(words) >= 5:
                groups[words[0]] = float(words[4])
            elif words[0] == "end":
                ended = True
    missing = [group for group in GROUPS if group not in groups]
    if missing or annotated is None or unannotated is None or not ended:
        raise CheckError(f"{path} lacks {', '.join(missing) or 'its annotation or end'}")
    if unannotated > 0.01 * (annotated + unannotated):
        raise CheckError(f"{path}: {unannotated} of {annotated + unannotated} pins have no simulated activity")
    groups["standard"] = groups["Total"] - groups["Macro"] - groups["Pad"]
    return groups, annotated, unannotated


def check(load_path, idle_path):
    load, load_pins, _ = read_power(load_path)
    idle, idle_pins, _ = read_power(idle_path)
    if load["standard"] <= 0:
        raise CheckError("the full load gives no standard-cell power")
    lines = [f"{'load':6} {'sequential':>11} {'combinational':>14} {'clock':>9} {'cells mW':>9} {'macros mW':>10}"]
    for name, groups in (("full", load), ("idle", idle)):
        lines.append(f"{name:6} {1e3 * groups['Sequential']:11.3f} {1e3 * groups['Combinational']:14.3f} "
                     f"{1e3 * groups['Clock']:9.3f} {1e3 * groups['standard']:9.3f} {1e3 * groups['Macro']:10.3f}")
    lines.append(f"activity from simulation on {load_pins} pins (full load) and {idle_pins} pins (idle)")
    share = idle["standard"] / load["standard"]
    figure = (f"idle standard-cell power {1e3 * idle['standard']:.3f} mW is {100 * share:.1f}% of full load "
              f"{1e3 * load['standard']:.3f} mW, limit {100 * LIMIT:.0f}%")
    return share <= LIMIT, figure, lines


parser = argparse.ArgumentParser()
parser.add_argument("--load", required=True)
parser.add_argument("--idle", required=True)
parser.add_argument("--out")
arguments = parser.parse_args()
run("idle power", lambda: check(arguments.load, arguments.idle), arguments.out)
