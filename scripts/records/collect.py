#!/usr/bin/env python3
"""Collects the tables of make checks, or the verdict lines of make sims, of one build into a record under runs/.

checks: every table that make checks writes, in a fixed order, each under a '== NAME' heading. A missing table
stops the script, so that a record never leaves out a check silently.
sims: the 'NAME: PASS|FAIL in N s' lines of a make sims log, in the order of the log, each name once.
"""
import argparse
import re
import sys
from pathlib import Path

CHECK_TABLES = ["timing_flat", "skew", "scan_enable", "hold_area", "chains", "outline", "power_idle", "drop",
                "taps", "density", "pins", "test_power"]
SIM_LINE = re.compile(r"^(\w+): (PASS|FAIL) in (\d+) s$")


def checks(folder, header):
    parts = [header.rstrip(), ""]
    for name in CHECK_TABLES:
        path = Path(folder) / f"{name}.txt"
        if not path.is_file():
            sys.exit(f"collect: no table {path}")
        text = path.read_text().rstrip()
        if not text:
            sys.exit(f"collect: empty table {path}")
        parts += [f"== {name}", text, ""]
    return "\n".join(parts)


def sims(log, header):
    seen, lines = set(), []
    for line in Path(log).read_text().splitlines():
        match = SIM_LINE.match(line.strip())
        if match and match.group(1) not in seen:
            seen.add(match.group(1))
            lines.append(line.strip())
    if not lines:
        sys.exit(f"collect: no simulation verdict in {log}")
    passed = sum(" PASS " in f" {line} " for line in lines)
    return "\n".join([header.rstrip(), ""] + lines + ["", f"{passed} of {len(lines)} simulations passed", ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["checks", "sims"])
    parser.add_argument("source", help="build/checks for checks, the make sims log for sims")
    parser.add_argument("--header", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = checks(args.source, args.header) if args.kind == "checks" else sims(args.source, args.header)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
