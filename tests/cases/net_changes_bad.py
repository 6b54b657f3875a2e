#!/usr/bin/env python3
# ============================================================================
# net_changes_bad.py
# Copies of a DEF with one net or cell changed
# ============================================================================

import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("out_dir")
args = parser.parse_args()

with open(args.source) as handle:
    lines = handle.read().split("\n")
os.makedirs(args.out_dir, exist_ok=True)


def write(name, text_lines):
    with open(os.path.join(args.out_dir, name), "w") as handle:
        handle.write("\n".join(text_lines))


start = lines.index(next(line for line in lines if line.startswith("NETS ")))
end = lines.index("END NETS")
net_start = re.compile(r"^\s*- (\S+)")
wire = re.compile(r"^(\s*(?:\+ ROUTED|NEW) \S+(?: TAPER)? \( -?\d+ -?\d+ \) \( )(\S+) (\S+)( \).*)$")

# Routing statements of every net in reverse order
reordered = lines[:start + 1]
routing = []
for line in lines[start + 1:end + 1]:
    if re.match(r"^\s*(\+ ROUTED|NEW) ", line):
        routing.append(line.rstrip(" ;"))
        if not line.rstrip().endswith(";"):
            continue
        routing.reverse()
        routing = [re.sub(r"^(\s*)(\+ ROUTED|NEW) ", r"\1NEW ", statement) for statement in routing]
        routing[0] = re.sub(r"^(\s*)NEW ", r"\1+ ROUTED ", routing[0])
        routing[-1] += " ;"
        reordered.extend(routing)
        routing = []
    else:
        reordered.append(line)
write("reordered.def", reordered + lines[end + 1:])

# One wire point moved by one M2 pitch
net = None
moved_net = None
changed_net = None
moved = list(lines)
for number in range(start + 1, end):
    found = net_start.match(lines[number])
    if found:
        net = found.group(1)
        if moved_net and net != moved_net:
            changed_net = net
            break
        continue
    found = wire.match(lines[number])
    if found and not moved_net:
        x, y = found.group(2), found.group(3)
        if y != "*":
            y = str(int(y) + 36)
        else:
            x = str(int(x) + 36)
        moved[number] = f"{found.group(1)}{x} {y}{found.group(4)}"
        moved_net = net
write("wire_moved.def", moved)
write("changed.txt", [changed_net, ""])

# One cell moved by one placement site
placed = re.compile(r"^(\s*- (\S+) .*\+ PLACED \( )(-?\d+)( .*)$")
cells = list(lines)
for number, line in enumerate(lines):
    found = placed.match(line)
    if found:
        cells[number] = f"{found.group(1)}{int(found.group(3)) + 54}{found.group(4)}"
        moved_cell = found.group(2)
        break
write("cell_moved.def", cells)

# A keyword that the comparison does not know
unknown = list(lines)
unknown.insert(start + 2, "      + FOO BAR")
write("unknown.def", unknown)

print(f"wire_moved {moved_net}")
print(f"cell_moved {moved_cell}")
print(f"changed {changed_net}")
