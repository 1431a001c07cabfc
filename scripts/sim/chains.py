#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

CHAINS = 16
SEGMENTS = 4
LOCKUP_CELL = "sg13g2_dllrq_1"


def lockups_in(netlist):
    return len(re.findall(r"^\s*" + LOCKUP_CELL + r"\s", netlist.read_text(), re.MULTILINE))


def main():
    parser = argparse.ArgumentParser(description="expected scan chain lengths from the chain reports")
    parser.add_argument("--top", required=True, type=pathlib.Path, help="chain report of the top")
    parser.add_argument("--bank", required=True, type=pathlib.Path, help="chain report of the bank")
    parser.add_argument("--top-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--bank-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path, help="plusargs for the testbench")
    args = parser.parse_args()

    top = json.loads(args.top.read_text())
    bank = json.loads(args.bank.read_text())
    faults = []

    # REPORT AGAINST ITSELF
    if len(top) != CHAINS:
        faults.append(f"{len(top)} chains at the top, {CHAINS} expected")
    if len(bank) != SEGMENTS:
        faults.append(f"{len(bank)} segments in the bank, {SEGMENTS} expected")
    for index, chain in enumerate(top):
        if chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
            faults.append(f"{chain['name']} runs from {chain['in']} to {chain['out']}")
        if index < len(top) and len(bank) == SEGMENTS:
            segment = bank[index % SEGMENTS]["length"]
            if chain["length"] != chain["own_length"] + segment:
                faults.append(f"{chain['name']} is {chain['length']} long, but its top segment of "
                              f"{chain['own_length']} and bank segment of {segment} make "
                              f"{chain['own_length'] + segment}")
        if chain["own_length"] != len(chain["flops"]):
            faults.append(f"{chain['name']} lists {len(chain['flops'])} flops for {chain['own_length']}")

    # LOCKUP LATCHES AGAINST THE NETLISTS
    top_lockups = sum(chain["lockups"] for chain in top)
    bank_lockups = sum(segment["lockups"] for segment in bank)
    found_top = lockups_in(args.top_netlist)
    found_bank = lockups_in(args.bank_netlist)
    if found_top != top_lockups:
        faults.append(f"{found_top} lockup latches in the top netlist, {top_lockups} in its chain report")
    if found_bank != bank_lockups:
        faults.append(f"{found_bank} lockup latches in the bank netlist, {bank_lockups} in its chain report")

    lengths = [chain["length"] for chain in top]
    longest = max(lengths)
    spread = 100.0 * (longest - min(lengths)) / longest
    print(f"chains: {len(top)} chains of {min(lengths)} to {longest} flops ({spread:.2f}% of the longest), "
          f"bank segments {', '.join(str(segment['length']) for segment in bank)}, "
          f"lockup latches {found_top} at the top and {found_bank} in the bank")
    for chain in top:
        print(f"chains: {chain['name']:8} {chain['in']:12} top {chain['own_length']:4} + bank "
              f"{chain['length'] - chain['own_length']:4} = {chain['length']:5}, lockups {chain['lockups']}")
    if faults:
        for fault in faults:
            print(f"chains: {fault}")
        print(f"chains: FAIL ({len(faults)} faults)")
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(f"+chain_lengths={','.join(str(length) for length in lengths)}\n")
    print(f"chains: PASS, expected lengths in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
