#!/usr/bin/env python3
# ===========================================================================
# check_density.py : kit density deck and window table of a GDS
# ===========================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
DECK = KIT / "libs.tech" / "klayout" / "tech" / "drc" / "run_drc.py"

# Layers of the global table in the deck's log
LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# TopMetal2 belongs to the top, which fills it over the whole chip, so its
# rules are reported and not counted against the block.
TOP_RULES = re.compile(r"^TM2\.")

# Window rules: drawn and filler datatypes, least and largest share
WINDOWS = {
    "Activ": ((1, 0), (1, 22), 0.25, 0.65),
    "Metal1": ((8, 0), (8, 22), 0.25, 0.75),
    "Metal2": ((10, 0), (10, 22), 0.25, 0.75),
    "Metal3": ((30, 0), (30, 22), 0.25, 0.75),
    "Metal4": ((50, 0), (50, 22), 0.25, 0.75),
    "Metal5": ((67, 0), (67, 22), 0.25, 0.75),
}
WINDOW_UM = 800.0


def fail(message):
    print("error: " + message, file=sys.stderr)
    print("FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Run the kit's density deck on a GDS and judge every layer the block draws.")
parser.add_argument("gds", type=Path)
parser.add_argument("--top", default="rre")
parser.add_argument("--run-dir", type=Path, required=True)
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

if not arguments.gds.is_file():
    fail("%s cannot be read" % arguments.gds)
if not DECK.is_file():
    fail("the kit's deck %s is missing" % DECK)

# ---------------------------------------------------------------------------
# Deck
# ---------------------------------------------------------------------------

# The deck exits 1 on any rule, TopMetal2's too, so its report decides.
run_dir = arguments.run_dir.resolve()
subprocess.run(["rm", "-rf", str(run_dir)], check=True)
with open(str(run_dir) + ".log", "w") as log:
    subprocess.run([sys.executable, str(DECK), "--path=%s" % arguments.gds.resolve(), "--topcell=%s" % arguments.top,
                    "--density_only", "--density_thr=%d" % arguments.threads, "--run_dir=%s" % run_dir],
                   stdout=log, stderr=subprocess.STDOUT)

logs = sorted(run_dir.glob("*_density.log"))
reports = sorted(run_dir.glob("*_density.lyrdb"))
if len(logs) != 1 or len(reports) != 1:
    fail("the deck left no single log and report in %s" % run_dir)
text = logs[0].read_text(errors="replace")
if "KLayout DRC run for density table completed" not in text:
    fail("the deck did not complete, see %s" % logs[0])

# ---------------------------------------------------------------------------
# Global density
# ---------------------------------------------------------------------------

print("%-10s %9s %8s %8s" % ("layer", "density", "least", "largest"))
for layer in LAYERS:
    match = re.search(r"%s\s+Density %% =\s*([\d.]+)%%\s+\[Min = ([\d.]+)%%(?:,\s+Max = ([\d.]+)%%)?\]" % layer, text)
    if not match:
        fail("no global density of %s in %s" % (layer, logs[0]))
    largest = match.group(3) + "%" if match.group(3) else "-"
    print("%-10s %8s%% %7s%% %8s" % (layer, match.group(1), match.group(2), largest))

# ---------------------------------------------------------------------------
# Windows
# ---------------------------------------------------------------------------

# The deck lists only the windows that fail, so every window is measured
# here on the deck's grid: 800 um windows at a 400 um step, and a last row
# and column flush with the die.
layout = db.Layout()
layout.read(str(arguments.gds))
top = layout.cell(arguments.top)
if top is None:
    fail("no cell %s in %s" % (arguments.top, arguments.gds))
die = top.dbbox()


def origins(low, high):
    values = []
    position = low
    while position + WINDOW_UM <= high + 1e-6:
        values.append(position)
        position += WINDOW_UM / 2
    if not values or values[-1] + WINDOW_UM < high - 1e-6:
        values.append(max(low, high - WINDOW_UM))
    return values


class WindowArea(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0.0

    def put(self, column, row, tile, value, dbu, clip):
        self.area += value


def covered(indexes, window, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(WINDOW_UM / 8, WINDOW_UM / 8)
    processor.tile_origin(window.left, window.bottom)
    processor.tiles(8, 8)
    names = []
    for position, index in enumerate(indexes):
        names.append("layer%d" % position)
        processor.input(names[-1], layout, top.cell_index(), index)
    receiver = WindowArea()
    processor.output("area", receiver)
    processor.queue("_output(area, ((%s) & _tile).area(_tile.bbox))" % " + ".join(names))
    processor.execute("window")
    return receiver.area * layout.dbu * layout.dbu / (window.width() * window.height())


print()
print("%-10s %8s %10s %10s  %s" % ("layer", "windows", "least", "largest", "least window (um)"))
for layer, (drawn, filler, least_limit, largest_limit) in WINDOWS.items():
    indexes = [layout.find_layer(*pair) for pair in (drawn, filler)]
    indexes = [index for index in indexes if index is not None]
    if not indexes:
        fail("no %s shape in %s" % (layer, arguments.gds))
    shares = []
    for x in origins(die.left, die.right):
        for y in origins(die.bottom, die.top):
            window = db.DBox(x, y, x + WINDOW_UM, y + WINDOW_UM)
            shares.append((covered(indexes, window, arguments.threads), window))
    least = min(shares, key=lambda item: item[0])
    largest = max(share for share, window in shares)
    print("%-10s %8d %9.2f%% %9.2f%%  (%.0f, %.0f)" % (layer, len(shares), 100 * least[0], 100 * largest,
                                                     least[1].left, least[1].bottom))

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

report = rdb.ReportDatabase("")
report.load(str(reports[0]))
counted = []
print()
for category in report.each_category():
    items = category.num_items()
    if items == 0:
        continue
    if TOP_RULES.match(category.name()):
        print("top   %-10s %d, TopMetal2 is filled by the top" % (category.name(), items))
    else:
        print("fail  %-10s %d" % (category.name(), items))
        counted.append(category.name())

if counted:
    fail("density rules broken: %s" % ", ".join(counted))
print("PASS")
