#!/usr/bin/env python3
# Standard-cell power of the bench runs and its ratios
import argparse
import os
import re
import sys
import time

from activity import execute, file_hash

RESULT = re.compile(r"^power: (\w+) (\w+) (\S+) (\S+)$", re.M)
CLOSING = re.compile(r"^power: (\w+) (passed|failed \d+ checks)$", re.M)
VERDICT = re.compile(r"^(PASS|FAIL) power .*$", re.M)

# Limits of the requirements, as shares of the full-load figure
RATIOS = [("idle", 0.15), ("halfrate", 0.60)]


# netlists that the activity was measured on, by hash
def measured_netlists(path):
    found = set()
    if os.path.isfile(path):
        with open(path) as handle:
            found = {line.split()[0] for line in handle if line.strip()}
    return found


def read_windows(path):
    windows = {}
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 3:
                    windows[fields[0]] = (float(fields[1]), float(fields[2]))
    return windows


# one power session for a run, with its results
def session(command, run, activity, folder, limit):
    log = os.path.join(folder, f"{run}.log")
    os.environ.update(RUN=run, ACTIVITY=activity, CELL_REPORT=os.path.join(folder, f"{run}_cells.rpt"))
    start = time.time()
    status, expired = execute(command, log, limit)
    with open(log) as handle:
        text = handle.read()
    for match in VERDICT.finditer(text):
        print(match.group(0), flush=True)
    results = {name: value for owner, name, value, _ in RESULT.findall(text) if owner == run}
    closed = CLOSING.search(text)
    print(f"power: {run} session {time.time() - start:.0f} s, log {log}", flush=True)
    if expired:
        return None, f"the session ran past {limit} s, see {log}"
    if not closed:
        tail = "\n".join(text.splitlines()[-15:])
        return None, f"the session stopped before its checks (status {status}), see {log}\n{tail}"
    if status != 0 or closed.group(2) != "passed":
        return results, f"the session {closed.group(2)}, see {log}"
    return results, None


def main():
    parser = argparse.ArgumentParser(description="power figures of the bench runs and their ratios")
    parser.add_argument("--runs", nargs="+", required=True, help="bench runs, the full load first")
    parser.add_argument("--activity", required=True, help="folder of RUN.saif and windows.txt")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists that the power command reads")
    parser.add_argument("--session", required=True, help="power command, given RUN, ACTIVITY and CELL_REPORT")
    parser.add_argument("--out", required=True, help="folder for the logs and figures.txt")
    parser.add_argument("--limit", type=int, default=1800, help="seconds for each session")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    figures_path = os.path.join(args.out, "figures.txt")
    if os.path.exists(figures_path):
        os.remove(figures_path)
    windows = read_windows(os.path.join(args.activity, "windows.txt"))
    lines = []
    failures = []
    power = {}

    # The activity must come from the same netlists, because another build
    # of the design shares most of its names and would still annotate.
    manifest = os.path.join(args.activity, "netlists.sha256")
    missing = [path for path in args.netlist if not os.path.isfile(path)]
    if missing:
        failures.append(f"missing netlist {missing[0]}")
    elif {file_hash(path) for path in args.netlist} != measured_netlists(manifest):
        failures.append(f"the activity was measured on other netlists than {', '.join(args.netlist)}, "
                        f"see {manifest}")

    # power of each run
    for run in (args.runs if not failures else []):
        activity = os.path.join(args.activity, f"{run}.saif")
        if run not in windows:
            failures.append(f"{run}: no window in {os.path.join(args.activity, 'windows.txt')}")
            continue
        if not os.path.isfile(activity):
            failures.append(f"{run}: no activity {activity}")
            continue
        results, problem = session(args.session, run, activity, args.out, args.limit)
        if problem:
            failures.append(f"{run}: {problem}")
        if results is None:
            continue
        needed = ["stdcell", "stdcell_top", "stdcell_tiles", "memories", "annotated_share"]
        absent = [name for name in needed if name not in results]
        if absent:
            failures.append(f"{run}: no {', '.join(absent)} in its log")
            continue
        start, end = windows[run]
        power[run] = float(results["stdcell"])
        lines.append(f"power {run} stdcell_mw {results['stdcell']} top_mw {results['stdcell_top']} "
                     f"tiles_mw {results['stdcell_tiles']} memories_mw {results['memories']} "
                     f"from_ns {start:.3f} to_ns {end:.3f} annotated_pct {results['annotated_share']}")

    # ratios to the full load
    full = args.runs[0]
    for run, limit in RATIOS:
        if run not in args.runs:
            continue
        if run not in power or full not in power or power[full] <= 0:
            failures.append(f"ratio {run}/{full}: a figure is missing")
            continue
        ratio = power[run] / power[full]
        verdict = "PASS" if ratio <= limit else "FAIL"
        lines.append(f"ratio {run}/{full} {100 * ratio:.1f} % limit {100 * limit:.0f} % {verdict}")
        if verdict == "FAIL":
            failures.append(f"ratio {run}/{full}: {100 * ratio:.1f} % is above {100 * limit:.0f} %")

    with open(figures_path, "w") as out:
        out.write("".join(line + "\n" for line in lines))
        out.write("".join(f"FAIL {failure.splitlines()[0]}\n" for failure in failures))
    print()
    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"power figures: {len(lines)} lines in {figures_path}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
