#!/usr/bin/env python3
import argparse
import os

from taps import RAILS, read_taps, tap_currents
from verdict import CheckError, run


def report(arguments):
    lines = [f"{'rail':4} {'tap (left, bottom) um':>22} {'mA':>8}"]
    figures = []
    for rail in RAILS:
        taps = read_taps(f"{arguments.taps}_{rail}.taps")
        currents, _ = tap_currents(os.path.join(arguments.ir, f"{rail}.current.csv"), taps)
        for (_, left, bottom, _, _), amperes in zip(taps, currents):
            lines.append(f"{rail:4} {left:10.2f}, {bottom:9.2f} {1e3 * amperes:8.2f}")
        total = sum(currents)
        if total <= 0:
            raise CheckError(f"no current leaves the {rail} taps")
        lines.append(f"{rail:4} taps together {1e3 * total:.2f} mA")
        figures.append(f"{rail} {1e3 * min(currents):.1f} to {1e3 * max(currents):.1f} mA")
    return True, ", ".join(figures) + " a tap", lines


parser = argparse.ArgumentParser(description="current of each supply tap in the sign-off run's ir analysis")
parser.add_argument("--ir", required=True, help="folder of the sign-off run's segment currents")
parser.add_argument("--taps", required=True, help="stem of a drop session's tap lists, which name the same pins")
parser.add_argument("--out")
arguments = parser.parse_args()
run("sign-off ir taps", lambda: report(arguments), arguments.out)
