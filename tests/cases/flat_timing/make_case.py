#!/usr/bin/env python3
# Flat timing check cases

import argparse
import os
import re
import sys

LEVELS = ("dnr_top", "dnr_tile")
INPUTS = ("6_final.v", "6_final.spef")
MODES = ("func", "shift")
PERIOD_SCALE = 0.8


def link(source, target):
    if os.path.lexists(target):
        os.remove(target)
    os.symlink(os.path.abspath(source), target)


def ports_only(source, target):
    """Write the tile's module with its ports and no cells, as a black box."""
    with open(source) as handle:
        text = handle.read()
    match = re.search(r"^module dnr_tile\b.*?;", text, re.S | re.M)
    if not match:
        raise SystemExit(f"make_case: no module dnr_tile in {source}")
    declarations = re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", text, re.M)
    if not declarations:
        raise SystemExit(f"make_case: no port declarations in {source}")
    with open(target, "w") as handle:
        handle.write(match.group(0) + "\n")
        handle.write("\n".join(declarations) + "\n")
        handle.write("endmodule\n")
    print(f"make_case: {target} keeps {len(declarations)} port declarations and no cells")


def truncated(source, target):
    """Write the tile's SPEF cut after half of its nets, as a broken extraction leaves it."""
    with open(source) as handle:
        text = handle.read()
    starts = [match.start() for match in re.finditer(r"^\*D_NET ", text, re.M)]
    if len(starts) < 2:
        raise SystemExit(f"make_case: too few nets in {source}")
    kept = len(starts) // 2
    with open(target, "w") as handle:
        handle.write(text[:starts[kept]])
    print(f"make_case: {target} keeps {kept} of {len(starts)} nets")


def tightened(source, target):
    """Write the constraints with the core clock period cut to a share of its own."""
    with open(source) as handle:
        text = handle.read()
    pattern = r"(create_clock -name clk -period )(\d+(?:\.\d+)?)"
    match = re.search(pattern, text)
    if not match:
        raise SystemExit(f"make_case: no period of clk in {source}")
    period = float(match.group(2)) * PERIOD_SCALE
    with open(target, "w") as handle:
        handle.write(re.sub(pattern, lambda found: f"{found.group(1)}{period:g}", text, count=1))
    print(f"make_case: {target} clocks clk at {period:g} ps for {match.group(2)}")


CASES = {
    "blackbox": ("dnr_tile", "6_final.v", ports_only),
    "truncated": ("dnr_tile", "6_final.spef", truncated),
    "tight": ("constraints", "dnr_top_func.sdc", tightened),
}


def main():
    parser = argparse.ArgumentParser(description="Inputs of the flat timing check with one planted fault")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--results", default="build", help="folder that holds dnr_top and dnr_tile")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # link the unchanged inputs
    sources = {}
    for level in LEVELS:
        os.makedirs(os.path.join(args.out, level), exist_ok=True)
        for name in INPUTS:
            sources[(level, name)] = os.path.join(args.results, level, name)
    os.makedirs(os.path.join(args.out, "constraints"), exist_ok=True)
    for mode in MODES:
        name = f"dnr_top_{mode}.sdc"
        sources[("constraints", name)] = os.path.join(args.constraints, name)
    for (folder, name), source in sources.items():
        if not os.path.isfile(source):
            raise SystemExit(f"make_case: missing {source}")
        link(source, os.path.join(args.out, folder, name))

    # replace one input with its faulty copy
    folder, name, write = CASES[args.case]
    target = os.path.join(args.out, folder, name)
    os.remove(target)
    write(sources[(folder, name)], target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
