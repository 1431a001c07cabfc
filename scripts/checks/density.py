#!/usr/bin/env python3
import argparse
import csv
import hashlib
import math
import os
from collections import defaultdict

from verdict import CheckError, run

SCALE = 1.25                           # margin on each load, as for the drop
RAILS = ("VDD", "VSS")
LEVELS = ("emap_bank", "emap_top")
CELL = 20.0                            # um, bucket of the shape index
REACH = 10.0                           # um, a via piece farther from every array of its layers fails
EPSILON = 1e-3                         # um
PARTS = {"wire": "grid wire", "pad": "via metal", "pin": "pin of"}
COUNTED = {"wire": "in grid wires", "pad": "in via metal", "pin": "in block pins"}


# TECHNOLOGY
def read_technology(path):
    """Stack order of the layers, and DCCURRENTDENSITY AVERAGE of each: mA per um of width, or mA per cut."""
    if not os.path.exists(path):
        raise CheckError(f"no technology LEF {path}")
    order, limits = {}, {}
    layer, kind = None, None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer, kind = words[1], None
                order.setdefault(layer, len(order))
            elif layer and words == ["END", layer]:
                layer = None
            elif layer and words[0] == "TYPE":
                kind = words[1]
            elif layer and words[0] == "DCCURRENTDENSITY":
                if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";" or kind not in ("ROUTING", "CUT"):
                    raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
                limits[layer] = float(words[2])
    if not limits:
        raise CheckError(f"{path} gives no DCCURRENTDENSITY")
    return order, limits


# SESSION RESULTS
def read_session(path, level):
    """Current that the loads of one drop session draw, in amperes."""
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
            elif words[0] == "drop" and words[1] != level:
                raise CheckError(f"{path} is of {words[1]}, not {level}")
            elif words[0] == "end":
                ended = True
    if not ended or supply is None or power <= 0:
        raise CheckError(f"{path} is cut short")
    return power / supply


def cell(point):
    return math.floor(point[0] / CELL), math.floor(point[1] / CELL)


def cells(box):
    for i in range(math.floor(box[0] / CELL), math.floor(box[2] / CELL) + 1):
        for j in range(math.floor(box[1] / CELL), math.floor(box[3] / CELL) + 1):
            yield i, j


def inside(box, point):
    return box[0] - EPSILON <= point[0] <= box[2] + EPSILON and box[1] - EPSILON <= point[1] <= box[3] + EPSILON


def distance(box, point):
    return math.hypot(max(box[0] - point[0], 0.0, point[0] - box[2]), max(box[1] - point[1], 0.0, point[1] - box[3]))


class Grid:
    """Wires, via metal, block pins and via arrays of one rail, as the drop session wrote them."""

    def __init__(self, path):
        self.shapes = defaultdict(lambda: defaultdict(list))
        self.arrays = []
        self.pairs = set()
        self.near = defaultdict(lambda: defaultdict(list))
        ended = False
        with open(path) as source:
            for number, line in enumerate(source, 1):
                words = line.split()
                try:
                    if words == ["end"]:
                        ended = True
                    elif words[0] in ("wire", "pad") and len(words) == 6:
                        self.add_shape(words[1], words[0], "", words[2:])
                    elif words[0] == "pin" and len(words) == 7:
                        self.add_shape(words[2], "pin", words[1], words[3:])
                    elif words[0] == "via" and len(words) == 9:
                        self.add_array(words[1], words[2], words[3], int(words[4]), words[5:])
                    else:
                        raise ValueError
                except (IndexError, ValueError):
                    raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
        if not ended:
            raise CheckError(f"{path} is cut short")
        if not self.shapes or not self.arrays:
            raise CheckError(f"{path} holds no wire or no via")

    def add_shape(self, layer, kind, name, values):
        box = tuple(map(float, values))
        for key in cells(box):
            self.shapes[layer][key].append((box, kind, name))

    def add_array(self, cut, bottom, top, cuts, values):
        if cuts < 1:
            raise ValueError
        box = tuple(map(float, values))
        self.arrays.append((cut, bottom, top, cuts, box))
        self.pairs.add((bottom, top))
        for key in cells((box[0] - REACH, box[1] - REACH, box[2] + REACH, box[3] + REACH)):
            self.near[bottom, top][key].append(len(self.arrays) - 1)

    def segment(self, layer, start, end):
        """Width across the current of the widest shape that holds the whole segment, with its kind and name."""
        horizontal = abs(end[0] - start[0]) >= abs(end[1] - start[1])
        best = None
        for box, kind, name in self.shapes[layer].get(cell(start), ()):
            if inside(box, start) and inside(box, end):
                width = box[3] - box[1] if horizontal else box[2] - box[0]
                if best is None or width > best[0] or (width == best[0] and kind == "wire"):
                    best = (width, kind, name)
        return best

    def array(self, bottom, top, lower, upper):
        """The array nearest to both nodes of a via piece, with the distance and the lead over the next array.

        The solver joins nodes that lie close together, so the nodes of a piece can lie off its own array.
        """
        scores = []
        for index in self.near[bottom, top].get(cell(lower), ()):
            box = self.arrays[index][4]
            if distance(box, lower) <= REACH and distance(box, upper) <= REACH:
                scores.append((distance(box, lower) + distance(box, upper), index))
        scores.sort()
        if not scores:
            return None, None, None
        lead = scores[1][0] - scores[0][0] if len(scores) > 1 else math.inf
        return scores[0][1], scores[0][0], lead


def load_grid(path, cache):
    if not os.path.exists(path):
        raise CheckError(f"no grid geometry {path}")
    with open(path, "rb") as source:
        digest = hashlib.sha256(source.read()).hexdigest()
    if digest not in cache:
        cache[digest] = Grid(path)
    return cache[digest]


def read_currents(path, grid, order, limits):
    """Segments with their width and current, and the current of each via array, for one rail of one session."""
    if not os.path.exists(path):
        raise CheckError(f"no segment currents {path}")
    segments, arrays, notes = [], defaultdict(float), defaultdict(float)
    with open(path) as source:
        reader = csv.reader(source)
        header = next(reader, None)
        if not header or len(header) != 7 or header[-1].strip() != "Current":
            raise CheckError(f"{path} has no current column")
        for row in reader:
            try:
                if len(row) != 7 or row[0] not in order or row[3] not in order:
                    raise ValueError
                start, end = (float(row[1]), float(row[2])), (float(row[4]), float(row[5]))
                amperes = abs(float(row[6]))
            except ValueError:
                raise CheckError(f"{path}: cannot read {','.join(row)}")

            if row[0] == row[3]:
                if start == end:
                    notes["zero length"] += 1
                    continue
                if row[0] not in limits:
                    raise CheckError(f"the technology LEF gives {row[0]} no DCCURRENTDENSITY")
                found = grid.segment(row[0], start, end)
                if found is None:
                    raise CheckError(f"{path}: no {row[0]} shape holds the segment {row[1]}, {row[2]} to "
                                     f"{row[4]}, {row[5]}")
                segments.append((row[0], found, start, end, amperes))
                continue

            lower, upper = (start, end) if order[row[0]] < order[row[3]] else (end, start)
            bottom, top = sorted((row[0], row[3]), key=order.get)
            if (bottom, top) not in grid.pairs:
                raise CheckError(f"{path}: no via array joins {bottom} and {top}")
            index, away, lead = grid.array(bottom, top, lower, upper)
            if index is None:
                raise CheckError(f"{path}: the via piece at {row[1]}, {row[2]} lies near no {bottom} to {top} array")
            arrays[index] += amperes
            if away > EPSILON:
                notes["moved"] += 1
                notes["farthest"] = max(notes["farthest"], away)
            if lead < 1.0:
                notes["close"] += 1
    if not segments:
        raise CheckError(f"{path} has no segments")
    return segments, arrays, notes


# JUDGEMENT
def check(folder, loads, banks, lef):
    order, limits = read_technology(lef)
    cache = {}
    worst = {}
    drawn = defaultdict(float)
    load_worst = defaultdict(float)
    counts = defaultdict(int)

    def judge(key, ratio, entry):
        if key not in worst or ratio > worst[key][0]:
            worst[key] = (ratio, *entry)

    for load in loads:
        runs = [("emap_top", "emap_top", f"emap_top_{load}")]
        runs += [("emap_bank", f"u_bank{bank}", f"emap_bank{bank}_{load}") for bank in range(banks)]
        for level, session, name in runs:
            stem = os.path.join(folder, name)
            drawn[level, load] = max(drawn[level, load], read_session(stem + ".txt", level))
            # The sessions of a level share one layout, so the first one tells what the solver's model holds.
            first = load == loads[0] and session in ("emap_top", "u_bank0")
            for rail in RAILS:
                grid = load_grid(f"{stem}_{rail}.grid", cache)
                segments, arrays, notes = read_currents(f"{stem}_{rail}.current.csv", grid, order, limits)
                if first:
                    for key in ("moved", "close", "zero length"):
                        counts[level, key] += notes[key]
                    counts[level, "farthest"] = max(counts[level, "farthest"], notes["farthest"])

                for layer, (width, kind, master), start, end, amperes in segments:
                    counts[level, layer, kind] += first
                    current = SCALE * 1e3 * amperes
                    limit = limits[layer] * width
                    load_worst[level, load] = max(load_worst[level, load], current / limit)
                    place = f"{start[0]:.2f}, {start[1]:.2f} to {end[0]:.2f}, {end[1]:.2f}"
                    part = f"{PARTS[kind]} {master}".strip()
                    judge(("segment", level, layer), current / limit,
                          (session, load, rail, place, f"{width:.2f} um", current, limit, part))

                for index, (cut, bottom, top, cuts, box) in enumerate(grid.arrays):
                    if index not in arrays:
                        counts[level, cut, "unfed"] += first
                        continue
                    if cut not in limits:
                        raise CheckError(f"the technology LEF gives {cut} no DCCURRENTDENSITY")
                    counts[level, cut, "via"] += first
                    current = SCALE * 1e3 * arrays[index]
                    limit = limits[cut] * cuts
                    load_worst[level, load] = max(load_worst[level, load], current / limit)
                    place = f"{(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f}"
                    judge(("via array", level, cut), current / limit,
                          (session, load, rail, place, f"{cuts} cuts", current, limit, f"{bottom} to {top}"))

    # LOADS
    lines = [f"{'level':9} {'load':5} {'drawn mA':>9} {'worst ratio':>11}"]
    for level in LEVELS:
        for load in loads:
            lines.append(f"{level:9} {load:5} {1e3 * drawn[level, load]:9.2f} {load_worst[level, load]:11.3f}")
        heavier = max(loads, key=lambda load: drawn[level, load])
        lines.append(f"{level:9} the heavier load is {heavier}, which draws the most current")

    # WORST OF EACH LAYER
    scaled = f"x{SCALE:g} mA"
    lines += ["", f"{'level':9} {'layer':9} {'session':9} {'load':5} {'rail':4} {'place um':36} {'size':>10} "
                  f"{scaled:>9} {'limit mA':>9} {'ratio':>6}  part"]
    for (_, level, layer), (ratio, session, load, rail, place, size, current, limit, part) in sorted(
            worst.items(), key=lambda item: (item[0][1], item[0][0], order[item[0][2]])):
        lines.append(f"{level:9} {layer:9} {session:9} {load:5} {rail:4} {place:36} {size:>10} {current:9.3f} "
                     f"{limit:9.2f} {ratio:6.3f}  {part}")

    # WHAT THE MODEL HOLDS
    lines += ["", "The solver's model of each level, both rails, in the first session of the level:"]
    layers = sorted(limits, key=order.get)
    for level in LEVELS:
        judged = ["{} {}".format(layer, " and ".join(f"{counts[level, layer, kind]} {COUNTED[kind]}"
                                                      for kind in COUNTED if counts[level, layer, kind]))
                  for layer in layers if any(counts[level, layer, kind] for kind in COUNTED)]
        lines.append(f"{level} segments: {', '.join(judged)}")
        arrays = [f"{cut} {counts[level, cut, 'via']}" for cut in layers if counts[level, cut, "via"]]
        lines.append(f"{level} via arrays with current: {', '.join(arrays)}")
        unfed = [f"{cut} {counts[level, cut, 'unfed']}" for cut in layers if counts[level, cut, "unfed"]]
        lines.append(f"{level} via arrays without a solver piece of their own: {', '.join(unfed) or 'none'}")
        lines.append(f"{level} via pieces moved off their array by node merging: {counts[level, 'moved']:.0f} "
                     f"(at most {counts[level, 'farthest']:.2f} um), within 1 um of a second array: "
                     f"{counts[level, 'close']:.0f}, segments of zero length passed over: "
                     f"{counts[level, 'zero length']:.0f}")

    segments = [item for item in worst.items() if item[0][0] == "segment"]
    vias = [item for item in worst.items() if item[0][0] == "via array"]
    if not segments or not vias:
        raise CheckError("no segment or no via array was judged")
    (_, segment_level, segment_layer), segment = max(segments, key=lambda item: item[1][0])
    (_, via_level, via_layer), via = max(vias, key=lambda item: item[1][0])
    passed = segment[0] <= 1.0 and via[0] <= 1.0
    figure = (f"worst segment at {100 * segment[0]:.1f}% of its limit ({segment_layer}, {segment_level}, "
              f"{segment[2]} load), worst via array at {100 * via[0]:.1f}% ({via_layer}, {via_level}, {via[2]} load), "
              f"at {SCALE} times each load")
    return passed, figure, lines


parser = argparse.ArgumentParser()
parser.add_argument("--results", required=True)
parser.add_argument("--loads", nargs="+", default=["load", "bist"])
parser.add_argument("--banks", type=int, default=4)
parser.add_argument("--lef", required=True, help="technology LEF with the layers' current densities")
parser.add_argument("--out")
arguments = parser.parse_args()
run("current density", lambda: check(arguments.results, arguments.loads, arguments.banks, arguments.lef),
    arguments.out)
