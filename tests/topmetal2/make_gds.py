#!/usr/bin/env python3
# ===========================================================================
# make_gds.py : small GDS with an optional TopMetal2 strap
# ===========================================================================

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="Write a small block GDS with a Metal5 strap, and a "
                                             "TopMetal2 strap beside it with --topmetal2.")
parser.add_argument("output")
parser.add_argument("--topmetal2", action="store_true")
arguments = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("rre")
cell.shapes(layout.layer(67, 0)).insert(db.Box(0, 0, 2000, 50000))
if arguments.topmetal2:
    cell.shapes(layout.layer(134, 0)).insert(db.Box(10000, 0, 16000, 50000))
layout.write(arguments.output)
