#!/usr/bin/env python3
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="a copy of a netlist in which two flops of a chain change places")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the flow's chain report of the same level")
    parser.add_argument("--case", required=True, help="chain and flop index; that flop and the next swap names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.case) as file:
        case = json.load(file)
    with open(args.chains) as file:
        flops = json.load(file)[case["chain"]]["flops"]
    first, second = (flops[case["flop"]].replace("\\", ""), flops[case["flop"] + 1].replace("\\", ""))
    with open(args.netlist) as file:
        text = file.read()

    # Each instance is declared once, as an escaped name followed by a space. Swapping the two names puts each
    # flop at the other's place in the chain.
    names = {first: second, second: first}
    pattern = re.compile(r"(?<=\s\\)(" + re.escape(first) + "|" + re.escape(second) + r")(?= )")
    text, count = pattern.subn(lambda match: names[match.group(1)], text)
    if count != 2:
        print(f"reorder_chain: FAIL {count} declarations of {first} and {second}, 2 expected")
        return 1
    with open(args.out, "w") as file:
        file.write(text)
    print(f"reorder_chain: chain {case['chain']} takes {second} ahead of {first}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
