#!/usr/bin/env python3
"""Write a level's pin table from the pin places of a placed DEF of release 1.0."""

import argparse
import csv
import re
import sys

# INTERFACE ORDER
# Pins keep their edge, layer and size. Each edge keeps the places it had, and its pins take them from south to
# north (west to east on the bank's south edge) in the order below, each bus from bit 0 up. Pins under KEPT keep
# their own place.
ORDER = {
    "emap_top": {
        "kept": ["clk", "rst_n"],
        "order": ["res_valid", "res_ready", "res_data", "cmd_valid", "cmd_ready", "cmd_data",
                  "dst_valid", "dst_ready", "dst_data",
                  "pclk", "presetn", "apb_sel", "apb_enable", "apb_write", "apb_addr", "apb_wdata", "apb_ready",
                  "apb_slverr", "apb_rdata",
                  "tck", "trst_n", "tms", "tdi", "tdo", "scan_en", "scan"],
    },
    "emap_bank": {
        "kept": ["clk", "rst_n", "scan_en", "scan_in", "scan_out", "test_mode"],
        "order": ["vic_valid", "vic_ready", "vic_done", "vic_data",
                  "rsp_valid", "rsp_vcount", "rsp_data",
                  "bist_start", "bist_mask", "bist_busy", "bist_done", "bist_fail",
                  "evict_en", "evict_watermark",
                  "stat_lookup", "stat_hit", "stat_map", "stat_trim", "stat_nospace", "stat_evict",
                  "idle",
                  "req_valid", "req_op", "req_id", "req_bucket", "req_cmd"],
    },
}

HEADER = ["pin", "edge", "layer", "x_um", "y_um", "width_um", "height_um"]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nPINS"):text.index("END PINS")]
    pins = []
    for name, body in re.findall(r"- (\S+) \+ NET \S+(.*?);", section, re.S):
        if "SPECIAL" in body:
            continue
        match = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED) "
                          r"\( (-?\d+) (-?\d+) \) N\b", body)
        if not match:
            sys.exit(f"pin {name}: no placed rectangle in orientation N")
        layer = match.group(1)
        x0, y0, x1, y1, x, y = (int(v) for v in match.groups()[1:])
        if x < 1000:
            edge = "west"
        elif x > die[2] - 1000:
            edge = "east"
        elif y < 1000:
            edge = "south"
        elif y > die[3] - 1000:
            edge = "north"
        else:
            sys.exit(f"pin {name}: not on an edge")
        pins.append({"pin": name, "edge": edge, "layer": layer, "x": x / units, "y": y / units,
                     "width": (x1 - x0) / units, "height": (y1 - y0) / units})
    return pins


def split(name):
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", name)
    return match.group(1), int(match.group(2)) if match.group(2) else -1


def rank(name, order):
    base, bit = split(name)
    if base in ("scan_in", "scan_out") and "scan" in order:
        return (order.index("scan"), bit, base == "scan_out")
    if base not in order:
        sys.exit(f"pin {name}: no interface in the order")
    return (order.index(base), bit, False)


def along(pin):
    return pin["y"] if pin["edge"] in ("west", "east") else pin["x"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(ORDER))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rules = ORDER[args.level]
    pins = read_def(args.def_path)
    rows = []
    for edge in ("west", "east", "south", "north"):
        places = sorted((pin for pin in pins if pin["edge"] == edge), key=along)
        kept = [pin for pin in places if split(pin["pin"])[0] in rules["kept"]]
        free = [pin for pin in places if pin not in kept]
        names = sorted((pin["pin"] for pin in free), key=lambda name: rank(name, rules["order"]))
        for pin in kept:
            rows.append(dict(pin))
        for name, place in zip(names, free):
            rows.append(dict(place, pin=name))
    rows.sort(key=lambda row: (row["edge"], along(row)))

    with open(args.out, "w", newline="") as out:
        out.write(f"# Pin table of {args.level}, written by scripts/pins/pin_table.py from the placed DEF of release 1.0.\n")
        out.write("# Places are pin centres in um from the lower left corner of the block.\n")
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(HEADER)
        for row in rows:
            writer.writerow([row["pin"], row["edge"], row["layer"], f"{row['x']:.3f}", f"{row['y']:.3f}",
                             f"{row['width']:.3f}", f"{row['height']:.3f}"])
    print(f"{args.level}: {len(rows)} pins written to {args.out}")


if __name__ == "__main__":
    main()
