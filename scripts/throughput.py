#!/usr/bin/env python3
# Strip throughput of the RTL against the phase schedule

import argparse
import os
import re
import sys
import time

from simulation import flavours_in, run, write_cell_models

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import frame_cycles  # noqa: E402

# Strip letters (w for 128 columns, n for 64) and height of each run
RUNS = {
    "short": ("nwn", 14),
    "narrow": ("n", 1024),
    "frame": ("wwwwwwwwn", 1024),
}

FIRST = re.compile(r"^throughput: strip (\d+), (\d+) x (\d+), first input at cycle (\d+)$")
ROW = re.compile(r"^throughput row: strip (\d+) row (\d+) out at cycle (\d+)$")
LAST = re.compile(r"^throughput: strip (\d+), \d+ x \d+, last output at cycle (\d+)")
ROW_RATE = re.compile(r"^throughput: strip (\d+), \d+ x \d+, rows 0 to \d+ out at ([\d.]+) cycles a row$")


def read_log(lines):
    strips = {}
    for line in lines:
        match = FIRST.match(line)
        if match:
            number, width, height, cycle = map(int, match.groups())
            strips[number] = {"width": width, "height": height, "first": cycle, "rows": {}}
        match = ROW.match(line)
        if match:
            number, row, cycle = map(int, match.groups())
            strips[number]["rows"][row] = cycle
        match = LAST.match(line)
        if match:
            strips[int(match.group(1))]["last"] = int(match.group(2))
        match = ROW_RATE.match(line)
        if match:
            strips[int(match.group(1))]["row_rate"] = float(match.group(2))
    return [strips[number] for number in sorted(strips)]


# Compare every output row, the last output and the next strip's start with the schedule's
def compare(name, strips):
    good = True
    models = {}
    for number, strip in enumerate(strips):
        key = (strip["width"], strip["height"])
        if key not in models:
            models[key] = frame_cycles.Strip(*key)
        model = models[key]
        wrong = [row for row in range(strip["height"])
                 if strip["rows"].get(row, -1) - strip["first"] != model.row_out(row)]
        last = strip["last"] - strip["first"]
        print("throughput: %s strip %d, %d x %d: last output %s cycles after the first input, schedule %s, "
              "%d of %d row ends differ"
              % (name, number, strip["width"], strip["height"], f"{last:,}", f"{model.last_output():,}",
                 len(wrong), strip["height"]))
        if "row_rate" in strip:
            print("throughput: %s strip %d: %.2f cycles a row in the RTL, %d in the schedule"
                  % (name, number, strip["row_rate"], model.step_length(strip["height"] // 2)))
        for row in wrong[:5]:
            print("throughput: %s strip %d row %d out at %d, schedule %d"
                  % (name, number, row, strip["rows"].get(row, -1) - strip["first"], model.row_out(row)))
        good &= not wrong and last == model.last_output()
        if number + 1 < len(strips):
            period = strips[number + 1]["first"] - strip["first"]
            print("throughput: %s strip %d: next strip's first input after %s cycles, schedule %s"
                  % (name, number, f"{period:,}", f"{model.period():,}"))
            good &= period == model.period()
    if len(strips) > 1:
        span = strips[-1]["last"] - strips[0]["first"] + frame_cycles.NEXT_STRIP
        expected = sum(models[(strip["width"], strip["height"])].period() for strip in strips)
        print("throughput: %s, %d strips: %s cycles from the first input to the next strip's, schedule %s"
              % (name, len(strips), f"{span:,}", f"{expected:,}"))
        good &= span == expected
    return good


def main():
    parser = argparse.ArgumentParser(description="Simulates strips back to back in the RTL and compares each "
                                                 "output row's cycle with the phase schedule's.")
    parser.add_argument("--source", nargs="+", required=True, help="RTL of the top and its tiles")
    parser.add_argument("--model", nargs="+", default=[], help="simulation models of macros")
    parser.add_argument("--testbench", default="tests/throughput_tb.sv")
    parser.add_argument("--out", required=True, help="folder for the file list, the build and the logs")
    parser.add_argument("--build", required=True, help="command that builds OUT/files.f")
    parser.add_argument("--simulate", required=True, help="command that runs the built testbench")
    parser.add_argument("--runs", nargs="+", default=["short", "narrow"], choices=sorted(RUNS))
    parser.add_argument("--limit", type=float, default=1800, help="seconds that each simulation may take")
    args = parser.parse_args()
    start = time.time()

    # file list with the cell models that the sources use
    os.makedirs(args.out, exist_ok=True)
    cells = write_cell_models(args.out, flavours_in(args.source))
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        for path in cells + args.model + args.source + [args.testbench]:
            out.write(os.path.abspath(path) + "\n")
    print(f"throughput: building {file_list}", flush=True)
    status, lines, expired = run(args.build, os.path.join(args.out, "build.log"), "throughput:", args.limit)
    if status != 0 or expired:
        print(f"throughput: FAIL, the build failed, see {args.out}/build.log")
        return 1

    good = True
    for name in args.runs:
        pattern, height = RUNS[name]
        log = os.path.join(args.out, f"{name}.log")
        print(f"throughput: run {name}, strips {pattern} of {height} rows, log in {log}", flush=True)
        began = time.time()
        status, lines, expired = run(f"{args.simulate} +strips={pattern} +height={height}", log,
                                     "throughput: ", args.limit)
        with open(log) as handle:
            lines = [line.rstrip() for line in handle]
        if status != 0 or expired or "throughput: PASS" not in lines:
            print(f"throughput: FAIL, run {name} did not pass, see {log}")
            good = False
            continue
        print(f"throughput: run {name} simulated in {time.time() - began:.0f} s", flush=True)
        good &= compare(name, read_log(lines))

    print(f"throughput: {'PASS' if good else 'FAIL'} in {time.time() - start:.0f} s")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
