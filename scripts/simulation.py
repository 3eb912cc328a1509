# Simulation helpers

import os
import re
import signal
import subprocess
import threading

STDCELL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
STDCELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
FLAVOUR = re.compile(r"\b\w+_ASAP7_75t_(R|L|SL)\b")


# Vt flavours that the sources name
def flavours_in(paths):
    found = set()
    for path in paths:
        with open(path) as handle:
            found.update(FLAVOUR.findall(handle.read()))
    return found


# one model file a flavour
def write_cell_models(folder, flavours):
    paths = []
    for flavour in sorted(flavours):
        path = os.path.join(folder, f"cells_{flavour}.v")
        with open(path, "w") as out:
            for name in STDCELL_FILES:
                source = os.path.join(STDCELL_DIR, name)
                if not os.path.isfile(source):
                    raise FileNotFoundError(f"missing cell models {source}")
                with open(source) as handle:
                    text = handle.read()
                # The kit has models of the regular Vt only, and the other
                # flavours share their function, so each gets a renamed copy.
                if flavour != "R":
                    text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                out.write(text)
        paths.append(path)
    return paths


# Run a simulation, keep its output in the log and echo the testbench's own
# lines unless echo is off. Returns the exit status, the lines with the
# prefix, and whether the time limit ended it.
def run(command, log, prefix, limit, echo=True):
    lines = []
    with open(log, "w") as record:
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, start_new_session=True)
        expired = threading.Event()

        def stop():
            expired.set()
            os.killpg(process.pid, signal.SIGKILL)

        timer = threading.Timer(limit, stop)
        timer.start()
        try:
            for line in process.stdout:
                record.write(line)
                if line.startswith(prefix):
                    if echo:
                        print(line.rstrip(), flush=True)
                    lines.append(line.rstrip())
            status = process.wait()
        finally:
            timer.cancel()
    return status, lines, expired.is_set()
