#!/usr/bin/env python3
# ============================================================================
# pin_table.py
# Pin order table of the block abstract
# ============================================================================

import argparse
import re
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
mode = parser.add_mutually_exclusive_group(required=True)
mode.add_argument("--out")
mode.add_argument("--compare", metavar="TABLE")
arguments = parser.parse_args()

# Port groups of the Interface Specification, section 2
INTERFACES = [
    ("store", ("st_",)),
    ("lookup", ("ld_",)),
    ("commit and flush", ("cm_", "fl_")),
    ("L1 read data", ("l1_",)),
    ("merged line", ("lkr_",)),
    ("drain", ("dr_",)),
    ("APB", ("apb_",)),
    ("test", ("test_mode", "scan_", "mbist_")),
    ("clock and reset", ("clk", "rst_n")),
]
EXACT = {"clk", "rst_n", "test_mode"}


# A compare run reports as an own check, which cannot run on a bad input.
def fail(message):
    if arguments.compare:
        print(f"check-pins FAIL cannot run: {message}")
        sys.exit(1)
    sys.exit(f"pin_table: {message}")


def interface(name):
    base = name.partition("[")[0]
    for group, prefixes in INTERFACES:
        for prefix in prefixes:
            if base == prefix or (prefix not in EXACT and base.startswith(prefix)):
                return group
    fail(f"pin {name} belongs to no interface")


# ============================================================================
# Abstract
# ============================================================================

try:
    lef = open(arguments.lef).read()
except OSError as error:
    fail(f"cannot read {arguments.lef}: {error.strerror}")
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef, re.M)
if not size:
    fail(f"no SIZE in {arguments.lef}")
width, height = float(size.group(1)), float(size.group(2))

pins, supplies = [], []
for name, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", lef, re.M | re.S):
    shapes, layer = [], None
    for line in block.splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        rectangle = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if rectangle:
            shapes.append((layer, *map(float, rectangle.groups())))
    if not shapes:
        fail(f"pin {name} has no shape")
    use = re.search(r"USE (\w+) ;", block)
    if use and use.group(1) in ("POWER", "GROUND"):
        supplies.append((name, use.group(1).lower(), shapes))
        continue
    if len(shapes) != 1:
        fail(f"pin {name} has {len(shapes)} shapes, one expected")
    layer, x1, y1, x2, y2 = shapes[0]
    edges = [side for side, touches in (("west", x1 <= 0.0), ("east", x2 >= width),
                                        ("south", y1 <= 0.0), ("north", y2 >= height)) if touches]
    if len(edges) != 1:
        fail(f"pin {name} at ({x1}, {y1}) touches {len(edges)} edges, one expected")
    direction = re.search(r"DIRECTION (\w+) ;", block)
    if not direction:
        fail(f"pin {name} has no direction")
    pins.append((name, interface(name), direction.group(1).lower(), edges[0], layer, (x1 + x2) / 2, (y1 + y2) / 2))
if not pins:
    fail(f"no signal pins in {arguments.lef}")

# ============================================================================
# Comparison with a reference table
# ============================================================================

# Every signal pin's row of the port order table must be the same, in the same
# place. Supply pins are left out, because their straps may change.
PIN_HEADINGS = ["Pin", "Interface", "Direction", "Edge", "Layer", "X um", "Y um"]

if arguments.compare:
    try:
        reference = open(arguments.compare).read().splitlines()
    except OSError as error:
        fail(f"cannot read {arguments.compare}: {error.strerror}")

    # Columns are cut at the rule, because names of interfaces hold spaces.
    old = []
    for number, rule in enumerate(reference[:-2]):
        if not rule.startswith("=") or reference[number + 2] != rule:
            continue
        columns = [(found.start(), found.end()) for found in re.finditer(r"=+", rule)]
        columns[-1] = (columns[-1][0], None)
        if [reference[number + 1][start:end].strip() for start, end in columns] != PIN_HEADINGS:
            continue
        for line in reference[number + 3:]:
            if line.startswith("="):
                break
            old.append(tuple(line[start:end].strip() for start, end in columns))
        break
    if not old:
        fail(f"no pin table with the headings {', '.join(PIN_HEADINGS)} in {arguments.compare}")

    old_place = {row[0]: (place, *row[1:]) for place, row in enumerate(old, 1)}
    new_place = {name: (place, group, direction, side, layer, f"{x:.3f}", f"{y:.3f}")
                 for place, (name, group, direction, side, layer, x, y) in enumerate(pins, 1)}
    if len(old_place) != len(old):
        fail(f"pin names repeat in {arguments.compare}")

    # Differences by pin, old above new
    fields = ("order", "interface", "direction", "edge", "layer", "x", "y")
    counts = dict.fromkeys(("missing", "added", *fields), 0)
    names = [row[0] for row in old] + [name for name in new_place if name not in old_place]
    width = max(map(len, names))
    differing = 0
    for name in names:
        before, after = old_place.get(name), new_place.get(name)
        if before == after:
            continue
        if before is None:
            counts["added"] += 1
        elif after is None:
            counts["missing"] += 1
        else:
            for field, was, now in zip(fields, before, after):
                counts[field] += was != now
        if differing == 0:
            print(f"{'Pin':{width}}  {'Row':3}  {'Order':>5}  {'Interface':16}  {'Direction':9}  "
                  f"{'Edge':5}  {'Layer':5}  {'X um':>8}  {'Y um':>8}")
        differing += 1
        for label, row in (("old", before), ("new", after)):
            shown = "absent" if row is None else \
                "{:>5}  {:16}  {:9}  {:5}  {:5}  {:>8}  {:>8}".format(*row)
            print(f"{name if label == 'old' else '':{width}}  {label:3}  {shown}")

    supply_names = " and ".join(name for name, _, _ in supplies) or "none"
    skipped = f"supply pins ({supply_names}) not compared, because their straps may change"
    if differing:
        found = ", ".join(f"{field} {count:,}" for field, count in counts.items() if count)
        print(f"check-pins FAIL {differing:,} of {len(old):,} signal pins differ from {arguments.compare} "
              f"({found}), each listed with its old and new row; {skipped}")
        sys.exit(1)
    print(f"check-pins PASS {len(pins):,} signal pins equal {arguments.compare} in order, interface, "
          f"direction, edge, layer and shape centre; {skipped}")
    sys.exit(0)


# table HEADINGS, ROWS, ALIGN: a simple reStructuredText table, numbers to the right
def table(headings, rows, align):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * size for size in widths)

    def line(cells):
        return "  ".join(str(cell).rjust(size) if side == "r" else str(cell).ljust(size)
                         for cell, size, side in zip(cells, widths, align)).rstrip()

    return [rule, line(headings), rule, *map(line, rows), rule]


# ============================================================================
# Summary by interface
# ============================================================================

summary = []
for group, _ in INTERFACES:
    for side in ("west", "north", "east", "south"):
        members = [pin for pin in pins if pin[1] == group and pin[3] == side]
        if not members:
            continue
        along = [pin[6] if side in ("west", "east") else pin[5] for pin in members]
        layers = sorted({pin[4] for pin in members})
        summary.append((group, side, " and ".join(layers), f"{len(members):,}",
                        f"{min(along):.3f}", f"{max(along):.3f}"))

# ============================================================================
# Document
# ============================================================================

text = [
    f".. Generated by scripts/pin_table.py from {arguments.lef} (make pin-table).",
    "",
    f"The abstract {arguments.lef} is {width:.3f} um wide and {height:.3f} um high, with its "
    f"origin at the lower-left corner, and holds {len(pins):,} signal pins and {len(supplies)} "
    f"supply pins. The tables below are generated from it by scripts/pin_table.py (make pin-table).",
    "",
    "The signal pins are summarized by interface and edge in the following table. "
    "The span runs along the edge, as y on the west and east edges and as x on the north edge.",
    "",
    *table(("Interface", "Edge", "Layers", "Pins", "Span from um", "Span to um"), summary, "lllrrr"),
    "",
    "Every signal pin is listed in port order in the following table, with the centre of its shape.",
    "",
    *table(("Pin", "Interface", "Direction", "Edge", "Layer", "X um", "Y um"),
           [(name, group, direction, side, layer, f"{x:.3f}", f"{y:.3f}")
            for name, group, direction, side, layer, x, y in pins], "lllllrr"),
    "",
    "The supply pins are the straps on the top layers, listed in the following table.",
    "",
]

rows = []
for name, use, shapes in supplies:
    for layer in sorted({shape[0] for shape in shapes}):
        straps = [shape for shape in shapes if shape[0] == layer]
        vertical = all(y2 - y1 > x2 - x1 for _, x1, y1, x2, y2 in straps)
        centres = sorted((x1 + x2) / 2 if vertical else (y1 + y2) / 2 for _, x1, y1, x2, y2 in straps)
        widths = {round(min(x2 - x1, y2 - y1), 3) for _, x1, y1, x2, y2 in straps}
        rows.append((name, use, layer, "vertical" if vertical else "horizontal", len(straps),
                     " and ".join(f"{value:.3f}" for value in sorted(widths)),
                     f"{'x' if vertical else 'y'} {centres[0]:.3f}", f"{'x' if vertical else 'y'} {centres[-1]:.3f}"))
text += table(("Pin", "Use", "Layer", "Straps", "Count", "Width um", "First centre um", "Last centre um"),
              rows, "llllrrll")

# Prose is wrapped, table rows are not.
lines = [wrapped for line in text for wrapped in
         (textwrap.wrap(line, 78) if line and not line.startswith(("=", ".. ")) and "  " not in line else [line])]
open(arguments.out, "w").write("\n".join(lines) + "\n")
print(f"pin_table: {len(pins)} signal pins and {len(supplies)} supply pins from {arguments.lef} to {arguments.out}")
