#!/usr/bin/env python3
# ============================================================================
# drop_map.py
# Static IR drop map of both supply nets
# ============================================================================

import argparse
import csv
import gzip
import math
import os
import re
import sys
import tomllib

import numpy
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--ir-dir", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--feed-points")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--bin", type=float, default=1.0)
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--title", default="Static IR drop")
parser.add_argument("--run", required=True, help="the run that made the drop, as the picture names it")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
if not arguments.run.strip():
    parser.error("--run must name the run that made the picture")

NAME = "scripts/drop_map.py"
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    sys.exit(f"drop_map: {message}")


# ============================================================================
# Inputs
# ============================================================================

# Supply voltage from the Liberty nom_voltage
if not os.path.isfile(arguments.liberty):
    fail(f"no Liberty at {arguments.liberty}")
opener = gzip.open if arguments.liberty.endswith(".gz") else open
supply = None
with opener(arguments.liberty, "rt") as stream:
    for line in stream:
        found = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)", line)
        if found:
            supply = float(found.group(1))
            break
if supply is None:
    fail(f"no nom_voltage in {arguments.liberty}")

# Outline and banks from the DEF. Macros wider than 5 um are the banks.
if not os.path.isfile(arguments.def_file):
    fail(f"no DEF at {arguments.def_file}")
macros = {}
for path in arguments.lef:
    if not os.path.isfile(path):
        fail(f"no LEF at {path}")
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 2 and (words[0] == "SITE" or words[0] == "END" and words[1] == macro):
            macro = None
        elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            macros[macro] = (float(words[1]), float(words[3].rstrip(";")))
die = None
banks = []
units = None
with open(arguments.def_file) as stream:
    for line in stream:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif die is None and units and line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if found and found.group(2) in macros and macros[found.group(2)][0] > 5.0:
            width, height = macros[found.group(2)]
            if found.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(found.group(3)) / units, int(found.group(4)) / units
            banks.append((x, y, x + width, y + height))
        if line.startswith("END COMPONENTS"):
            break
if die is None:
    fail(f"{arguments.def_file} has no UNITS or DIEAREA")

# Feed points, optional
feed_points = {}
if arguments.feed_points:
    if not os.path.isfile(arguments.feed_points):
        fail(f"no feed point file at {arguments.feed_points}")
    with open(arguments.feed_points, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    for net in arguments.nets:
        feed_points[net] = [(float(x), float(y)) for _, x, y in sources.get(net, [])]


# Drop of every pin: the supply less the voltage on a power net, the
# voltage itself on a ground net
def read_drops(net):
    path = os.path.join(arguments.ir_dir, f"{net}.voltage.csv")
    if not os.path.isfile(path):
        fail(f"no voltage file at {path}")
    pins = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        if [field.strip() for field in next(rows, [])] != HEADER:
            fail(f"{path} does not start with the header {','.join(HEADER)}")
        for number, row in enumerate(rows, start=2):
            if not row:
                continue
            try:
                x, y, volts = float(row[-3]), float(row[-2]), float(row[-1])
            except (ValueError, IndexError):
                fail(f"{path} line {number} is not numeric: {','.join(row)}")
            drop = supply - volts if net.startswith("VDD") else volts
            pins.append((x, y, drop, row[0], row[1], row[2]))
    if not pins:
        fail(f"{path} holds no pins")
    return pins


columns = math.ceil((die[2] - die[0]) / arguments.bin - 1e-9)
rows = math.ceil((die[3] - die[1]) / arguments.bin - 1e-9)
maps = {}
worst = {}
for net in arguments.nets:
    pins = read_drops(net)
    values = numpy.array([pin[:3] for pin in pins])
    column = numpy.clip(((values[:, 0] - die[0]) / arguments.bin).astype(int), 0, columns - 1)
    row = numpy.clip(((values[:, 1] - die[1]) / arguments.bin).astype(int), 0, rows - 1)
    grid = numpy.full((rows, columns), -numpy.inf)
    numpy.maximum.at(grid, (row, column), values[:, 2])
    maps[net] = grid
    worst[net] = pins[int(numpy.argmax(values[:, 2]))]
    x, y, drop, instance, terminal, layer = worst[net]
    print(f"{NAME}: {net} {len(pins):,} pins, mean drop {values[:, 2].mean() * 1e3:.2f} mV, "
          f"worst {drop * 1e3:.2f} mV ({drop / supply * 100:.2f}% of {supply:g} V) "
          f"at ({x:.3f}, {y:.3f}) um, {instance} {terminal} on {layer}")

# ============================================================================
# Colour scale
# ============================================================================

# Blue for no drop to dark red for the top of the scale
PALETTE = [0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xe0f3f8, 0xffffbf,
           0xfee090, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026]
LEVELS = 64
NO_PIN = 0xd9d9d9


def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(PALETTE) - 1)
    low = min(int(position), len(PALETTE) - 2)
    part = position - low
    channels = [round(((PALETTE[low] >> shift) & 255) * (1 - part) + ((PALETTE[low + 1] >> shift) & 255) * part)
                for shift in (16, 8, 0)]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# The scale runs from zero to the worst drop of either net, rounded up to
# a whole tick, so that both maps share it.
highest = max(pin[2] for pin in worst.values()) * 1e3
step = next(step for step in (0.5, 1, 2, 2.5, 5, 10, 20, 50) if highest / step <= 8)
top_mv = step * max(1, math.ceil(highest / step - 1e-9))

# ============================================================================
# Picture
# ============================================================================

# The viewer's bitmap font keeps its pixel size at any zoom: advance and
# height of a character in pixels at font size 1, and the drop of the
# glyphs' lower edge below the text origin
ADVANCE = 9
HEIGHT = 14
TEXT_DROP = 4
MARGIN = 8
LINE = HEIGHT + 5
BAR = 16
TEXT_LAYER = 200
FRAME_LAYER = 201
MARK_LAYER = 202
FEED_LAYER = 203
EMPTY_LAYER = 204

tick_labels = []
tick = 0.0
while tick <= top_mv + 1e-9:
    tick_labels.append((tick, f"{tick:g} mV  {tick / (supply * 1e3) * 100:.2f}%"))
    tick += step
scale_width = BAR + MARGIN + ADVANCE * max(len(label) for _, label in tick_labels)
die_width = die[2] - die[0]
die_height = die[3] - die[1]
panels = len(arguments.nets)
scale = (arguments.width - (panels + 2) * MARGIN - scale_width) / (panels * die_width)
panel_width = die_width * scale
panel_height = die_height * scale
notes = [f"static drop, worst pin per {arguments.bin:g} um bin, {arguments.run}", f"drawn by {NAME}"]
below = 2 * LINE
picture_height = int(MARGIN + 3 * LINE + panel_height + below + len(notes) * LINE + MARGIN)
panel_bottom = MARGIN + len(notes) * LINE + below
panel_top = panel_bottom + panel_height

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("VSQ_DROP")
texts = top.shapes(layout.layer(TEXT_LAYER, 0))
frames = top.shapes(layout.layer(FRAME_LAYER, 0))
marks = top.shapes(layout.layer(MARK_LAYER, 0))
feeds = top.shapes(layout.layer(FEED_LAYER, 0))
empty = top.shapes(layout.layer(EMPTY_LAYER, 0))
levels = [top.shapes(layout.layer(level, 0)) for level in range(LEVELS)]


def outline(shapes, box, width):
    shapes.insert(db.DBox(box.left, box.bottom, box.right, box.bottom + width))
    shapes.insert(db.DBox(box.left, box.top - width, box.right, box.top))
    shapes.insert(db.DBox(box.left, box.bottom, box.left + width, box.top))
    shapes.insert(db.DBox(box.right - width, box.bottom, box.right, box.top))


def text(string, x, bottom):
    texts.insert(db.DText(string, db.DTrans(db.DVector(x, bottom - TEXT_DROP))))


text(arguments.title, MARGIN, picture_height - MARGIN - LINE)
text(notes[0], MARGIN, MARGIN + LINE)
text(notes[1], MARGIN, MARGIN)

for number, net in enumerate(arguments.nets):
    left = MARGIN + number * (panel_width + MARGIN)

    def place(x, y):
        return db.DPoint(left + (x - die[0]) * scale, panel_bottom + (y - die[1]) * scale)

    # Bins
    grid = maps[net]
    empty.insert(db.DBox(place(die[0], die[1]), place(die[2], die[3])))
    for row, column in zip(*numpy.nonzero(numpy.isfinite(grid))):
        level = min(LEVELS - 1, max(0, int(grid[row, column] * 1e3 / top_mv * LEVELS)))
        x = die[0] + column * arguments.bin
        y = die[1] + row * arguments.bin
        levels[level].insert(db.DBox(place(x, y), place(min(x + arguments.bin, die[2]), min(y + arguments.bin, die[3]))))

    # Outline, banks, feed points and the worst pin
    outline(frames, db.DBox(place(die[0], die[1]), place(die[2], die[3])), 2)
    for bank in banks:
        outline(frames, db.DBox(place(bank[0], bank[1]), place(bank[2], bank[3])), 1)
    for x, y in feed_points.get(net, []):
        point = place(x, y)
        feeds.insert(db.DBox(point.x - 1.5, point.y - 1.5, point.x + 1.5, point.y + 1.5))
    x, y, drop, instance, terminal, layer = worst[net]
    point = place(x, y)
    outline(marks, db.DBox(point.x - 6, point.y - 6, point.x + 6, point.y + 6), 2)
    marks.insert(db.DBox(point.x - 10, point.y - 1, point.x + 10, point.y + 1))
    marks.insert(db.DBox(point.x - 1, point.y - 10, point.x + 1, point.y + 10))

    text(net, left, panel_top + MARGIN)
    text(f"worst {drop * 1e3:.2f} mV, {drop / supply * 100:.2f}%", left, panel_bottom - LINE)
    text(f"at ({x:.1f}, {y:.1f}) um", left, panel_bottom - 2 * LINE)

# Colour bar with ticks in mV and in percent of the supply
bar_left = MARGIN + panels * (panel_width + MARGIN)
for level in range(LEVELS):
    levels[level].insert(db.DBox(bar_left, panel_bottom + panel_height * level / LEVELS,
                                 bar_left + BAR, panel_bottom + panel_height * (level + 1) / LEVELS))
outline(frames, db.DBox(bar_left, panel_bottom, bar_left + BAR, panel_top), 1)
for tick, label in tick_labels:
    y = panel_bottom + panel_height * tick / top_mv
    frames.insert(db.DBox(bar_left + BAR, y - 0.5, bar_left + BAR + 4, y + 0.5))
    text(label, bar_left + BAR + MARGIN, y - HEIGHT / 2)
text(f"mV, % of {supply:g} V", bar_left, panel_top + MARGIN)

view = lay.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-color", "#000000"),
                   ("text-lazy-rendering", "false"), ("default-font-size", "1")):
    view.set_config(key, value)
view.show_layout(layout, False)
view.max_hier()

# The text layer is white, because its colour marks the text origin with a dot.
styles = [(EMPTY_LAYER, NO_PIN)] + [(level, colour((level + 0.5) / LEVELS)) for level in range(LEVELS)]
styles += [(FEED_LAYER, 0xffffff), (FRAME_LAYER, 0x000000), (MARK_LAYER, 0x000000), (TEXT_LAYER, 0xffffff)]
for layer, fill in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = 0x000000 if layer == FEED_LAYER else fill
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
view.save_image_with_options(arguments.out, arguments.width, picture_height, 0, 1, 0,
                             db.DBox(0, 0, arguments.width, picture_height), False)
print(f"{NAME}: scale 0 to {top_mv:g} mV, wrote {arguments.out}, {arguments.width} x {picture_height} px")
