#!/usr/bin/env python3
# ============================================================================
# gds_layers.py
# Layers that differ between two GDS files
# ============================================================================

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as xml

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--other", required=True)
parser.add_argument("--top", default="vsq")
parser.add_argument("--out")
parser.add_argument("--expect-changed", dest="expect_changed")
parser.add_argument("--layer-properties",
                    default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyp"))
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()

started = time.monotonic()


def stop(reason):
    print(f"gds-layers: {reason}", file=sys.stderr)
    sys.exit(2)


# ============================================================================
# Layer names of the kit
# ============================================================================

names = {}
try:
    properties = xml.parse(args.layer_properties).getroot()
except (OSError, xml.ParseError) as error:
    stop(f"cannot read the layer properties {args.layer_properties}: {error}")
for entry in properties.iter("properties"):
    source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source", ""))
    label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name", "")).strip()
    if source and label:
        # The purpose is left out for drawing layers, so M5 is 50/0 and M5 pin is 50/251.
        label = re.sub(r"\s+drawing$", "", label)
        names[(int(source.group(1)), int(source.group(2)))] = label
if not names:
    stop(f"no layer names in {args.layer_properties}")


def layer_name(pair):
    return names.get(pair, "")


def layer_label(pair):
    return names.get(pair) or f"{pair[0]}/{pair[1]}"


# ============================================================================
# Layouts
# ============================================================================

def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    top = layout.cell(args.top)
    if top is None:
        stop(f"no top cell {args.top} in {path}")
    return layout, top


base, base_top = read_layout(args.base)
other, other_top = read_layout(args.other)
if abs(base.dbu - other.dbu) > 1e-12:
    stop(f"database units differ: {base.dbu} um in {args.base}, {other.dbu} um in {args.other}")


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


base_layers = layer_indexes(base)
other_layers = layer_indexes(other)
pairs = sorted(set(base_layers) | set(other_layers))

# ============================================================================
# Candidate layers
# ============================================================================

# The hierarchical comparison is a few seconds against some three seconds of
# deep XOR per layer, so only the layers where it finds a difference, or that
# a differing instance reaches, are flattened and XORed below.
suspects = set()
current = [None]


def on_layer(info, index_base, index_other):
    current[0] = (info.layer, info.datatype)


def on_shape(*_):
    suspects.add(current[0])


def touched_layers(cell, layers):
    return {pair for pair, index in layers.items() if not cell.bbox(index).empty()}


def on_instance_base(instance, _):
    suspects.update(touched_layers(base.cell(instance.cell_index), base_layers))


def on_instance_other(instance, _):
    suspects.update(touched_layers(other.cell(instance.cell_index), other_layers))


def on_cell_base(cell):
    suspects.update(touched_layers(cell, base_layers))


def on_cell_other(cell):
    suspects.update(touched_layers(cell, other_layers))


diff = db.LayoutDiff()
diff.on_begin_layer = on_layer
for kind in ("polygon", "box", "path", "text", "edge"):
    setattr(diff, f"on_{kind}_in_a_only", on_shape)
    setattr(diff, f"on_{kind}_in_b_only", on_shape)
diff.on_instance_in_a_only = on_instance_base
diff.on_instance_in_b_only = on_instance_other
diff.on_cell_in_a_only = on_cell_base
diff.on_cell_in_b_only = on_cell_other
diff.compare(base, other, db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames)
suspects.update(set(base_layers) ^ set(other_layers))

# ============================================================================
# Flattened XOR
# ============================================================================

def flat_counts(layout, top, layers):
    copies = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        for instance in layout.cell(index).each_inst():
            copies[instance.cell_index] = copies.get(instance.cell_index, 0) + copies.get(index, 0) * instance.cell_inst.size()
    return {pair: sum(number * layout.cell(index).shapes(layer).size() for index, number in copies.items())
            for pair, layer in layers.items()}


def region(top, layers, pair):
    if pair not in layers:
        return db.Region()
    return db.Region(top.begin_shapes_rec(layers[pair]), store)


def labels(top, layers, pair):
    if pair not in layers:
        return []
    return sorted(str(text) for text in db.Texts(top.begin_shapes_rec(layers[pair])).each())


base_counts = flat_counts(base, base_top, base_layers)
other_counts = flat_counts(other, other_top, other_layers)

store = db.DeepShapeStore()
store.threads = args.threads
rows = []
for pair in pairs:
    area = 0.0
    changed = False
    if pair in suspects:
        area = (region(base_top, base_layers, pair) ^ region(other_top, other_layers, pair)).area() * base.dbu ** 2
        changed = area > 0 or labels(base_top, base_layers, pair) != labels(other_top, other_layers, pair)
    rows.append((pair, base_counts.get(pair, 0), other_counts.get(pair, 0), area, changed))

seconds = time.monotonic() - started

# ============================================================================
# Table
# ============================================================================

header = ("Layer", "Datatype", "Name", "Shapes (base)", "Shapes (other)", "XOR area (um2)", "Changed")
cells = [header] + [(str(pair[0]), str(pair[1]), layer_name(pair), str(base_count), str(other_count),
                     f"{area:.4f}", "yes" if changed else "no")
                    for pair, base_count, other_count, area, changed in rows]
widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
lines = [f"The layers of {args.other} are compared with those of {args.base} in top cell {args.top}.", "", rule]
for number, row in enumerate(cells):
    lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    if number == 0:
        lines.append(rule)
lines.append(rule)
table = "\n".join(lines) + "\n"

changed_pairs = [pair for pair, _, _, _, changed in rows if changed]
summary = (f"layers changed: {len(changed_pairs)} of {len(pairs)}: "
           + (" ".join(layer_label(pair) for pair in changed_pairs) or "none"))

print(table)
print(summary)
print(f"compared in {seconds:.1f} s, layers flattened: {len(suspects)}")
if args.out:
    with open(args.out, "w") as handle:
        handle.write(table)

# ============================================================================
# Expected layers
# ============================================================================

if args.expect_changed is None:
    sys.exit(0)

by_name = {label.lower(): pair for pair, label in names.items()}
expected = set()
for item in filter(None, (word.strip() for word in args.expect_changed.split(","))):
    number = re.fullmatch(r"(\d+)/(\d+)", item)
    if number:
        expected.add((int(number.group(1)), int(number.group(2))))
    elif item.lower() in by_name:
        expected.add(by_name[item.lower()])
    else:
        stop(f"unknown layer {item} in --expect-changed")

unexpected = sorted(set(changed_pairs) - expected)
unchanged = sorted(expected - set(changed_pairs))
if unexpected or unchanged:
    print("changed but not expected: " + (" ".join(map(layer_label, unexpected)) or "none"))
    print("expected but unchanged: " + (" ".join(map(layer_label, unchanged)) or "none"))
    sys.exit(1)
