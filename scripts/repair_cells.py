#!/usr/bin/env python3
# Repair cells of a layout

import argparse
import collections
import os
import re
import shlex
import sys

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
CELL_LEFS = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
MEMORY_LEFS = ["fakeram_256x128.lef", "fakeram_256x64.lef"]

DESIGN_REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|max_cap|wire|fanout)\d+$")
HOLD = re.compile(r"^hold\d+$")
REPAIR_KINDS = ["rebuffer", "load_slew", "max_length", "max_cap", "wire", "fanout"]

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
MEMORY = re.compile(r"^fakeram")
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")

STREAM_PORTS = re.compile(r"^(s_pix_|s_hid_|s_mv_|m_pix_|m_hid_)")
RESET_PORTS = {"rst_n", "presetn"}
RESET_MODULES = {"u_rst", "u_prst"}

DESIGN_CLASSES = ["memory read data", "memory address and write data", "activation feed", "tile results",
                  "stream ports", "APB", "scan enable", "scan data", "resets"]
HOLD_CLASSES = ["scan hop within a gate group", "scan hop between gate groups", "port inputs", "top to tile",
                "tile to top", "memory inputs", "flop to flop", "other"]


class RepairError(Exception):
    pass


def progress(text):
    print(f"repair cells: {text}", flush=True)


def base_port(name):
    return re.sub(r"\[\d+\]$", "", name)


def plain(name):
    return name.replace("\\", "")


class Library:
    def __init__(self):
        self.directions = {}
        self.pins = {}
        self.sizes = {}

    def read(self, path):
        if not os.path.isfile(path):
            raise RepairError(f"missing LEF {path}")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    self.directions[macro] = {}
                    self.pins[macro] = {}
                elif words[0] == "SIZE" and macro and pin is None:
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    self.directions[macro][pin] = words[1]
                elif words[0] == "RECT" and macro and pin and pin not in self.pins[macro]:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    self.pins[macro][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    def is_output(self, master, pin):
        directions = self.directions.get(master)
        if directions is None:
            raise RepairError(f"no LEF for master {master}")
        if pin not in directions:
            raise RepairError(f"master {master} has no pin {pin}")
        return directions[pin] == "OUTPUT"


class Design:
    def __init__(self, path, library):
        if not os.path.isfile(path):
            raise RepairError(f"missing DEF {path}")
        self.path = path
        self.library = library
        self.masters = {}
        self.places = {}
        self.orients = {}
        self.ports = {}
        self.port_places = {}
        self.members = {}
        self.wire = {}
        self.routed = False
        self.units = None
        self.read(path)
        if self.units is None:
            raise RepairError(f"{path} gives no UNITS DISTANCE")
        if not self.masters or not self.members:
            raise RepairError(f"{path} has no components or no nets")
        self.index()

    def read(self, path):
        section = None
        statement = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    if statement:
                        raise RepairError(f"{path}:{number}: unfinished statement in {section}")
                    section = None
                    continue
                if section == "COMPONENTS":
                    self.component(words, path, number)
                    continue
                statement.extend(words)
                if statement[-1] == ";":
                    if section == "PINS":
                        self.pin(statement, path, number)
                    else:
                        self.net(statement, path, number)
                    statement = []

    def component(self, words, path, number):
        if words[0] != "-" or len(words) < 3 or words[-1] != ";":
            raise RepairError(f"{path}:{number}: unreadable component: {' '.join(words[:6])}")
        name, master = words[1], words[2]
        if SKIPPED.match(master):
            return
        self.masters[name] = master
        for keyword in ("PLACED", "FIXED"):
            if keyword in words:
                at = words.index(keyword)
                self.places[name] = (int(words[at + 2]), int(words[at + 3]))
                self.orients[name] = words[at + 5]

    def pin(self, words, path, number):
        if words[0] != "-" or "DIRECTION" not in words:
            raise RepairError(f"{path}:{number}: unreadable pin: {' '.join(words[:8])}")
        name = words[1]
        self.ports[name] = words[words.index("DIRECTION") + 1]
        for keyword in ("PLACED", "FIXED"):
            if keyword in words:
                at = words.index(keyword)
                self.port_places[name] = (int(words[at + 2]), int(words[at + 3]))

    def net(self, words, path, number):
        if words[0] != "-":
            raise RepairError(f"{path}:{number}: unreadable net: {' '.join(words[:6])}")
        name = words[1]
        end = words.index("+") if "+" in words else len(words) - 1
        pairs = []
        index = 2
        while index < end:
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                raise RepairError(f"{path}:{number}: unreadable connection in net {name}")
            pairs.append((words[index + 1], words[index + 2]))
            index += 4
        self.members[name] = pairs
        if "ROUTED" in words:
            self.routed = True
            self.wire[name] = wire_length(words[words.index("ROUTED"):], name)

    def index(self):
        self.net_of = {}
        self.driver = {}
        self.sinks = {}
        for net, pairs in self.members.items():
            drivers = []
            sinks = []
            for inst, pin in pairs:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    direction = self.ports.get(pin)
                    if direction is None:
                        raise RepairError(f"net {net} names port {pin}, which the PINS section lacks")
                    (drivers if direction == "INPUT" else sinks).append((inst, pin))
                    continue
                master = self.masters.get(inst)
                if master is None:
                    raise RepairError(f"net {net} names instance {inst}, which the COMPONENTS section lacks")
                (drivers if self.library.is_output(master, pin) else sinks).append((inst, pin))
            self.driver[net] = drivers
            self.sinks[net] = sinks

    def driver_of(self, net):
        drivers = self.driver.get(net, [])
        if len(drivers) != 1:
            raise RepairError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def input_net(self, inst):
        pins = [pin for pin, direction in self.library.directions[self.masters[inst]].items()
                if direction == "INPUT" and (inst, pin) in self.net_of]
        if len(pins) != 1:
            raise RepairError(f"buffer {inst} has {len(pins)} connected inputs")
        return self.net_of[(inst, pins[0])]

    def output_net(self, inst):
        pins = [pin for pin, direction in self.library.directions[self.masters[inst]].items()
                if direction == "OUTPUT" and (inst, pin) in self.net_of]
        if len(pins) != 1:
            raise RepairError(f"buffer {inst} has {len(pins)} connected outputs")
        return self.net_of[(inst, pins[0])]

    # Repair also buffers with inverter pairs, so inverters that carry a
    # repair name are traced through as well.
    def is_buffer(self, inst, inverters=False):
        if inst == "PIN":
            return False
        master = self.masters[inst]
        if BUFFER.match(master):
            return True
        if not INVERTER.match(master):
            return False
        return inverters or (DESIGN_REPAIR.match(inst) or HOLD.match(inst)) is not None

    # pin position in DBU, from the block's LEF where it is a block
    def position(self, inst, pin):
        if inst == "PIN":
            if pin not in self.port_places:
                raise RepairError(f"port {pin} has no position")
            return self.port_places[pin]
        if inst not in self.places:
            raise RepairError(f"instance {inst} is not placed")
        x, y = self.places[inst]
        master = self.masters[inst]
        offset = self.library.pins.get(master, {}).get(pin)
        if offset is None or master not in self.library.sizes:
            return x, y
        width, height = self.library.sizes[master]
        px, py = offset
        orient = self.orients[inst]
        if orient in ("FN", "S"):
            px = width - px
        if orient in ("S", "FS"):
            py = height - py
        return x + round(px * self.units), y + round(py * self.units)


# routed length of a net in DBU, with points given as ( x y [extension] ) and * for a repeated value
def wire_length(words, net):
    length = 0
    previous = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            previous = None
        elif word in ("RECT", "VIRTUAL"):
            close = words.index(")", index)
            index = close
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                raise RepairError(f"unreadable routing point in net {net}: {' '.join(values)}")
            if previous is None and "*" in values[:2]:
                raise RepairError(f"net {net} repeats a value before its first point")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = close
        elif word == "+":
            break
        index += 1
    return length


def trace_back(design, net, inverters=False):
    seen = set()
    buffers = []
    while True:
        if net in seen:
            raise RepairError(f"buffer loop through net {net}")
        seen.add(net)
        inst, pin = design.driver_of(net)
        if not design.is_buffer(inst, inverters):
            return (inst, pin), buffers
        buffers.append(inst)
        net = design.input_net(inst)


def trace_forward(design, net, inverters=False):
    nets = []
    buffers = []
    leaves = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            raise RepairError(f"buffer loop through net {net}")
        seen.add(net)
        nets.append(net)
        for inst, pin in design.sinks[net]:
            if design.is_buffer(inst, inverters):
                buffers.append(inst)
                pending.append(design.output_net(inst))
            else:
                leaves.append((inst, pin))
    return nets, buffers, leaves


# design-repair trees
def port_class(name):
    name = base_port(name)
    if name == "scan_en":
        return "scan enable"
    if name in ("scan_in", "scan_out"):
        return "scan data"
    if name in RESET_PORTS:
        return "resets"
    if name.startswith("apb_"):
        return "APB"
    if STREAM_PORTS.match(name):
        return "stream ports"
    return f"port {name}"


def tree_class(design, root, leaves, tile_master):
    inst, pin = root
    if inst == "PIN":
        return port_class(pin)
    master = design.masters[inst]
    if MEMORY.match(master):
        return "memory read data"
    if master == tile_master:
        return "scan data" if base_port(pin) == "scan_out" else "tile results"

    def sink_kind(sink):
        inst, pin = sink
        if inst == "PIN":
            return port_class(pin)
        master = design.masters[inst]
        if pin == "SE" or (master == tile_master and pin == "scan_en"):
            return "scan enable"
        if pin == "SI" or (master == tile_master and pin == "scan_in"):
            return "scan data"
        if MEMORY.match(master):
            return "memory address and write data"
        if master == tile_master:
            return "resets" if pin == "rst_n" else "activation feed"
        return None

    kinds = {sink_kind(leaf) for leaf in leaves}
    for kind in ("scan enable", "memory address and write data", "activation feed", "resets", "stream ports",
                 "APB"):
        if kind in kinds:
            return kind
    ports = sorted(kind for kind in kinds if kind and kind.startswith("port "))
    if ports:
        return ports[0]
    if kinds == {"scan data"}:
        return "scan data"
    module = module_of(inst) or nearest_module(design, inst)
    if module in RESET_MODULES:
        return "resets"
    return f"logic {module}"


def module_of(inst):
    name = plain(inst)
    if re.match(r"^_\d+_$", name) or "." not in name:
        return None
    return re.sub(r"\[\d+\]$", "", name.split(".")[0])


# Synthesis names the flattened logic _NNNN_, so a root without hierarchy
# takes the module of the nearest named cells on its input cone, with
# buffers and inverters skipped.
def nearest_module(design, inst):
    frontier = [inst]
    seen = {inst}
    ports = collections.Counter()
    for _ in range(10):
        found = collections.Counter()
        following = []
        for cell in frontier:
            for pin, direction in design.library.directions[design.masters[cell]].items():
                net = design.net_of.get((cell, pin))
                if direction != "INPUT" or net is None or not design.driver.get(net):
                    continue
                (driver, driver_pin), _ = trace_back(design, net, inverters=True)
                if driver == "PIN":
                    ports[port_class(driver_pin)] += 1
                    continue
                if driver in seen:
                    continue
                seen.add(driver)
                module = module_of(driver)
                if module:
                    found[module] += 1
                elif design.masters[driver] != "dnr_tile":
                    following.append(driver)
        if found:
            return found.most_common(1)[0][0]
        frontier = following
    if ports:
        return f"from {ports.most_common(1)[0][0]}"
    raise RepairError(f"no RTL module found for the logic around {inst}")


def design_trees(design, tile_master):
    repair = [inst for inst in design.masters if DESIGN_REPAIR.match(inst)]
    for inst in repair:
        if not design.is_buffer(inst):
            raise RepairError(f"design-repair cell {inst} is a {design.masters[inst]}, neither buffer nor inverter")
    roots = {}
    for inst in repair:
        root, _ = trace_back(design, design.input_net(inst))
        roots.setdefault(root, []).append(inst)

    stats = {}
    for root, _ in roots.items():
        root_net = design.net_of[root]
        nets, buffers, leaves = trace_forward(design, root_net)
        name = tree_class(design, root, leaves, tile_master)
        entry = stats.setdefault(name, {"kinds": collections.Counter(), "trees": 0, "sinks": 0, "wire": 0,
                                        "reach": 0, "buffers": []})
        entry["trees"] += 1
        entry["sinks"] += len(leaves)
        tree_buffers = [inst for inst in buffers if DESIGN_REPAIR.match(inst)]
        entry["buffers"].extend(tree_buffers)
        for inst in tree_buffers:
            entry["kinds"][re.sub(r"\d+$", "", inst)] += 1
        if design.routed:
            missing = [net for net in nets if net not in design.wire]
            if missing:
                raise RepairError(f"net {missing[0]} of the tree at {root[0]} {root[1]} has no routing")
            entry["wire"] += sum(design.wire[net] for net in nets)
        start = design.position(*root)
        for leaf in leaves:
            x, y = design.position(*leaf)
            entry["reach"] = max(entry["reach"], abs(x - start[0]) + abs(y - start[1]))
    counted = sum(sum(entry["kinds"].values()) for entry in stats.values())
    if counted != len(repair):
        raise RepairError(f"trees hold {counted} of {len(repair)} design-repair buffers")
    return stats, len(repair)


# hold buffers by path
def gate_of(design, inst, cache):
    if inst in cache:
        return cache[inst]
    net = design.net_of.get((inst, "CLK"))
    seen = set()
    source = None
    while net is not None and net not in seen:
        seen.add(net)
        driver, pin = design.driver_of(net)
        if driver == "PIN":
            source = f"port {pin}"
            break
        master = design.masters[driver]
        if CLOCK_GATE.match(master):
            source = driver
            break
        if not CLOCK_BUFFER.match(master):
            raise RepairError(f"clock of {inst} comes from a {master} ({driver})")
        net = design.input_net(driver)
    if source is None:
        raise RepairError(f"no clock source for flop {inst}")
    cache[inst] = source
    return source


def hold_class(design, launch, endpoint, tile_master, gates):
    launch_inst, _ = launch
    end_inst, end_pin = endpoint
    launch_flop = launch_inst != "PIN" and FLOP.match(design.masters[launch_inst])
    end_master = design.masters.get(end_inst, "")
    if end_pin == "SI" and launch_flop:
        same = gate_of(design, launch_inst, gates) == gate_of(design, end_inst, gates)
        return HOLD_CLASSES[0] if same else HOLD_CLASSES[1]
    if launch_inst == "PIN":
        return "port inputs"
    if end_master == tile_master:
        return "top to tile"
    if design.masters[launch_inst] == tile_master:
        return "tile to top"
    if MEMORY.match(end_master):
        return "memory inputs"
    if FLOP.match(end_master) and end_pin == "D":
        return "flop to flop"
    return "other"


def hold_paths(design, tile_master):
    holds = [inst for inst in design.masters if HOLD.match(inst)]
    for inst in holds:
        if not design.is_buffer(inst):
            raise RepairError(f"hold cell {inst} is a {design.masters[inst]}, neither buffer nor inverter")
    gates = {}
    classes = {}
    # The flops have only a QN output, so a launch or an endpoint is traced
    # through the inverters that synthesis adds for Q as well.
    for inst in holds:
        launch, _ = trace_back(design, design.input_net(inst), inverters=True)
        _, _, endpoints = trace_forward(design, design.output_net(inst), inverters=True)
        if not endpoints:
            raise RepairError(f"hold buffer {inst} reaches no endpoint")
        found = {hold_class(design, launch, endpoint, tile_master, gates) for endpoint in endpoints}
        name = next(name for name in HOLD_CLASSES if name in found)
        classes.setdefault(name, []).append(inst)
    return classes, len(holds)


# per-cell power, in W, by leaf name and copy
def read_power(path):
    if not os.path.isfile(path):
        raise RepairError(f"missing power report {path}")
    cells = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5:
                continue
            try:
                values = [float(word) for word in words[:4]]
            except ValueError:
                continue
            cells[plain(words[4])] = values
    if not cells:
        raise RepairError(f"no cell lines in {path}")
    return cells


def class_power(cells, names, level_is_tile):
    total = [0.0, 0.0, 0.0, 0.0]
    copies = set()
    if level_is_tile:
        by_leaf = collections.defaultdict(list)
        for name, values in cells.items():
            if "/" in name:
                prefix, leaf = name.split("/", 1)
                by_leaf[leaf].append((prefix, values))
        for name in names:
            entries = by_leaf.get(plain(name))
            if not entries:
                raise RepairError(f"no power for tile cell {name}")
            for prefix, values in entries:
                copies.add(prefix)
                total = [a + b for a, b in zip(total, values)]
    else:
        for name in names:
            values = cells.get(plain(name))
            if values is None:
                raise RepairError(f"no power for cell {name}")
            total = [a + b for a, b in zip(total, values)]
    return total, copies


def microwatts(value):
    return f"{value * 1e6:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Classes a level's design-repair and hold buffers by the nets "
                                                 "and paths they sit on, with their wire and power.")
    parser.add_argument("design", help="level, dnr_top or dnr_tile")
    parser.add_argument("--build", default="build", help="build folder, default build")
    parser.add_argument("--def", dest="def_file", help="routed DEF, default BUILD/DESIGN/6_final.def")
    parser.add_argument("--place-def", help="placed DEF, default BUILD/DESIGN/3_place.def; none to skip")
    parser.add_argument("--tile-lef", help="default BUILD/dnr_tile/views/dnr_tile.lef; none to skip")
    parser.add_argument("--tile", default="dnr_tile", help="master of the tile instances")
    parser.add_argument("--power", help="per-cell power report, such as BUILD/power/workload_cells.rpt")
    args = parser.parse_args()
    command = " ".join(["python3 scripts/repair_cells.py"] + [shlex.quote(arg) for arg in sys.argv[1:]])
    level_is_tile = args.design == args.tile

    def_file = args.def_file or os.path.join(args.build, args.design, "6_final.def")
    place_def = args.place_def or os.path.join(args.build, args.design, "3_place.def")
    tile_lef = args.tile_lef or os.path.join(args.build, "dnr_tile", "views", "dnr_tile.lef")
    progress(command)
    try:
        library = Library()
        for name in CELL_LEFS + MEMORY_LEFS:
            library.read(os.path.join(PLATFORM_LEF, name))
        if tile_lef != "none":
            library.read(tile_lef)

        # design repair, placed and routed
        placed = None
        if place_def != "none":
            progress(f"reading {place_def}")
            design = Design(place_def, library)
            placed, placed_count = design_trees(design, args.tile)
            progress(f"{placed_count} design-repair buffers at placement")
            del design
        progress(f"reading {def_file}")
        design = Design(def_file, library)
        if not design.routed:
            raise RepairError(f"{def_file} holds no routing")
        routed, routed_count = design_trees(design, args.tile)
        progress(f"{routed_count} design-repair buffers after routing, in "
                 f"{sum(entry['trees'] for entry in routed.values())} trees")

        # hold buffers
        holds, hold_count = hold_paths(design, args.tile)
        progress(f"{hold_count} hold buffers")

        cells = read_power(args.power) if args.power else None
        if cells:
            progress(f"{len(cells)} cells in {args.power}")
    except RepairError as error:
        print(f"FAIL {args.design}: {error}")
        return 1

    um = design.units
    def order(name):
        if name in DESIGN_CLASSES:
            return (0, DESIGN_CLASSES.index(name), name)
        return (1 if name.startswith("port ") else 2, 0, name)
    names = sorted(set(routed) | set(placed or {}), key=order)
    print(f"\ndesign-repair buffers of {args.design}, by tree class")
    header = f"{'class':<34}{'placed':>8}{'routed':>8}" + "".join(f"{kind:>11}" for kind in REPAIR_KINDS)
    header += f"{'trees':>7}{'sinks':>8}{'wire um':>11}{'reach um':>10}"
    if cells:
        header += f"{'power uW':>10}"
    print(header)
    totals = collections.Counter()
    power_total = 0.0
    for name in names:
        entry = routed.get(name, {"kinds": collections.Counter(), "trees": 0, "sinks": 0, "wire": 0, "reach": 0,
                                  "buffers": []})
        before = sum(placed[name]["kinds"].values()) if placed and name in placed else 0
        after = sum(entry["kinds"].values())
        line = f"{name:<34}{before if placed else '-':>8}{after:>8}"
        line += "".join(f"{entry['kinds'][kind]:>11}" for kind in REPAIR_KINDS)
        line += f"{entry['trees']:>7}{entry['sinks']:>8}{entry['wire'] / um:>11.1f}{entry['reach'] / um:>10.1f}"
        if cells:
            power, copies = class_power(cells, entry["buffers"], level_is_tile)
            power_total += power[3]
            line += f"{microwatts(power[3]):>10}"
        print(line)
        totals.update(placed=before, routed=after, trees=entry["trees"], sinks=entry["sinks"], wire=entry["wire"])
    line = f"{'all':<34}{totals['placed'] if placed else '-':>8}{totals['routed']:>8}" + " " * 11 * len(REPAIR_KINDS)
    line += f"{totals['trees']:>7}{totals['sinks']:>8}{totals['wire'] / um:>11.1f}{'':>10}"
    if cells:
        line += f"{microwatts(power_total):>10}"
    print(line)

    print(f"\nhold buffers of {args.design}, by path class")
    header = f"{'class':<34}{'buffers':>8}"
    if cells:
        header += f"{'copies':>8}{'internal':>10}{'switching':>10}{'leakage':>10}{'total uW':>10}"
    print(header)
    power_total = 0.0
    for name in HOLD_CLASSES:
        members = holds.get(name, [])
        line = f"{name:<34}{len(members):>8}"
        if cells:
            power, copies = class_power(cells, members, level_is_tile)
            power_total += power[3]
            if members:
                line += f"{len(copies) if level_is_tile else 1:>8}" + "".join(f"{microwatts(value):>10}" for value in power)
            else:
                line += f"{'-':>8}" + f"{'-':>10}" * 4
        print(line)
    line = f"{'all':<34}{hold_count:>8}"
    if cells:
        line += f"{'':>8}{'':>30}{microwatts(power_total):>10}"
    print(line)
    print(f"\nPASS {args.design}: {routed_count} design-repair and {hold_count} hold buffers classed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
