#!/usr/bin/env python3
import argparse
import math
import operator
import os
import re
import subprocess
import sys
from multiprocessing import Pool

from activity import escape_names, figures, simulate
from verdict import CheckError

STATES = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)")
DURATION = re.compile(r"\(DURATION (\d+)\)")
TOGGLES = re.compile(r"\(TC (\d+)\)")
FIELDS = ("T0", "T1", "TZ", "TX", "TB", "TC")


def read_probe(path, time_ps):
    """Nets that were high where a window opened: the toggle that the window's first dump counts on each."""
    with open(path) as file:
        text = file.read()
    duration = DURATION.search(text)
    if not duration or int(duration.group(1)) != time_ps:
        raise CheckError(f"{path} is not taken at {time_ps / 1000:.3f} ns")
    high = [int(value) for value in TOGGLES.findall(text)]
    if not high or any(value > 1 for value in high):
        raise CheckError(f"{path} is not a single dump")
    return high


def read_window(stem, index, start_ps, end_ps, before=None):
    """Text between the states, and the six state columns of one window, counted from its start, with the toggle
    of the first dump taken off. The nets high at the end must follow from those at the start and the toggles."""
    path = f"{stem}_{index:04d}.saif"
    with open(path) as file:
        text = file.read()
    if "(TIMESCALE 1ps)" not in text:
        raise CheckError(f"{path} is not in picoseconds")
    duration = DURATION.search(text)
    if not duration or int(duration.group(1)) != end_ps:
        raise CheckError(f"{path} does not end at {end_ps / 1000:.3f} ns")
    pieces = STATES.split(text)
    columns = [list(map(int, pieces[1 + field::7])) for field in range(6)]
    if not columns[0]:
        raise CheckError(f"{path} has no nets")
    texts = pieces[0::7]
    texts[0] = DURATION.sub("(DURATION 0)", texts[0], count=1)
    columns[0] = [low - start_ps for low in columns[0]]
    for low, high, floating, unknown in zip(*columns[:4]):
        if low < 0 or low + high + floating + unknown != end_ps - start_ps:
            raise CheckError(f"the states of a net in {path} do not add up to its window")
    if before is None:
        before = read_probe(f"{stem}_{index:04d}_start.saif", start_ps)
    after = read_probe(f"{stem}_{index + 1:04d}_start.saif", end_ps)
    if not len(before) == len(after) == len(columns[5]):
        raise CheckError(f"the start and end of {path} do not list its nets")
    columns[5] = [toggles - high for toggles, high in zip(columns[5], before)]
    if any(toggles < 0 or (high + toggles) % 2 != final for toggles, high, final in zip(columns[5], before, after)):
        raise CheckError(f"the toggles in {path} do not lead from the nets at its start to those at its end")
    return texts, columns, after


def add_windows(job):
    """Toggles of each window of a group and the sum of their states."""
    stem, windows = job
    template, sums, toggles, high = None, None, [], None
    for index, start_ps, end_ps in windows:
        texts, columns, high = read_window(stem, index, start_ps, end_ps, high)
        if template is None:
            template, sums = texts, columns
        elif texts != template:
            raise CheckError(f"window {index} does not list the nets of the other windows")
        else:
            sums = [list(map(operator.add, total, column)) for total, column in zip(sums, columns)]
        toggles.append(sum(columns[5]))
    return template, sums, toggles


def write_states(path, template, columns, duration_ps):
    parts = [DURATION.sub(f"(DURATION {duration_ps})", template[0], count=1)]
    for index, states in enumerate(zip(*columns)):
        parts.append(" ".join(f"({field} {value})" for field, value in zip(FIELDS, states)))
        parts.append(template[index + 1])
    with open(path, "w") as file:
        file.write(escape_names("".join(parts)))


def write_window(job):
    stem, (index, start_ps, end_ps), path = job
    texts, columns, _ = read_window(stem, index, start_ps, end_ps)
    write_states(path, texts, columns, end_ps - start_ps)


def clear(stem, results):
    """Takes away the files of single windows, and the results of the load too where asked."""
    folder = os.path.dirname(os.path.abspath(stem))
    names = r"_\d{4}(_start)?\.saif" + (r"|\.saif|_peak\d+\.saif|_windows\.txt" if results else "")
    for path in os.listdir(folder):
        if re.fullmatch(re.escape(os.path.basename(stem)) + f"({names})", path):
            os.remove(os.path.join(folder, path))


def run_windows(binary, plusargs, stem, start, length, end, groups):
    """Runs one simulation for each group of windows, all at the same time. Each writes its windows as
    STEM_NNNN.saif and the dump where each opens as STEM_NNNN_start.saif."""
    runs = []
    for first, last in groups:
        log = f"{stem}_{first:04d}.log"
        window = [f"+windows_file={stem}", f"+windows_from_ns={start}", f"+windows_ns={length}",
                  f"+windows_to_ns={end}", f"+windows_first={first}", f"+windows_last={last}"]
        with open(log, "w") as output:
            runs.append((subprocess.Popen([binary] + plusargs + window, stdout=output, stderr=subprocess.STDOUT),
                         log, last - first))
    for process, log, count in runs:
        process.wait()
        with open(log) as file:
            text = file.read()
        if process.returncode != 0 or figures(text).get("windows_written") != count:
            raise CheckError(f"a window run failed (see {log})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulation binary with the window main")
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--start", required=True, help="FIGURE that opens the load")
    parser.add_argument("--end", required=True, help="FIGURE that closes it")
    parser.add_argument("--cycle", required=True, help="FIGURE of the clock period that the windows count")
    parser.add_argument("--window-cycles", type=int, required=True)
    parser.add_argument("--keep", type=int, default=2, help="busiest windows kept for the power analysis")
    parser.add_argument("--runs", type=int, default=4, help="simulations at once")
    parser.add_argument("--passed", required=True, help="line that a passing run prints")
    parser.add_argument("--out", required=True, help="stem of the activity files")
    arguments = parser.parse_args()
    plusargs = arguments.plusargs.split()
    stem = arguments.out
    try:
        # First run without activity: the load's times
        text = simulate(arguments.sim, plusargs, stem + ".full.log")
        if arguments.passed not in text:
            raise CheckError(f"the run without activity did not pass (see {stem}.full.log)")
        found = figures(text)
        for name in (arguments.start, arguments.end, arguments.cycle):
            if name not in found:
                raise CheckError(f"the run printed no {name}")
        start, end = found[arguments.start], found[arguments.end]
        length = round(arguments.window_cycles * found[arguments.cycle], 3)
        count = math.ceil((end - start) / length - 1e-6)
        full = math.floor((end - start) / length + 1e-6)

        # Windows in contiguous groups, one simulation each
        runs = max(1, min(arguments.runs, count))
        bounds = [round(count * index / runs) for index in range(runs + 1)]
        groups = [(bounds[index], bounds[index + 1]) for index in range(runs)]
        clear(stem, True)
        run_windows(arguments.sim, plusargs, stem, start, length, end, groups)

        # Toggles of each window and the sum over the load
        start_ps, length_ps, end_ps = round(start * 1000), round(length * 1000), round(end * 1000)
        windows = [(index, start_ps + index * length_ps, min(start_ps + (index + 1) * length_ps, end_ps))
                   for index in range(count)]
        jobs = [(stem, windows[first:last]) for first, last in groups]
        with Pool(runs) as pool:
            parts = pool.map(add_windows, jobs)
        template = parts[0][0]
        if any(part[0] != template for part in parts):
            raise CheckError("the window runs do not list the same nets")
        sums = parts[0][1]
        for part in parts[1:]:
            sums = [list(map(operator.add, total, column)) for total, column in zip(sums, part[1])]
        toggles = [value for part in parts for value in part[2]]
        write_states(stem + ".saif", template, sums, end_ps - start_ps)

        # The busiest windows of full length
        ranked = sorted(range(full), key=lambda index: -toggles[index])[:arguments.keep]
        with Pool(max(1, min(runs, len(ranked)))) as pool:
            pool.map(write_window, [(stem, windows[index], f"{stem}_peak{rank}.saif")
                                    for rank, index in enumerate(ranked, 1)])
        if len(ranked) < arguments.keep:
            raise CheckError(f"{full} windows of full length, {arguments.keep} wanted")
        clear(stem, False)

        lines = [f"load {os.path.basename(stem)}", f"start_ns {start:.3f}", f"end_ns {end:.3f}",
                 f"window_ns {length:.3f}", f"window_cycles {arguments.window_cycles} {arguments.cycle}",
                 f"windows {count} full {full}", "window start_ns end_ns toggles kept"]
        for index, low, high in windows:
            kept = f"peak{ranked.index(index) + 1}" if index in ranked else "-"
            lines.append(f"{index} {low / 1000:.3f} {high / 1000:.3f} {toggles[index]} {kept}")
        with open(stem + "_windows.txt", "w") as file:
            file.write("\n".join(lines + ["end"]) + "\n")
    except (CheckError, OSError, ValueError) as error:
        print(f"windows: cannot run: {error}")
        sys.exit(1)
    print(f"windows: {stem}.saif from {start:.3f} to {end:.3f} ns, {count} windows of {length:.3f} ns, "
          f"busiest {', '.join(str(index) for index in ranked) or 'none kept'}")


if __name__ == "__main__":
    main()
