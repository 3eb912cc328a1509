#!/usr/bin/env python3
# Hand-off package

import argparse
import hashlib
import os
import pathlib
import shutil
import subprocess
import sys

LEVELS = ("dnr_tile", "dnr_top")
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
MODEL_FILES = ("model/dnr_model.py", "model/gen_cases.py")
MODEL_CASES = ("workload", "halfrate", "backpressure", "warp", "requant", "reset", "row")
DOCUMENTS = ("doc/integration.rst", "doc/tables/dnr_top_layout.rst", "doc/interface.rst")
POWER_RUNS = (("workload", "full load"), ("idle", "idle"), ("halfrate", "half rate"))


def fail(message):
    print("FAIL handoff package: %s" % message)
    sys.exit(1)


def copy(source, target):
    source = pathlib.Path(source)
    if not source.is_file() or source.stat().st_size == 0:
        fail("missing or empty %s" % source)
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit_name():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        fail("no git commit: %s" % head.stderr.strip())
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True)
    name = head.stdout.strip()
    return name + (" with uncommitted changes" if status.stdout.strip() else "")


def power_table(figures, out):
    runs = {}
    ratios = {}
    for line in pathlib.Path(figures).read_text().splitlines():
        words = line.split()
        if words and words[0] == "power":
            values = dict(zip(words[2::2], words[3::2]))
            runs[words[1]] = {key: float(value) for key, value in values.items()}
        elif words and words[0] == "ratio":
            ratios[words[1]] = words[2]
    for name, _ in POWER_RUNS:
        if name not in runs:
            fail("no power figures of the %s run in %s" % (name, figures))
        for key in ("stdcell_mw", "top_mw", "tiles_mw", "memories_mw", "from_ns", "to_ns"):
            if key not in runs[name]:
                fail("no %s of the %s run in %s" % (key, name, figures))
    full = runs["workload"]["stdcell_mw"]
    lines = [
        "Power",
        "=====",
        "",
        "Standard-cell power of the whole denoiser at TT, 0.70 V, 25 C, with the activity of",
        "three testbench runs on the final netlists and parasitics of both levels. The",
        "memories' figure is an estimate from their typical-only views, given beside.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Load",
        "     - Testbench run",
        "     - Window (ns)",
        "     - Standard cells (mW)",
        "     - Top (mW)",
        "     - Tiles (mW)",
        "     - Share of full load",
        "     - Memories, estimate (mW)",
    ]
    for name, load in POWER_RUNS:
        run = runs[name]
        lines += [
            "   * - %s" % load,
            "     - ``%s``" % name,
            "     - %.0f to %.0f" % (run["from_ns"], run["to_ns"]),
            "     - %.1f" % run["stdcell_mw"],
            "     - %.1f" % run["top_mw"],
            "     - %.1f" % run["tiles_mw"],
            "     - %.1f%%" % (100.0 * run["stdcell_mw"] / full),
            "     - %.1f" % run["memories_mw"],
        ]
    lines += ["", "The specification allows at most 15% at idle and 60% at half rate."]
    out.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off package and write its manifest.")
    parser.add_argument("--build", required=True, help="build folder of both levels")
    parser.add_argument("--power", required=True, help="figures.txt of the power runs")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--spef", required=True, help="folder of LEVEL.spef, the parasitics written for the package")
    parser.add_argument("--out", required=True, help="package folder, which holds the constraints already")
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    out = pathlib.Path(args.out)
    platform = pathlib.Path(args.platform)
    commit = commit_name()
    print("handoff package: %s from %s at %s" % (out, build, commit))

    # views of each level
    for level in LEVELS:
        folder = out / level
        copy(build / level / "6_final.gds", folder / ("%s.gds" % level))
        copy(build / level / "views" / ("%s.lef" % level), folder / ("%s.lef" % level))
        for corner in CORNERS:
            name = "%s_%s.lib" % (level, corner)
            copy(build / level / "views" / name, folder / name)
        copy(build / level / "6_final.v", folder / ("%s.v" % level))
        copy(pathlib.Path(args.spef) / ("%s.spef" % level), folder / ("%s.spef" % level))
        for mode in MODES:
            for corner in CORNERS:
                sdc = folder / ("%s_%s_%s.sdc" % (level, mode, corner))
                if not sdc.is_file():
                    fail("missing %s, written by the constraints step" % sdc)
                text = sdc.read_text()
                for word in ("at_mean_arrival", "source "):
                    if word in text:
                        fail("%s still holds '%s'" % (sdc, word))
        print("  %s: views copied" % level)

    # power figures
    power_table(args.power, out / "power.rst")
    print("  power table written")

    # model and its vectors
    for name in MODEL_FILES:
        copy(name, out / "model" / pathlib.Path(name).name)
    for case in MODEL_CASES:
        source = pathlib.Path("tests/cases") / case
        files = sorted(path for path in source.iterdir() if path.is_file())
        if not files:
            fail("no vectors in %s" % source)
        for path in files:
            copy(path, out / "model" / "cases" / case / path.name)
    for name in DOCUMENTS:
        copy(name, out / name)
    print("  model, vectors and notes copied")

    # manifest
    # The kit's files are listed by checksum and not copied.
    kit = []
    for corner in ("SS", "TT", "FF"):
        for vt in ("RVT", "LVT", "SLVT"):
            for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
                kit.append("lib/NLDM/asap7sc7p5t_%s_%s_%s_nldm_%s.lib.gz" % (group, vt, corner, date))
            kit.append("lib/NLDM/asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib" % (vt, corner))
    kit += ["lib/NLDM/fakeram_256x128.lib", "lib/NLDM/fakeram_256x64.lib",
            "lef/fakeram_256x128.lef", "lef/fakeram_256x64.lef"]
    lines = ["# Denoiser hand-off package",
             "# built from commit %s" % commit,
             "# sha256 and path, package files first, then the kit's files that the package names",
             ""]
    for path in sorted(out.rglob("*")):
        if path.is_file() and path.name != "MANIFEST":
            lines.append("%s  %s" % (sha256(path), path.relative_to(out)))
    lines.append("")
    for name in kit:
        path = platform / name
        if not path.is_file():
            fail("missing kit file %s" % path)
        lines.append("%s  kit:asap7/%s" % (sha256(path), name))
    (out / "MANIFEST").write_text("\n".join(lines) + "\n")
    count = sum(1 for line in lines if line and not line.startswith("#"))
    print("handoff package: %d files listed in %s" % (count, out / "MANIFEST"))


if __name__ == "__main__":
    main()
