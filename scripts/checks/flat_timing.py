#!/usr/bin/env python3
import argparse
import os

from verdict import CheckError, run

MODES = ["func", "shift", "capture", "bist", "tap"]
CORNERS = ["slow", "fast"]
SKEW_LIMIT_NS = 0.7


def read_session(path, mode, corner):
    if not os.path.exists(path):
        raise CheckError(f"no result of {mode} at {corner} ({path})")
    session = {"skew": {}}
    ended = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "end":
                ended = True
            elif words[0] in ("registers", "unannotated"):
                session[words[0]] = words[1]
            elif words[0] in ("setup", "hold"):
                if words[1:3] != [mode, corner]:
                    raise CheckError(f"{path} holds {words[1]} {words[2]}")
                session[words[0]] = float(words[3])
                session[words[0] + "_ports"] = float(words[4])
            elif words[0] == "skew":
                if words[4] == "none":
                    raise CheckError(f"clock {words[3]} reaches no register in {mode} at {corner}")
                session["skew"][words[3]] = {"count": int(words[4]), "spread": float(words[6]) - float(words[5]),
                                             "first": words[7], "last": words[8]}
            else:
                raise CheckError(f"unread line in {path}: {line.strip()}")
    for key in ("registers", "unannotated", "setup", "hold"):
        if key not in session:
            raise CheckError(f"{path} has no {key} line")
    if not ended or not session["skew"]:
        raise CheckError(f"{path} is cut short")
    return session


def sessions(folder):
    return {(mode, corner): read_session(os.path.join(folder, f"{mode}_{corner}.txt"), mode, corner)
            for mode in MODES for corner in CORNERS}


def timing(folder):
    found = sessions(folder)
    lines = [f"{'mode':8} {'corner':6} {'setup ns':>9} {'hold ns':>9} {'port setup':>10} {'port hold':>9}  "
             f"unannotated drivers"]
    passed = True
    for (mode, corner), session in found.items():
        lines.append(f"{mode:8} {corner:6} {session['setup']:9.3f} {session['hold']:9.3f} "
                     f"{session['setup_ports']:10.3f} {session['hold_ports']:9.3f}  {session['unannotated']}")
        if session["unannotated"] != "0":
            passed = False
    setup = min(found.items(), key=lambda item: item[1]["setup"])
    hold = min(found.items(), key=lambda item: item[1]["hold"])
    passed = passed and setup[1]["setup"] >= 0 and hold[1]["hold"] >= 0
    if any(session["unannotated"] != "0" for session in found.values()):
        lines.append("unannotated drivers: the parasitics do not cover the flat design")
    figure = (f"worst setup {setup[1]['setup']:.3f} ns ({' '.join(setup[0])}), "
              f"worst hold {hold[1]['hold']:.3f} ns ({' '.join(hold[0])})")
    return passed, figure, lines


def skew(folder):
    found = sessions(folder)
    lines = [f"{'mode':8} {'corner':6} {'clock':6} {'sinks':>6} {'skew ns':>8}  earliest and latest sink"]
    worst = None
    for (mode, corner), session in found.items():
        for clock, item in sorted(session["skew"].items()):
            lines.append(f"{mode:8} {corner:6} {clock:6} {item['count']:6d} {item['spread']:8.3f}  "
                         f"{item['first']} {item['last']}")
            if worst is None or item["spread"] > worst[0]:
                worst = (item["spread"], clock, mode, corner)
    passed = worst[0] <= SKEW_LIMIT_NS
    figure = f"largest skew {worst[0]:.3f} ns ({worst[1]} in {worst[2]} at {worst[3]}), limit {SKEW_LIMIT_NS} ns"
    return passed, figure, lines


parser = argparse.ArgumentParser()
parser.add_argument("what", choices=["timing", "skew"])
parser.add_argument("--results", required=True)
parser.add_argument("--out")
arguments = parser.parse_args()
name = "flat timing" if arguments.what == "timing" else "clock skew"
run(name, lambda: (timing if arguments.what == "timing" else skew)(arguments.results), arguments.out)
