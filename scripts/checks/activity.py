#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

from verdict import CheckError

ESCAPE = re.compile(r"(?<!\\)([\[\]])")


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([-\d.]+)", text, re.M)}


def simulate(binary, plusargs, log):
    run = subprocess.run([binary] + plusargs, capture_output=True, text=True)
    with open(log, "w") as file:
        file.write(run.stdout + run.stderr)
    return run.stdout + run.stderr


def rewrite_window(path, start_ns, end_ns):
    """The file counts from time zero; keep only the window, in which every toggle was counted."""
    with open(path) as file:
        text = file.read()
    scale = {"1ps": 1e-3, "1ns": 1.0, "1fs": 1e-6}
    unit = re.search(r"\(TIMESCALE\s+(\w+)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not unit or not duration or unit.group(1) not in scale:
        raise CheckError(f"{path} has no duration or timescale")
    step = scale[unit.group(1)]
    start = round(start_ns / step)
    end = int(duration.group(1))
    if abs(end * step - end_ns) > 1.0:
        raise CheckError(f"{path} ends at {end * step:.0f} ns, not at {end_ns:.0f} ns")
    bad = []

    def shift(match):
        low = int(match.group(1)) - start
        if low < 0:
            bad.append(match.group(0))
        return f"(T0 {low})"

    text = re.sub(r"\(T0 (\d+)\)", shift, text)
    if bad:
        raise CheckError(f"{len(bad)} nets of {path} have less low time than the time before the window")
    text = text.replace(duration.group(0), f"(DURATION {end - start})", 1)
    states = re.findall(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)", text)
    if not states or any(sum(int(value) for value in state) != end - start for state in states):
        raise CheckError(f"the states of the nets in {path} do not add up to the window")
    with open(path, "w") as file:
        file.write(escape_names(text))


def escape_names(text):
    """Flattened names keep their brackets, which the timer would read as bus bits."""
    return re.sub(r"^(\s*\((?:INSTANCE\s+)?)(\S+)", lambda match: match.group(1) + ESCAPE.sub(r"\\\1", match.group(2)),
                  text, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulation binary")
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--start", required=True, help="FIGURE that opens the window")
    parser.add_argument("--end", required=True, help="FIGURE that closes it")
    parser.add_argument("--passed", required=True, help="line that a passing run prints")
    parser.add_argument("--out", required=True, help="activity file")
    arguments = parser.parse_args()
    plusargs = arguments.plusargs.split()
    try:
        text = simulate(arguments.sim, plusargs, arguments.out + ".full.log")
        if arguments.passed not in text:
            raise CheckError(f"the run without activity did not pass (see {arguments.out}.full.log)")
        found = figures(text)
        if arguments.start not in found or arguments.end not in found:
            raise CheckError(f"the run printed no {arguments.start} or {arguments.end}")
        start, end = found[arguments.start], found[arguments.end]
        window = [f"+activity_file={arguments.out}", f"+activity_from_ns={start}", f"+activity_to_ns={end}"]
        text = simulate(arguments.sim, plusargs + window, arguments.out + ".log")
        again = figures(text)
        if again.get(arguments.start) != start or "activity_end_ns" not in again:
            raise CheckError("the run with activity took another course")
        rewrite_window(arguments.out, start, end)
    except (CheckError, OSError) as error:
        print(f"activity: cannot run: {error}")
        sys.exit(1)
    print(f"activity: {arguments.out} from {start:.0f} to {end:.0f} ns")


if __name__ == "__main__":
    main()
