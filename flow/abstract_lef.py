# ============================================================================
# abstract_lef.py
# Abstract in port order with kept tracks and supply straps
# ============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--rtl", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--layer", default="M7")
parser.add_argument("--supply-layers", nargs="+", default=["M8", "M9"])
parser.add_argument("--supply-nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"abstract_lef: {message}")


def overlaps(rectangle, low, high):
    return rectangle[0] < high - 1e-6 and rectangle[2] > low + 1e-6


def rect_line(indent, x1, y1, x2, y2):
    return f"{indent}RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;\n"


# ============================================================================
# Port order
# ============================================================================

header = re.search(r"^module\s+\w+.*?\)\s*\(\s*(.*?)\);", open(arguments.rtl).read(), re.M | re.S).group(1)
header = re.sub(r"//[^\n]*|/\*.*?\*/", "", header, flags=re.S)
ports = re.findall(r"\b(?:input|output|inout)\b[^,]*?(\w+)\s*(?:,|$)", header)
if not ports:
    fail(f"no ports found in {arguments.rtl}")

# ============================================================================
# Routed block
# ============================================================================

text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]


def section(name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    return found.group(1) if found else ""


def_pins = set(re.findall(r"^\s*- (\S+) \+ NET", section("PINS"), re.M))

# Kept tracks: the full-height blockages of the layer
kept = sorted((float(x1) / units, float(y1) / units, float(x2) / units, float(y2) / units) for x1, y1, x2, y2 in
              re.findall(rf"- LAYER {arguments.layer} RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section("BLOCKAGES")))
if not kept:
    fail(f"no {arguments.layer} blockages in {arguments.def_file}")
short = [band for band in kept if band[1] > die[1] or band[3] < die[3]]
if short:
    fail(f"{len(short)} {arguments.layer} blockages stop short of the full height, the first at x {short[0][0]:.3f}")
track = re.search(rf"^TRACKS X (\S+) DO (\d+) STEP (\d+) LAYER {arguments.layer} ;", text, re.M)
if not track:
    fail(f"no vertical {arguments.layer} tracks in {arguments.def_file}")
track_first, track_count, track_step = float(track.group(1)) / units, int(track.group(2)), float(track.group(3)) / units
track_xs = [track_first + index * track_step for index in range(track_count)]
kept_tracks = sum(1 for x in track_xs if any(band[0] < x < band[2] for band in kept))
if 3 * kept_tracks < track_count:
    fail(f"{kept_tracks} of {track_count} {arguments.layer} tracks kept, less than one third")

# Supply straps: the stripes of each supply net on the supply layers
straps = {net: [] for net in arguments.supply_nets}
for block in re.split(r"^\s*- ", section("SPECIALNETS"), flags=re.M)[1:]:
    net = block.split()[0]
    if net not in straps:
        continue
    last = None
    for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE ((?:\( [^)]* \) ?)+)", block):
        coordinates = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
        if layer not in arguments.supply_layers or len(coordinates) != 2:
            continue
        (x1, y1), (x2, y2) = coordinates
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = (float(value) / units for value in (x1, y1, x2, y2))
        half = float(width) / units / 2
        if y1 == y2:
            rectangle = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        elif x1 == x2:
            rectangle = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        else:
            fail(f"{net} has a diagonal stripe on {layer}")
        straps[net].append((layer, rectangle))
for net in straps:
    for layer in arguments.supply_layers:
        if not any(found == layer for found, _ in straps[net]):
            fail(f"{net} has no {layer} straps in {arguments.def_file}")

# The supply layers carry no signal, so the straps are the only metal there.
supply_pattern = "|".join(map(re.escape, arguments.supply_layers))
signal_wires = re.findall(rf"(?:ROUTED|NEW) (?:{supply_pattern}) ", section("NETS"))
if signal_wires:
    fail(f"{len(signal_wires)} signal wires on {' '.join(arguments.supply_layers)}")

# ============================================================================
# Pins
# ============================================================================

lef = open(arguments.lef).read()
start = lef.index("\n  PIN ") + 1
finish = lef.index("\n  OBS") + 1
pins = {re.match(r"  PIN (\S+)", block).group(1): block
        for block in re.findall(r"^  PIN \S+\n.*?^  END \S+\n", lef[start:finish], re.M | re.S)}

missing = sorted(def_pins - set(pins))
if missing:
    fail(f"{len(missing)} pins of the DEF are not in the abstract: {' '.join(missing[:5])}")
unknown = [name for name in pins if name.partition("[")[0] not in ports and name not in straps]
if unknown:
    fail(f"pins not among the RTL ports: {' '.join(unknown[:5])}")
absent = [port for port in ports if not any(name.partition("[")[0] == port for name in pins)]
if absent:
    fail(f"RTL ports without a pin: {' '.join(absent[:5])}")


def rank(name):
    base, _, bit = name.partition("[")
    order = ports.index(base) if base in ports else len(ports)
    return (order, int(bit.rstrip("]")) if bit else 0, name)


# Supply pins get their straps on the supply layers and nothing else, so
# the level above sees exactly the metal that it may connect to.
for net, shapes in straps.items():
    block = pins.get(net)
    if block is None:
        fail(f"no {net} pin in the abstract")
    lines = block.splitlines(keepends=True)
    lines = lines[:next(index for index, line in enumerate(lines) if line.strip() == "PORT")]
    lines.append("    PORT\n")
    for layer in arguments.supply_layers:
        lines.append(f"      LAYER {layer} ;\n")
        lines.extend(rect_line("        ", *rectangle) for found, rectangle in sorted(shapes) if found == layer)
    lines.append("    END\n")
    lines.append(f"  END {net}\n")
    pins[net] = "".join(lines)

ordered = "".join(pins[name] for name in sorted(pins, key=rank))

# ============================================================================
# Obstructions
# ============================================================================

# Rectangles on the kept layer lose the kept tracks, and those on the supply
# layers give way to the supply pins.
obstructions, layer, cut = [], None, 0
for line in lef[finish:].splitlines(keepends=True):
    found = re.match(r"\s*LAYER (\S+) ;", line)
    if found:
        layer = found.group(1)
        if layer not in arguments.supply_layers:
            obstructions.append(line)
        continue
    if layer in arguments.supply_layers and line.lstrip().startswith("RECT"):
        continue
    rectangle = re.match(r"(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
    if layer == arguments.layer and rectangle:
        indent, x1, y1, x2, y2 = rectangle.group(1), *map(float, rectangle.groups()[1:])
        pieces, left = [], x1
        for low, _, high, _ in kept:
            if high <= left or low >= x2:
                continue
            if low > left:
                pieces.append((left, low))
            left = max(left, high)
        if left < x2:
            pieces.append((left, x2))
        cut += len(pieces) != 1 or pieces[0] != (x1, x2)
        obstructions.extend(rect_line(indent, a, y1, b, y2) for a, b in pieces if b - a > 1e-6)
        continue
    obstructions.append(line)

# ============================================================================
# Checks of the result
# ============================================================================

body = ordered + "".join(obstructions)
layer, blocked = None, []
for line in body.splitlines():
    found = re.match(r"\s*LAYER (\S+) ;", line)
    if found:
        layer = found.group(1)
    rectangle = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
    if rectangle and layer == arguments.layer:
        blocked.append(tuple(map(float, rectangle.groups())))
crossed = [band for band in kept if any(overlaps(shape, band[0], band[2]) for shape in blocked)]
if crossed:
    fail(f"{len(crossed)} kept {arguments.layer} bands still hold a shape, the first at x {crossed[0][0]:.3f}")

# ============================================================================
# Abstract
# ============================================================================

# The writer's comment lines name its version, so a fixed banner replaces them.
preamble = "".join(line for line in lef[:start].splitlines(keepends=True) if not line.startswith("#"))
rule = "# " + "=" * 76 + "\n"
banner = (rule + f"# {os.path.basename(arguments.out)}\n# Abstract of the VSQ block\n" + rule +
          "# Written by make views (flow/views.tcl, flow/abstract_lef.py) from the\n"
          "# routed block.\n")
open(arguments.out, "w").write(banner + preamble + body)

counts = ", ".join(f"{net} {sum(1 for found, _ in shapes if found == layer)} {layer}"
                   for net, shapes in straps.items() for layer in arguments.supply_layers)
print(f"abstract_lef: {len(pins) - len(straps)} signal pins in port order, "
      f"{len(kept)} kept {arguments.layer} bands open at full height ({kept_tracks} of {track_count} tracks), "
      f"{cut} {arguments.layer} obstructions cut, supply straps {counts}")
