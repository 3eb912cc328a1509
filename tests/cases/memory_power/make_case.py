#!/usr/bin/env python3
# Memory power case without one enable net

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="activity folder whose SAIF of one run lacks one memory's ce_in net")
    parser.add_argument("--activity", required=True, help="folder of RUN.saif, windows.txt and netlists.sha256")
    parser.add_argument("--netlist", required=True, help="routed top netlist")
    parser.add_argument("--memory", default="u_weights.g_bank[1].u_sram.u_mem")
    parser.add_argument("--run", default="idle")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # net on the memory's ce_in
    with open(args.netlist) as handle:
        text = handle.read()
    match = re.search(r"\\%s\s*\(.*?\.ce_in\((\S+?)\)" % re.escape(args.memory), text, re.S)
    if not match:
        sys.exit(f"make_case: no ce_in of {args.memory} in {args.netlist}")
    net = match.group(1)

    # link the folder, all but the run's SAIF
    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.activity):
        target = os.path.join(args.out, name)
        if name == f"{args.run}.saif":
            continue
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(os.path.abspath(os.path.join(args.activity, name)), target)

    # drop the net's line from the top's scope only
    source = os.path.join(args.activity, f"{args.run}.saif")
    target = os.path.join(args.out, f"{args.run}.saif")
    dropped = 0
    depth = 0
    top_depth = None
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE dut"):
                top_depth = depth + 1
            if text.startswith("(INSTANCE") or text in ("(NET", "(SAIFILE"):
                depth += 1
            elif text == ")":
                depth -= 1
            elif depth == (top_depth or -1) + 1 and text.startswith(f"({net} "):
                dropped += 1
                continue
            out.write(line)
    if dropped != 1:
        sys.exit(f"make_case: {dropped} lines of {net} dropped from {source}")
    print(f"make_case: {target} lacks {net}, the ce_in net of {args.memory}")


if __name__ == "__main__":
    main()
