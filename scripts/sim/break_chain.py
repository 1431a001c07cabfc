#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys


def verilog_name(name):
    return "\\" + name.replace("\\", "") + " "


def scan_input(text, instance):
    match = re.search(r"\s" + re.escape(verilog_name(instance)) + r"\s*\((.*?)\);", text, re.DOTALL)
    if not match:
        raise ValueError(f"no instance {instance}")
    pin = re.search(r"\.SCD\((.*?)\)\s*[,)]", match.group(1) + ")", re.DOTALL)
    if not pin:
        raise ValueError(f"{instance} has no SCD pin")
    return match, pin


def main():
    parser = argparse.ArgumentParser(description="a copy of a netlist with one flop taken out of a scan chain")
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--chains", required=True, type=pathlib.Path, help="chain report of the same level")
    parser.add_argument("--case", required=True, type=pathlib.Path, help="chain and flop index to bypass")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    case = json.loads(args.case.read_text())
    flops = json.loads(args.chains.read_text())[case["chain"]]["flops"]
    bypassed = flops[case["flop"]]
    following = flops[case["flop"] + 1]
    text = args.netlist.read_text()

    # The flop after the bypassed one takes the bypassed flop's own scan input.
    try:
        _, source = scan_input(text, bypassed)
        match, pin = scan_input(text, following)
    except ValueError as error:
        print(f"break_chain: FAIL {error}")
        return 1
    body = match.group(1)
    body = body[:pin.start(1)] + source.group(1) + body[pin.end(1):]
    text = text[:match.start(1)] + body + text[match.end(1):]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"break_chain: chain {case['chain']} bypasses {bypassed}, "
          f"whose successor now takes {source.group(1).strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
