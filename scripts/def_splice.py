#!/usr/bin/env python3
# ============================================================================
# def_splice.py
# Routed nets copied from one DEF into another
# ============================================================================

import argparse
import re
import sys


def fail(message):
    print(f"def_splice: {message}")
    sys.exit(1)


def nets_section(lines, path):
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        fail(f"no NETS section in {path}")
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            fail(f"{path} line {index + 1} starts no net: {lines[index][:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"{path}: net {match.group(1)} has no end")
        entries[match.group(1)] = (first, index + 1)
        index += 1
    return start, end, entries


def connections(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--into", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.split()[0] for line in open(args.nets) if line.strip()]
    into = open(args.into).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    _, _, into_entries = nets_section(into, args.into)
    _, _, routed_entries = nets_section(routed, args.routed)

    # In the scratch layout every other net is special, so it has no wiring
    # in the NETS section.
    wired = [name for name, (first, last) in routed_entries.items()
             if name not in names and "+ ROUTED" in "".join(routed[first:last])]
    if wired:
        fail(f"{len(wired)} other nets routed in {args.routed}: {sorted(wired)[:5]}")

    replaced = {}
    for name in names:
        if name not in into_entries or name not in routed_entries:
            fail(f"net {name} missing from {'the patched' if name not in into_entries else 'the routed'} DEF")
        first, last = routed_entries[name]
        text = "".join(routed[first:last])
        old_first, old_last = into_entries[name]
        if connections(text) != connections("".join(into[old_first:old_last])):
            fail(f"net {name} connects other pins in the two DEFs")
        if len(connections(text)) > 1 and "+ ROUTED" not in text:
            fail(f"net {name} is not routed")
        replaced[old_first] = (old_last, text)

    out = []
    index = 0
    while index < len(into):
        if index in replaced:
            last, text = replaced[index]
            out.append(text)
            index = last
        else:
            out.append(into[index])
            index += 1
    open(args.out, "w").write("".join(out))
    print(f"def_splice: {len(names)} routed nets copied into {args.out}")


if __name__ == "__main__":
    main()
