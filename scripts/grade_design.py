#!/usr/bin/env python3
# ============================================================================
# grade_design.py
# Design description of a faster speed grade
# ============================================================================
"""Writes a copy of the design description with the core clock's period and
the grade's functional constraints. The sign-off bench runs every plusargs
entry at the first clock's period, so every run of the copy takes the
grade's period."""

import argparse
import json

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", required=True)
parser.add_argument("--period-ns", required=True, type=float)
parser.add_argument("--sdc", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)

# Core clock
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    raise SystemExit("grade_design: no single clock on port clk")
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.period_ns

# Bench runs
# A run that sets its own period would not follow the grade.
runs = design["bench"]["plusargs"]
if any("period_ns" in run for run in runs):
    raise SystemExit("grade_design: a bench run sets its own period")
if design["clocks"][0]["port"] != "clk":
    raise SystemExit("grade_design: the first clock is not clk")

# Constraints
design["flow"]["sdc"] = [args.sdc]

with open(args.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"grade_design: clk at {args.period_ns} ns, {len(runs)} bench runs, in {args.out}")
