#!/usr/bin/env python3
# Switching activity of the bench runs
import argparse
import concurrent.futures
import hashlib
import os
import re
import signal
import subprocess
import sys
import time

from simulation import flavours_in, write_cell_models

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.?)", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.M)
PORT_BLOCK = re.compile(r"(module \w+ \([^)]*\);\n(?:[ \t]*(?:input|output|inout)[^;]*;\n)+)")
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)", re.M)
WINDOW_MARK = re.compile(r"^activity: window (opened|closed) at (\S+) ns$", re.M)
SAIF_SIGNAL = re.compile(r"^(\s*\()(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
SAIF_DURATION = re.compile(r"^\(DURATION (\d+)\)", re.M)
SAIF_TIMESCALE = re.compile(r"^\(TIMESCALE (\d+)\s*(fs|ps|ns|us)\)", re.M)
SECONDS_PER_UNIT = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class ActivityError(Exception):
    pass


def report(text):
    print(f"activity: {text}", flush=True)


# cell models and physical cells
def write_models(folder, netlists, modules):
    flavours = flavours_in(netlists)
    if not flavours:
        raise ActivityError("the netlists name no cell of the kit")
    paths = write_cell_models(folder, flavours)

    # Trace only the cells' ports, which the power tool matches to pins,
    # because the models' inner wires took most of the tracing time.
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text, count = PORT_BLOCK.subn(r"\1\t/* verilator tracing_off */\n", text)
        if count != text.count("endmodule"):
            raise ActivityError(f"{path}: found the ports of {count} of {text.count('endmodule')} cells")
        text = text.replace("endmodule", "\t/* verilator tracing_on */\nendmodule")
        with open(path, "w") as out:
            out.write(text)

    defined = set(modules)
    for path in paths:
        with open(path) as handle:
            defined.update(MODULE.findall(handle.read()))

    # Tap and filler cells have no function and no pins, so each gets an empty module.
    empty = set()
    for path in netlists:
        with open(path) as handle:
            for master, name, first in INSTANCE.findall(handle.read()):
                if master in KEYWORDS or master in defined:
                    continue
                if first != ")":
                    raise ActivityError(f"{path}: {name} is a {master}, which has no model")
                empty.add(master)
    physical = os.path.join(folder, "physical.v")
    with open(physical, "w") as out:
        for master in sorted(empty):
            out.write(f"module {master};\nendmodule\n")
    report(f"cell models of flavours {', '.join(sorted(flavours))}, "
           f"empty modules for {', '.join(sorted(empty)) or 'no cell'}")
    return paths + [physical]


def modules_in(paths):
    found = []
    for path in paths:
        with open(path) as handle:
            found.extend(MODULE.findall(handle.read()))
    return found


# Run a command into its log, and end its whole group at the time limit.
def execute(command, log, limit):
    with open(log, "w") as out:
        process = subprocess.Popen(command, shell=True, stdout=out, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=limit), False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None, True


def file_hash(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# hash of the sources, the command and the files that it names
def digest(paths, command):
    hasher = hashlib.sha256(command.encode())
    for path in paths + [token for token in command.split() if os.path.isfile(token)]:
        hasher.update(file_hash(path).encode())
    return hasher.hexdigest()


# build the bench once for its inputs
def build(folder, sources, command, binary, limit):
    stamp = os.path.join(folder, "build.sha256")
    key = digest(sources, command)
    if os.path.isfile(stamp) and os.path.isfile(binary):
        with open(stamp) as handle:
            if handle.read().strip() == key:
                report("bench is up to date")
                return
    if os.path.isfile(stamp):
        os.remove(stamp)
    start = time.time()
    report("building the bench on the final netlists")
    log = os.path.join(folder, "build.log")
    status, expired = execute(command, log, limit)
    if expired:
        raise ActivityError(f"the build ran past {limit} s, see {log}")
    if status != 0 or not os.path.isfile(binary):
        raise ActivityError(f"the build failed with status {status}, see {log}")
    with open(stamp, "w") as out:
        out.write(key + "\n")
    report(f"bench built in {time.time() - start:.0f} s")


def figures(log):
    with open(log) as handle:
        text = handle.read()
    return dict(FIGURE.findall(text)), "BENCH PASS" in text


# one bench run: its verdict and window, then its activity
# The first run goes to the bench's verdict. The traced run is the same run up
# to the window's end, where it stops.
def measure(run, folder, simulate, limit):
    start = time.time()
    log = os.path.join(folder, f"{run}.first.log")
    names = (f"{run}_from_ns", f"{run}_to_ns")
    status, expired = execute(f"{simulate} +test={run}", log, limit)
    found, passed = figures(log)
    if expired:
        raise ActivityError(f"{run}: the first run ran past {limit} s, see {log}")
    if status != 0 or not passed:
        raise ActivityError(f"{run}: the bench failed (status {status}), see {log}")
    missing = [name for name in names if name not in found]
    if missing:
        raise ActivityError(f"{run}: no window, the bench printed no {' and no '.join(missing)}")
    window = tuple(found[name] for name in names)
    if float(window[1]) <= float(window[0]):
        raise ActivityError(f"{run}: window {window[0]} to {window[1]} ns is empty")
    report(f"{run} passed, window {window[0]} to {window[1]} ns, first run {time.time() - start:.0f} s")

    start = time.time()
    saif = os.path.join(folder, f"{run}.window.saif")
    opening = os.path.join(folder, f"{run}.start.saif")
    for path in (saif, opening):
        if os.path.exists(path):
            os.remove(path)
    log = os.path.join(folder, f"{run}.traced.log")
    status, expired = execute(f"{simulate} +test={run} +activity_from_ns={window[0]} +activity_to_ns={window[1]} "
                              f"+activity_file={saif} +activity_start_file={opening}", log, limit)
    with open(log) as handle:
        marks = tuple(WINDOW_MARK.findall(handle.read()))
    if expired:
        raise ActivityError(f"{run}: the traced run ran past {limit} s, see {log}")
    if status != 0:
        raise ActivityError(f"{run}: the traced run failed (status {status}), see {log}")
    if marks != (("opened", window[0]), ("closed", window[1])):
        raise ActivityError(f"{run}: the traced run did not open and close its file at the window, see {log}")
    report(f"{run} traced in {time.time() - start:.0f} s")
    return window, saif, opening


# Take the toggles counted at the opening off the window's counts.
def correct(run, window, saif, opening, target):
    with open(saif) as window_file, open(opening) as start_file, open(target + ".new", "w") as out:
        header = ""
        signals = 0
        taken = 0
        for line, start_line in zip(window_file, start_file):
            match = SAIF_SIGNAL.match(line)
            if not match:
                if not signals:
                    header += line
                out.write(line)
                continue
            start_match = SAIF_SIGNAL.match(start_line)
            if not start_match or start_match.group(2) != match.group(2):
                raise ActivityError(f"{run}: the opening and window files differ at {match.group(2)}")
            toggles = int(match.group(8)) - int(start_match.group(8))
            if toggles < 0:
                raise ActivityError(f"{run}: {match.group(2)} has fewer toggles in the window than at its opening")
            taken += int(start_match.group(8))
            signals += 1
            out.write(f"{match.group(1)}{match.group(2)} (T0 {match.group(3)}) (T1 {match.group(4)}) "
                      f"(TZ {match.group(5)}) (TX {match.group(6)}) (TB {match.group(7)}) (TC {toggles}))\n")
        if window_file.readline() or start_file.readline():
            raise ActivityError(f"{run}: the opening and window files have different lengths")

    # check the duration against the window
    duration = SAIF_DURATION.search(header)
    scale = SAIF_TIMESCALE.search(header)
    if not duration or not scale:
        raise ActivityError(f"{run}: {saif} has no DURATION or TIMESCALE")
    unit = int(scale.group(1)) * SECONDS_PER_UNIT[scale.group(2)]
    length = int(duration.group(1)) * unit * 1e9
    expected = float(window[1]) - float(window[0])
    if abs(length - expected) > 1e-3:
        raise ActivityError(f"{run}: the activity lasts {length:.3f} ns, the window {expected:.3f} ns")
    if signals == 0:
        raise ActivityError(f"{run}: {saif} holds no signal")
    os.replace(target + ".new", target)
    os.remove(saif)
    os.remove(opening)
    report(f"{run} activity of {signals} signals over {length:.3f} ns, "
           f"{taken} toggles at the opening taken off")


def main():
    parser = argparse.ArgumentParser(description="SAIF of bench runs over the windows that they print")
    parser.add_argument("--netlist", nargs="+", required=True, help="gate netlists of the top and the tile")
    parser.add_argument("--model", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench sources, the top last")
    parser.add_argument("--runs", nargs="+", required=True, help="bench runs (+test=) to measure")
    parser.add_argument("--out", required=True, help="folder for the models, the bench and the activity")
    parser.add_argument("--build", required=True, help="command that builds the bench from OUT/files.f")
    parser.add_argument("--simulate", required=True, help="command that runs the bench, given +test= and more")
    parser.add_argument("--jobs", type=int, default=3, help="runs side by side")
    parser.add_argument("--build-limit", type=int, default=3600, help="seconds")
    parser.add_argument("--run-limit", type=int, default=5400, help="seconds for each pass of a run")
    args = parser.parse_args()

    failures = 0
    windows = {}
    try:
        for path in args.netlist + args.model + args.bench:
            if not os.path.isfile(path):
                raise ActivityError(f"missing input {path}")
        os.makedirs(args.out, exist_ok=True)
        for name in [f"{run}.saif" for run in args.runs] + ["windows.txt", "netlists.sha256"]:
            if os.path.exists(os.path.join(args.out, name)):
                os.remove(os.path.join(args.out, name))

        hashes = {path: file_hash(path) for path in args.netlist}

        # sources and build
        modules = modules_in(args.netlist + args.model)
        sources = write_models(args.out, args.netlist, modules) + args.model + args.netlist + args.bench
        with open(os.path.join(args.out, "files.f"), "w") as out:
            out.write("".join(os.path.abspath(path) + "\n" for path in sources))
        build(args.out, sources, args.build, args.simulate.split()[0], args.build_limit)
    except (ActivityError, OSError) as error:
        print(f"FAIL activity: {error}", flush=True)
        return 1

    # runs side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        jobs = {run: pool.submit(measure, run, args.out, args.simulate, args.run_limit) for run in args.runs}
        for run, job in jobs.items():
            try:
                window, saif, opening = job.result()
                correct(run, window, saif, opening, os.path.join(args.out, f"{run}.saif"))
                windows[run] = window
                print(f"PASS activity {run}: window {window[0]} to {window[1]} ns", flush=True)
            except ActivityError as error:
                print(f"FAIL activity {error}", flush=True)
                failures += 1
            except OSError as error:
                print(f"FAIL activity {run}: {error}", flush=True)
                failures += 1

    with open(os.path.join(args.out, "windows.txt"), "w") as out:
        for run, (start, end) in windows.items():
            out.write(f"{run} {start} {end}\n")

    # Record the netlists, so that the power step can refuse activity of another build.
    with open(os.path.join(args.out, "netlists.sha256"), "w") as out:
        for path in args.netlist:
            out.write(f"{hashes[path]}  {os.path.abspath(path)}\n")
    report(f"{len(windows)} of {len(args.runs)} runs measured, windows in {os.path.join(args.out, 'windows.txt')}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
