#!/usr/bin/env python3
# ============================================================================
# picture_units.py
# Layout picture with the cells coloured by unit
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--picture", nargs=2, action="append", required=True, metavar=("PNG", "WIDTH"))
parser.add_argument("--fanout-limit", type=int, default=40)
parser.add_argument("--run", required=True, help="the run that made the layout, as the picture names it")
arguments = parser.parse_args()
if not arguments.run.strip():
    parser.error("--run must name the run that made the picture")

NAME = "flow/picture_units.py"


def fail(message):
    sys.exit(f"picture_units: {message}")


# ============================================================================
# Groups
# ============================================================================

# Legend, colour and instance name pattern. Unit groups pass their unit on
# to the unnamed cells around them, and neutral groups do not.
UNITS = [
    ("queue, store port",      0x4e79a7, r"(u_queue_ctrl|u_store_port)[./]"),
    ("entry array, compare",   0x59a14f, r"u_entry_array[./]"),
    ("lookup, column select",  0xf28e2b, r"u_lookup[./]"),
    ("merge",                  0xe15759, r"u_merge[./]"),
    ("drain",                  0xb07aa1, r"u_drain[./]"),
    ("APB registers",          0x76b7b2, r"u_apb_regs[./]"),
    ("memory BIST",            0xedc948, r"u_mbist[./]"),
]
NEUTRAL = [
    ("banks",                  0xffffff, r"g_bank\\?\["),
    ("clock, reset, scan",     0x9a9a9a, r"(clkbuf|apb_clock_delay|u_reset_sync|u_apb_reset_sync|scan_|port_(scan|test|rst|apb_rst))"),
    ("fill, decap, taps",      0xe2e2e2, r"(FILLER_|TAP_|PHY_EDGE_)"),
    ("spare cells",            0x000000, r"^spare_[a-z]+_\d+_"),
]
GROUPS = UNITS + NEUTRAL + [("not assigned", 0xff00ff, "")]
BANK = len(UNITS)
TEST = len(UNITS) + 1
FILL = len(UNITS) + 2
NONE = len(GROUPS) - 1
patterns = [re.compile(pattern) for _, _, pattern in UNITS + NEUTRAL]

# Scan and clock pins tie units together without a logical relation.
SKIP_PINS = {"SI", "SE", "CLK"}

# ============================================================================
# Cell sizes
# ============================================================================

sizes = {}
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
            sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))

# ============================================================================
# Placed design
# ============================================================================

if not os.path.isfile(arguments.def_file):
    fail(f"no DEF at {arguments.def_file}")
text = open(arguments.def_file).read()
units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die_match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not units_match or not die_match:
    fail(f"{arguments.def_file} has no UNITS or DIEAREA")
units = float(units_match.group(1))
die = [int(value) for value in die_match.groups()]


def section(keyword):
    found = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.M | re.S)
    if not found:
        fail(f"{arguments.def_file} has no {keyword} section")
    return found.group(1)


names = []
cells = []
boxes = []
index = {}
component = re.compile(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
for name, cell, x, y, orient in component.findall(section("COMPONENTS")):
    if cell not in sizes:
        fail(f"cell {cell} of {name} is in no LEF")
    width, height = (round(size * units) for size in sizes[cell])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    index[name] = len(names)
    names.append(name)
    cells.append(cell)
    boxes.append((int(x), int(y), int(x) + width, int(y) + height))
components = int(re.search(r"^COMPONENTS (\d+)", text, re.M).group(1))
unplaced = components - len(names)

# Signal nets as lists of instance indices, without the skipped pins
nets = []
members = None
for line in section("NETS").splitlines():
    stripped = line.lstrip()
    if stripped.startswith("- "):
        members = []
        stripped = stripped[2:].partition(" ")[2]
    if members is None:
        continue
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", stripped.split("+")[0]):
        if instance != "PIN" and pin not in SKIP_PINS and instance in index:
            members.append(index[instance])
    if "+" in stripped or ";" in stripped:
        if "USE CLOCK" not in line and len(members) > 1:
            nets.append(members)
        members = None
del text

# ============================================================================
# Unit of each cell
# ============================================================================

group = [NONE] * len(names)
for number, name in enumerate(names):
    for kind, pattern in enumerate(patterns):
        if pattern.match(name):
            group[number] = kind
            break
named = defaultdict(int)
for kind in group:
    named[kind] += 1


def spread(usable, voters):
    neighbours = defaultdict(list)
    for members in usable:
        weight = 1.0 / (len(members) - 1)
        for member in members:
            if group[member] == NONE:
                neighbours[member].append((members, weight))
    open_cells = set(neighbours)
    rounds = 0
    while open_cells:
        decided = {}
        for cell in open_cells:
            votes = defaultdict(float)
            for members, weight in neighbours[cell]:
                for member in members:
                    if group[member] in voters:
                        votes[group[member]] += weight
            if votes:
                decided[cell] = max(sorted(votes), key=lambda kind: votes[kind])
        if not decided:
            break
        for cell, kind in decided.items():
            group[cell] = kind
        open_cells -= set(decided)
        rounds += 1
    return rounds


# Unnamed cells (synthesized logic, buffers, hold cells) take, round by
# round, the unit that most of their assigned neighbours carry. Nets above
# the fanout limit join only after that, because resets and broadcasts
# would otherwise pull whole buffer trees into one unit. What is left over
# hangs on the scan ports or the reset synchronizers.
units_only = set(range(len(UNITS)))
rounds = spread([members for members in nets if len(members) <= arguments.fanout_limit], units_only)
rounds += spread(nets, units_only)
rounds += spread(nets, {TEST})

counts = defaultdict(int)
for kind in group:
    counts[kind] += 1

print(f"{NAME}: {arguments.def_file}, {len(names):,} placed cells, {unplaced} unplaced, {len(nets):,} nets, "
      f"{rounds} rounds")
print(f"{'group':<24} {'colour':<8} {'by name':>8} {'by nets':>8} {'total':>8}")
for kind, (label, colour, _) in enumerate(GROUPS[:NONE]):
    print(f"{label:<24} #{colour:06x}  {named[kind]:>8,} {counts[kind] - named[kind]:>8,} {counts[kind]:>8,}")
print(f"{GROUPS[NONE][0]:<24} #{GROUPS[NONE][1]:06x}  {'':>8} {'':>8} {counts[NONE]:>8,}")
print(f"{'all':<24} {'':<8} {len(names) - named[NONE]:>8,} {named[NONE] - counts[NONE]:>8,} {len(names):>8,}")

# ============================================================================
# Picture
# ============================================================================

# The viewer's bitmap font keeps its pixel size at any zoom. Advance and
# height of a character in pixels for each font size, and the drop of the
# glyphs' lower edge below the text origin
FONT = {0: (8, 13), 1: (9, 14)}
TEXT_DROP = 4
MARGIN = 8
GAP = 6
LINE_GAP = 5
FRAME = 2
TEXT_LAYER = 100
FRAME_LAYER = 101

# Macros wider than 5 um are the banks, the rest of the group tie cells.
banks = sorted((boxes[number], names[number]) for number in range(len(names))
               if group[number] == BANK and sizes[cells[number]][0] > 5.0)
die_width = (die[2] - die[0]) / units
die_height = (die[3] - die[1]) / units


def outline(shapes, box, width):
    shapes.insert(db.DBox(box.left, box.bottom, box.right, box.bottom + width))
    shapes.insert(db.DBox(box.left, box.top - width, box.right, box.top))
    shapes.insert(db.DBox(box.left, box.bottom, box.left + width, box.top))
    shapes.insert(db.DBox(box.right - width, box.bottom, box.right, box.top))


def draw(path, width):
    # Large pictures carry the cell counts, small ones the names alone.
    detailed = width >= 600
    font_size = 1 if detailed else 0
    advance, height = FONT[font_size]
    line = height + LINE_GAP
    shown = [kind for kind in range(len(GROUPS)) if counts[kind] or kind != NONE]
    entries = [(kind, f"{counts[kind]:>8,}  {GROUPS[kind][0]}" if detailed else GROUPS[kind][0]) for kind in shown]
    notes = [f"cells by unit, {arguments.run}", f"drawn by {NAME}"]
    column_width = height + GAP + advance * max(len(entry) for _, entry in entries) + MARGIN

    # Legend beside the die when the die keeps most of the width, else below
    beside = width - 3 * MARGIN - column_width >= 0.55 * width
    if beside:
        scale = (width - 3 * MARGIN - column_width) / die_width
        columns = 1
    else:
        scale = (width - 2 * MARGIN) / die_width
        columns = max(1, (width - MARGIN) // column_width)
    rows = -(-len(entries) // columns)
    legend_height = (rows + len(notes)) * line + LINE_GAP
    die_pixels = (die_width * scale, die_height * scale)
    if beside:
        picture_height = int(max(die_pixels[1], legend_height) + 2 * MARGIN)
        legend_left = 2 * MARGIN + die_pixels[0]
        legend_top = picture_height - MARGIN
        die_bottom = picture_height - MARGIN - die_pixels[1]
    else:
        picture_height = int(die_pixels[1] + legend_height + 2 * MARGIN)
        legend_left = MARGIN
        legend_top = legend_height + MARGIN
        die_bottom = legend_height + MARGIN

    def place(box):
        return db.DBox(MARGIN + (box[0] - die[0]) / units * scale, die_bottom + (box[1] - die[1]) / units * scale,
                       MARGIN + (box[2] - die[0]) / units * scale, die_bottom + (box[3] - die[1]) / units * scale)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("VSQ_UNITS")
    layers = [layout.layer(kind, 0) for kind in range(len(GROUPS))]
    frames = top.shapes(layout.layer(FRAME_LAYER, 0))
    texts = top.shapes(layout.layer(TEXT_LAYER, 0))

    # Cells and outline
    for number, box in enumerate(boxes):
        top.shapes(layers[group[number]]).insert(place(box))
    outline(frames, place(die), FRAME)

    # Banks outlined and numbered by column
    for box, name in banks:
        placed = place(box)
        outline(frames, placed, FRAME)
        column = re.search(r"g_bank\\?\[(\d+)", name)
        label = db.DText(column.group(1) if column else "", db.DTrans(placed.center() - db.DVector(0, TEXT_DROP)))
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        texts.insert(label)

    # Legend
    texts.insert(db.DText(notes[0], db.DTrans(db.DVector(legend_left, legend_top - line - TEXT_DROP))))
    first = legend_top - 2 * line
    for position, (kind, entry) in enumerate(entries):
        column, row = divmod(position, rows)
        left = legend_left + column * column_width
        bottom = first - row * line
        swatch = db.DBox(left, bottom, left + height, bottom + height)
        top.shapes(layers[kind]).insert(swatch)
        outline(frames, swatch, 1)
        texts.insert(db.DText(entry, db.DTrans(db.DVector(left + height + GAP, bottom - TEXT_DROP))))
    texts.insert(db.DText(notes[1], db.DTrans(db.DVector(legend_left, first - rows * line - TEXT_DROP))))

    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-color", "#000000"),
                       ("text-lazy-rendering", "false"), ("default-font-size", str(font_size))):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()

    # Fill first, so that every unit is drawn over it. The text layer is
    # white, because its colour marks the text origin with a dot.
    order = [FILL] + [kind for kind in range(len(GROUPS)) if kind != FILL]
    styles = [(kind, GROUPS[kind][1]) for kind in order] + [(FRAME_LAYER, 0x000000), (TEXT_LAYER, 0xffffff)]
    for layer, colour in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.save_image_with_options(path, width, picture_height, 0, 1, 0, db.DBox(0, 0, width, picture_height), False)
    print(f"{NAME}: wrote {path}, {width} x {picture_height} px")


for path, width in arguments.picture:
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    draw(path, int(width))
