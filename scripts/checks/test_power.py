#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

from verdict import CheckError, run

HERE = os.path.dirname(os.path.abspath(__file__))
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
AGREEMENT = 0.01                       # windows summed against one file over the whole BIST load

REFERENCES = (("load", "host workload"), ("idle", "idle, hands parked"),
              ("bist", "BIST, all macros at once (schedule 0)"))
# name, what it is, analysed in windows
TEST_LOADS = (("shift", "scan shift, 25 MHz", True), ("capture", "capture cycle", False),
              ("bist1", "BIST, one bank at a time (schedule 1)", True), ("tap", "TAP alone", True))
CLOCKS = {"shift_period_ns": "shift cycles", "clk_period_ns": "clk cycles", "tck_period_ns": "tck cycles"}


def read_power(path):
    """Total power in watts of one power session, which must have taken its activity from the simulation."""
    if not os.path.exists(path):
        raise CheckError(f"no power result {path}")
    groups, annotated, unannotated, ended = {}, None, None, False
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
    if any(group not in groups for group in GROUPS) or annotated is None or unannotated is None or not ended:
        raise CheckError(f"{path} is cut short")
    if unannotated > 0.01 * (annotated + unannotated):
        raise CheckError(f"{path}: {unannotated} of {annotated + unannotated} pins have no simulated activity")
    return groups["Total"]


def read_windows(path):
    """Window length and the windows that were kept for the power analysis, from the table of a windowed load."""
    if not os.path.exists(path):
        raise CheckError(f"no window table {path}")
    found, kept, ended = {}, {}, False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("start_ns", "end_ns", "window_ns"):
                found[words[0]] = float(words[1])
            elif words[0] == "window_cycles":
                found["cycles"], found["clock"] = int(words[1]), words[2]
            elif words[0] == "windows":
                found["count"], found["full"] = int(words[1]), int(words[3])
            elif words[0].isdigit() and len(words) == 5:
                if words[4] != "-":
                    kept[words[4]] = (int(words[0]), float(words[1]), float(words[2]))
            elif words[0] == "end":
                ended = True
            elif words[0] not in ("load", "window"):
                raise CheckError(f"{path}: cannot read '{line.strip()}'")
    if not ended or any(key not in found for key in ("start_ns", "end_ns", "window_ns", "cycles", "count")):
        raise CheckError(f"{path} is cut short")
    return found, kept


def judge(script, arguments):
    """Verdict line of another check, and whether it passed."""
    command = [sys.executable, "-B", os.path.join(HERE, script)] + arguments
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    if not lines:
        raise CheckError(f"{script} printed nothing: {result.stderr.strip()}")
    return result.returncode == 0, lines


def measure(folder):
    """Average and peak of every load, and the load that stands for each test load in the drop analysis."""
    rows = {}
    for name, text in REFERENCES:
        rows[name] = {"text": text, "average": read_power(os.path.join(folder, f"{name}.txt")), "peak": None}
    bist_windows = measure_windowed(folder, "bist0")
    rows["bist"].update({key: bist_windows[key] for key in ("peak", "peak_load", "window")})
    rows["bist"]["summed"] = bist_windows["average"]
    for name, text, windowed in TEST_LOADS:
        if windowed:
            rows[name] = measure_windowed(folder, name)
        else:
            found, _ = read_windows(os.path.join(folder, f"{name}_windows.txt"))
            power = read_power(os.path.join(folder, f"{name}.txt"))
            rows[name] = {"average": power, "peak": power, "peak_load": name,
                          "window": f"{found['window_ns']:.3f} ns, the load itself"}
        rows[name]["text"] = text
    return rows


def measure_windowed(folder, name):
    found, kept = read_windows(os.path.join(folder, f"{name}_windows.txt"))
    if not kept:
        raise CheckError(f"{name} kept no window for the power analysis")
    peaks = [(read_power(os.path.join(folder, f"{name}_{rank}.txt")), rank, window) for rank, window in kept.items()]
    power, rank, window = max(peaks)
    unit = CLOCKS.get(found["clock"], found["clock"])
    text = (f"{found['window_ns'] / 1000:.2f} us ({found['cycles']} {unit}), busiest {len(kept)} of "
            f"{found['full']} by toggles, peak in window {window[0]} at {window[1] / 1000:.2f} us")
    return {"average": read_power(os.path.join(folder, f"{name}.txt")), "peak": power,
            "peak_load": f"{name}_{rank}", "window": text}


def heavier(rows):
    """Test loads whose heaviest window draws more than BIST of every macro at once in the drop check."""
    limit = rows["bist"]["average"]
    return [name for name, _, _ in TEST_LOADS if rows[name]["peak"] > limit]


def check(folder, drop, lef):
    rows = measure(folder)
    lines = [f"{'load':8} {'average mW':>10} {'peak mW':>8}  window of the peak"]
    for name in [name for name, _ in REFERENCES] + [name for name, _, _ in TEST_LOADS]:
        row = rows[name]
        peak = f"{1e3 * row['peak']:8.2f}" if row["peak"] is not None else f"{'-':>8}"
        lines.append(f"{name:8} {1e3 * row['average']:10.2f} {peak}  {row.get('window', 'not analysed')}"
                     f"  ({row['text']})")
    passed = True

    # Windows of schedule 0 against one activity file over the same load
    summed, whole = rows["bist"]["summed"], rows["bist"]["average"]
    lines.append(f"BIST schedule 0 summed over its windows {1e3 * summed:.2f} mW, as one file {1e3 * whole:.2f} mW")
    if abs(summed - whole) > AGREEMENT * whole:
        passed = False
        lines.append(f"  the windows differ by more than {100 * AGREEMENT:.0f}% from the whole load")

    ratio = rows["bist1"]["peak"] / rows["bist"]["peak"]
    lines.append(f"BIST peak: schedule 1 {1e3 * rows['bist1']['peak']:.2f} mW, schedule 0 "
                 f"{1e3 * rows['bist']['peak']:.2f} mW ({100 * ratio:.0f}%)")

    # Drop and tap currents of the heavier test loads
    loads = heavier(rows)
    lines.append(f"heavier than BIST schedule 0 ({1e3 * whole:.2f} mW): {', '.join(loads) or 'none'}")
    for name in loads:
        load = rows[name]["peak_load"]
        for script, arguments in (("drop.py", ["--results", drop, "--loads", load]),
                                  ("taps.py", ["--results", drop, "--loads", load, "--lef", lef])):
            ok, output = judge(script, arguments)
            passed = passed and ok
            lines.extend(f"  {line}" for line in output)
            if not ok:
                lines.append(f"  {name} fails at its heaviest window ({load})")
    worst = max((name for name, _, _ in TEST_LOADS), key=lambda name: rows[name]["peak"])
    figure = (f"heaviest test load {worst} {1e3 * rows[worst]['peak']:.2f} mW against {1e3 * whole:.2f} mW for BIST "
              f"schedule 0; {len(loads)} heavier, drop and taps judged at 1.25 times")
    return passed, figure, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="folder of the power results and window tables")
    parser.add_argument("--drop", help="folder of the drop results")
    parser.add_argument("--lef", help="technology LEF with the layers' current densities")
    parser.add_argument("--heavier", action="store_true", help="print the loads that need a drop analysis")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if arguments.heavier:
        try:
            rows = measure(arguments.results)
        except (CheckError, OSError, ValueError) as error:
            print(f"test power: cannot run: {error}", file=sys.stderr)
            sys.exit(1)
        print(" ".join(rows[name]["peak_load"] for name in heavier(rows)))
        return
    if not arguments.drop or not arguments.lef:
        parser.error("--drop and --lef are needed for the verdict")
    run("test power", lambda: check(arguments.results, arguments.drop, arguments.lef), arguments.out)


main()
