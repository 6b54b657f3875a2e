#!/usr/bin/env python3
# ============================================================================
# gds_layer_bad.py
# Two GDS files that differ by one M5 rectangle
# ============================================================================

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--source")
parser.add_argument("--top", default="vsq")
parser.add_argument("base")
parser.add_argument("other")
args = parser.parse_args()

M1 = (19, 0)
M1_PIN = (19, 251)
V1 = (21, 0)
M2 = (20, 0)
M3 = (30, 0)
M5 = (50, 0)

# ============================================================================
# Base layout
# ============================================================================

layout = db.Layout()
if args.source:
    layout.read(args.source)
    top = layout.cell(args.top)
else:
    layout.dbu = 0.00025
    top = layout.create_cell(args.top)
    cell = layout.create_cell("SPARE_CELL")
    cell.shapes(layout.layer(*M1)).insert(db.Box(0, 0, 72, 1080))
    cell.shapes(layout.layer(*M1)).insert(db.Box(288, 0, 360, 1080))
    cell.shapes(layout.layer(*M1_PIN)).insert(db.Text("A", db.Trans(36, 540)))
    cell.shapes(layout.layer(*V1)).insert(db.Box(0, 500, 72, 572))
    cell.shapes(layout.layer(*M2)).insert(db.Box(-40, 500, 400, 572))
    pitch = db.Vector(1440, 4320)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(), pitch.x * db.Vector(1, 0), pitch.y * db.Vector(0, 1), 20, 10))
    for row in range(10):
        top.shapes(layout.layer(*M3)).insert(db.Box(row * 2000, 0, row * 2000 + 96, 43200))
        top.shapes(layout.layer(*M5)).insert(db.Box(0, row * 4320 + 800, 28800, row * 4320 + 896))
layout.write(args.base)

# ============================================================================
# One rectangle more on M5
# ============================================================================

box = top.bbox()
centre = box.center()
size = int(2.0 / layout.dbu)
top.shapes(layout.layer(*M5)).insert(db.Box(centre.x, centre.y + 100, centre.x + size, centre.y + 100 + size // 4))
layout.write(args.other)
