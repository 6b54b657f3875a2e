#!/usr/bin/env python3
# ============================================================================
# grade_design.py
# Design description of a faster speed grade
# ============================================================================
"""Writes a copy of the design description with the core clock's period,
every bench run at that period and the grade's functional constraints."""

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
runs = design["bench"]["plusargs"]
if any("period_ns" in run for run in runs):
    raise SystemExit("grade_design: a bench run already sets its period")
design["bench"]["plusargs"] = [f"{run} +period_ns={args.period_ns}" for run in runs]

# Constraints
design["flow"]["sdc"] = [args.sdc]

with open(args.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"grade_design: {len(runs)} bench runs at {args.period_ns:g} ns in {args.out}")
