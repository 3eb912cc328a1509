#!/usr/bin/env python3
# Cell mix of a layout

import argparse
import collections
import os
import re
import shlex
import sys

SLVT_LIMIT = 28.0
GATED_MINIMUM = 95.0

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
CELL_LEFS = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]

STD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
LEFT_OUT = [("taps", re.compile(r"^TAPCELL")), ("fill", re.compile(r"^FILLER")), ("decaps", re.compile(r"^DECAP"))]
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")

KINDS = ["logic", "flops", "clock gates", "clock tree", "scan enable tree", "design repair", "setup repair",
         "hold repair", "port buffers", "tie cells", "tap cells"]

# kinds by master
MASTER_KINDS = [("tap cells", re.compile(r"^TAPCELL")), ("tie cells", re.compile(r"^TIE")),
                ("flops", FLOP), ("clock gates", CLOCK_GATE)]

# Kinds by the names that the flow's steps give. Setup repair names its
# buffers rebuffer, as the design repair within timing-driven placement does,
# which makes nearly all of them, so rebuffer counts as design repair.
NAME_KINDS = [
    ("clock tree", re.compile(r"^(clkbuf_\S+|clkload\d+|delaybuf_\d+|tile_clock_\d+|tile_delay_\d+|clock_delay_\d+|memory_delay_\d+"
                              r"|port_delay\d*|p?clk_root\d*)$")),
    ("scan enable tree", re.compile(r"^scan_enable_\d+_\d+$")),
    ("design repair", re.compile(r"^(wire|max_cap|max_length|load_slew|fanout|rebuffer)\d+$")),
    ("setup repair", re.compile(r"^(split|clone|remap)\d+$")),
    ("hold repair", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input\d+|output\d+|[^./]+_buffer\d*)$")),
]

# Synthesis names its own cells _NNNN_, or by the RTL's hierarchy.
SYNTHESIZED = re.compile(r"^_\d+_$|[./$]")


class CheckError(Exception):
    pass


def read_cells(paths):
    outputs = {}
    areas = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing LEF {path}")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro, pin = words[1], None
                    outputs.setdefault(macro, set())
                elif words[:1] == ["SIZE"] and macro and pin is None:
                    areas[macro] = float(words[1]) * float(words[3])
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs, areas


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise CheckError(f"the DEF has no {name} section")
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


class Design:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"missing DEF {path}")
        with open(path) as handle:
            text = handle.read()
        self.masters = {}
        for words in section(text, "COMPONENTS"):
            if words[0] != "-" or len(words) < 3:
                raise CheckError(f"unreadable component: {' '.join(words[:6])}")
            self.masters[words[1]] = words[2]

        # Connections come before the first '+', which starts the wiring.
        self.net_of = {}
        self.members = {}
        for words in section(text, "NETS"):
            if words[0] != "-":
                raise CheckError(f"unreadable net: {' '.join(words[:6])}")
            name = words[1]
            end = words.index("+") if "+" in words else len(words)
            pairs = []
            index = 2
            while index < end:
                if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                    raise CheckError(f"unreadable connection in net {name}: {' '.join(words[index:index + 4])}")
                pairs.append((words[index + 1], words[index + 2]))
                index += 4
            self.members[name] = pairs
            for inst, pin in pairs:
                self.net_of[(inst, pin)] = name


def vt_mix(design):
    counts = {"R": 0, "L": 0, "SL": 0}
    left_out = {label: {} for label, _ in LEFT_OUT}
    left_out["blocks"] = {}
    for master, count in collections.Counter(design.masters.values()).items():
        label = next((label for label, pattern in LEFT_OUT if pattern.match(master)), None)
        match = STD_CELL.match(master)
        if label is None and not match:
            label = "blocks"
        if label:
            left_out[label][master] = left_out[label].get(master, 0) + count
        else:
            counts[match.group(2)] += count
    return counts, left_out


def gating(design, outputs):
    flops = [inst for inst, master in design.masters.items() if FLOP.match(master)]
    gated = 0
    sources = {}
    for flop in flops:
        net = design.net_of.get((flop, "CLK"))
        source = "an open clock pin"
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = [(inst, pin) for inst, pin in design.members[net]
                       if inst == "PIN" or pin in outputs.get(design.masters.get(inst, ""), ())]
            if len(drivers) != 1:
                source = f"net {net} with {len(drivers)} drivers"
                break
            inst, pin = drivers[0]
            if inst == "PIN":
                source = f"port {pin}"
                break
            master = design.masters[inst]
            if CLOCK_GATE.match(master):
                source = "gate"
                break
            if not CLOCK_BUFFER.match(master):
                source = f"a {master.split('_')[0]} cell"
                break
            net = design.net_of.get((inst, "A"))
        if source == "gate":
            gated += 1
        else:
            sources.setdefault(source, []).append(flop)
    return len(flops), gated, sources


def cell_kinds(design, areas):
    counts = {kind: 0 for kind in KINDS}
    area = {kind: 0.0 for kind in KINDS}
    unknown = []
    no_size = set()
    left_out = [pattern for label, pattern in LEFT_OUT if label != "taps"]

    # Fill, decaps and blocks map to None, and masters that leave the kind to
    # the name map to an empty string.
    by_master = {}
    for master in set(design.masters.values()):
        if not STD_CELL.match(master) or any(pattern.match(master) for pattern in left_out):
            by_master[master] = None
        else:
            by_master[master] = next((kind for kind, pattern in MASTER_KINDS if pattern.match(master)), "")

    for inst, master in design.masters.items():
        kind = by_master[master]
        if kind is None:
            continue
        if not kind:
            kind = next((kind for kind, pattern in NAME_KINDS if pattern.match(inst)), None)
        if not kind and SYNTHESIZED.search(inst):
            kind = "logic"
        if not kind:
            unknown.append((inst, master))
            continue
        counts[kind] += 1
        if master in areas:
            area[kind] += areas[master]
        else:
            no_size.add(master)
    return counts, area, unknown, no_size


def kinds_passed(label, counts, unknown, no_size):
    total = sum(counts.values()) + len(unknown)
    if unknown:
        prefixes = {}
        for inst, master in unknown:
            prefixes.setdefault(re.sub(r"\d+", "N", inst), []).append(f"{inst} ({master})")
        for prefix, names in sorted(prefixes.items(), key=lambda item: -len(item[1])):
            print(f"cell mix: no kind for {len(names)} named {prefix}: {', '.join(names[:10])}")
    if no_size:
        print(f"cell mix: no LEF size for {', '.join(sorted(no_size))}")
    passed = total > 0 and not unknown and not no_size
    if passed:
        print(f"PASS {label}: each of {total} cells has exactly one kind")
    else:
        print(f"FAIL {label}: {len(unknown)} of {total} cells fit no kind, {len(no_size)} masters without a size")
    return passed


# kinds, the count without taps, and all cells
def kind_rows(columns):
    rows = [(kind, [column[kind] for column in columns]) for kind in KINDS if kind != "tap cells"]
    rows.append(("cells without taps", [sum(column[kind] for kind in KINDS if kind != "tap cells")
                                         for column in columns]))
    rows.append(("tap cells", [column["tap cells"] for column in columns]))
    rows.append(("all cells", [sum(column.values()) for column in columns]))
    return rows


def print_kinds(title, headings, columns):
    print(f"cell mix: {title}")
    print("cell mix:   " + f"{'kind':<20}" + "".join(f"{heading:>16}" for heading in headings))
    for kind, values in kind_rows(columns):
        cells = "".join(f"{value:>16,.1f}" if isinstance(value, float) else f"{value:>16,}" for value in values)
        print(f"cell mix:   {kind:<20}{cells}")


def write_kinds(path, command, headings, columns):
    lines = [f"Routed cells by kind, from `{command}`. Fill and decap cells are left out, and the "
             "cells without taps are those that the Vt and size figures count. Design repair holds the "
             "buffers named rebuffer, of which setup repair makes a few.", "",
             "| Kind | " + " | ".join(headings) + " |", "|---|" + "---:|" * len(headings)]
    for kind, values in kind_rows(columns):
        cells = [f"{value:,.1f}" if isinstance(value, float) else f"{value:,}" for value in values]
        label = kind[0].upper() + kind[1:]
        if kind in ("cells without taps", "all cells"):
            label, cells = f"**{label}**", [f"**{cell}**" for cell in cells]
        lines.append(f"| {label} | " + " | ".join(cells) + " |")
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"cell mix: wrote the table of kinds to {path}")


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="Measures the SLVT share of cells and the share of flops behind "
                                                 "clock gates in a placed or final DEF, and counts its cells "
                                                 "by kind.")
    parser.add_argument("design", help="level, such as dnr_tile")
    parser.add_argument("--def", dest="def_file", help="default build/DESIGN/3_place.def")
    parser.add_argument("--tile-def", help="the tile's DEF, for the figures of the top with its tiles")
    parser.add_argument("--tile", default="dnr_tile", help="master of the tile instances")
    parser.add_argument("--kinds-table", help="Markdown file for the table of cells by kind")
    args = parser.parse_args()
    command = " ".join(["python3 scripts/cell_mix.py"] + [shlex.quote(arg) for arg in sys.argv[1:]])

    def_file = args.def_file or f"build/{args.design}/3_place.def"
    print(f"cell mix: {args.design} from {def_file}", flush=True)
    results = []
    try:
        outputs, areas = read_cells([os.path.join(PLATFORM_LEF, name) for name in CELL_LEFS])
        design = Design(def_file)
        tile = Design(args.tile_def) if args.tile_def else None
    except CheckError as error:
        print(f"FAIL reading: {error}")
        print("0 passed, 1 failed")
        return 1

    # Vt flavours of the standard cells
    counts, left_out = vt_mix(design)
    cells = sum(counts.values())
    for label, masters in left_out.items():
        names = ", ".join(f"{master} {count}" for master, count in sorted(masters.items())) or "none"
        print(f"cell mix: left out {sum(masters.values())} {label} ({names})")
    print("cell mix: " + ", ".join(f"{flavour} {count} ({percent(count, cells):.1f}%)"
                                   for flavour, count in counts.items()) + f" of {cells} cells", flush=True)
    slvt = percent(counts["SL"], cells)
    passed = cells > 0 and slvt <= SLVT_LIMIT
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} slvt: {slvt:.1f}% of {cells} cells, at most {SLVT_LIMIT:.0f}%")

    # flops whose clock comes from a clock gate
    flops, gated, sources = gating(design, outputs)
    for source, names in sorted(sources.items(), key=lambda item: -len(item[1])):
        print(f"cell mix: {len(names)} flops clocked from {source}, such as {names[0]}")
    share = percent(gated, flops)
    passed = flops > 0 and share >= GATED_MINIMUM
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} gating: {gated} of {flops} flops behind clock gates, "
          f"{share:.1f}%, at least {GATED_MINIMUM:.0f}%", flush=True)

    # routed cells by kind
    kinds, kind_area, unknown, no_size = cell_kinds(design, areas)
    results.append(kinds_passed("kinds", kinds, unknown, no_size))
    print_kinds(f"cells by kind in {args.design}", ["cells", "area um2"], [kinds, kind_area])
    headings = ["Cells", "Area (um2)"]
    columns = [kinds, kind_area]

    # the top with its tiles
    if tile:
        instances = sum(1 for master in design.masters.values() if master == args.tile)
        tile_counts, _ = vt_mix(tile)
        tile_flops, tile_gated, _ = gating(tile, outputs)
        all_cells = cells + instances * sum(tile_counts.values())
        all_slvt = percent(counts["SL"] + instances * tile_counts["SL"], all_cells)
        all_flops = flops + instances * tile_flops
        all_share = percent(gated + instances * tile_gated, all_flops)
        print(f"cell mix: with {instances} tiles from {args.tile_def}: {all_cells} cells, {all_slvt:.1f}% SLVT, "
              f"{all_flops} flops, {all_share:.1f}% behind clock gates")
        passed = instances > 0 and all_slvt <= SLVT_LIMIT and all_share >= GATED_MINIMUM
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} with tiles: {all_slvt:.1f}% SLVT, {all_share:.1f}% of flops gated")

        # kinds of the tile and of the whole design
        tile_kinds, tile_area, tile_unknown, tile_no_size = cell_kinds(tile, areas)
        results.append(kinds_passed("tile kinds", tile_kinds, tile_unknown, tile_no_size))
        all_kinds = {kind: kinds[kind] + instances * tile_kinds[kind] for kind in KINDS}
        all_area = {kind: kind_area[kind] + instances * tile_area[kind] for kind in KINDS}
        headings = [args.design, args.tile, f"{instances} x {args.tile}", "whole", "whole um2"]
        columns = [kinds, tile_kinds, {kind: instances * tile_kinds[kind] for kind in KINDS}, all_kinds, all_area]
        print_kinds(f"cells by kind in {args.design} with {instances} tiles", headings, columns)
        headings = [f"`{args.design}`", f"`{args.tile}`", f"{instances} x `{args.tile}`", "Whole design",
                    "Whole design (um2)"]

    if args.kinds_table:
        write_kinds(args.kinds_table, command, headings, columns)

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
