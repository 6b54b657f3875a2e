#!/usr/bin/env python3
# ============================================================================
# timing_excerpt.py
# Worst paths of the sign-off timing reports, shortened
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--timing", required=True, help="the sign-off run's timing folder")
parser.add_argument("--modes", nargs="+", default=["func", "mbist", "shift"])
parser.add_argument("--count", type=int, default=3)
parser.add_argument("--run", required=True, help="run name and commit for the heading")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def paths(report):
    """Each path of a report as (slack, group, start, end, lines)."""
    text = open(report).read()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            continue
        # Data path only: from the startpoint's pin to the arrival time
        lines = block.splitlines()
        first = next((index for index, line in enumerate(lines)
                      if f" {start.group(1)}/" in line or f" {start.group(1)} (in)" in line), None)
        last = next((index for index, line in enumerate(lines) if "data arrival time" in line), None)
        if first is None or last is None or last < first:
            sys.exit(f"timing_excerpt: no data path of {start.group(1)} in {report}")
        steps = [line for line in lines[first:last + 1] if line.strip()]
        found.append((float(slack.group(1)), group.group(1), start.group(1), end.group(1), steps))
    if not found:
        sys.exit(f"timing_excerpt: no path read from {report}")
    return sorted(found, key=lambda path: path[0])


def shorten(steps, keep=4):
    """The first and last steps of a path, with a count of those left out."""
    if len(steps) <= 2 * keep:
        return steps
    return steps[:keep] + [f"    ... {len(steps) - 2 * keep} steps left out ..."] + steps[-keep:]


out = []
out.append(f"Worst paths of {arguments.run}, from the sign-off timing reports")
out.append(f"Written by scripts/timing_excerpt.py from {arguments.timing}")
for check, corner in (("setup", "SS"), ("hold", "FF")):
    for mode in arguments.modes:
        report = f"{arguments.timing}/{mode}/{corner}/{check}.rpt"
        out.append("")
        out.append("=" * 78)
        out.append(f"{check} {mode} {corner}: worst {arguments.count} of {report.split('/timing/')[-1]}")
        out.append("=" * 78)
        for slack, group, start, end, steps in paths(report)[:arguments.count]:
            out.append("")
            out.append(f"slack {slack * 1000:+.1f} ps  group {group}")
            out.append(f"  from {start}")
            out.append(f"  to   {end}")
            out.extend("  " + line.strip() for line in shorten(steps))

open(arguments.out, "w").write("\n".join(out) + "\n")
print(f"timing_excerpt: {arguments.out}")
