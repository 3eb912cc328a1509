#!/usr/bin/env python3
# SRAM power by access duty
import argparse
import hashlib
import os
import re
import sys

PERIOD_NS = 0.694
RUNS = ["workload", "idle", "halfrate"]
SCOPE = ["TOP", "dnr_top_tb", "dut"]
INPUT_PINS = ["ce_in", "we_in", "addr_in", "wd_in"]
SCALAR_PINS = ["ce_in", "we_in"]
BUS_PINS = ["addr_in", "wd_in"]

# memory groups by instance, with the count that each must hold
GROUPS = [
    ("Weight memory", r"u_weights\.g_bank\[[0-2]\]\.u_sram\.u_mem", 3),
    ("L2 and L4 rings", r"u_linebuf\.g_bank\[[0-2]\]\.u_sram\.u_mem", 3),
    ("L3 and L5 rings", r"u_linebuf\.g_bank\[[3-5]\]\.u_sram\.u_mem", 3),
    ("Pixel ring", r"u_linebuf\.g_bank\[6\]\.u_sram\.u_mem", 1),
    ("Output staging", r"u_linebuf\.g_bank\[7\]\.u_sram\.u_mem", 1),
    ("Warp window", r"u_warp\.g_bank\[[0-7]\]\.u_sram\.u_mem", 8),
]

CAPACITANCE = {"ff": 1e-15, "pf": 1e-12}
POWER = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3}
VOLTAGE = {"1V": 1.0, "1mV": 1e-3}


class Failure(Exception):
    pass


def progress(text):
    print(f"memory power: {text}", flush=True)


def plain(name):
    return name.replace("\\", "").strip()


# Liberty reading

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise Failure(f"Liberty: cannot read from {text[position:position + 40]!r}")
            return
        position = match.end()
        comment, string, punctuation, word = match.groups()
        if comment is not None:
            continue
        if string is not None:
            yield string[1:-1]
        elif punctuation is not None:
            yield punctuation
        elif word is not None and word != "\\":
            yield word


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def find(self, kind, name=None):
        return [child for child in self.children
                if child.kind == kind and (name is None or child.arguments[:1] == [name])]

    def one(self, kind, name=None):
        found = self.find(kind, name)
        if len(found) != 1:
            label = f"{kind}({name})" if name else kind
            raise Failure(f"Liberty: {len(found)} groups {label} in {self.kind}({', '.join(self.arguments)})")
        return found[0]


def parse_liberty(path, cell_name):
    with open(path) as handle:
        text = handle.read()

    # Cut the library header and the one cell, because a whole cell library
    # takes long to parse and only its units are needed.
    start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell_name), text)
    if not start:
        raise Failure(f"{path}: no cell {cell_name}")
    first_cell = re.search(r"\bcell\s*\(", text)
    depth = 0
    end = None
    for index in range(text.index("{", start.end()), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                end = index + 1
                break
    if end is None:
        raise Failure(f"{path}: cell {cell_name} is not closed")
    header = text[:first_cell.start()]
    header = header[header.index("{") + 1:]

    library = Group("library", [])
    read_body(list(tokens(header)), 0, library, top=True)
    cell_tokens = list(tokens(text[start.start():end]))
    position = 0
    while position < len(cell_tokens):
        position = read_body(cell_tokens, position, library, top=True)
    return library, library.one("cell", cell_name)


def read_body(items, position, group, top=False):
    while position < len(items):
        item = items[position]
        if item == "}":
            return position + 1
        if item == ";":
            position += 1
            continue
        if position + 1 < len(items) and items[position + 1] == ":":
            value = []
            position += 2
            while items[position] != ";":
                value.append(items[position])
                position += 1
            group.attributes[item] = " ".join(value)
            position += 1
            continue
        if position + 1 < len(items) and items[position + 1] == "(":
            arguments = []
            position += 2
            while items[position] != ")":
                if items[position] != ",":
                    arguments.append(items[position])
                position += 1
            position += 1
            if position < len(items) and items[position] == "{":
                child = Group(item, arguments)
                group.children.append(child)
                position = read_body(items, position + 1, child)
            else:
                group.attributes.setdefault(item, arguments)
            continue
        if top and item == "{":
            position += 1
            continue
        raise Failure(f"Liberty: unexpected {item!r} in {group.kind}")
    if not top:
        raise Failure(f"Liberty: group {group.kind} is not closed")
    return position


def numbers(argument):
    return [float(value) for value in argument.replace("\\", " ").split(",") if value.strip()]


def table(group):
    values = []
    for row in group.attributes.get("values", []):
        values.append(numbers(row))
    if not values:
        raise Failure(f"Liberty: table {group.kind} without values")
    index_1 = numbers(group.attributes["index_1"][0]) if "index_1" in group.attributes else None
    index_2 = numbers(group.attributes["index_2"][0]) if "index_2" in group.attributes else None
    return index_1, index_2, values


def units(library, path):
    try:
        capacitance = library.attributes["capacitive_load_unit"]
        energy = float(capacitance[0]) * CAPACITANCE[capacitance[1].lower()] * VOLTAGE[library.attributes["voltage_unit"]]
        leakage = POWER[library.attributes["leakage_power_unit"]]
        voltage = float(library.attributes["nom_voltage"])
        capacitance_unit = float(capacitance[0]) * CAPACITANCE[capacitance[1].lower()]
    except (KeyError, IndexError, ValueError) as error:
        raise Failure(f"{path}: unit not understood ({error})")
    return energy, leakage, voltage, capacitance_unit


# flat(group, kind): the one value of a table that does not vary
def flat(group, kind, path):
    _, _, values = table(group.one(kind))
    every = [value for row in values for value in row]
    if max(every) != min(every):
        raise Failure(f"{path}: {kind} varies with the slew, which the model does not follow")
    return every[0]


def memory_view(path, master):
    library, cell = parse_liberty(path, master)
    energy_unit, leakage_unit, _, capacitance_unit = units(library, path)
    view = {"master": master}

    # clock pin
    clock = cell.one("pin", "clk")
    power = clock.one("internal_power")
    view["clock_rise_j"] = flat(power, "rise_power", path) * energy_unit
    view["clock_fall_j"] = flat(power, "fall_power", path) * energy_unit
    view["clock_capacitance_f"] = float(clock.attributes["capacitance"]) * capacitance_unit

    # other inputs, one mean energy a transition
    view["pin_j"] = {}
    for name in INPUT_PINS:
        pins = cell.find("pin", name) + cell.find("bus", name)
        if len(pins) != 1:
            raise Failure(f"{path}: {len(pins)} pins {name}")
        energies = set()
        for power in pins[0].find("internal_power"):
            energies.add((flat(power, "rise_power", path) + flat(power, "fall_power", path)) / 2)
        if len(energies) != 1:
            raise Failure(f"{path}: pin {name} has {len(energies)} different energies, which need weighting by state")
        view["pin_j"][name] = energies.pop() * energy_unit

    if "cell_leakage_power" not in cell.attributes:
        raise Failure(f"{path}: no cell_leakage_power")
    view["leakage_w"] = float(cell.attributes["cell_leakage_power"]) * leakage_unit
    return view


def interpolate(axis, values, point):
    if point <= axis[0]:
        return values[0]
    if point >= axis[-1]:
        return values[-1]
    for index in range(1, len(axis)):
        if point <= axis[index]:
            share = (point - axis[index - 1]) / (axis[index] - axis[index - 1])
            return values[index - 1] + share * (values[index] - values[index - 1])


# worst(table group, load): highest energy over the slews, at the load
def worst(group, load):
    index_1, index_2, values = table(group)
    if index_2 is None:
        return max(max(row) for row in values)
    return max(interpolate(index_2, row, load) for row in values)


# Each pin state has one group for VDD and one for VSS, and the two
# add up to the energy of the state.
def state_energy(groups, load):
    states = {}
    for power in groups:
        when = power.attributes.get("when", "")
        total = sum(worst(power.one(kind), load) for kind in ("rise_power", "fall_power"))
        states[when] = states.get(when, 0.0) + total
    if not states:
        raise Failure("no internal power on a clock gate pin")
    return max(states.values())


def gate_view(path, master, load_f):
    library, cell = parse_liberty(path, master)
    energy_unit, leakage_unit, voltage, capacitance_unit = units(library, path)
    load = load_f / capacitance_unit

    # The highest energy of any enable state is taken for every cycle, at
    # the table's worst slew, so the cost is an upper bound.
    output = cell.one("pin", "GCLK")
    clock = cell.one("pin", "CLK")
    enable = cell.one("pin", "ENA")
    cycle_j = (state_energy(output.find("internal_power"), load)
               + state_energy(clock.find("internal_power"), 0)) * energy_unit
    enable_j = state_energy(enable.find("internal_power"), 0) / 2 * energy_unit
    clock_capacitance_f = float(clock.attributes["capacitance"]) * capacitance_unit
    leakages = [float(group.attributes["value"]) for group in cell.find("leakage_power")]
    if not leakages:
        raise Failure(f"{path}: no leakage of {master}")
    return {
        "cycle_j": cycle_j, "enable_j": enable_j,
        "charge_j": clock_capacitance_f * voltage ** 2, "leakage_w": max(leakages) * leakage_unit,
    }


# netlist

def memories(path, masters):
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r"^\s*(%s)\s+(\\\S+|\w+)\s*\((.*?)\);" % "|".join(map(re.escape, masters)), re.M | re.S)
    found = {}
    for match in pattern.finditer(text):
        master, instance, body = match.groups()
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", body, re.S):
            connections[pin] = expression
        nets = {}
        for pin in ["clk"] + INPUT_PINS:
            if pin not in connections:
                raise Failure(f"{path}: {plain(instance)} has no connection of {pin}")
            expression = connections[pin].strip()
            parts = expression[1:-1].split(",") if expression.startswith("{") else [expression]
            bits = [plain(part) for part in parts]
            for bit in bits:
                if not bit or re.match(r"^\d+'[bhd]", bit):
                    raise Failure(f"{path}: {plain(instance)} pin {pin} is tied or open ({bit!r})")
            nets[pin] = bits
        found[plain(instance)] = {"master": master, "nets": nets}
    if not found:
        raise Failure(f"{path}: no instance of {', '.join(masters)}")
    return found


# activity

FIELD = re.compile(r"\((T0|T1|TX|TZ|TB|TC|IG) (\d+)\)")


def saif_name(token):
    return token.replace("\\", "")


def read_activity(path, wanted, instances):
    header = {}
    scope = []
    nets = {}
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text == ")":
                if not scope:
                    raise Failure(f"{path}:{number}: unbalanced parenthesis")
                scope.pop()
                continue
            if text.startswith("(INSTANCE "):
                scope.append(saif_name(text[10:].strip()))
                continue
            if text in ("(NET", "(PORT", "(SAIFILE"):
                scope.append(text[1:])
                continue
            if not text.startswith("(") or not text.endswith(")"):
                if text.startswith("//"):
                    continue
                raise Failure(f"{path}:{number}: line not understood: {text[:80]}")
            name, _, rest = text[1:].partition(" ")
            if not scope or scope[-1] not in ("NET", "PORT"):
                header[name] = rest[:-1].strip()
                continue
            owner = scope[1:-1]
            if scope[0] != "SAIFILE" or len(owner) < 3 or owner[:3] != SCOPE:
                continue
            name = saif_name(name)
            if len(owner) == 3 and name in wanted:
                target = nets
            elif len(owner) == 4 and owner[3] in instances and name in ("clk", "ce_in"):
                target = pins.setdefault(owner[3], {})
            else:
                continue
            fields = {key: int(value) for key, value in FIELD.findall(rest)}
            for key in ("T0", "T1", "TX", "TC"):
                if key not in fields:
                    raise Failure(f"{path}:{number}: net {name} has no {key}")
            target[name] = fields
    if scope:
        raise Failure(f"{path}: {len(scope)} scopes not closed")
    try:
        duration = int(header["DURATION"])
        unit = re.fullmatch(r"(\d+)\s*(fs|ps|ns)", header["TIMESCALE"])
        timescale_ns = int(unit.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[unit.group(2)]
    except (KeyError, ValueError, AttributeError):
        raise Failure(f"{path}: no DURATION or TIMESCALE in its header")
    return duration, timescale_ns, nets, pins


def read_windows(path):
    windows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                raise Failure(f"{path}: line not understood: {line.strip()}")
            windows[fields[0]] = (float(fields[1]), float(fields[2]))
    return windows


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["power"]:
                values = dict(zip(fields[2::2], fields[3::2]))
                if "memories_mw" not in values:
                    raise Failure(f"{path}: no memories_mw for {fields[1]}")
                figures[fields[1]] = float(values["memories_mw"])
    return figures


# read_cells(path, names): internal, switching and leakage of each memory, in W
def read_cells(path, names):
    found = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                continue
            name = plain(fields[4])
            if name in names:
                try:
                    found[name] = [float(value) for value in fields[:4]]
                except ValueError:
                    raise Failure(f"{path}: line not understood: {line.strip()}")
    missing = sorted(set(names) - set(found))
    if missing:
        raise Failure(f"{path}: no line for {missing[0]} and {len(missing) - 1} more memories")
    return found


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# one run of the bench

def run_figures(run, path, window, design, views, gate, cells):
    wanted = {net for memory in design.values() for bits in memory["nets"].values() for net in bits}
    progress(f"{run}: reading {path}")
    duration, timescale_ns, nets, pins = read_activity(path, wanted, set(design))
    seconds = duration * timescale_ns * 1e-9
    window_ns = window[1] - window[0]
    if abs(duration * timescale_ns - window_ns) > 1e-3:
        raise Failure(f"{run}: the activity lasts {duration * timescale_ns:.3f} ns against {window_ns:.3f} ns of the window")
    cycles = duration * timescale_ns / PERIOD_NS
    progress(f"{run}: {duration * timescale_ns:.3f} ns, {cycles:.1f} cycles, {len(nets)} of {len(wanted)} nets found")

    results = {}
    for instance, memory in sorted(design.items()):
        view = views[memory["master"]]
        for pin, bits in memory["nets"].items():
            missing = [bit for bit in bits if bit not in nets]
            if missing:
                raise Failure(f"{run}: {instance} pin {pin}: net {missing[0]} is not in {path}")
        for fields in (nets[bit] for bits in memory["nets"].values() for bit in bits):
            if fields["T0"] + fields["T1"] + fields["TX"] + fields.get("TZ", 0) != duration:
                raise Failure(f"{run}: {instance}: a net's times do not add up to the duration")
        enable = nets[memory["nets"]["ce_in"][0]]

        # The memory's own pin record must agree with the net.
        own = pins.get(instance, {})
        if "ce_in" not in own or "clk" not in own:
            raise Failure(f"{run}: {instance} has no record of its own pins in {path}")
        if own["ce_in"] != enable:
            raise Failure(f"{run}: {instance}: ce_in of the memory differs from its net {memory['nets']['ce_in'][0]}")

        energy = {pin: view["pin_j"][pin] * sum(nets[bit]["TC"] for bit in memory["nets"][pin]) for pin in INPUT_PINS}
        toggles = sum(nets[bit]["TC"] for pin in INPUT_PINS for bit in memory["nets"][pin])
        results[instance] = {
            "duty": enable["T1"] / duration,
            "unknown": enable["TX"] / duration,
            "cycles": enable["T1"] * timescale_ns / PERIOD_NS,
            "toggles": enable["TC"],
            "clock_edges": nets[memory["nets"]["clk"][0]]["TC"],
            "input_toggles": toggles,
            "scalar_w": sum(energy[pin] for pin in SCALAR_PINS) / seconds,
            "bus_w": sum(energy[pin] for pin in BUS_PINS) / seconds,
        }

    # Unknown time on ce_in is counted as clocked, to keep the plan an
    # upper bound.
    frequency = 1e9 / PERIOD_NS
    leakage = sum(views[memory["master"]]["leakage_w"] for memory in design.values())
    clock_full = sum((views[memory["master"]]["clock_rise_j"] + views[memory["master"]]["clock_fall_j"]) * frequency
                     for memory in design.values())
    clock_gated = sum((views[memory["master"]]["clock_rise_j"] + views[memory["master"]]["clock_fall_j"]) * frequency
                      * (results[instance]["duty"] + results[instance]["unknown"])
                      for instance, memory in design.items())
    scalar = sum(result["scalar_w"] for result in results.values())
    bus = sum(result["bus_w"] for result in results.values())
    internal, switching, leakage_reported = (sum(cell[index] for cell in cells.values()) for index in range(3))
    gates = len(design) * ((gate["cycle_j"] + gate["charge_j"]) * frequency + gate["leakage_w"])
    gates += sum(gate["enable_j"] * result["toggles"] for result in results.values()) / seconds
    summary = {
        "cycles": cycles, "seconds": seconds, "leakage_w": leakage, "clock_full_w": clock_full,
        "clock_gated_w": clock_gated, "scalar_w": scalar, "bus_w": bus, "gates_w": gates,
        "internal_w": internal, "switching_w": switching, "leakage_reported_w": leakage_reported,
        "model_w": leakage + clock_full + scalar + bus,
        "planned_w": leakage + clock_gated + scalar + bus + switching + gates,
    }
    return results, summary


# tables

def list_table(title, header, rows):
    lines = [f".. list-table:: {title}".rstrip(), "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="SRAM power of the bench runs, clocked every cycle and gated by ce_in")
    parser.add_argument("--netlist", required=True, help="routed top netlist")
    parser.add_argument("--activity", required=True, help="folder of RUN.saif, windows.txt and netlists.sha256")
    parser.add_argument("--power", required=True, help="folder of figures.txt and RUN_cells.rpt of the power figures")
    parser.add_argument("--memory-lib", nargs="+", required=True, help="Liberty of each SRAM master")
    parser.add_argument("--gate-lib", required=True, help="TT Liberty that holds the clock gate")
    parser.add_argument("--gate", default="ICGx1_ASAP7_75t_R")
    parser.add_argument("--runs", nargs="+", default=RUNS)
    parser.add_argument("--idle-target", type=float, default=7.6, help="SRAM power at idle, mW")
    parser.add_argument("--out", required=True, help="file for the tables")
    args = parser.parse_args()

    try:
        return report(args)
    except (Failure, OSError) as error:
        print(f"FAIL memory power: {error}", flush=True)
        return 1


def report(args):
    if os.path.exists(args.out):
        os.remove(args.out)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)

    # Liberty views
    views = {}
    for path in args.memory_lib:
        master = os.path.splitext(os.path.basename(path))[0]
        views[master] = memory_view(path, master)
        view = views[master]
        progress(f"{master}: clock {view['clock_rise_j'] * 1e12:.3f} / {view['clock_fall_j'] * 1e12:.3f} pJ, "
                 f"leakage {view['leakage_w'] * 1e6:.1f} uW, from {path}")
    load = max(view["clock_capacitance_f"] for view in views.values())
    gate = gate_view(args.gate_lib, args.gate, load)
    progress(f"{args.gate}: {gate['cycle_j'] * 1e15:.3f} fJ a cycle at {load * 1e15:.1f} fF, "
             f"clock pin {gate['charge_j'] * 1e15:.3f} fJ, leakage {gate['leakage_w'] * 1e9:.3f} nW")

    # memories of the netlist
    manifest = os.path.join(args.activity, "netlists.sha256")
    with open(manifest) as handle:
        measured = {line.split()[0] for line in handle if line.strip()}
    if file_hash(args.netlist) not in measured:
        raise Failure(f"{args.netlist} is not a netlist that the activity was measured on, see {manifest}")
    design = memories(args.netlist, list(views))
    groups = {}
    for label, pattern, count in GROUPS:
        members = sorted(name for name in design if re.fullmatch(pattern, name))
        if len(members) != count:
            raise Failure(f"group {label}: {len(members)} memories, {count} expected")
        groups[label] = members
    grouped = {name for members in groups.values() for name in members}
    if grouped != set(design):
        raise Failure(f"memories in no group: {', '.join(sorted(set(design) - grouped))}")
    progress(f"{len(design)} memories in {len(groups)} groups from {args.netlist}")

    # activity of each run
    windows = read_windows(os.path.join(args.activity, "windows.txt"))
    figures = os.path.join(args.power, "figures.txt")
    measured_mw = read_figures(figures)
    runs = {}
    for run in args.runs:
        if run not in windows:
            raise Failure(f"{run}: no window in {os.path.join(args.activity, 'windows.txt')}")
        if run not in measured_mw:
            raise Failure(f"{run}: no figure in {figures}")

        # The memories' own lines must add up to the figure.
        cells_path = os.path.join(args.power, f"{run}_cells.rpt")
        cells = read_cells(cells_path, set(design))
        total = sum(cell[3] for cell in cells.values()) * 1e3
        if abs(total - measured_mw[run]) > 1e-3:
            raise Failure(f"{run}: the memories of {cells_path} add up to {total:.4f} mW against {measured_mw[run]:.3f} mW")

        runs[run] = run_figures(run, os.path.join(args.activity, f"{run}.saif"), windows[run], design, views, gate, cells)
        summary = runs[run][1]
        progress(f"{run}: model {summary['model_w'] * 1e3:.3f} mW against {measured_mw[run]:.3f} mW, "
                 f"planned {summary['planned_w'] * 1e3:.3f} mW")

    frequency = 1e9 / PERIOD_NS
    sections = []

    # clock energy by group
    rows = []
    for label, members in groups.items():
        view = views[design[members[0]]["master"]]
        cycle = view["clock_rise_j"] + view["clock_fall_j"]
        rows.append([label, f"``{view['master']}``", str(len(members)),
                     f"{view['clock_rise_j'] * 1e12:.3f}", f"{view['clock_fall_j'] * 1e12:.3f}", f"{cycle * 1e12:.3f}",
                     f"{cycle * frequency * 1e3:.3f}", f"{cycle * frequency * 1e3 * len(members):.3f}",
                     f"{view['leakage_w'] * 1e6:.1f}", f"{view['leakage_w'] * 1e3 * len(members):.3f}"])
    total_clock = sum((views[memory["master"]]["clock_rise_j"] + views[memory["master"]]["clock_fall_j"]) * frequency
                      for memory in design.values())
    total_leakage = sum(views[memory["master"]]["leakage_w"] for memory in design.values())
    rows.append(["All", "", str(len(design)), "", "", "", "", f"{total_clock * 1e3:.3f}", "",
                 f"{total_leakage * 1e3:.3f}"])
    sections.append(list_table("Clock pin energy and leakage at TT, clocked every cycle at 0.694 ns",
                               ["Group", "Master", "Macros", "Rise (pJ)", "Fall (pJ)", "Cycle (pJ)",
                                "Macro (mW)", "Group (mW)", "Leakage, macro (uW)", "Leakage, group (mW)"], rows))

    # access duty of each memory
    rows = []
    for label, members in groups.items():
        for name in members:
            row = [f"``{name.replace('.u_sram.u_mem', '')}``", label]
            for run in args.runs:
                result = runs[run][0][name]
                row.append(f"{100 * result['duty']:.2f} ({result['cycles']:.0f})")
            for run in args.runs:
                row.append(str(runs[run][0][name]["toggles"]))
            rows.append(row)
    sections.append(list_table("Share of cycles with ce_in asserted (cycles), and toggles of ce_in",
                               ["Memory", "Group"] + [f"Duty, {run} (%)" for run in args.runs]
                               + [f"Toggles, {run}" for run in args.runs], rows))

    # windows and checks of the record
    rows = []
    for run in args.runs:
        results, summary = runs[run]
        edges = {result["clock_edges"] for result in results.values()}
        unknown = max(result["unknown"] for result in results.values())
        rows.append([run, f"{summary['seconds'] * 1e9:.3f}", f"{summary['cycles']:.1f}",
                     ", ".join(str(edge) for edge in sorted(edges)), f"{100 * unknown:.2f}"])
    sections.append(list_table("Windows",
                               ["Run", "Window (ns)", "Cycles", "Clock pin toggles", "Unknown on ce_in, most (%)"],
                               rows))

    # model against the measured figures
    rows = []
    for run in args.runs:
        summary = runs[run][1]
        model = summary["model_w"] * 1e3
        rows.append([run, f"{summary['leakage_w'] * 1e3:.3f}", f"{summary['clock_full_w'] * 1e3:.3f}",
                     f"{summary['scalar_w'] * 1e3:.3f}", f"{summary['bus_w'] * 1e3:.3f}", f"{model:.3f}",
                     f"{measured_mw[run]:.3f}", f"{model - measured_mw[run]:+.3f}"])
    sections.append(list_table("Release 1.0 model against the power figures (mW)",
                               ["Run", "Leakage", "Clock", "ce_in, we_in", "addr_in, wd_in", "Model", "Measured",
                                "Difference"], rows))

    # The power session's own split shows which terms it books.
    rows = []
    failures = []
    for run in args.runs:
        summary = runs[run][1]
        beyond = summary["internal_w"] - summary["clock_full_w"]
        rows.append([run, f"{summary['internal_w'] * 1e3:.4f}", f"{beyond * 1e3:.4f}", f"{summary['scalar_w'] * 1e3:.4f}",
                     f"{summary['switching_w'] * 1e3:.4f}", f"{summary['leakage_reported_w'] * 1e3:.4f}"])
        if abs(summary["leakage_reported_w"] - summary["leakage_w"]) > 1e-7:
            raise Failure(f"{run}: leakage of the cells report differs from the Liberty")
        passed = abs(beyond - summary["scalar_w"]) <= 1e-6
        check = (f"{'PASS' if passed else 'FAIL'} {run} split: internal beyond the clock pin "
                 f"{beyond * 1e3:.4f} mW against {summary['scalar_w'] * 1e3:.4f} mW of ce_in and we_in")
        print(check, flush=True)
        if not passed:
            failures.append(check)
    sections.append(list_table("Power session's split of the 19 memories (mW)",
                               ["Run", "Internal", "Internal beyond the clock pin", "Model, ce_in and we_in",
                                "Switching (rd_out nets)", "Leakage"], rows))

    # planned clock gates
    rows = []
    for run in args.runs:
        summary = runs[run][1]
        planned = summary["planned_w"] * 1e3
        saving = measured_mw[run] - planned
        rows.append([run, f"{summary['leakage_w'] * 1e3:.3f}", f"{summary['clock_gated_w'] * 1e3:.3f}",
                     f"{(summary['scalar_w'] + summary['bus_w']) * 1e3:.3f}", f"{summary['switching_w'] * 1e3:.3f}",
                     f"{summary['gates_w'] * 1e3:.3f}", f"{planned:.3f}", f"{measured_mw[run]:.3f}",
                     f"{saving:.3f} ({100 * saving / measured_mw[run]:.1f}%)"])
    sections.append(list_table(f"SRAMs behind {args.gate} gates enabled by ce_in (mW)",
                               ["Run", "Leakage", "Clock", "Input pins", "rd_out nets", "Gates", "Planned",
                                "Release 1.0", "Saving"], rows))
    verdict = ""
    if "idle" in runs:
        idle = runs["idle"][1]["planned_w"] * 1e3
        passed = idle <= args.idle_target
        verdict = f"{'PASS' if passed else 'FAIL'} idle {idle:.3f} mW against {args.idle_target:.3f} mW"
        sections.append(verdict + "\n")
        if not passed:
            failures.append(verdict)

    with open(args.out, "w") as out:
        out.write("\n".join(sections))
    progress(f"wrote {args.out}")
    if verdict:
        print(f"{verdict}", flush=True)
    if failures:
        return 1
    progress("passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
