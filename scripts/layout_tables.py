#!/usr/bin/env python3
# Layout tables for the integration notes

import argparse
import os
import re
import sys

EDGES = ("west", "north", "east", "south")
KEEPOUT_SIDE = 45.0
COMPONENT_HEAD = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
PIN_SKIP = ("ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
            "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR",
            "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")


class TableError(Exception):
    pass


def progress(message):
    print(f"layout_tables: {message}", file=sys.stderr, flush=True)


def orient_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def place_box(box, origin, orient):
    x0, y0 = orient_point(box[0], box[1], orient)
    x1, y1 = orient_point(box[2], box[3], orient)
    return (min(x0, x1) + origin[0], min(y0, y1) + origin[1], max(x0, x1) + origin[0], max(y0, y1) + origin[1])


def overlaps(box, other):
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def bounding(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# reading LEF
def read_lef(path, units):
    if not os.path.isfile(path):
        raise TableError(f"missing LEF {path}")
    with open(path, errors="replace") as handle:
        lines = [line.split("#")[0].replace(";", " ; ").split() for line in handle]
    macros = {}
    macro = None
    pin = None
    layer = None
    index = 0
    while index < len(lines):
        words = lines[index]
        index += 1
        if not words:
            continue

        # skip property definitions, whose MACRO lines are not macros
        if words[0] == "PROPERTYDEFINITIONS":
            while index < len(lines) and lines[index][:2] != ["END", "PROPERTYDEFINITIONS"]:
                index += 1
            continue

        if macro is None:
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                macros[words[1]] = macro
            continue

        if pin is None:
            if words[:2] == ["END", macro["name"]]:
                macro = None
            elif words[0] == "CLASS":
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                try:
                    macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
                except (IndexError, ValueError):
                    raise TableError(f"{path}: bad SIZE in macro {macro['name']}")
            elif words[0] == "PIN" and len(words) >= 2:
                pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "shapes": []}
                macro["pins"][pin["name"]] = pin
            elif words[0] == "OBS":
                while index < len(lines) and lines[index][:1] != ["END"]:
                    index += 1
                index += 1
            continue

        # pin body
        if words[:2] == ["END", pin["name"]]:
            pin = None
            layer = None
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "PORT":
            layer = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise TableError(f"{path}: shape of pin {pin['name']} has no LAYER")
            pin["shapes"].append((layer, lef_shape(words, path, pin["name"], units)))
        elif words[0] == "VIA":
            raise TableError(f"{path}: pin {pin['name']} has a VIA shape, which is not supported")
    if macro is not None:
        raise TableError(f"{path}: ends inside macro {macro['name']}")
    return macros


def lef_shape(words, path, pin, units):
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if values[-1:] == [";"]:
        values = values[:-1]
    try:
        numbers = [round(float(value) * units) for value in values]
    except ValueError:
        numbers = []
    if words[0] == "RECT" and len(numbers) == 4:
        return (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
    if words[0] == "POLYGON" and len(numbers) >= 6 and len(numbers) % 2 == 0:
        return bounding([(x, y, x, y) for x, y in zip(numbers[0::2], numbers[1::2])])
    raise TableError(f"{path}: can't parse shape of pin {pin}: {' '.join(words)}")


# reading DEF
class Design:
    def __init__(self, path, block_masters):
        if not os.path.isfile(path):
            raise TableError(f"missing DEF {path}")
        self.path = path
        self.block_masters = block_masters
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.routing_layers = []
        self.blocks = []
        self.pins = []
        self.blockages = []

    def read(self):
        section = None
        statement = []
        component_count = 0
        header_done = False
        ended = False
        with open(self.path, errors="replace") as handle:
            for line in handle:
                if section is None:
                    words = line.split()
                    if not words or words[0].startswith("#"):
                        continue
                    keyword = words[0]
                    if keyword == "END" and words[1:2] == ["DESIGN"]:
                        ended = True
                        break
                    if keyword in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "VIAS",
                                   "REGIONS", "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
                                   "SCANCHAINS", "FILLS", "SLOTS", "STYLES", "PINPROPERTIES"):
                        if not header_done:
                            self.report_header()
                            header_done = True
                        section = keyword
                        declared = int(words[1]) if words[1:2] and words[1].isdigit() else None
                        statement = []
                        component_count = 0
                        continue
                    self.header_line(words)
                    continue

                # close the current section
                if "END " in line and line.split()[:2] == ["END", section]:
                    if statement:
                        raise TableError(f"{self.path}: unterminated {section} entry {' '.join(statement[:6])}")
                    self.finish_section(section, declared, component_count)
                    section = None
                    continue

                # blocks only, the rest of COMPONENTS is skipped
                if section == "COMPONENTS":
                    if statement:
                        statement.append(line)
                        if ";" in line:
                            self.add_block(" ".join(statement))
                            statement = []
                        continue
                    match = COMPONENT_HEAD.match(line)
                    if match:
                        component_count += 1
                        if match.group(2) in self.block_masters:
                            if ";" in line:
                                self.add_block(line)
                            else:
                                statement = [line]
                    continue

                if section in ("PINS", "BLOCKAGES"):
                    if "#" in line:
                        line = re.sub(r"(^|\s)#.*", "", line)
                    statement.extend(line.split())
                    if statement and statement[-1] == ";":
                        if section == "PINS":
                            self.add_pin(statement)
                        else:
                            self.add_blockage(statement)
                        statement = []
        if section is not None:
            raise TableError(f"{self.path}: file ends inside {section}, the DEF looks truncated")
        if not ended:
            raise TableError(f"{self.path}: no END DESIGN, the DEF looks truncated")
        if not header_done:
            self.report_header()

    def header_line(self, words):
        if words[0] == "DESIGN":
            self.name = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers) < 4:
                raise TableError(f"{self.path}: can't parse DIEAREA")
            self.die = bounding([(x, y, x, y) for x, y in zip(numbers[0::2], numbers[1::2])])
        elif words[0] == "ROW":
            self.add_row(words)
        elif words[0] == "TRACKS":
            layers = words[words.index("LAYER") + 1:-1] if "LAYER" in words else []
            for layer in layers:
                if layer not in self.routing_layers:
                    self.routing_layers.append(layer)

    def add_row(self, words):
        try:
            x, y = int(words[3]), int(words[4])
            count_x, count_y, step_x, step_y = 1, 1, 0, 0
            if "DO" in words:
                count_x, count_y = int(words[7]), int(words[9])
            if "STEP" in words:
                step_x, step_y = int(words[11]), int(words[12])
        except (IndexError, ValueError):
            raise TableError(f"{self.path}: can't parse row {' '.join(words)}")
        self.rows.append((x, y, count_x, count_y, step_x, step_y))

    def report_header(self):
        if self.units is None:
            raise TableError(f"{self.path}: no UNITS DISTANCE MICRONS line")
        if self.die is None:
            raise TableError(f"{self.path}: no DIEAREA")
        width = (self.die[2] - self.die[0]) / self.units
        height = (self.die[3] - self.die[1]) / self.units
        progress(f"{self.path}: design {self.name}, {self.units} units per um, "
                 f"die {width:.3f} x {height:.3f} um, {len(self.rows)} rows")

    def finish_section(self, section, declared, component_count):
        found = {"PINS": len(self.pins), "BLOCKAGES": len(self.blockages)}.get(section)
        if found is not None and declared is not None and found != declared:
            raise TableError(f"{self.path}: {section} declares {declared} entries but holds {found}")
        if section == "COMPONENTS":
            progress(f"COMPONENTS read, {component_count} instances, {len(self.blocks)} blocks")
        elif section == "PINS":
            supply = sum(1 for pin in self.pins if pin["use"] in ("POWER", "GROUND"))
            progress(f"PINS read, {len(self.pins) - supply} signal and {supply} supply pins")
        elif section == "BLOCKAGES":
            progress(f"BLOCKAGES read, {len(self.blockages)} entries")
        else:
            progress(f"{section} skipped")

    # block instances
    def add_block(self, text):
        words = text.split()
        match = PLACEMENT.search(text)
        if not match:
            raise TableError(f"{self.path}: block instance {words[1]} is not placed")
        self.blocks.append({
            "name": words[1].replace("\\", ""),
            "master": words[2],
            "origin": (int(match.group(2)), int(match.group(3))),
            "orient": match.group(4),
        })

    # pins
    def add_pin(self, words):
        if words[0] != "-" or len(words) < 3:
            raise TableError(f"{self.path}: can't parse PINS entry starting {' '.join(words[:6])}")
        name = words[1].replace("\\", "")
        pin = {"name": name, "direction": "", "use": "SIGNAL", "ports": []}
        port = None
        index = 2
        try:
            while index < len(words) - 1:
                if words[index] != "+":
                    raise ValueError(f"unexpected '{words[index]}'")
                keyword = words[index + 1]
                index += 2
                if keyword == "NET":
                    index += 1
                elif keyword == "SPECIAL":
                    pass
                elif keyword == "DIRECTION":
                    pin["direction"] = words[index]
                    index += 1
                elif keyword == "USE":
                    pin["use"] = words[index]
                    index += 1
                elif keyword == "NETEXPR":
                    while not (words[index].endswith('"') and len(words[index]) > 1) and words[index] != '"':
                        index += 1
                    index += 1
                elif keyword in PIN_SKIP:
                    while index < len(words) - 1 and words[index] != "+":
                        index += 1
                elif keyword == "PORT":
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                elif keyword in ("LAYER", "POLYGON"):
                    if port is None:
                        port = {"shapes": [], "place": None}
                        pin["ports"].append(port)
                    layer = words[index]
                    index += 1
                    while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        index += 2
                    points = []
                    while index < len(words) and words[index] == "(":
                        points.append((int(words[index + 1]), int(words[index + 2])))
                        if words[index + 3] != ")":
                            raise ValueError("unclosed point")
                        index += 4
                    if (keyword == "LAYER" and len(points) != 2) or len(points) < 2:
                        raise ValueError(f"bad shape on {layer}")
                    port["shapes"].append((layer, bounding([(x, y, x, y) for x, y in points])))
                elif keyword == "VIA":
                    raise ValueError("VIA pin shapes are not supported")
                elif keyword in ("PLACED", "FIXED", "COVER"):
                    if port is None:
                        port = {"shapes": [], "place": None}
                        pin["ports"].append(port)
                    if words[index] != "(" or words[index + 3] != ")":
                        raise ValueError("bad placement")
                    port["place"] = ((int(words[index + 1]), int(words[index + 2])), words[index + 4])
                    orient_point(0, 0, words[index + 4])
                    index += 5
                else:
                    raise ValueError(f"unknown keyword {keyword}")
        except (IndexError, ValueError, KeyError) as error:
            raise TableError(f"{self.path}: can't parse pin {name}: {error}")
        self.pins.append(pin)

    # blockages
    def add_blockage(self, words):
        if words[:1] != ["-"] or len(words) < 3:
            raise TableError(f"{self.path}: can't parse BLOCKAGES entry {' '.join(words[:8])}")
        blockage = {"kind": "", "layer": "", "options": [], "boxes": []}
        index = 1
        try:
            if words[1] == "LAYER":
                blockage["kind"] = "routing"
                blockage["layer"] = words[2]
                index = 3
            elif words[1] == "PLACEMENT":
                blockage["kind"] = "placement"
                index = 2
            else:
                raise ValueError(f"unknown kind {words[1]}")
            while index < len(words) - 1:
                word = words[index]
                if word == "+":
                    option = words[index + 1]
                    index += 2
                    if option in ("COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK", "PARTIAL"):
                        option = f"{option} {words[index]}"
                        index += 1
                    blockage["options"].append(option.lower())
                elif word == "RECT":
                    numbers = words[index + 1:index + 9]
                    if [numbers[0], numbers[3], numbers[4], numbers[7]] != ["(", ")", "(", ")"]:
                        raise ValueError("bad RECT")
                    x0, y0, x1, y1 = (int(numbers[i]) for i in (1, 2, 5, 6))
                    blockage["boxes"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                    index += 9
                else:
                    raise ValueError(f"unexpected '{word}'")
        except (IndexError, ValueError) as error:
            raise TableError(f"{self.path}: can't parse BLOCKAGES entry {' '.join(words[:8])}: {error}")
        if not blockage["boxes"]:
            raise TableError(f"{self.path}: BLOCKAGES entry without a RECT: {' '.join(words[:8])}")
        self.blockages.append(blockage)


# formatting
class Formatter:
    def __init__(self, units):
        self.units = units

    def um(self, value):
        return f"{value / self.units:.3f}"

    def point(self, x, y):
        return f"({self.um(x)}, {self.um(y)})"

    def box(self, box):
        return f"{self.point(box[0], box[1])} to {self.point(box[2], box[3])}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            marker = "   * - " if column == 0 else "     - "
            lines.append(marker + str(cell))
    lines.append("")
    return "\n".join(lines)


def literal(name):
    return f"``{name}``"


def pitch_text(centres, units):
    if len(centres) < 2:
        return "n/a"
    steps = [b - a for a, b in zip(centres, centres[1:])]
    if max(steps) - min(steps) <= 1:
        return f"{steps[0] / units:.3f}"
    distinct = sorted(set(steps))
    if len(distinct) <= 3:
        return "irregular, steps " + ", ".join(f"{step / units:.3f}" for step in distinct)
    return f"irregular, steps {min(steps) / units:.3f} to {max(steps) / units:.3f}"


# die and core
def die_table(design, fmt):
    header = ["Box", "Lower left (um)", "Upper right (um)", "Width (um)", "Height (um)", "Area (um²)"]
    boxes = [("Die", design.die)]

    # rows carry no site size, so the row height is taken from the row spacing
    if design.rows:
        heights = sorted({row[1] for row in design.rows})
        spacing = [b - a for a, b in zip(heights, heights[1:]) if b > a]
        row_height = min(spacing) if spacing else 0
        core = []
        for x, y, count_x, count_y, step_x, step_y in design.rows:
            width = count_x * step_x if step_x else 0
            height = count_y * step_y if step_y else row_height
            core.append((x, y, x + width, y + height))
        boxes.append(("Core (rows)", bounding(core)))

    rows = []
    for label, box in boxes:
        width = box[2] - box[0]
        height = box[3] - box[1]
        area = width * height / design.units ** 2
        rows.append([label, fmt.point(box[0], box[1]), fmt.point(box[2], box[3]),
                     fmt.um(width), fmt.um(height), f"{area:.3f}"])
    return list_table("Die", header, rows)


# signal pins
def pin_edge(box, die):
    touches = []
    if box[0] <= die[0]:
        touches.append("west")
    if box[2] >= die[2]:
        touches.append("east")
    if box[1] <= die[1]:
        touches.append("south")
    if box[3] >= die[3]:
        touches.append("north")
    # a pin in a corner counts for the side that its long axis points at
    if len(touches) > 1:
        vertical = (box[3] - box[1]) >= (box[2] - box[0])
        touches = [edge for edge in touches if (edge in ("north", "south")) == vertical] or touches
    return touches[0] if touches else None


def pin_table(design, fmt):
    groups = {}
    for pin in design.pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue

        # find the placed shape on the die boundary
        placed = []
        for port in pin["ports"]:
            if port["place"] is None:
                continue
            origin, orient = port["place"]
            for layer, shape in port["shapes"]:
                placed.append((layer, place_box(shape, origin, orient)))
        if not placed:
            raise TableError(f"{design.path}: signal pin {pin['name']} has no placed shape")
        found = None
        for layer, box in placed:
            edge = pin_edge(box, design.die)
            if edge:
                found = (edge, layer, box)
                break
        if found is None:
            raise TableError(f"{design.path}: signal pin {pin['name']} touches no die edge")
        edge, layer, box = found

        match = BUS_BIT.match(pin["name"])
        bus = match.group(1) if match else pin["name"]
        centre = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        group = groups.setdefault((bus, edge, layer), {"centres": [], "directions": set()})
        group["centres"].append(centre)
        group["directions"].add(pin["direction"].lower() or "unknown")

    if not groups:
        raise TableError(f"{design.path}: no signal pins found")

    rows = []
    for (bus, edge, layer), group in groups.items():
        centres = sorted(group["centres"])
        rows.append((EDGES.index(edge), centres[0], bus, [
            literal(bus), len(centres), "/".join(sorted(group["directions"])), edge, layer,
            fmt.um(centres[0]) if len(centres) == 1 else f"{fmt.um(centres[0])} to {fmt.um(centres[-1])}",
            pitch_text(centres, design.units),
        ]))
    rows.sort(key=lambda row: (row[0], row[1], natural_key(row[2])))
    header = ["Bus", "Bits", "Direction", "Edge", "Layer", "Stretch (um)", "Pitch (um)"]
    progress(f"signal pins: {len(groups)} groups")
    return list_table("Signal pins", header, [row[3] for row in rows])


# supply straps
def merge_straps(boxes):
    straps = []
    for box in boxes:
        joined = [strap for strap in straps if overlaps(strap, box)]
        for strap in joined:
            straps.remove(strap)
        straps.append(bounding(joined + [box]))

    # repeat until stable, because a merged box can reach a strap kept earlier
    while True:
        merged = False
        for first in range(len(straps)):
            for second in range(first + 1, len(straps)):
                if overlaps(straps[first], straps[second]):
                    straps[first] = bounding([straps[first], straps[second]])
                    del straps[second]
                    merged = True
                    break
            if merged:
                break
        if not merged:
            return straps


def strap_sets(shapes_by_net):
    result = {}
    for (net, layer), boxes in shapes_by_net.items():
        result[(net, layer)] = sorted(merge_straps(boxes))
    return result


def strap_offset(centres, base):
    steps = {b - a for a, b in zip(base, base[1:])}

    # a regular reference gives the offset within one pitch, nearest first
    if len(steps) == 1:
        pitch = steps.pop()
        shift = (centres[0] - base[0]) % pitch
        return shift - pitch if shift * 2 > pitch else shift
    return min((centre - value for centre in centres for value in base), key=abs)


def supply_straps(macro, lef_path):
    nets = {}
    uses = {}
    for pin in macro["pins"].values():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        uses[pin["name"]] = pin["use"]
        for layer, shape in pin["shapes"]:
            nets.setdefault((pin["name"], layer), []).append(shape)
    if "POWER" not in uses.values() or "GROUND" not in uses.values():
        raise TableError(f"{lef_path}: no POWER and GROUND pins in macro {macro['name']}")
    straps = strap_sets(nets)
    for net in uses:
        if not any(key[0] == net and segments for key, segments in straps.items()):
            raise TableError(f"{lef_path}: no supply strap found for {net}")
    return uses, straps


def supply_table(design, uses, lef_straps, fmt):
    # cross-check with the DEF special pins
    def_shapes = {}
    for pin in design.pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for port in pin["ports"]:
            if port["place"] is None:
                continue
            origin, orient = port["place"]
            for layer, shape in port["shapes"]:
                def_shapes.setdefault((pin["name"], layer), []).append(place_box(shape, origin, orient))
    def_straps = strap_sets(def_shapes)
    if def_straps == lef_straps:
        progress(f"supply pins: DEF special pins match the LEF, "
                 f"{sum(len(s) for s in lef_straps.values())} strap segments")
    else:
        progress(f"warning: DEF special pins differ from the LEF "
                 f"(DEF {sum(len(s) for s in def_straps.values())}, "
                 f"LEF {sum(len(s) for s in lef_straps.values())} strap segments)")

    # one row per net and layer, offsets against the first power net
    order = sorted(lef_straps, key=lambda key: (uses[key[0]] != "POWER", natural_key(key[0]), key[1]))
    reference = {}
    rows = []
    for net, layer in order:
        segments = lef_straps[(net, layer)]
        vertical = sum(1 for s in segments if s[3] - s[1] > s[2] - s[0]) * 2 >= len(segments)
        across = (0, 2) if vertical else (1, 3)
        along = (1, 3) if vertical else (0, 2)

        # segments on one track are one strap cut by a blockage
        tracks = {}
        for segment in segments:
            track = (segment[across[0]], segment[across[1]])
            tracks.setdefault(track, []).append((segment[along[0]], segment[along[1]]))
        centres = sorted((low + high) / 2 for low, high in tracks)
        widths = sorted({high - low for low, high in tracks})
        low = min(s[along[0]] for s in segments)
        high = max(s[along[1]] for s in segments)
        gaps = set()
        for pieces in tracks.values():
            pieces.sort()
            gaps.update((first[1], second[0]) for first, second in zip(pieces, pieces[1:]))
        cut = sum(1 for pieces in tracks.values() if len(pieces) > 1)
        axis_name, along_name = ("x", "y") if vertical else ("y", "x")
        if cut:
            breaks = f"{cut} cut, " + ", ".join(f"{along_name} {fmt.um(a)} to {fmt.um(b)}" for a, b in sorted(gaps))
        else:
            breaks = "none"

        key = (layer, vertical)
        if key not in reference:
            reference[key] = (net, centres)
            offset = "reference"
        else:
            offset = fmt.um(strap_offset(centres, reference[key][1])) + f" from {reference[key][0]}"

        rows.append([
            literal(net), layer, "vertical" if vertical else "horizontal",
            " / ".join(fmt.um(width) for width in widths), len(tracks),
            pitch_text(centres, design.units), offset,
            f"{axis_name} {fmt.um(centres[0])}" + (f" to {fmt.um(centres[-1])}" if len(centres) > 1 else ""),
            f"{along_name} {fmt.um(low)} to {fmt.um(high)}", breaks,
        ])
    header = ["Net", "Layer", "Stripes", "Width (um)", "Straps", "Pitch (um)", "Offset (um)",
              "Centres (um)", "Extent (um)", "Breaks (um)"]
    return list_table("Supply pins", header, rows)


# placed blocks
def macro_table(design, masters, fmt):
    rows = []
    for block in sorted(design.blocks, key=lambda block: natural_key(block["name"])):
        width, height = masters[block["master"]]["size"]
        if block["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = block["origin"]
        rows.append([
            literal(block["name"]), literal(block["master"]), fmt.um(x), fmt.um(y), block["orient"],
            fmt.box((x, y, x + width, y + height)),
        ])
    header = ["Instance", "Master", "Origin x (um)", "Origin y (um)", "Orientation", "Box (um)"]
    return list_table("Placed macros", header, rows)


# blockages and the keep-out
def covered(box, pieces):
    clipped = []
    for piece in pieces:
        x0, y0 = max(box[0], piece[0]), max(box[1], piece[1])
        x1, y1 = min(box[2], piece[2]), min(box[3], piece[3])
        if x0 < x1 and y0 < y1:
            clipped.append((x0, y0, x1, y1))
    xs = sorted({value for piece in clipped for value in (piece[0], piece[2])})
    ys = sorted({value for piece in clipped for value in (piece[1], piece[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(p[0] <= left and p[2] >= right and p[1] <= bottom and p[3] >= top for p in clipped):
                area += (right - left) * (top - bottom)
    return area == (box[2] - box[0]) * (box[3] - box[1])


def find_keepouts(design):
    side = round(KEEPOUT_SIDE * design.units)
    placement = [box for b in design.blockages if b["kind"] == "placement" for box in b["boxes"]]
    routing = {}
    for blockage in design.blockages:
        if blockage["kind"] == "routing":
            routing.setdefault(blockage["layer"], []).extend(blockage["boxes"])
    layers = design.routing_layers or sorted(routing)
    keepouts = []
    for box in sorted(set(placement)):
        if box[2] - box[0] < side or box[3] - box[1] < side:
            continue
        if not covered(box, placement):
            continue
        if all(covered(box, routing.get(layer, [])) for layer in layers):
            keepouts.append(box)
    return keepouts


def blockage_tables(design, fmt):
    keepouts = find_keepouts(design)

    # one row per kind, box and options
    grouped = {}
    for blockage in design.blockages:
        for box in blockage["boxes"]:
            key = (blockage["kind"], box, tuple(blockage["options"]))
            grouped.setdefault(key, []).append(blockage["layer"])
    rows = []
    for (kind, box, options), layers in sorted(grouped.items(), key=lambda item: (item[0][1], item[0][0])):
        layer_text = ", ".join(layers) if kind == "routing" else "n/a"
        note = "keep-out" if any(contains(box, keepout) or contains(keepout, box) for keepout in keepouts) else ""
        if options:
            note = ", ".join(list(options) + ([note] if note else []))
        rows.append([kind, layer_text, fmt.box(box), fmt.um(box[2] - box[0]), fmt.um(box[3] - box[1]),
                     note or "n/a"])
    header = ["Kind", "Layers", "Box (um)", "Width (um)", "Height (um)", "Note"]
    text = [list_table("Blockages", header, rows)]
    progress(f"blockages: {len(rows)} rows, {len(keepouts)} keep-out")

    # corners and centre of each keep-out
    if keepouts:
        rows = []
        for number, box in enumerate(keepouts, 1):
            label = "Keep-out" if len(keepouts) == 1 else f"Keep-out {number}"
            rows.append([label, fmt.point(box[0], box[1]), fmt.point(box[2], box[1]), fmt.point(box[2], box[3]),
                         fmt.point(box[0], box[3]),
                         fmt.point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)])
        header = ["Area", "Lower left (um)", "Lower right (um)", "Upper right (um)", "Upper left (um)",
                  "Centre (um)"]
        text.append(list_table("Keep-out", header, rows))
    return text


def main():
    parser = argparse.ArgumentParser(description="Print the layout tables of one level as reStructuredText.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", required=True, help="abstract LEF of the level")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a placed block, repeatable")
    parser.add_argument("--out", help="write the tables here instead of stdout")
    args = parser.parse_args()

    try:
        # check every input before the long read
        for path in [args.def_path, args.lef] + args.macro_lef:
            if not os.path.isfile(path):
                raise TableError(f"missing input {path}")

        # take the design name and units from the DEF header, LEF values are scaled to them
        name = None
        units = None
        with open(args.def_path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["DESIGN"] and len(words) > 1:
                    name = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    units = int(words[3])
                if units and name or words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                    break
        if units is None:
            raise TableError(f"{args.def_path}: no UNITS DISTANCE MICRONS line before the sections")

        # read the block sizes
        masters = {}
        for path in args.macro_lef:
            found = read_lef(path, units)
            blocks = [block for block, macro in found.items() if macro["class"] == "BLOCK"]
            for block in blocks:
                if found[block]["size"] is None:
                    raise TableError(f"{path}: macro {block} has no SIZE")
                masters[block] = found[block]
            progress(f"{path}: {len(blocks)} block macros")
        if not args.macro_lef:
            progress("no --macro-lef given, placed blocks will not be listed")

        # read the abstract ahead of the long DEF read
        library = read_lef(args.lef, units)
        if name in library:
            macro = library[name]
        elif len(library) == 1:
            macro = next(iter(library.values()))
        else:
            raise TableError(f"{args.lef}: no macro {name}")
        uses, lef_straps = supply_straps(macro, args.lef)
        progress(f"{args.lef}: macro {macro['name']}, {len(macro['pins'])} pins, "
                 f"{sum(len(segments) for segments in lef_straps.values())} supply strap segments")

        design = Design(args.def_path, set(masters))
        design.read()
        fmt = Formatter(design.units)
        if macro["size"] and macro["size"] != (design.die[2] - design.die[0], design.die[3] - design.die[1]):
            progress(f"warning: LEF size of {macro['name']} differs from the DEF die")

        # compare the pin lists of the LEF and the DEF
        lef_signals = {pin for pin, entry in macro["pins"].items() if entry["use"] not in ("POWER", "GROUND")}
        def_signals = {pin["name"] for pin in design.pins if pin["use"] not in ("POWER", "GROUND")}
        if lef_signals != def_signals:
            progress(f"warning: {len(lef_signals ^ def_signals)} signal pins are in only one of LEF and DEF")

        tables = [die_table(design, fmt), pin_table(design, fmt), supply_table(design, uses, lef_straps, fmt)]
        if design.blocks:
            tables.append(macro_table(design, masters, fmt))
        if design.blockages:
            tables.extend(blockage_tables(design, fmt))
        else:
            progress("no blockages in the DEF")
    except TableError as error:
        print(f"layout_tables: error: {error}", file=sys.stderr)
        return 1

    text = "\n".join(tables)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        progress(f"wrote {args.out}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
