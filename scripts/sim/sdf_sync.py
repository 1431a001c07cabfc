#!/usr/bin/env python3
import argparse
import re
import sys

# The first stage of a synchronizer samples an asynchronous D by design. A timing check there would make the flop
# unknown, and the unknown would pass into the handshake behind it, where the chip would see an old or a new value.
# Its checks on D are dropped, and every other check of the flop stays.
FIRST_STAGE = re.compile(r"\(INSTANCE [^)]*meta_q")
D_CHECK = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD) \((posedge|negedge) D\) ")


def main():
    parser = argparse.ArgumentParser(description="delay file without the D checks of synchronizer first stages")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    dropped = 0
    stages = 0
    first_stage = False
    with open(args.sdf) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("  (INSTANCE"):
                first_stage = bool(FIRST_STAGE.search(line))
                stages += first_stage
            if first_stage and D_CHECK.match(line):
                dropped += 1
                continue
            target.write(line)

    if dropped == 0:
        print("sdf_sync: FAIL, no synchronizer first stage found")
        return 1
    print(f"sdf_sync: {dropped} checks on D dropped at {stages} synchronizer first stages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
