#!/usr/bin/env python3
# Reset start check

import argparse
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from simulation import flavours_in, run, write_cell_models

PREFIX = "reset start:"
VERDICT = re.compile(r"^reset start: (\d+) register reads, apb_irq watched in (\d+) pclk cycles, "
                     r"framing (seen|not seen), (\d+) errors$")
DRAW = "DRAW"


# one simulation and its verdict: (passed, text)
def simulate(name, command, out, limit):
    log = os.path.join(out, f"{name.replace(' ', '_')}.log")
    start = time.time()
    status, lines, expired = run(command, log, PREFIX, limit, echo=False)
    elapsed = time.time() - start
    faults = [line for line in lines if line.startswith(f"{PREFIX} FAIL")]
    verdicts = [VERDICT.match(line) for line in lines]
    verdicts = [match for match in verdicts if match]
    if expired:
        return False, f"ran past {limit:.0f} s, see {log}"
    if len(verdicts) != 1:
        return False, f"{len(verdicts)} verdict lines (simulator exit {status}), see {log}"
    reads, watched, framing, errors = verdicts[0].groups()
    summary = f"{reads} reads, apb_irq watched {watched} pclk cycles, framing {framing}, {errors} errors"
    if status != 0 or errors != "0" or framing != "seen" or faults:
        shown = "".join(f"\n    {line[len(PREFIX):].strip()}" for line in faults[:5])
        return False, f"{summary} (simulator exit {status}) in {elapsed:.0f} s, see {log}{shown}"
    return True, f"{summary} in {elapsed:.0f} s"


def main():
    parser = argparse.ArgumentParser(description="Simulates the top through both resets from an unknown start in "
                                                 "four states and from random two-state starts, and fails unless "
                                                 "every register then reads its reset value, apb_irq stays low with "
                                                 "nothing sent, and a misplaced hidden-state transfer sets FRAMING.")
    parser.add_argument("--source", nargs="+", required=True, help="RTL or gate netlists of the top and its tiles")
    parser.add_argument("--model", nargs="+", default=[], help="simulation models of macros")
    parser.add_argument("--support", nargs="+", default=["tb/dnr_tb_apb.sv"], help="testbench modules")
    parser.add_argument("--testbench", default="tests/reset_start_tb.sv")
    parser.add_argument("--out", required=True, help="folder for the file list and the logs")
    parser.add_argument("--simulate", required=True, help="command that runs OUT/files.f from an unknown start")
    parser.add_argument("--simulate-random", required=True,
                        help=f"command that runs OUT/files.f from a random start, with {DRAW} for the draw")
    parser.add_argument("--draws", nargs="+", type=int, required=True, help="random starts, by draw number")
    parser.add_argument("--jobs", type=int, default=4, help="simulations side by side")
    parser.add_argument("--limit", type=float, default=600, help="seconds that one simulation may take")
    args = parser.parse_args()
    start = time.time()

    if DRAW not in args.simulate_random:
        print(f"{PREFIX} FAIL the random-start command has no {DRAW}")
        return 1
    missing = [path for path in args.source + args.model + args.support + [args.testbench]
               if not os.path.isfile(path)]
    if missing:
        print(f"{PREFIX} FAIL missing {', '.join(missing)}")
        return 1

    # file list with the cell models that the sources use
    os.makedirs(args.out, exist_ok=True)
    try:
        cells = write_cell_models(args.out, flavours_in(args.source))
    except FileNotFoundError as error:
        print(f"{PREFIX} FAIL {error}")
        return 1
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        for path in cells + args.model + args.source + args.support + [args.testbench]:
            out.write(os.path.abspath(path) + "\n")
    print(f"{PREFIX} {len(args.source)} sources, {len(cells)} cell model files, list in {file_list}", flush=True)

    runs = [("four-state", args.simulate)]
    runs += [(f"random start {draw}", args.simulate_random.replace(DRAW, str(draw))) for draw in args.draws]
    print(f"{PREFIX} {len(runs)} simulations, {args.jobs} side by side", flush=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: simulate(item[0], item[1], args.out, args.limit), runs))

    failed = 0
    for (name, _), (passed, text) in zip(runs, results):
        print(f"{PREFIX} {'PASS' if passed else 'FAIL'} {name}: {text}")
        failed += not passed
    elapsed = time.time() - start
    if failed:
        print(f"{PREFIX} FAIL {failed} of {len(runs)} simulations after {elapsed:.0f} s")
        return 1
    print(f"{PREFIX} PASS {len(runs)} simulations in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
