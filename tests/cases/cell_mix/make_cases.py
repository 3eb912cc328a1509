#!/usr/bin/env python3
# Cell mix check cases

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
UNITS = 1000
SITE = 54
ROW = 270
FLOPS = 8

# A buffer whose name no step of the flow gives
UNKNOWN = ("rebuffer20", "repeater20")


def components():
    cells = [
        # taps, ties and port buffers
        ("TAP_TAPCELL_ROW_0_0", "TAPCELL_ASAP7_75t_R"),
        ("PHY_EDGE_ROW_0_Left_1", "TAPCELL_ASAP7_75t_R"),
        ("PHY_EDGE_ROW_0_Right_2", "TAPCELL_ASAP7_75t_R"),
        ("u_ctrl.mode\\[0\\]$_DFF_P__3", "TIELOx1_ASAP7_75t_R"),
        ("input1", "BUFx2_ASAP7_75t_R"),
        ("output2", "BUFx2_ASAP7_75t_R"),
        ("scan_out_buffer", "BUFx2_ASAP7_75t_R"),

        # clock tree and gate
        ("clkbuf_0_clk", "BUFx4f_ASAP7_75t_R"),
        ("clkbuf_leaf_0_clk", "BUFx4f_ASAP7_75t_R"),
        ("tile_clock_012", "BUFx4f_ASAP7_75t_R"),
        ("u_regs.u_gate.u_icg", "ICGx1_ASAP7_75t_R"),

        # synthesized logic, a buffer among it
        ("_100_", "NAND2x1_ASAP7_75t_R"),
        ("_101_", "INVx1_ASAP7_75t_L"),
        ("_102_", "AO21x1_ASAP7_75t_SL"),
        ("_103_", "BUFx2_ASAP7_75t_R"),

        # repairs
        ("rebuffer20", "BUFx2_ASAP7_75t_R"),
        ("load_slew21", "BUFx3_ASAP7_75t_R"),
        ("max_length22", "BUFx4f_ASAP7_75t_R"),
        ("wire23", "BUFx2_ASAP7_75t_R"),
        ("remap24", "AO21x1_ASAP7_75t_R"),
        ("hold25", "BUFx2_ASAP7_75t_R"),

        # left out of every count
        ("FILLER_0_0", "FILLER_ASAP7_75t_R"),
        ("FILLER_0_1", "FILLER_ASAP7_75t_R"),
        ("DECAP_0_2", "DECAPx1_ASAP7_75t_R"),
    ]
    cells += [(f"u_regs.q\\[{k}\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R") for k in range(FLOPS)]
    return cells


def nets():
    # Every flop is clocked through the gate and a leaf buffer.
    members = {
        "clk": [("PIN", "clk"), ("clkbuf_0_clk", "A"), ("tile_clock_012", "A")],
        "clk_0": [("clkbuf_0_clk", "Y"), ("u_regs.u_gate.u_icg", "CLK")],
        "gclk": [("u_regs.u_gate.u_icg", "GCLK"), ("clkbuf_leaf_0_clk", "A")],
        "gclk_leaf": [("clkbuf_leaf_0_clk", "Y")],
        "tile_clk": [("tile_clock_012", "Y"), ("PIN", "tile_clk")],
        "enable": [("PIN", "enable"), ("input1", "A")],
        "enable_buffered": [("input1", "Y"), ("u_regs.u_gate.u_icg", "ENA")],
    }
    for k in range(FLOPS):
        members["gclk_leaf"].append((f"u_regs.q\\[{k}\\]$_DFF_P_", "CLK"))
    return members


def build(rename=None):
    cells = components()
    if rename:
        cells = [(rename[1] if name == rename[0] else name, master) for name, master in cells]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN cell_mix_case ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {60 * SITE} {2 * ROW} ) ;",
             f"COMPONENTS {len(cells)} ;"]
    for index, (name, master) in enumerate(cells):
        x = (index % 30) * 2 * SITE
        y = (index // 30) * ROW
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
    lines.append("END COMPONENTS")
    members = nets()
    pins = sorted({pin for connections in members.values() for inst, pin in connections if inst == "PIN"})
    lines.append(f"PINS {len(pins)} ;")
    for pin in pins:
        direction = "OUTPUT" if pin == "tile_clk" else "INPUT"
        lines.append(f"    - {pin} + NET {pin} + DIRECTION {direction} + USE SIGNAL ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(members)} ;")
    for net, connections in members.items():
        text = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
        lines.append(f"    - {net} {text} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n", len(cells)


def main():
    for file_name, rename in (("good.def", None), ("unknown_buffer.def", UNKNOWN)):
        text, count = build(rename)
        with open(os.path.join(HERE, file_name), "w") as handle:
            handle.write(text)
        note = f", {rename[0]} renamed {rename[1]}" if rename else ""
        print(f"make_cases: wrote {file_name}, {count} cells{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
