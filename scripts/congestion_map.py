#!/usr/bin/env python3
# =============================================================================
# congestion_map.py : routing demand map from global route guides
# =============================================================================
"""Print a map of global routing demand against track supply.

Each guide box that spans more than one gcell along its layer's direction
holds one track through every gcell it crosses. The supply of a gcell is
its tracks less the router's layer adjustment, with Metal2 to Metal4 taken
away over the macros, whose obstructions block them.
"""

import argparse
import re
import sys

# Direction, track pitch and router adjustment of each signal layer
LAYERS = {
    "Metal2": ("V", 0.48, 0.65),
    "Metal3": ("H", 0.42, 0.50),
    "Metal4": ("V", 0.48, 0.15),
    "Metal5": ("H", 0.42, 0.15),
}
MACRO_BLOCKED = {"Metal2", "Metal3", "Metal4"}


def read_def(path):
    units = None
    die = None
    macros = []
    with open(path) as handle:
        in_components = False
        pending = None
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                if line.lstrip().startswith("- "):
                    pending = line
                elif pending is not None:
                    pending += line
                if pending is not None and pending.rstrip().endswith(";"):
                    match = re.search(r"-\s+\S+\s+(RM_IHPSG13\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending, re.S)
                    if match:
                        macros.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
                    pending = None
    if units is None or die is None:
        sys.exit("error: no UNITS or DIEAREA in %s" % path)
    return units, die, macros


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_guides(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[4] in LAYERS:
                try:
                    boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
                except ValueError:
                    sys.exit("error: unparsed guide line: %s" % line.strip())
            elif len(words) == 5 and words[4].startswith(("Metal", "TopMetal")):
                continue
            elif len(words) not in (0, 1) and not (len(words) == 5):
                sys.exit("error: unparsed guide line: %s" % line.strip())
    if not boxes:
        sys.exit("error: no guide boxes on Metal2 to Metal5 in %s" % path)
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guide")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gcell", type=float, default=7.2, help="gcell size in um")
    parser.add_argument("--tile", type=int, default=8, help="gcells per map tile")
    parser.add_argument("--hot", type=int, default=12, help="hottest tiles listed")
    args = parser.parse_args()

    units, die, macros = read_def(args.def_file)
    sizes = macro_sizes(args.lef)
    gcell = int(round(args.gcell * units))
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell

    # Gcells under a macro
    blocked = set()
    for master, x, y, orient in macros:
        if master not in sizes:
            sys.exit("error: no LEF size for %s" % master)
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x1 = x + int(round(width * units))
        y1 = y + int(round(height * units))
        for column in range(x // gcell, (x1 - 1) // gcell + 1):
            for row in range(y // gcell, (y1 - 1) // gcell + 1):
                blocked.add((column, row))

    demand = {layer: {} for layer in LAYERS}
    for x0, y0, x1, y1, layer in read_guides(args.guide):
        direction = LAYERS[layer][0]
        first_column, last_column = x0 // gcell, (x1 - 1) // gcell
        first_row, last_row = y0 // gcell, (y1 - 1) // gcell
        spans = last_column > first_column if direction == "H" else last_row > first_row
        if not spans:
            continue
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                key = (column, row)
                demand[layer][key] = demand[layer].get(key, 0) + 1

    def supply(layer, key):
        direction, pitch, adjustment = LAYERS[layer]
        if layer in MACRO_BLOCKED and key in blocked:
            return 0.0
        return args.gcell / pitch * (1.0 - adjustment)

    # Tiles: the highest layer usage of the summed gcells, in percent
    tile_columns = (columns + args.tile - 1) // args.tile
    tile_rows = (rows + args.tile - 1) // args.tile
    tiles = {}
    for layer in LAYERS:
        for (column, row), count in demand[layer].items():
            tile = (column // args.tile, row // args.tile)
            entry = tiles.setdefault(tile, {name: [0, 0.0] for name in LAYERS})
            entry[layer][0] += count
    for tile_column in range(tile_columns):
        for tile_row in range(tile_rows):
            entry = tiles.setdefault((tile_column, tile_row), {name: [0, 0.0] for name in LAYERS})
            for column in range(tile_column * args.tile, min(columns, (tile_column + 1) * args.tile)):
                for row in range(tile_row * args.tile, min(rows, (tile_row + 1) * args.tile)):
                    for layer in LAYERS:
                        entry[layer][1] += supply(layer, (column, row))

    usage = {}
    for tile, entry in tiles.items():
        best = (0.0, "-")
        for layer, (count, available) in entry.items():
            if available > 0:
                best = max(best, (100.0 * count / available, layer))
            elif count > 0:
                best = max(best, (999.0, layer))
        usage[tile] = best

    tile_um = args.tile * args.gcell
    print("guide demand over track supply, highest layer of each %.1f um tile, north up" % tile_um)
    print("digit: tens of percent, X: 100% or more, '.': under 10%")
    for tile_row in reversed(range(tile_rows)):
        line = ""
        for tile_column in range(tile_columns):
            percent = usage[(tile_column, tile_row)][0]
            if percent >= 100.0:
                line += "X"
            elif percent < 10.0:
                line += "."
            else:
                line += str(int(percent // 10))
        print("%7.1f %s" % (tile_row * tile_um, line))

    print("hottest tiles (lower left corner in um, layer, usage):")
    ranked = sorted(usage.items(), key=lambda item: -item[1][0])
    for (tile_column, tile_row), (percent, layer) in ranked[:args.hot]:
        print("  (%7.1f, %6.1f)  %-7s %6.1f%%" % (tile_column * tile_um, tile_row * tile_um, layer, percent))
    for layer in LAYERS:
        total = sum(demand[layer].values())
        available = sum(entry[layer][1] for entry in tiles.values())
        print("%-7s %9d gcell tracks used of %10.0f, %5.1f%%" % (layer, total, available, 100.0 * total / available))


if __name__ == "__main__":
    main()
