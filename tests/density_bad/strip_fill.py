#!/usr/bin/env python3
# ===========================================================================
# strip_fill.py : copy of a GDS without its Metal2 to Metal5 fill
# ===========================================================================

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
removed = 0
for number in (10, 30, 50, 67):
    index = layout.find_layer(number, 22)
    if index is None:
        continue
    for cell in layout.each_cell():
        removed += cell.shapes(index).size()
        cell.shapes(index).clear()
layout.write(target)
print("stripped %d fill shapes from Metal2 to Metal5: %s -> %s" % (removed, source, target))
if removed == 0:
    sys.exit(1)
