#!/usr/bin/env python3
# Floorplan check cases

import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                        "asap7_tech_1x_201209.lef")

UNITS = 1000
TILE_WIDTH = 50.0
TILE_HEIGHT = 80.0
WIDE = (16.72, 84.0)
NARROW = (16.72, 42.0)
MARGIN = 2.16
NORTH_MARGIN = 10.0
EAST_MARGIN = 10.0
HUB = 20.0
LUMPS = 8
LUMP_WIDTH = 16.0
STRAP_PITCH = 10.8


def read_settings():
    settings = {}
    with open(os.path.join(ROOT, "flow", "dnr_top", "settings.tcl")) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def layers():
    names = []
    with open(TECH_LEF) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
            elif words[:1] == ["TYPE"] and words[1] in ("ROUTING", "CUT"):
                names.append(name)
    return names


def dbu(value):
    return int(round(value * UNITS))


def bits(width):
    # The end bits of each bus stand for the whole bus.
    return (0, width - 1)


def top_ports():
    ports = [("clk", "INPUT"), ("rst_n", "INPUT")]
    for stream, width in (("s_pix", 32), ("s_hid", 64), ("s_mv", 32)):
        ports += [(f"{stream}_tdata[{i}]", "INPUT") for i in bits(width)]
        ports += [(f"{stream}_tvalid", "INPUT"), (f"{stream}_tready", "OUTPUT"),
                  (f"{stream}_tlast", "INPUT"), (f"{stream}_tuser", "INPUT")]
    for stream, width in (("m_pix", 16), ("m_hid", 64)):
        ports += [(f"{stream}_tdata[{i}]", "OUTPUT") for i in bits(width)]
        ports += [(f"{stream}_tvalid", "OUTPUT"), (f"{stream}_tready", "INPUT"),
                  (f"{stream}_tlast", "OUTPUT"), (f"{stream}_tuser", "OUTPUT")]
    ports += [("pclk", "INPUT"), ("presetn", "INPUT")]
    ports += [(f"apb_paddr[{i}]", "INPUT") for i in bits(12)]
    ports += [("apb_psel", "INPUT"), ("apb_penable", "INPUT"), ("apb_pwrite", "INPUT")]
    ports += [(f"apb_pwdata[{i}]", "INPUT") for i in bits(32)]
    ports += [(f"apb_pstrb[{i}]", "INPUT") for i in bits(4)]
    ports += [(f"apb_pprot[{i}]", "INPUT") for i in bits(3)]
    ports += [("apb_pready", "OUTPUT"), ("apb_pslverr", "OUTPUT"), ("apb_irq", "OUTPUT")]
    ports += [(f"apb_prdata[{i}]", "OUTPUT") for i in bits(32)]
    ports += [("scan_en", "INPUT"), ("test_mode", "INPUT")]
    ports += [(f"scan_in[{i}]", "INPUT") for i in range(20)]
    ports += [(f"scan_out[{i}]", "OUTPUT") for i in range(20)]
    return ports


def tile_lef(lump_height):
    pins = [("clk", "INPUT"), ("rst_n", "INPUT"), ("scan_en", "INPUT"), ("scan_in", "INPUT"),
            ("scan_out", "OUTPUT"), ("res_valid", "OUTPUT")]
    pins += [(f"act_data[{i}]", "INPUT") for i in range(8)]
    pins += [(f"res_data[{i}]", "OUTPUT") for i in range(16)]
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO dnr_tile",
             "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {TILE_WIDTH:.3f} BY {TILE_HEIGHT:.3f} ;"]
    for index, (name, direction) in enumerate(pins):
        x = 2.0 + index * 1.2
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER M5 ;", f"        RECT {x:.3f} {TILE_HEIGHT - 0.3:.3f} {x + 0.024:.3f} {TILE_HEIGHT:.3f} ;",
                  "    END", f"  END {name}"]
    lines += ["  OBS", "    LAYER M1 ;", f"      RECT 0 0 {TILE_WIDTH:.3f} {TILE_HEIGHT:.3f} ;", "  END",
              "END dnr_tile"]

    # A lump of logic stands for many cells, so that the case stays small.
    lines += ["MACRO case_logic", "  CLASS CORE ;", "  ORIGIN 0 0 ;",
              f"  SIZE {LUMP_WIDTH:.3f} BY {lump_height:.3f} ;", "END case_logic", "END LIBRARY", ""]
    return "\n".join(lines)


def build(settings, fault):
    utilization = float(settings["utilization"])
    keepout_size = float(settings["keepout_size"])
    sram_channel = float(settings["sram_channel"])
    tile_channel = float(settings["tile_channel"])

    # The hub strip holds lumps of logic that bring the core to the target.
    band = 3 * (2 * WIDE[0] + sram_channel)
    field_width = 6 * TILE_WIDTH + 5 * tile_channel
    core_width = band + HUB + field_width + EAST_MARGIN
    core_height = 3 * TILE_HEIGHT + 2 * tile_channel + NORTH_MARGIN
    blocks = 16 * TILE_WIDTH * TILE_HEIGHT + 11 * WIDE[0] * WIDE[1] + 8 * NARROW[0] * NARROW[1]
    logic = utilization * (core_width * core_height - keepout_size ** 2) - blocks
    lump_height = logic / LUMPS / LUMP_WIDTH
    x0, y0 = MARGIN, MARGIN
    x1, y1 = x0 + core_width, y0 + core_height
    die = (0, 0, x1 + MARGIN, y1 + MARGIN)

    components = []
    nets = {}

    def connect(net, member):
        nets.setdefault(net, []).append(member)

    # memory columns, mirrored beside unmirrored across each channel
    x = x0
    for west, east in ((("u_warp", (3, 2, 1, 0), NARROW), ("u_warp", (7, 6, 5, 4), NARROW)),
                       (("u_linebuf", (2, 1, 0), WIDE), ("u_linebuf", (5, 4, 3), WIDE)),
                       (("u_linebuf", (7, 6), WIDE), ("u_weights", (0, 1, 2), WIDE))):
        for (unit, banks, size), column_x, orient in ((west, x, "FN"), (east, x + WIDE[0] + sram_channel, "N")):
            y = y0
            for b in banks:
                master = "fakeram_256x128" if size == WIDE else "fakeram_256x64"
                components.append((f"{unit}.g_bank\\[{b}\\].u_sram.u_mem", master, column_x, y, orient))
                y += size[1]
        x += 2 * WIDE[0] + sram_channel

    for index in range(LUMPS):
        components.append((f"u_feed.lump{index}", "case_logic", x0 + band + 2, y0 + index * (lump_height + 1), "N"))

    # tiles along the serpentine
    field_x0 = x1 - EAST_MARGIN - field_width
    slots = [(1, c, k, "N") for k, c in zip(range(6), range(1, 7))]
    slots += [(2, c, k, "FN") for k, c in zip(range(6, 11), (6, 5, 4, 2, 1))]
    slots += [(3, c, k, "N") for k, c in zip(range(11, 16), range(1, 6))]
    for row, column, k, orient in slots:
        tx = field_x0 + (column - 1) * (TILE_WIDTH + tile_channel)
        ty = y0 + (3 - row) * (TILE_HEIGHT + tile_channel)
        name = f"g_tile\\[{k}\\].u_tile"
        components.append((name, "dnr_tile", tx, ty, orient))
        connect(f"scan_in[{k}]", ("PIN", f"scan_in[{k}]"))
        connect(f"scan_in[{k}]", (name, "scan_in"))
        connect(f"scan_out[{k}]", (name, "scan_out"))
        connect(f"scan_out[{k}]", ("PIN", f"scan_out[{k}]"))
        connect("scan_en", (name, "scan_en"))
        connect("clk", (name, "clk"))

    # top-level scan chains of two flops each along the north rows
    for chain in range(16, 20):
        previous = f"scan_in[{chain}]"
        connect(previous, ("PIN", previous))
        for step in range(2):
            name = f"u_seq.chain{chain}_{step}"
            components.append((name, "SDFHx1_ASAP7_75t_R", x0 + 40 + 4 * chain + 2 * step, y1 - 0.27, "N"))
            connect(previous, (name, "SI"))
            connect("scan_en", (name, "SE"))
            connect("clk", (name, "CLK"))
            previous = f"{name}_q"
            connect(previous, (name, "QN"))
        connect(previous, ("PIN", f"scan_out[{chain}]"))
        nets[f"scan_out[{chain}]"] = nets.pop(previous)
    connect("scan_en", ("PIN", "scan_en"))
    connect("clk", ("PIN", "clk"))

    # keep-out in row 2 column 3
    slot_x = field_x0 + 2 * (TILE_WIDTH + tile_channel)
    slot_y = y0 + (TILE_HEIGHT + tile_channel)
    keepout = (slot_x + (TILE_WIDTH - keepout_size) / 2, slot_y + (TILE_HEIGHT - keepout_size) / 2)
    keepout = (keepout[0], keepout[1], keepout[0] + keepout_size, keepout[1] + keepout_size)

    # pins on their edges
    pins = []
    ports = top_ports()
    sides = {"west": [], "east": [], "north": []}
    for name, direction in ports:
        if name.startswith("s_"):
            sides["west"].append((name, direction))
        elif name.startswith("m_"):
            sides["east"].append((name, direction))
        else:
            sides["north"].append((name, direction))
    if fault == "pin_edge":
        moved = ("s_pix_tvalid", "INPUT")
        sides["west"].remove(moved)
        sides["north"].append(moved)
    if fault == "apb_split":
        # Write every bit of the write data, and move bits 31 to 18 to the
        # west end of the north edge, ahead of the clock and reset.
        north = sides["north"]
        start = north.index(("apb_pwdata[0]", "INPUT"))
        north[start:start + 2] = [(f"apb_pwdata[{i}]", "INPUT") for i in range(18)]
        sides["north"] = [(f"apb_pwdata[{i}]", "INPUT") for i in range(31, 17, -1)] + north
    for side, members in sides.items():
        for index, (name, direction) in enumerate(members):
            if side == "north":
                px, py = x0 + 2 + index * 0.48, die[3] - 0.15
                shape = ("M5", (-12, -150, 12, 150))
            else:
                px = 0.15 if side == "west" else die[2] - 0.15
                py = y0 + 180 + index * 0.48 if side == "west" else y0 + 2 + index * 0.48
                shape = ("M4", (-150, -12, 150, 12))
            pins.append((name, direction, shape, px, py))
            if name not in nets:
                connect(name, ("PIN", name))

    # M7 straps across the die, cut at the keep-out
    straps = []
    x = x0 + 1.5
    net_index = 0
    while x < x1 - 1:
        net = ("VDD", "VSS")[net_index % 2]
        crosses = keepout[0] - 0.272 < x < keepout[2] + 0.272
        if crosses and not (fault == "keepout_strap" and not any(s[4] for s in straps)):
            straps.append((net, x, 0, keepout[1] - 0.1, False))
            straps.append((net, x, keepout[3] + 0.1, die[3], False))
        else:
            straps.append((net, x, 0, die[3], crosses))
        x += STRAP_PITCH / 2
        net_index += 1

    # write the DEF
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dnr_top ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {dbu(die[2])} {dbu(die[3])} ) ;"]
    sites = int(core_width / 0.054)
    lines.append(f"ROW ROW_south asap7sc7p5t {dbu(x0)} {dbu(y0)} N DO {sites} BY 1 STEP 54 0 ;")
    lines.append(f"ROW ROW_north asap7sc7p5t {dbu(x0)} {dbu(y1 - 0.27)} FS DO {sites} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, cx, cy, orient in components:
        status = "PLACED" if master.startswith("SDF") else "FIXED"
        lines.append(f"    - {name} {master} + {status} ( {dbu(cx)} {dbu(cy)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins) + 2} ;")
    for net in ("VDD", "VSS"):
        use = "POWER" if net == "VDD" else "GROUND"
        first = next(s for s in straps if s[0] == net)
        lines.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use} + LAYER M7 ( -272 0 ) "
                     f"( 272 {dbu(die[3])} ) + FIXED ( {dbu(first[1])} 0 ) N ;")
    for name, direction, (layer, rect), px, py in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + LAYER {layer} "
                     f"( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} ) + PLACED ( {dbu(px)} {dbu(py)} ) N ;")
    lines.append("END PINS")
    blockages = [f"    - PLACEMENT RECT ( {dbu(keepout[0])} {dbu(keepout[1])} ) ( {dbu(keepout[2])} {dbu(keepout[3])} ) ;"]
    for layer in layers():
        blockages.append(f"    - LAYER {layer} RECT ( {dbu(keepout[0])} {dbu(keepout[1])} ) "
                         f"( {dbu(keepout[2])} {dbu(keepout[3])} ) ;")
    lines.append(f"BLOCKAGES {len(blockages)} ;")
    lines += blockages
    lines.append("END BLOCKAGES")
    lines.append("SPECIALNETS 2 ;")
    for net in ("VDD", "VSS"):
        use = "POWER" if net == "VDD" else "GROUND"
        routes = [f"( {dbu(sx)} {dbu(sy0)} ) ( * {dbu(sy1)} )" for n, sx, sy0, sy1, _ in straps if n == net]
        body = "\n      NEW M7 544 + SHAPE STRIPE ".join(routes)
        lines.append(f"    - {net} ( * {net} ) + USE {use}\n      + ROUTED M7 544 + SHAPE STRIPE {body} ;")
    lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(nets)} ;")
    for net, members in nets.items():
        text = " ".join(f"( {component} {pin} )" for component, pin in members)
        lines.append(f"    - {net} {text} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    print(f"make_cases: {fault or 'good'} case, core {core_width:.3f} x {core_height:.3f} um, "
          f"{LUMPS} lumps of {LUMP_WIDTH:g} x {lump_height:.3f} um, keep-out at {keepout[0]:.3f} {keepout[1]:.3f}")
    return "\n".join(lines) + "\n", lump_height


def main():
    settings = read_settings()
    outputs = {}
    for name, fault in (("good.def", None), ("keepout_strap.def", "keepout_strap"), ("pin_edge.def", "pin_edge"),
                        ("apb_split.def", "apb_split")):
        outputs[name], lump_height = build(settings, fault)
    outputs["dnr_tile.lef"] = tile_lef(lump_height)
    for name, text in outputs.items():
        with open(os.path.join(HERE, name), "w") as handle:
            handle.write(text)
        print(f"make_cases: wrote {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
