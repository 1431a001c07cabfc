#!/usr/bin/env python3
"""Current of each supply tap of the top, from the segment currents of the drop sessions.

The top's drop session feeds each rail over its six TopMetal1 tap pins and writes the current of every grid
segment. A tap's current is the sum over the segments of its layer that leave the tap's box. The check fails when
the taps together do not carry what the session's loads draw (within 2%), or when a tap at 1.25 times the load
exceeds the layer's average current density (DCCURRENTDENSITY of the technology LEF) times the tap's width.
"""
import argparse
import csv
import os

from verdict import CheckError, run

SCALE = 1.25                           # margin on each load, as for the drop
SUM_TOLERANCE = 0.02                   # of the loads' current
RAILS = ("VDD", "VSS")
EPSILON = 1e-3                         # um


def read_session(path):
    """Supply and the power of the top and its banks from one drop session's result."""
    if not os.path.exists(path):
        raise CheckError(f"no drop result {path}")
    supply, power, ended = None, 0.0, False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "supply":
                supply = float(words[1])
            elif words[0] == "power":
                power += float(words[2])
            elif words[0] == "end":
                ended = True
    if not ended or supply is None or power <= 0:
        raise CheckError(f"{path} is cut short")
    return supply, power


def read_taps(path):
    if not os.path.exists(path):
        raise CheckError(f"no tap list {path}")
    taps = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                raise CheckError(f"{path}: cannot read '{line.strip()}'")
            taps.append((words[0], *map(float, words[1:])))
    if len(taps) != 6:
        raise CheckError(f"{path} lists {len(taps)} taps, not six")
    return taps


def tap_currents(path, taps):
    """Amperes leaving each tap's box on its layer, and the width that carries them."""
    if not os.path.exists(path):
        raise CheckError(f"no segment currents {path}")
    currents = [0.0] * len(taps)
    widths = [None] * len(taps)
    rows = 0
    with open(path) as source:
        reader = csv.reader(source)
        header = next(reader, None)
        if not header or header[-1].strip() != "Current":
            raise CheckError(f"{path} has no current column")
        for row in reader:
            if len(row) != 7:
                raise CheckError(f"{path}: cannot read {row}")
            rows += 1
            x0, y0, x1, y1, amperes = (float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6]))
            for index, (layer, left, bottom, right, top) in enumerate(taps):
                if row[0] != layer or row[3] != layer:
                    continue
                inside0 = left - EPSILON <= x0 <= right + EPSILON and bottom - EPSILON <= y0 <= top + EPSILON
                inside1 = left - EPSILON <= x1 <= right + EPSILON and bottom - EPSILON <= y1 <= top + EPSILON
                if inside0 != inside1:
                    currents[index] += abs(amperes)
                    widths[index] = right - left if abs(x0 - x1) < EPSILON else top - bottom
    if not rows:
        raise CheckError(f"{path} has no segments")
    for index, width in enumerate(widths):
        if width is None:
            raise CheckError(f"{path}: no segment leaves the tap at {taps[index][1]:.2f}, {taps[index][2]:.2f}")
    return currents, widths


def current_density(lef, layer):
    """DCCURRENTDENSITY AVERAGE of a routing layer, in mA per um."""
    if not os.path.exists(lef):
        raise CheckError(f"no technology LEF {lef}")
    inside = False
    with open(lef) as source:
        for line in source:
            words = line.split()
            if words[:2] == ["LAYER", layer] and len(words) == 2:
                inside = True
            elif inside and words[:2] == ["END", layer]:
                break
            elif inside and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                return float(words[2])
    raise CheckError(f"{lef} gives {layer} no DCCURRENTDENSITY AVERAGE")


def check(folder, loads, lef):
    lines = [f"{'load':6} {'rail':4} {'tap (left, bottom) um':>22} {'width um':>9} {'mA':>8} "
             f"{'x1.25 mA':>9} {'limit mA':>9}"]
    worst = None
    passed = True
    for load in loads:
        supply, power = read_session(os.path.join(folder, f"emap_top_{load}.txt"))
        drawn = power / supply
        for rail in RAILS:
            stem = os.path.join(folder, f"emap_top_{load}_{rail}")
            taps = read_taps(stem + ".taps")
            currents, widths = tap_currents(stem + ".current.csv", taps)
            for (layer, left, bottom, _, _), amperes, width in zip(taps, currents, widths):
                limit = current_density(lef, layer) * width
                scaled = SCALE * 1e3 * amperes
                lines.append(f"{load:6} {rail:4} {left:10.2f}, {bottom:9.2f} {width:9.2f} {1e3 * amperes:8.2f} "
                             f"{scaled:9.2f} {limit:9.1f}")
                if scaled > limit:
                    passed = False
                    lines.append(f"  over the limit of {layer} at {width:.2f} um")
                if worst is None or scaled / limit > worst[0]:
                    worst = (scaled / limit, scaled, limit, load, rail, left, bottom)
            total = sum(currents)
            lines.append(f"{load:6} {rail:4} taps together {1e3 * total:.2f} mA, the loads draw {1e3 * drawn:.2f} mA")
            if abs(total - drawn) > SUM_TOLERANCE * drawn:
                passed = False
                lines.append(f"  the taps do not carry the load (more than {100 * SUM_TOLERANCE:.0f}% apart)")
    figure = (f"worst tap {worst[1]:.2f} mA at {SCALE} times the {worst[3]} load ({worst[4]}, tap at "
              f"{worst[5]:.2f}, {worst[6]:.2f} um), limit {worst[2]:.1f} mA")
    return passed, figure, lines


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--loads", nargs="+", default=["load", "bist"])
    parser.add_argument("--lef", required=True, help="technology LEF with the layers' current densities")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    run("tap currents", lambda: check(arguments.results, arguments.loads, arguments.lef), arguments.out)
