#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys

TOLERANCE_POINTS = 2.0
EDGE_TOLERANCE = 0.005
LAYER_LIMITS = {"dnr_tile": "M6", "dnr_top": "M7"}
MEMORY_UNITS = ["u_warp", "u_linebuf", "u_weights"]
MEMORY_COUNTS = {"u_warp": 8, "u_linebuf": 8, "u_weights": 3}

# Tile k sits in (row, column, orientation); row 1 is the north row.
SERPENTINE = {}
for k in range(6):
    SERPENTINE[k] = (1, k + 1, "N")
for k, column in zip(range(6, 11), (6, 5, 4, 2, 1)):
    SERPENTINE[k] = (2, column, "FN")
for k in range(11, 16):
    SERPENTINE[k] = (3, k - 10, "N")
KEEPOUT_SLOT = (2, 3)
OUTPUT_SLOT = (3, 6)

PIN_SIDES = {
    "dnr_top": [
        (r"s_", "west"),
        (r"m_", "east"),
        (r"(apb_|pclk$|presetn$|clk$|rst_n$|scan_|test_mode$)", "north"),
    ],
    "dnr_tile": [
        (r"wt_in_", "west"),
        (r"wt_out_", "east"),
        (r"", "north"),
    ],
}

# Each interface's pins stand together on one edge, each bus in bit order.
# Neighbouring pins of a group may stand at most GROUP_GAP apart along the
# edge, which is about 20 pin slots.
INTERFACES = {
    "dnr_top": [
        ("s_pix", r"s_pix_", "west"),
        ("s_hid", r"s_hid_", "west"),
        ("s_mv", r"s_mv_", "west"),
        ("m_pix", r"m_pix_", "east"),
        ("m_hid", r"m_hid_", "east"),
        ("APB", r"(apb_|pclk$|presetn$)", "north"),
    ],
}
GROUP_GAP = 2.0


class CheckError(Exception):
    pass


# reading LEF
class Library:
    def __init__(self):
        self.layers = []
        self.layer_type = {}
        self.layer_width = {}
        self.via_boxes = {}
        self.macros = {}

    def read(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"missing LEF {path}")
        with open(path) as handle:
            lines = [line.split("#")[0].split() for line in handle]
        index = 0
        while index < len(lines):
            words = lines[index]
            index += 1
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                while index < len(lines) and lines[index][:2] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
            elif words[0] == "LAYER" and len(words) == 2:
                index = self._layer(lines, index, words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                index = self._via(lines, index, words[1])
            elif words[0] == "MACRO" and len(words) == 2:
                index = self._macro(lines, index, words[1])

    def _layer(self, lines, index, name):
        if name not in self.layer_type:
            self.layers.append(name)
        while index < len(lines):
            words = lines[index]
            index += 1
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["TYPE"]:
                self.layer_type[name] = words[1]
            elif words[:1] == ["WIDTH"] and name not in self.layer_width:
                self.layer_width[name] = float(words[1])
        return index

    def _via(self, lines, index, name):
        box = None
        while index < len(lines):
            words = lines[index]
            index += 1
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["RECT"]:
                values = [float(word) for word in words[1:5]]
                box = merge(box, (values[0], values[1], values[2], values[3]))
        if box:
            self.via_boxes[name] = box
        return index

    def _macro(self, lines, index, name):
        macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
        pin = None
        while index < len(lines):
            words = lines[index]
            index += 1
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["CLASS"] and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[:1] == ["SIZE"]:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
                macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[:1] == ["DIRECTION"] and pin is not None:
                macro["pins"][pin]["direction"] = words[1]
            elif words[:1] == ["USE"] and pin is not None:
                macro["pins"][pin]["use"] = words[1]
            elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
                pin = None
        self.macros[name] = macro
        return index

    def routing_layers(self):
        return [name for name in self.layers if self.layer_type.get(name) == "ROUTING"]

    def cut_layers(self):
        return [name for name in self.layers if self.layer_type.get(name) == "CUT"]


def merge(box, other):
    if box is None:
        return other
    return (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def contains(outer, inner, slack=1e-6):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def orient_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


# reading DEF
class Design:
    def __init__(self, path, library):
        if not os.path.isfile(path):
            raise CheckError(f"missing DEF {path}")
        with open(path) as handle:
            text = handle.read()
        self.library = library
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.placement_blockages = []
        self.layer_blockages = []
        self.special_shapes = []
        self.signal_shapes = []
        self.via_boxes = dict(library.via_boxes)
        self.nets = {}
        self.sections = set()
        self._parse(text)

    def _parse(self, text):
        body = re.sub(r"#[^\n]*", "", text)
        match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", body)
        if match:
            self.units = float(match.group(1))
        match = re.search(r"DIEAREA\s+(.*?);", body, re.S)
        if match:
            points = self._points(match.group(1))
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        for match in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"\s+STEP\s+(\d+)\s+(\d+)", body, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x, y, count_x, count_y, step_x, step_y))
        for name, handler in (("VIAS", self._vias), ("COMPONENTS", self._components), ("PINS", self._pins),
                              ("BLOCKAGES", self._blockages), ("SPECIALNETS", self._specialnets),
                              ("NETS", self._nets)):
            match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", body, re.S | re.M)
            if match:
                self.sections.add(name)
                handler(self._statements(match.group(1)))

    def _statements(self, block):
        return [statement.split() for statement in re.split(r";\s*(?=-|\Z)", block) if statement.strip()]

    def _points(self, text):
        numbers = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        return [(int(x) / self.units, int(y) / self.units) for x, y in numbers]

    def _unit(self, word):
        return int(word) / self.units

    def _vias(self, statements):
        for words in statements:
            if words[:1] != ["-"]:
                continue
            name = words[1]
            box = None
            fields = " ".join(words[2:])
            for match in re.finditer(r"\+\s*RECT\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", fields):
                values = [self._unit(value) for value in match.groups()]
                box = merge(box, (min(values[0], values[2]), min(values[1], values[3]),
                                  max(values[0], values[2]), max(values[1], values[3])))
            cut = re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", fields)
            if cut:
                cut_x, cut_y = (self._unit(value) for value in cut.groups())
                spacing = re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", fields)
                space_x, space_y = (self._unit(value) for value in spacing.groups()) if spacing else (0, 0)
                rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", fields)
                rows, columns = (int(value) for value in rowcol.groups()) if rowcol else (1, 1)
                enclosure = re.search(r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", fields)
                values = [self._unit(value) for value in enclosure.groups()] if enclosure else [0, 0, 0, 0]
                half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + max(values[0], values[2])
                half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + max(values[1], values[3])
                box = merge(box, (-half_x, -half_y, half_x, half_y))
            if box:
                self.via_boxes[name] = box

    def _components(self, statements):
        for words in statements:
            if words[:1] != ["-"] or len(words) < 3:
                continue
            name = words[1].replace("\\", "")
            master = words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (self._unit(words[index + 2]), self._unit(words[index + 3]), words[index + 5], word)
            self.components[name] = {"master": master, "place": place}

    def _pins(self, statements):
        for words in statements:
            if words[:1] != ["-"]:
                continue
            name = words[1].replace("\\", "")
            pin = {"direction": "", "use": "SIGNAL", "shapes": []}
            layer = None
            rect = None
            index = 2
            while index < len(words):
                word = words[index]
                if word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    layer = words[index + 1]
                    offset = index + 2
                    if words[offset] == "MASK":
                        offset += 2
                    if words[offset] == "SPACING" or words[offset] == "DESIGNRULEWIDTH":
                        offset += 2
                    rect = (self._unit(words[offset + 1]), self._unit(words[offset + 2]),
                            self._unit(words[offset + 5]), self._unit(words[offset + 6]))
                elif word in ("PLACED", "FIXED", "COVER") and layer is not None:
                    x, y = self._unit(words[index + 2]), self._unit(words[index + 3])
                    orient = words[index + 5]
                    corners = [orient_point(rect[0], rect[1], orient), orient_point(rect[2], rect[3], orient)]
                    box = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                           x + max(c[0] for c in corners), y + max(c[1] for c in corners))
                    pin["shapes"].append((layer, box))
                index += 1
            self.pins[name] = pin

    def _blockages(self, statements):
        for words in statements:
            if words[:1] != ["-"]:
                continue
            text = " ".join(words)
            boxes = []
            for match in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                values = [self._unit(value) for value in match.groups()]
                boxes.append((values[0], values[1], values[2], values[3]))
            if words[1] == "PLACEMENT":
                soft = "SOFT" in words or "PARTIAL" in words
                self.placement_blockages.extend((box, soft) for box in boxes)
            elif words[1] == "LAYER":
                self.layer_blockages.extend((words[2], box) for box in boxes)

    def _routes(self, words, special):
        # Walk the wiring of one net: layer, optional width, points and vias.
        shapes = []
        index = 0
        layer = None
        width = 0.0
        last = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                if index + 1 < len(words) and words[index + 1] in self.library.layer_type:
                    layer = words[index + 1]
                    index += 2
                    width = self.library.layer_width.get(layer, 0.0)
                    if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
                        width = self._unit(words[index])
                        index += 1
                    last = None
                    continue
            elif word == "(" and layer is not None:
                x_word, y_word = words[index + 1], words[index + 2]
                x = last[0] if x_word == "*" else self._unit(x_word)
                y = last[1] if y_word == "*" else self._unit(y_word)
                end = index + 3
                if end < len(words) and words[end] != ")":
                    end += 1
                # Special wires end flush with their points, other wires
                # run on by half their width.
                half = width / 2
                if last is not None:
                    run_x = 0.0 if special and x != last[0] else half
                    run_y = 0.0 if special and y != last[1] else half
                    shapes.append((layer, (min(x, last[0]) - run_x, min(y, last[1]) - run_y,
                                           max(x, last[0]) + run_x, max(y, last[1]) + run_y)))
                last = (x, y)
                index = end + 1
                continue
            elif word in self.via_boxes and last is not None:
                box = self.via_boxes[word]
                shapes.append((word, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3])))
            elif word == "RECT" and layer is not None and index + 1 < len(words) and words[index + 1] == "(":
                values = [self._unit(words[index + offset]) for offset in (2, 3, 4, 5)]
                if last is not None:
                    shapes.append((layer, (last[0] + values[0], last[1] + values[1],
                                           last[0] + values[2], last[1] + values[3])))
                index += 7
                continue
            elif word == "+" and index + 1 < len(words) and words[index + 1] in ("RECT", "POLYGON"):
                target = words[index + 2]
                points = self._points(" ".join(words[index + 3:index + 40]).split("+")[0])
                if points:
                    xs = [p[0] for p in points]
                    ys = [p[1] for p in points]
                    shapes.append((target, (min(xs), min(ys), max(xs), max(ys))))
                layer = None
            index += 1
        return shapes

    def _specialnets(self, statements):
        for words in statements:
            if words[:1] == ["-"]:
                self.special_shapes.extend((words[1], shape) for shape in self._routes(words, True))

    def _nets(self, statements):
        for words in statements:
            if words[:1] != ["-"]:
                continue
            name = words[1].replace("\\", "")
            members = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                members.append((words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")))
                index += 4
            self.nets[name] = members
            self.signal_shapes.extend((name, shape) for shape in self._routes(words[index:], False))

    # derived views
    def box(self, name):
        component = self.components[name]
        if component["place"] is None:
            raise CheckError(f"{name} is not placed")
        x, y, orient, _ = component["place"]
        if component["master"] not in self.library.macros:
            raise CheckError(f"no LEF for {component['master']}")
        width, height = self.library.macros[component["master"]]["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def core(self):
        if not self.rows:
            raise CheckError("the DEF has no rows")
        box = None
        for x, y, count_x, count_y, step_x, step_y in self.rows:
            site_height = 0.27
            width = count_x * step_x / self.units if count_x > 1 else step_x / self.units
            height = max(count_y * step_y / self.units, site_height)
            box = merge(box, (x / self.units, y / self.units, x / self.units + width, y / self.units + height))
        return box


def read_settings(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing settings {path}")
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"the settings have no {name}")
    return settings[name]


def matching(design, pattern):
    found = {}
    for name, component in design.components.items():
        match = re.fullmatch(pattern, name)
        if match:
            found[int(match.group(1))] = name
    return found


def is_block(design, name):
    master = design.components[name]["master"]
    return design.library.macros.get(master, {}).get("class", "").startswith("BLOCK")


# checks
def check_utilization(design, settings, context):
    target = float(setting(settings, "utilization")) * 100
    core = design.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, component in design.components.items():
        macro = design.library.macros.get(component["master"])
        if macro is None:
            raise CheckError(f"no LEF for {component['master']}")
        if macro["class"].startswith("CORE SPACER") or component["master"].startswith(("FILLER", "DECAP")):
            continue
        width, height = macro["size"]
        used += width * height
    keepout = context.get("keepout")
    free = core_area - ((keepout[2] - keepout[0]) * (keepout[3] - keepout[1]) if keepout else 0.0)
    percent = 100 * used / free
    detail = (f"{percent:.1f}% of {free:.0f} um2 (core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um"
              f"{' less the keep-out' if keepout else ''}), target {target:.0f}% +- {TOLERANCE_POINTS:.0f}")
    if context["stage"] == "final":
        return abs(percent - target) <= TOLERANCE_POINTS, detail

    # Before the clock tree, the cells still lack the growth that the outline allows for.
    growth = float(setting(settings, "layout_growth"))
    lowest = target / (1 + growth) - TOLERANCE_POINTS
    detail += f" after {100 * growth:.0f}% growth, so at least {lowest:.1f}% when placed"
    return lowest <= percent <= target + TOLERANCE_POINTS, detail


def find_keepout(design, settings):
    size = float(setting(settings, "keepout_size"))
    for box, soft in design.placement_blockages:
        if not soft and abs(box[2] - box[0] - size) < 0.01 and abs(box[3] - box[1] - size) < 0.01:
            return box
    raise CheckError(f"no placement blockage of {size:g} x {size:g} um")


def check_keepout(design, settings, context):
    box = context["keepout"]
    problems = []
    layers = design.library.routing_layers() + design.library.cut_layers()
    covered = {layer for layer, blockage in design.layer_blockages if contains(blockage, box)}
    missing = [layer for layer in layers if layer not in covered]
    if missing:
        problems.append("no obstruction on " + " ".join(missing))
    for name in design.components:
        if design.components[name]["place"] and overlaps(design.box(name), box):
            problems.append(f"cell {name}")
    for net, (layer, shape) in design.special_shapes + design.signal_shapes:
        if overlaps(shape, box):
            problems.append(f"wire of {net} on {layer} at {shape[0]:.3f} {shape[1]:.3f} {shape[2]:.3f} {shape[3]:.3f}")
    for name, pin in design.pins.items():
        for layer, shape in pin["shapes"]:
            if overlaps(shape, box):
                problems.append(f"pin {name}")
    tiles = context["tiles"]
    if 8 not in tiles or 9 not in tiles:
        raise CheckError("tiles 8 and 9 are missing")
    west, east = design.box(tiles[9]), design.box(tiles[8])
    if not (west[2] <= box[0] and box[2] <= east[0] and box[1] >= min(west[1], east[1])
            and box[3] <= max(west[3], east[3])):
        problems.append("not in the slot between tiles 9 and 8")
    detail = f"{box[2] - box[0]:g} x {box[3] - box[1]:g} um at {box[0]:.3f} {box[1]:.3f}, {len(layers)} layers"
    if problems:
        detail += ": " + "; ".join(problems[:5]) + (f" and {len(problems) - 5} more" if len(problems) > 5 else "")
    return not problems, detail


def clusters(values, tolerance=1.0):
    groups = []
    for value in sorted(values):
        if groups and value - groups[-1] <= tolerance:
            continue
        groups.append(value)
    return groups


def check_field(design, settings, context):
    limit = float(setting(settings, "tile_channel"))
    tiles = context["tiles"]
    if sorted(tiles) != list(range(16)):
        raise CheckError(f"found tiles {sorted(tiles)}")
    boxes = {k: design.box(name) for k, name in tiles.items()}
    columns = clusters(box[0] for box in boxes.values())
    rows = clusters((box[1] for box in boxes.values()))[::-1]
    if len(columns) != 6 or len(rows) != 3:
        return False, f"tiles stand in {len(rows)} rows and {len(columns)} columns"

    def slot(box):
        column = min(range(6), key=lambda i: abs(columns[i] - box[0])) + 1
        row = min(range(3), key=lambda i: abs(rows[i] - box[1])) + 1
        return row, column

    problems = []
    where = {}
    for k, box in boxes.items():
        row, column, orient = SERPENTINE[k]
        where[slot(box)] = box
        placed = design.components[tiles[k]]["place"][2]
        if slot(box) != (row, column):
            problems.append(f"tile {k} in row {slot(box)[0]} column {slot(box)[1]}")
        if placed != orient:
            problems.append(f"tile {k} is {placed}, not {orient}")
    for empty in (KEEPOUT_SLOT, OUTPUT_SLOT):
        if empty in where:
            problems.append(f"row {empty[0]} column {empty[1]} holds a tile")

    # Channels are measured between tiles that stand side by side.
    gaps_x = [where[(r, c + 1)][0] - where[(r, c)][2] for r in (1, 2, 3) for c in range(1, 6)
              if (r, c) in where and (r, c + 1) in where]
    gaps_y = [where[(r, c)][1] - where[(r + 1, c)][3] for r in (1, 2) for c in range(1, 7)
              if (r, c) in where and (r + 1, c) in where]
    gaps = gaps_x + gaps_y
    if max(gaps) > limit + 1e-6 or min(gaps) <= 0:
        problems.append(f"channels from {min(gaps):.3f} to {max(gaps):.3f} um")
    width = boxes[0][2] - boxes[0][0]
    height = boxes[0][3] - boxes[0][1]
    detail = (f"tiles {width:.3f} x {height:.3f} um, channels {min(gaps_x):.3f} to {max(gaps_x):.3f} um "
              f"between columns and {min(gaps_y):.3f} to {max(gaps_y):.3f} um between rows, at most {limit:g}")
    if problems:
        detail += ": " + "; ".join(problems)
    return not problems, detail


def check_blocks(design, settings, context):
    core = design.core()
    boxes = [(name, design.box(name)) for name in design.components if is_block(design, name)]
    if context.get("keepout"):
        boxes.append(("the keep-out", context["keepout"]))
    problems = []
    for index, (name, box) in enumerate(boxes):
        if not contains(core, box):
            problems.append(f"{name} leaves the core")
        for other, other_box in boxes[index + 1:]:
            if overlaps(box, other_box):
                problems.append(f"{name} overlaps {other}")
    detail = f"{len(boxes)} blocks inside the core without overlap"
    if problems:
        detail = "; ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else "")
    return not problems, detail


def pin_sides(die, pin):
    sides = set()
    for layer, box in pin["shapes"]:
        if box[0] <= die[0] + EDGE_TOLERANCE:
            sides.add("west")
        if box[2] >= die[2] - EDGE_TOLERANCE:
            sides.add("east")
        if box[1] <= die[1] + EDGE_TOLERANCE:
            sides.add("south")
        if box[3] >= die[3] - EDGE_TOLERANCE:
            sides.add("north")
    return sides


def check_pins(design, settings, context):
    die = design.die
    if die is None:
        raise CheckError("the DEF has no DIEAREA")
    rules = PIN_SIDES[context["name"]]
    used = [0] * len(rules)
    problems = []
    signal_pins = 0
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        if not pin["shapes"]:
            problems.append(f"{name} is not placed")
            continue
        sides = pin_sides(die, pin)
        for index, (pattern, side) in enumerate(rules):
            if re.match(pattern, name):
                used[index] += 1
                if sides != {side}:
                    problems.append(f"{name} on {' '.join(sorted(sides)) or 'no edge'}, not {side}")
                break
        else:
            problems.append(f"{name} has no side")
    for index, (pattern, side) in enumerate(rules):
        if used[index] == 0:
            problems.append(f"no pin for {side} ({pattern})")
    detail = f"{signal_pins} signal pins"
    if problems:
        detail += ": " + "; ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else "")
    return not problems, detail


def check_pin_order(design, settings, context):
    die = design.die
    if die is None:
        raise CheckError("the DEF has no DIEAREA")

    # signal pins on each edge by their place along it
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        sides = pin_sides(die, pin)
        if len(sides) != 1:
            continue
        side = sides.pop()
        box = pin["shapes"][0][1]
        along = (box[1] + box[3]) / 2 if side in ("west", "east") else (box[0] + box[2]) / 2
        edges[side].append((along, name))
    for pins in edges.values():
        pins.sort()

    problems = []
    stretches = []
    for label, pattern, side in INTERFACES[context["name"]]:
        members = {name for name, pin in design.pins.items() if re.match(pattern, name)}
        if not members:
            raise CheckError(f"no pin of {label}")
        placed = {name for _, name in edges[side]} & members
        if placed != members:
            stray = sorted(members - placed)[0]
            problems.append(f"{label} has {stray} off the {side} edge")
            continue
        indexes = [index for index, (_, name) in enumerate(edges[side]) if name in members]
        stretch = edges[side][indexes[0]:indexes[-1] + 1]

        # Walk the stretch and stop at the first foreign pin, gap or bit out of order.
        problem = None
        previous = None
        buses = {}
        for along, name in stretch:
            if name not in members:
                problem = f"{label} is split after {previous[1]} by {name}"
                break
            if previous and along - previous[0] > GROUP_GAP + 1e-6:
                problem = (f"{label} is split between {previous[1]} at {previous[0]:.3f} and {name} "
                           f"at {along:.3f} um, {along - previous[0]:.3f} um apart")
                break
            match = re.fullmatch(r"(.*)\[(\d+)\]", name)
            if match:
                base, bit = match.group(1), int(match.group(2))
                last_bit, step = buses.get(base, (None, 0))
                if last_bit is not None:
                    if bit == last_bit or (step and (bit - last_bit) * step < 0):
                        problem = f"{label} has {name} out of bit order after {base}[{last_bit}]"
                        break
                    step = bit - last_bit
                buses[base] = (bit, step)
            previous = (along, name)
        if problem:
            problems.append(problem)
        first, last = stretch[0][0], stretch[-1][0]
        stretches.append(f"{label} {side} {first:.3f} to {last:.3f} ({last - first:.3f} um, {len(members)} pins)")
    detail = "; ".join(stretches)
    if problems:
        detail = "; ".join(problems)
    return not problems, detail


def check_memories(design, settings, context):
    channel = float(setting(settings, "sram_channel"))
    problems = []
    columns = {}
    for unit in MEMORY_UNITS:
        found = matching(design, rf"{unit}[./]g_bank\[(\d+)\][./]u_sram[./]u_mem")
        if sorted(found) != list(range(MEMORY_COUNTS[unit])):
            raise CheckError(f"found {unit} banks {sorted(found)}")
        for b, name in found.items():
            box = design.box(name)
            orient = design.components[name]["place"][2]
            columns.setdefault(round(box[0], 3), []).append((unit, b, name, box, orient))
    for x, members in columns.items():
        if len({member[4] for member in members}) != 1:
            problems.append(f"column at {x:.3f} mixes orientations")
        if members[0][4] not in ("N", "FN"):
            problems.append(f"column at {x:.3f} is {members[0][4]}")
    # A mirrored column has its pins on the east edge and faces the next
    # column east, which must be unmirrored with its pins on the west edge.
    order = sorted(columns)
    pairs = 0
    paired = set()
    for x in order:
        members = columns[x]
        if members[0][4] != "FN":
            continue
        east_edge = max(member[3][2] for member in members)
        partners = [other for other in order if other > x and columns[other][0][4] == "N"
                    and 0 < other - east_edge <= channel + 1e-6]
        if not partners:
            problems.append(f"column at {x:.3f} faces no column")
            continue
        paired.update({x, partners[0]})
        pairs += 1
    unpaired = [x for x in order if x not in paired]
    if unpaired:
        problems.append("unpaired columns at " + " ".join(f"{x:.3f}" for x in unpaired))
    # The units follow the data from the west edge.
    for west, east in zip(MEMORY_UNITS, MEMORY_UNITS[1:]):
        west_edge = max(m[3][2] for members in columns.values() for m in members if m[0] == west)
        east_start = min(m[3][0] for members in columns.values() for m in members if m[0] == east)
        if east_start < west_edge:
            problems.append(f"{east} is not east of {west}")
    detail = f"{len(columns)} columns in {pairs} facing pairs"
    if problems:
        detail += ": " + "; ".join(problems)
    return not problems, detail


def check_layers(design, settings, context):
    limit = LAYER_LIMITS[context["name"]]
    layers = design.library.routing_layers()
    top = layers.index(limit)
    problems = []
    configured = setting(settings, "signal_layers").split("-")[-1]
    if configured not in layers or layers.index(configured) > top:
        problems.append(f"signal layers reach {configured}")
    above = set()
    for net, (layer, shape) in design.signal_shapes + design.special_shapes:
        if layer in layers and layers.index(layer) > top:
            above.add(f"{net} on {layer}")
    for name, pin in design.pins.items():
        for layer, shape in pin["shapes"]:
            if layer in layers and layers.index(layer) > top:
                above.add(f"pin {name} on {layer}")
    problems.extend(sorted(above)[:5])
    wired = len({net for net, _ in design.signal_shapes})
    detail = f"router up to {configured}, limit {limit}, {wired} signal nets wired"
    if problems:
        detail += ": " + "; ".join(problems)
    return not problems, detail


def check_scan(design, settings, context):
    limit = int(setting(settings, "scan_max_flops"))
    macros = design.library.macros
    scan_flops = [name for name, c in design.components.items() if c["master"].startswith("SDF")]
    plain_flops = [name for name, c in design.components.items() if c["master"].startswith("DFF")]
    problems = []
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    if not scan_flops:
        problems.append("no scan flops")

    # pin to net, and the drivers and loads of each net
    net_of = {}
    for net, members in design.nets.items():
        for member in members:
            net_of[member] = net

    def direction(component, pin):
        if component == "PIN":
            port = design.pins.get(pin, {})
            return "OUTPUT" if port.get("direction") == "INPUT" else "INPUT"
        master = macros[design.components[component]["master"]]
        return master["pins"].get(pin, {}).get("direction", "INPUT")

    def next_stops(net):
        # Follow buffers and inverters from a net to the scan inputs that it
        # reaches. Repair splits nets with inverter pairs as well as buffers,
        # and may take the clock inverters (CKINVDC) for them.
        stops = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in design.nets.get(current, []):
                if direction(component, pin) == "OUTPUT":
                    continue
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        stops.append(("PIN", pin))
                    continue
                master = design.components[component]["master"]
                if master.startswith("SDF") and pin == "SI":
                    stops.append((component, "QN"))
                elif master.startswith(("DLL", "DHL")) and pin == "D":
                    stops.append((component, "Q"))
                elif master == "dnr_tile" and pin == "scan_in":
                    stops.append((component, "scan_out"))
                elif master.startswith(("BUF", "INV", "HB", "CKINVDC")) and pin == "A":
                    output = net_of.get((component, "Y"))
                    if output:
                        queue.append(output)
        return stops

    chained = set()
    chains = []
    starts = sorted((name for name, pin in design.pins.items()
                     if name.startswith("scan_in") and pin["use"] not in ("POWER", "GROUND")),
                    key=lambda name: [int(n) for n in re.findall(r"\d+", name)] or [0])
    for start in starts:
        net = net_of.get(("PIN", start))
        flops = 0
        end = None
        steps = 0
        while net is not None and steps < 100000:
            steps += 1
            stops = next_stops(net)
            if len(stops) != 1:
                end = f"{len(stops)} ways on at {net}"
                break
            component, output = stops[0]
            if component == "PIN":
                end = output
                break
            if component in chained:
                end = f"a loop at {component}"
                break
            chained.add(component)
            if design.components[component]["master"].startswith("SDF"):
                flops += 1
            net = net_of.get((component, output))
        chains.append((start, end, flops))
        if end is None or not end.startswith("scan_out"):
            problems.append(f"chain from {start} ends in {end or 'an open output'}")
        elif flops > limit:
            problems.append(f"chain from {start} holds {flops} flops, over {limit}")
    loose = [name for name in scan_flops if name not in chained]
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, such as {loose[0]}")
    detail = (f"{len(scan_flops)} scan flops, {len(plain_flops)} plain, {len(chains)} chains of at most "
              f"{max((c[2] for c in chains), default=0)} flops")
    if problems:
        detail += ": " + "; ".join(problems[:6])
    return not problems, detail


def main():
    parser = argparse.ArgumentParser(description="Holds a placed design to its floorplan and scan targets.")
    parser.add_argument("design", choices=sorted(LAYER_LIMITS))
    parser.add_argument("--def", dest="def_file", help="default build/DESIGN/3_place.def")
    parser.add_argument("--settings", help="default flow/DESIGN/settings.tcl")
    parser.add_argument("--tile-lef", help="default build/dnr_tile/views/dnr_tile.lef")
    parser.add_argument("--stage", choices=("placed", "final"),
                        help="placed for a database before the clock tree; default from the DEF's name")
    args = parser.parse_args()

    name = args.design
    def_file = args.def_file or f"build/{name}/3_place.def"
    settings_file = args.settings or f"flow/{name}/settings.tcl"
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
    if name == "dnr_top":
        lefs += [os.path.join(platform, f"fakeram_{size}.lef") for size in ("256x128", "256x64")]
        lefs.append(args.tile_lef or "build/dnr_tile/views/dnr_tile.lef")

    print(f"check_floorplan: {name} from {def_file}", flush=True)
    results = []

    def run(label, function, *arguments):
        try:
            passed, detail = function(*arguments)
        except CheckError as error:
            passed, detail = False, f"cannot run: {error}"
        except (KeyError, IndexError, ValueError) as error:
            passed, detail = False, f"cannot run: {type(error).__name__} {error}"
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {label}: {detail}", flush=True)

    try:
        library = Library()
        for lef in lefs:
            library.read(lef)
        design = Design(def_file, library)
        settings = read_settings(settings_file)
        for section in ("COMPONENTS", "PINS", "NETS"):
            if section not in design.sections:
                raise CheckError(f"the DEF has no {section} section")
    except CheckError as error:
        print(f"FAIL reading: {error}")
        print("0 passed, 1 failed")
        return 1

    stage = args.stage or ("placed" if os.path.basename(def_file)[:2] in ("2_", "3_") else "final")
    print(f"stage: {stage}", flush=True)
    context = {"name": name, "keepout": None, "stage": stage}
    if name == "dnr_top":
        context["tiles"] = matching(design, r"g_tile\[(\d+)\][./]u_tile")
        try:
            context["keepout"] = find_keepout(design, settings)
        except CheckError as error:
            print(f"FAIL keep-out: cannot run: {error}")
            results.append(False)
    run("utilization", check_utilization, design, settings, context)
    if name == "dnr_top":
        if context["keepout"]:
            run("keep-out", check_keepout, design, settings, context)
        run("blocks", check_blocks, design, settings, context)
        run("tile field", check_field, design, settings, context)
        run("memories", check_memories, design, settings, context)
    run("pin sides", check_pins, design, settings, context)
    if name in INTERFACES:
        run("pin order", check_pin_order, design, settings, context)
    run("routing layers", check_layers, design, settings, context)
    run("scan", check_scan, design, settings, context)

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
