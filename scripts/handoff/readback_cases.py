#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys


def link_tree(source, target):
    """The target folder mirrors the source with links, so that only the spoiled file is a copy."""
    if os.path.isdir(target):
        shutil.rmtree(target)
    for level in os.listdir(source):
        folder = os.path.join(source, level)
        if not os.path.isdir(folder):
            continue
        os.makedirs(os.path.join(target, level))
        for name in os.listdir(folder):
            os.symlink(os.path.abspath(os.path.join(folder, name)), os.path.join(target, level, name))


def spoil(case, path, klayout_python):
    original = os.path.realpath(path)
    os.remove(path)
    if case.get("delete"):
        return f"{case['file']} removed"
    if "label" in case:
        # The label is taken out by KLayout, which only the kit's Python holds.
        script = ("import sys, klayout.db as db\n"
                  "layout = db.Layout(); layout.read(sys.argv[1]); removed = 0\n"
                  "for cell in layout.top_cells():\n"
                  "    for layer in layout.layer_indexes():\n"
                  "        for shape in [s for s in cell.shapes(layer).each() if s.is_text()"
                  " and s.text_string == sys.argv[3]]:\n"
                  "            cell.shapes(layer).erase(shape); removed += 1\n"
                  "layout.write(sys.argv[2]); print(removed)\n")
        result = subprocess.run([klayout_python, "-c", script, original, path, case["label"]],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or result.stdout.strip() in ("", "0"):
            raise SystemExit(f"{case['name']}: no label {case['label']} taken out: {result.stdout.strip()[-200:]}")
        return f"label {case['label']} taken out of {case['file']} ({result.stdout.strip()})"
    with open(original) as file:
        text = file.read()
    spoiled, count = re.subn(case["pattern"], case["replace"], text, count=0 if case.get("all") else 1,
                             flags=re.S | re.M)
    if count == 0:
        raise SystemExit(f"{case['name']}: the pattern {case['pattern']!r} matches nothing in {original}")
    with open(path, "w") as file:
        file.write(spoiled)
    return f"{case['pattern']!r} replaced in {case['file']} ({count})"


def main():
    parser = argparse.ArgumentParser(description="the read-back on copies of the views with one view spoiled")
    parser.add_argument("--views", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--readback", required=True, help="read-back command, without views, levels, checks and out")
    parser.add_argument("--klayout-python", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.cases) as file:
        cases = json.load(file)
    lines = []
    caught = 0
    for case in cases:
        folder = os.path.join(args.work, case["name"])
        link_tree(args.views, os.path.join(folder, "views"))
        change = spoil(case, os.path.join(folder, "views", case["level"], case["file"]), args.klayout_python)
        report = os.path.join(folder, "readback.txt")
        command = shlex.split(args.readback) + ["--views", os.path.join(folder, "views"), "--levels", case["level"],
                                           "--checks", case["checks"], "--work", os.path.join(folder, "sessions"),
                                           "--out", report]
        result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        text = open(report).read() if os.path.isfile(report) else ""
        if result.returncode != 0 and case["expect"] in text:
            caught += 1
            lines.append(f"{case['name']}: fails as it must ({change}): {case['expect']}")
        else:
            lines.append(f"{case['name']}: NOT CAUGHT ({change}): exit {result.returncode}, "
                         "no \"{case['expect']}\" in {report}")
    verdict = "PASS" if caught == len(cases) else "FAIL"
    lines.append(f"handoff read-back cases: {verdict} {caught} of {len(cases)} spoiled views caught")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as file:
        file.write(text)
    sys.stdout.write(text)
    return 0 if caught == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
