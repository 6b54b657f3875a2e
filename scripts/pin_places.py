#!/usr/bin/env python3
# ============================================================================
# pin_places.py
# Signal pin places taken from a released abstract
# ============================================================================
"""Writes the layer and rectangle of every signal pin of an abstract, in its
port order, for the floorplan to place the pins again where they were."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lef", required=True)
parser.add_argument("--release", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

lef = open(args.lef).read()
rows = []
for name, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", lef, re.M | re.S):
    if "USE SIGNAL" not in block:
        continue
    layers = re.findall(r"LAYER (\S+) ;", block)
    rects = re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block)
    if len(layers) != 1 or len(rects) != 1:
        sys.exit(f"pin_places: pin {name} has {len(layers)} layers and {len(rects)} rectangles, one of each expected")
    rows.append((name, layers[0], *rects[0]))
if not rows:
    sys.exit(f"pin_places: no signal pin in {args.lef}")

with open(args.out, "w") as file:
    file.write(f"# Signal pins of release {args.release}: name, layer and rectangle in um.\n")
    file.write(f"# Written by scripts/pin_places.py from the release's abstract ({args.lef}).\n")
    for row in rows:
        file.write("\t".join(row) + "\n")
print(f"pin_places: {len(rows)} signal pins of release {args.release} in {args.out}")
