#!/usr/bin/env python3
# ============================================================================
# check_spares.py
# Spare cells against the table of the spare stage
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

ORIENT = {"R0": "N", "MX": "FS", "R180": "S", "MY": "FN", "R90": "W", "MXR90": "FW", "R270": "E", "MYR90": "FE"}


def fail(message, code=1):
    print(f"check-spares FAIL {message}")
    sys.exit(code)


def read_table(path):
    cells = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot run: {error}", 2)
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"cannot run: {path} line {number} has {len(fields)} fields, not 6", 2)
        name, master, x, y, orient, pins = fields
        if orient not in ORIENT:
            fail(f"cannot run: {path} line {number} has orientation {orient}", 2)
        tied = dict(pin.split("=", 1) for pin in pins.split(",") if pin)
        cells[name] = (master, int(x), int(y), ORIENT[orient], tied)
    if not cells:
        fail(f"cannot run: no spare cells in {path}", 2)
    return cells


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        fail(f"cannot run: no {section} section", 2)
    body = match.group(1).strip()
    return [item.strip() for item in body.split(";") if item.strip()]


def read_def(path, prefix):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot run: {error}", 2)
    components = {}
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        if not match:
            fail(f"cannot run: component not parsed: {item[:80]}", 2)
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if name.startswith(prefix):
            components[name] = (master, place.groups() if place else None)
    pins = defaultdict(dict)
    for item in statements(text, "NETS"):
        match = re.match(r"- (\S+)(.*)", item, re.S)
        if not match:
            fail(f"cannot run: net not parsed: {item[:80]}", 2)
        net, rest = match.groups()
        connections = rest.split("+", 1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if instance.startswith(prefix):
                pins[instance][pin] = net
    members = defaultdict(set)
    for instance, connected in pins.items():
        for pin, net in connected.items():
            members[net].add((instance, pin))
    return components, pins, members


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--used", help="spare cells that a change of function connects")
    args = parser.parse_args()

    table = read_table(args.table)
    used = set()
    if args.used:
        try:
            used = {line.split()[0] for line in open(args.used) if line.strip() and not line.startswith("#")}
        except OSError as error:
            fail(f"cannot run: {error}", 2)
        unknown = used - set(table)
        if unknown:
            fail(f"used cells not in the table: {sorted(unknown)[:5]}")
    components, pins, members = read_def(args.def_file, args.prefix)

    problems = []
    for name, (master, x, y, orient, tied) in sorted(table.items()):
        if name not in components:
            problems.append(f"{name} missing")
            continue
        found_master, place = components[name]
        if found_master != master:
            problems.append(f"{name} is {found_master}, not {master}")
        if place is None:
            problems.append(f"{name} not placed")
        elif (int(place[1]), int(place[2]), place[3]) != (x, y, orient):
            problems.append(f"{name} at ({place[1]} {place[2]}) {place[3]}, not ({x} {y}) {orient}")
        elif place[0] not in ("FIRM", "FIXED"):
            problems.append(f"{name} is {place[0]}, not FIRM")
        if name in used:
            continue
        connected = pins.get(name, {})
        for pin, net in tied.items():
            if connected.get(pin) != net:
                problems.append(f"{name}/{pin} on {connected.get(pin, 'no net')}, not {net}")
        for pin in set(connected) - set(tied):
            problems.append(f"{name}/{pin} connected to {connected[pin]}")

    # A tie net holds spare pins only, and the pins that the table gives it.
    tie_nets = {net for (_, _, _, _, tied) in table.values() for net in tied.values()}
    for net in sorted(tie_nets):
        expected = {(name, pin) for name, entry in table.items() if name not in used
                    for pin, tie in entry[4].items() if tie == net}
        extra = {member for member in members.get(net, set()) if member[0] not in used} - expected
        if extra:
            problems.append(f"net {net} has {sorted(extra)[:3]}")
    extra_cells = set(components) - set(table)
    if extra_cells:
        problems.append(f"{len(extra_cells)} cells named {args.prefix}* not in the table: {sorted(extra_cells)[:3]}")

    groups = len({name.rsplit("_", 1)[0] for name in table if name.endswith("_tie_low")})
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        fail(f"{len(problems)} differences in {len(table)} spare cells ({args.def_file})")
    note = f", {len(used)} used by the change and not held to their ties" if used else ""
    print(f"check-spares PASS {len(table)} spare cells in {groups} groups keep master, place and tied pins{note} "
          f"({args.def_file})")


if __name__ == "__main__":
    main()
