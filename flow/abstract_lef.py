# ============================================================================
# abstract_lef.py
# Abstract in port order, kept M7 tracks left open
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--rtl", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--layer", default="M7")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Port order of the RTL top
header = re.search(r"^module\s+\w+.*?\)\s*\(\s*(.*?)\);", open(arguments.rtl).read(), re.M | re.S).group(1)
header = re.sub(r"//[^\n]*|/\*.*?\*/", "", header, flags=re.S)
ports = re.findall(r"\b(?:input|output|inout)\b[^,]*?(\w+)\s*(?:,|$)", header)

# Kept tracks: the full-height blockages of the layer in the DEF
text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
kept = sorted((float(x1) / units, float(x2) / units) for x1, x2 in
              re.findall(rf"- LAYER {arguments.layer} RECT \( (\S+) \S+ \) \( (\S+) \S+ \)", text))

# Pins and obstructions of the abstract
lef = open(arguments.lef).read()
start = lef.index("\n  PIN ") + 1
finish = lef.index("\n  OBS") + 1
pins = {re.match(r"  PIN (\S+)", block).group(1): block
        for block in re.findall(r"^  PIN \S+\n.*?^  END \S+\n", lef[start:finish], re.M | re.S)}


def rank(name):
    base, _, bit = name.partition("[")
    order = ports.index(base) if base in ports else len(ports)
    return (order, int(bit.rstrip("]")) if bit else 0, name)


missing = [name for name in pins if name.partition("[")[0] not in ports and name not in ("VDD", "VSS")]
if missing:
    sys.exit(f"abstract_lef: pins not among the RTL ports: {' '.join(missing[:5])}")
ordered = "".join(pins[name] for name in sorted(pins, key=rank))

# Obstruction rectangles on the layer lose the kept tracks.
obstructions, layer, cut = [], None, 0
for line in lef[finish:].splitlines(keepends=True):
    found = re.match(r"\s*LAYER (\S+) ;", line)
    if found:
        layer = found.group(1)
    rectangle = re.match(r"(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
    if layer == arguments.layer and rectangle:
        indent, x1, y1, x2, y2 = rectangle.group(1), *map(float, rectangle.groups()[1:])
        pieces, left = [], x1
        for low, high in kept:
            if high <= left or low >= x2:
                continue
            if low > left:
                pieces.append((left, low))
            left = max(left, high)
        if left < x2:
            pieces.append((left, x2))
        cut += len(pieces) != 1 or pieces[0] != (x1, x2)
        obstructions.extend(f"{indent}RECT {a:.3f} {y1:.3f} {b:.3f} {y2:.3f} ;\n" for a, b in pieces if b - a > 1e-6)
        continue
    obstructions.append(line)

open(arguments.out, "w").write(lef[:start] + ordered + "".join(obstructions))
print(f"abstract_lef: {len(pins)} pins in port order, {cut} {arguments.layer} obstructions cut at {len(kept)} kept bands")
