#!/usr/bin/env python3
# Flat timing against the levels' own sign-off

import argparse
import fnmatch
import os
import re
import sys

CORNERS = {"setup": "SS", "hold": "FF"}
MODES = ("func", "shift")
PATH_LINE = re.compile(r"^flat path: (\w+) (\w+) (setup|hold) (\w+) (-?[\d.]+) (\S+) (\S+)$")


class Missing(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Missing(f"missing {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def read_signoff(path):
    """Worst slack and the slack of each end from a sign-off timing table, in ps."""
    worst = {}
    ends = []
    for line in read_lines(path):
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2]) * 1000
        elif fields[0] == "slack" and len(fields) == 7:
            ends.append((fields[1], fields[2], float(fields[4]) * 1000, fields[5], fields[6]))
    if set(worst) != {"max", "min"} or not ends:
        raise Missing(f"no worst slack or no ends in {path}")
    return worst, ends


def worst_of(ends, side, end=None, start=None, output=None):
    """Worst slack of the ends that match the patterns, or None."""
    found = None
    for entry_side, check, slack, end_name, start_name in ends:
        if entry_side != side:
            continue
        if output is not None and check.startswith("output") != output:
            continue
        if end and not any(fnmatch.fnmatchcase(end_name, pattern) for pattern in end):
            continue
        if start and not any(fnmatch.fnmatchcase(start_name, pattern) for pattern in start):
            continue
        found = slack if found is None else min(found, slack)
    return found


def literal(text):
    return text.replace("[", "[[]")


def crossing_parts(label, top_ends, tile_ends, side):
    """The top's slack on the crossing, by the tile's views, and the tile's on its own ports."""
    hop = re.match(r"hop_(\d+)_(\d+)$", label)
    if hop:
        launch, capture = hop.groups()
        top = worst_of(top_ends, side, end=[literal(f"g_tile[{capture}].u_tile/") + "wt_in_*"],
                       start=[literal(f"g_tile[{launch}].u_tile/") + "wt_out_*"])
        tile_out = worst_of(tile_ends, side, end=["wt_out_*"], output=True)
        tile_in = worst_of(tile_ends, side, start=["wt_in_*"], output=False)
    elif label == "hub_to_tiles":
        top = worst_of(top_ends, side, end=["g_tile[[]*].u_tile/act_data*", "g_tile[[]*].u_tile/rst_n"])
        tile_out = None
        tile_in = worst_of(tile_ends, side, start=["act_data*", "rst_n"], output=False)
    elif label == "tiles_to_hub":
        top = worst_of(top_ends, side, start=["g_tile[[]*].u_tile/res_*"])
        tile_out = worst_of(tile_ends, side, end=["res_*"], output=True)
        tile_in = None
    else:
        return None
    return top, tile_out, tile_in


def show(value):
    return "-" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="Compares flat timing with each level's own sign-off.")
    parser.add_argument("--flat", default="build/flat", help="folder of the flat sessions' logs")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--tolerance", type=float, default=3.0,
                        help="ps by which flat timing may fall below the worse level's sign-off")
    parser.add_argument("--out", default=None, help="file for the table")
    args = parser.parse_args()

    rows = []
    failures = 0
    try:
        for mode in MODES:
            for kind, corner in CORNERS.items():
                side = "max" if kind == "setup" else "min"
                log = os.path.join(args.flat, f"{corner.lower()}_{mode}.log")
                print(f"flat compare: {kind} of {mode} at {corner} from {log}", flush=True)
                paths = [PATH_LINE.match(line) for line in read_lines(log)]
                paths = [found for found in paths if found and found.group(3) == kind]
                if not paths:
                    raise Missing(f"no flat paths of {kind} in {log}")
                top_worst, top_ends = read_signoff(
                    os.path.join(args.signoff, "dnr_top", "timing", mode, corner, "sta.tsv"))
                tile_worst, tile_ends = read_signoff(
                    os.path.join(args.signoff, "dnr_tile", "timing", mode, corner, "sta.tsv"))

                # bound of the flat worst by the levels' own worst
                flat_worst = min(float(found.group(5)) for found in paths if found.group(4).startswith("worst_"))
                level_worst = min(top_worst[side], tile_worst[side])
                bounded = flat_worst >= level_worst - args.tolerance
                failures += not bounded
                rows.append(f"{mode} {kind} {corner}: flat {flat_worst:+.1f} ps, tile {tile_worst[side]:+.1f} ps, "
                            f"top {top_worst[side]:+.1f} ps, flat - levels {flat_worst - level_worst:+.1f} ps "
                            f"{'PASS' if bounded else 'FAIL'} (tolerance {args.tolerance:.1f} ps)")
                print(rows[-1], flush=True)

                # each path, with the levels' parts where it crosses a tile pin
                for found in paths:
                    label, slack, start, end = found.group(4), float(found.group(5)), found.group(6), found.group(7)
                    parts = crossing_parts(label, top_ends, tile_ends, side)
                    line = f"  {label:<14} flat {slack:+8.1f}"
                    if parts:
                        top, tile_out, tile_in = parts
                        line += f"  top {show(top):>8}  tile out {show(tile_out):>8}  tile in {show(tile_in):>8}"
                    rows.append(f"{line}  {start} -> {end}")
    except Missing as error:
        print(f"flat compare: FAIL {error}")
        return 1

    text = "\n".join(rows) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"flat compare: table in {args.out}")
    print(f"flat compare: {'FAIL' if failures else 'PASS'}, {failures} of {len(MODES) * len(CORNERS)} "
          f"bounds missed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
