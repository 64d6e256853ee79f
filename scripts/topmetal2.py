#!/usr/bin/env python3
# ===========================================================================
# topmetal2.py : no TopMetal2 shape in the block GDS
# ===========================================================================

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

KLAYOUT_TECH = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech"


def fail(message):
    print("error: " + message, file=sys.stderr)
    print("FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser(
    description="Fail if the GDS holds any shape on a TopMetal2 layer, which the top level owns.")
parser.add_argument("gds", type=Path)
parser.add_argument("--map", type=Path, default=KLAYOUT_TECH / "sg13g2.map", help="layer map of the kit")
arguments = parser.parse_args()

# TopMetal2 layer numbers from the map: name, purposes, layer, datatype
layers = set()
if not arguments.map.is_file():
    fail("missing layer map %s" % arguments.map)
for line in arguments.map.read_text().splitlines():
    words = line.split()
    if len(words) >= 4 and words[0] == "TopMetal2" and words[2].isdigit():
        layers.add(int(words[2]))
if not layers:
    fail("%s names no TopMetal2 layer" % arguments.map)

if not arguments.gds.is_file():
    fail("missing GDS %s" % arguments.gds)
layout = db.Layout()
layout.read(str(arguments.gds))
tops = [cell.name for cell in layout.top_cells()]
if not tops:
    fail("%s has no top cell" % arguments.gds)

# Every datatype of the layer counts: drawing, pin, fill, text and markers
shapes = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in layers:
        continue
    for cell in layout.each_cell():
        count = cell.shapes(index).size()
        if count:
            print("%s: %d shapes on %d/%d" % (cell.name, count, info.layer, info.datatype))
            shapes += count

print("%s, top cell %s, %d cells, %d TopMetal2 shapes (layer %s)" % (
    arguments.gds, " ".join(tops), layout.cells(), shapes, ",".join(map(str, sorted(layers)))))
print("FAIL" if shapes else "PASS")
sys.exit(1 if shapes else 0)
