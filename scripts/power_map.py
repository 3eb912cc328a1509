#!/usr/bin/env python3
"""Power map of the top with its tiles, and where the keep-out stands on it."""

import argparse
import re
import sys

import numpy

ORIENTS = {"N", "FN", "S", "FS"}


class MapError(Exception):
    pass


# macro sizes from LEF files
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# placed components, die and placement blockages of a DEF
def read_def(path):
    components = {}
    die = None
    blockages = []
    scale = None
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = numbers
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                if words[1] == "BLOCKAGES":
                    break
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
            elif section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parts = statement.split()
                    statement = ""
                    if parts[0] != "-":
                        raise MapError(f"{path}: unparsed component {' '.join(parts[:4])}")
                    name, master = parts[1].replace("\\", ""), parts[2]
                    if "(" not in parts:
                        continue
                    index = parts.index("(")
                    x, y = float(parts[index + 1]), float(parts[index + 2])
                    orient = parts[index + 4]
                    if orient not in ORIENTS:
                        raise MapError(f"{path}: {name} has orientation {orient}")
                    components[name] = (master, x, y, orient)
            elif section == "BLOCKAGES":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    text = statement
                    statement = ""
                    if "PLACEMENT" in text:
                        numbers = [float(value) for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text) for value in value]
                        if len(numbers) >= 4:
                            blockages.append(numbers[:4])
    if scale is None or die is None:
        raise MapError(f"{path}: no UNITS or DIEAREA")
    components = {name: (master, x / scale, y / scale, orient) for name, (master, x, y, orient) in components.items()}
    die = [value / scale for value in die]
    blockages = [[value / scale for value in box] for box in blockages]
    return components, die, blockages


# instance power in W from a report_power -instances listing
def read_power(path):
    power = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5:
                continue
            try:
                total = float(words[3])
            except ValueError:
                continue
            power[words[4].replace("\\", "")] = total
    if not power:
        raise MapError(f"{path}: no instance power found")
    return power


def place_in_tile(origin_x, origin_y, orient, width, height, x, y):
    if orient == "N":
        return origin_x + x, origin_y + y
    if orient == "FN":
        return origin_x + width - x, origin_y + y
    if orient == "FS":
        return origin_x + x, origin_y + height - y
    return origin_x + width - x, origin_y + height - y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="instance power of the full-load run")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the memories and the tile")
    parser.add_argument("--bin", type=float, default=5.0, help="bin of the map in um")
    parser.add_argument("--window", type=float, default=50.0, help="side of the averaging window in um")
    parser.add_argument("--spread", type=float, default=150.0, help="side of the window that judges the keep-out, in um")
    parser.add_argument("--keepout-size", type=float, default=45.0)
    parser.add_argument("--least-share", type=float, default=0.9,
                        help="least share of the hottest slot's density at the keep-out")
    args = parser.parse_args()

    try:
        print(f"power map: reading {args.cells}", flush=True)
        power = read_power(args.cells)
        sizes = lef_sizes(args.lef)
        print(f"power map: reading {args.top_def}", flush=True)
        top, die, blockages = read_def(args.top_def)
        print(f"power map: reading {args.tile_def}", flush=True)
        tile, tile_die, _ = read_def(args.tile_def)
    except (OSError, MapError) as error:
        print(f"FAIL power map: {error}")
        return 1

    # place every instance's power on the bins
    columns = int(numpy.ceil(die[2] / args.bin))
    rows = int(numpy.ceil(die[3] / args.bin))
    grid = numpy.zeros((rows, columns))
    tile_width, tile_height = tile_die[2], tile_die[3]
    placed = 0.0
    missing = 0
    logic = [cell for cell, (master, _, _, _) in tile.items() if not master.startswith(("FILLER", "TAPCELL", "DECAP"))]
    for name, (master, x, y, orient) in top.items():
        if master == "dnr_tile":
            found = sum(1 for cell in logic if f"{name}/{cell}" in power)
            if found < 0.9 * len(logic):
                print(f"FAIL power map: {found} of the {len(logic)} cells of {name} have power in the report")
                return 1
            for cell, (_, cell_x, cell_y, _) in tile.items():
                value = power.get(f"{name}/{cell}")
                if value is None:
                    continue
                px, py = place_in_tile(x, y, orient, tile_width, tile_height, cell_x, cell_y)
                grid[min(rows - 1, int(py / args.bin)), min(columns - 1, int(px / args.bin))] += value
                placed += value
            continue
        value = power.get(name)
        if value is None:
            continue
        if master in sizes and sizes[master][0] > 4 * args.bin:
            # spread a memory over its outline
            width, height = sizes[master]
            x0, y0 = int(x / args.bin), int(y / args.bin)
            x1 = min(columns, int((x + width) / args.bin) + 1)
            y1 = min(rows, int((y + height) / args.bin) + 1)
            grid[y0:y1, x0:x1] += value / ((x1 - x0) * (y1 - y0))
        else:
            grid[min(rows - 1, int(y / args.bin)), min(columns - 1, int(x / args.bin))] += value
        placed += value
    total = sum(power.values())
    for name in power:
        head = name.split("/")[0]
        if head not in top:
            missing += 1
    share = placed / total if total else 0.0
    print(f"power map: {1e3 * placed:.2f} of {1e3 * total:.2f} mW placed ({100 * share:.1f}%), "
          f"{missing} instances not in the layout")
    if share < 0.99:
        print("FAIL power map: less than 99% of the power found a place")
        return 1

    # average over the window
    steps = max(1, int(round(args.window / args.bin)))
    padded = numpy.pad(grid, ((0, 1), (0, 1)))
    summed = padded.cumsum(0).cumsum(1)
    density = numpy.full(grid.shape, numpy.nan)
    half = steps // 2
    for row in range(half, rows - steps + half + 1):
        for column in range(half, columns - steps + half + 1):
            r0, c0 = row - half, column - half
            r1, c1 = r0 + steps, c0 + steps
            window = summed[r1 - 1, c1 - 1] - (summed[r0 - 1, c1 - 1] if r0 else 0) \
                - (summed[r1 - 1, c0 - 1] if c0 else 0) + (summed[r0 - 1, c0 - 1] if r0 and c0 else 0)
            density[row, column] = window / (steps * args.bin) ** 2 * 1e9  # mW/mm2
    hottest = numpy.unravel_index(numpy.nanargmax(density), density.shape)
    peak = density[hottest]
    peak_x, peak_y = (hottest[1] + 0.5) * args.bin, (hottest[0] + 0.5) * args.bin
    print(f"power map: die average {total * 1e9 / (die[2] * die[3]):.0f} mW/mm2, "
          f"hottest {args.window:.0f} um window {peak:.0f} mW/mm2 at ({peak_x:.0f}, {peak_y:.0f}) um")

    # coarse map, north up
    step = max(1, int(round(25.0 / args.bin)))
    shades = " .:-=+*#%@"
    coarse = numpy.nan_to_num(density[::step, ::step])
    for row in coarse[::-1]:
        print("power map: |" + "".join(shades[min(9, int(10 * value / peak))] for value in row) + "|")

    # the keep-out on the map
    keepouts = [box for box in blockages
                if abs(box[2] - box[0] - args.keepout_size) < 0.01 and abs(box[3] - box[1] - args.keepout_size) < 0.01]
    if len(keepouts) != 1:
        print(f"FAIL power map: found {len(keepouts)} keep-outs of {args.keepout_size:g} um")
        return 1
    box = keepouts[0]

    # slots of the tile field: the tiles' origins, to within a micron, give
    # its columns and rows
    tiles = [(x, y) for master, x, y, _ in top.values() if master == "dnr_tile"]
    if len(tiles) != 16:
        print(f"FAIL power map: found {len(tiles)} tiles")
        return 1
    slot_columns = sorted({round(x) for x, _ in tiles})
    slot_rows = sorted({round(y) for _, y in tiles}, reverse=True)
    origin_x = {round(x): x for x, _ in tiles}
    origin_y = {round(y): y for _, y in tiles}
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    home = None
    for row, y in enumerate(slot_rows, 1):
        for column, x in enumerate(slot_columns, 1):
            x0, y0 = origin_x[x], origin_y[y]
            if x0 <= centre_x <= x0 + tile_width and y0 <= centre_y <= y0 + tile_height:
                home = (row, column)
    if home is None:
        print(f"FAIL power map: the keep-out at ({centre_x:.0f}, {centre_y:.0f}) um stands in no slot of the "
              f"{len(slot_rows)} x {len(slot_columns)} field")
        return 1

    def slot_bins(row, column):
        x0, y0 = origin_x[slot_columns[column - 1]], origin_y[slot_rows[row - 1]]
        return (slice(int(y0 / args.bin), int(numpy.ceil((y0 + tile_height) / args.bin))),
                slice(int(x0 / args.bin), int(numpy.ceil((x0 + tile_width) / args.bin))))

    # Heat spreads over about a slot and a half, so a place is judged by the
    # power density over the window of the spreading side centred on it.
    reach = int(round(args.spread / args.bin / 2))

    def window_density(plane, x, y):
        row, column = int(y / args.bin), int(x / args.bin)
        r0, r1 = max(0, row - reach), min(rows, row + reach)
        c0, c1 = max(0, column - reach), min(columns, column + reach)
        return plane[r0:r1, c0:c1].sum() / ((r1 - r0) * (c1 - c0) * args.bin ** 2) * 1e9

    # The keep-out could take any slot that holds a tile. Each such slot is
    # judged on the map as it would be with the keep-out there: its own cells
    # move to the keep-out's slot, spread evenly over it. The keep-out's own
    # slot is judged on the map as it is.
    home_bins = slot_bins(*home)
    home_size = grid[home_bins].size
    candidates = []
    for row in range(1, len(slot_rows) + 1):
        for column in range(1, len(slot_columns) + 1):
            x0, y0 = origin_x[slot_columns[column - 1]], origin_y[slot_rows[row - 1]]
            if (row, column) != home and not any(abs(x - x0) < 1 and abs(y - y0) < 1 for x, y in tiles):
                continue
            plane = grid
            if (row, column) != home:
                plane = grid.copy()
                bins = slot_bins(row, column)
                moved = plane[bins].sum()
                plane[bins] = 0.0
                plane[home_bins] += moved / home_size
            value = window_density(plane, x0 + tile_width / 2, y0 + tile_height / 2)
            candidates.append((value, row, column))
    candidates.sort(reverse=True)
    best, best_row, best_column = candidates[0]
    around = next(value for value, row, column in candidates if (row, column) == home)
    rank = 1 + sum(1 for value, _, _ in candidates if value > around)
    for value, row, column in candidates:
        mark = " keep-out" if (row, column) == home else ""
        print(f"power map: slot row {row} column {column}: {value:.0f} mW/mm2{mark}")
    detail = (f"row {home[0]} column {home[1]}, centre ({centre_x:.0f}, {centre_y:.0f}) um, {around:.0f} mW/mm2 "
              f"over the {args.spread:.0f} um window on it, {100 * around / best:.1f}% of the hottest slot's "
              f"{best:.0f} (row {best_row} column {best_column}); rank {rank} of {len(candidates)} slots")
    passed = around >= args.least_share * best
    print(f"{'PASS' if passed else 'FAIL'} keep-out: {detail}, at least {100 * args.least_share:.0f}% asked")
    return 0 if passed else 1

if __name__ == "__main__":
    sys.exit(main())
