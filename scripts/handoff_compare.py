#!/usr/bin/env python3
# Package timing against sign-off

import argparse
import json
import pathlib
import sys

LEVELS = ("dnr_tile", "dnr_top")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")

# The sign-off record allows 2% of the period on a slack. The core period
# bounds both modes, which is tighter than the shift period.
PERIOD_PS = 694.0
TOLERANCE_PS = 0.02 * PERIOD_PS


def read_figures(path):
    figures = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] != "handoff:":
            continue
        if len(words) != 7:
            raise ValueError("unparsed line in %s: %s" % (path, line))
        _, level, corner, mode, name, value, unit = words
        try:
            figures[(level, corner.upper(), mode, name)] = float(value)
        except ValueError:
            figures[(level, corner.upper(), mode, name)] = value
    return figures


def main():
    parser = argparse.ArgumentParser(description="Compare the package's slack with each level's sign-off.")
    parser.add_argument("--figures", required=True, help="figures of the package's timing sessions")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs, one subfolder a level")
    parser.add_argument("--only", action="append", metavar="LEVEL:MODE:CORNER",
                        help="compare only these sessions")
    parser.add_argument("--out", help="write the table here too")
    args = parser.parse_args()

    sessions = [(level, mode, corner) for level in LEVELS for mode in MODES for corner in CORNERS]
    if args.only:
        sessions = [tuple(item.split(":")) for item in args.only]
    figures = read_figures(args.figures)
    reports = {}
    lines = ["%-9s %-6s %-3s %-6s %10s %10s %10s  %s" % ("level", "mode", "", "check", "sign-off", "package",
                                                      "difference", "verdict")]
    failures = 0
    for level, mode, corner in sessions:
        if level not in reports:
            report = pathlib.Path(args.signoff) / level / "report.json"
            reports[level] = json.loads(report.read_text()) if report.is_file() else None
        report = reports[level]
        for check, key in (("setup", "setup_wns"), ("hold", "hold_wns")):
            name = "%s_slack_%s_%s_ns" % (check, mode, corner)
            signoff = None if report is None else report.get("figures", {}).get(name)
            package = figures.get((level, corner, mode, key))
            if not isinstance(signoff, (int, float)) or not isinstance(package, float):
                lines.append("%-9s %-6s %-3s %-6s %10s %10s %10s  FAIL missing %s" % (
                    level, mode, corner, check, signoff, package, "", "sign-off figure" if package is not None
                    else "package figure"))
                failures += 1
                continue
            signoff_ps = 1000.0 * signoff
            difference = package - signoff_ps
            good = abs(difference) <= TOLERANCE_PS
            failures += not good
            lines.append("%-9s %-6s %-3s %-6s %10.1f %10.1f %+10.1f  %s" % (
                level, mode, corner, check, signoff_ps, package, difference, "PASS" if good else "FAIL"))
    lines.append("package timing: %d of %d slacks within %.1f ps of sign-off" % (
        2 * len(sessions) - failures, 2 * len(sessions), TOLERANCE_PS))
    text = "\n".join(lines)
    print(text)
    if args.out:
        pathlib.Path(args.out).write_text(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
