#!/usr/bin/env python3
# ============================================================================
# slack_compare.py
# Flow against sign-off slack on the same endpoints
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

GROUP = re.compile(r"^(max_delay/setup|min_delay/hold|recovery|removal)\S* group (\S+)")
ROW = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")
HEADER = re.compile(r"^(\s*$|\s*Required\s+Actual|Endpoint\s+Delay|-+$)")
CORNERS = {"slow": "SS", "fast": "FF"}


def fail(reason):
    print(f"slack-compare FAIL {reason}")
    sys.exit(1)


def read_table(path):
    """Endpoint slacks of one report in the timer's end format, in ps."""
    if not path.is_file():
        fail(f"cannot run: {path} is missing")
    slacks = {}
    group = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.rstrip()
        match = GROUP.match(line)
        if match:
            group = match.group(2)
            continue
        if HEADER.match(line) or line.startswith(("wrote ", "No paths")):
            continue
        match = ROW.match(line)
        if not match or group is None:
            fail(f"cannot run: {path}:{number} is not an endpoint line: {line}")
        pin, slack = match.group(1), float(match.group(5))
        slacks[pin] = min(slack, slacks.get(pin, slack))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", type=Path, required=True, help="folder of the flow's tables")
    parser.add_argument("--signoff", type=Path, required=True, help="folder of the sign-off session's tables")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist", "shift"])
    parser.add_argument("--near", type=float, default=30.0, help="ps from the bound that selects a hold endpoint")
    parser.add_argument("--window", type=float, default=60.0, help="ps window of both hold tables")
    parser.add_argument("--near-setup", type=float, default=120.0, help="ps from the bound that selects a setup endpoint")
    parser.add_argument("--setup-window", type=float, default=150.0, help="ps window of both setup tables")
    parser.add_argument("--report", type=Path, required=True, help="sign-off's report.json of the same layout")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    tables = {}
    for mode in args.modes:
        for corner, name in CORNERS.items():
            for check in ("setup", "hold"):
                tables[mode, name, check] = (read_table(args.flow / f"{mode}_{corner}_{check}.txt"),
                                             read_table(args.signoff / f"{mode}_{name}_{check}.txt"))
    if not args.report.is_file():
        fail(f"cannot run: {args.report} is missing")
    figures = json.loads(args.report.read_text()).get("figures", {})

    lines = []
    worst = {"setup": None, "hold": None}
    lines.append(f"{'Mode':6} {'Corner':6} {'Check':5} {'Ends':>6} {'Beyond':>6} "
                 f"{'Flow over':>9} {'Flow under':>10} {'Mean':>6}  Largest gap, flow over sign-off")
    for mode in args.modes:
        for corner, name in CORNERS.items():
            for check in ("setup", "hold"):
                flow, signoff = tables[mode, name, check]
                limit = args.near_setup if check == "setup" else args.near
                near = {pin for pin, slack in flow.items() if slack < limit}
                near |= {pin for pin, slack in signoff.items() if slack < limit}
                gaps = []
                beyond = 0
                for pin in sorted(near):
                    if pin not in flow or pin not in signoff:
                        beyond += 1
                        continue
                    gaps.append((flow[pin] - signoff[pin], pin))
                if not gaps:
                    lines.append(f"{mode:6} {name:6} {check:5} {0:6d} {beyond:6d}")
                    continue
                over = max(gaps)
                under = min(gaps)
                mean = sum(gap for gap, _ in gaps) / len(gaps)
                lines.append(f"{mode:6} {name:6} {check:5} {len(gaps):6d} {beyond:6d} "
                             f"{over[0]:9.2f} {under[0]:10.2f} {mean:6.2f}  {over[1]}")
                if worst[check] is None or over[0] > worst[check][0]:
                    worst[check] = (over[0], mode, name, over[1])

    lines.append("")
    lines.append(f"{'Mode':6} {'Corner':6} {'Check':5} {'Session':>8} {'Sign-off':>8} {'Gap':>6}")
    for mode in args.modes:
        for corner, name in CORNERS.items():
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{name}_ns"
                if key not in figures:
                    fail(f"cannot run: {args.report} has no figure {key}")
                session = min(tables[mode, name, check][1].values(), default=None)
                official = 1000.0 * figures[key]
                if session is None:
                    lines.append(f"{mode:6} {name:6} {check:5} {'-':>8} {official:8.2f}")
                    continue
                lines.append(f"{mode:6} {name:6} {check:5} {session:8.2f} {official:8.2f} {session - official:6.2f}")

    lines.append("")
    lines.append(f"Ends: endpoints within {args.near:g} ps (hold) or {args.near_setup:g} ps (setup) of the bound")
    lines.append("in either table and present in both.")
    lines.append(f"Beyond: endpoints near the bound in one table and over {args.window:g} ps (hold) or")
    lines.append(f"{args.setup_window:g} ps (setup) in the other.")
    lines.append("Session: worst slack of the sign-off session's table; Sign-off: the figure of its report.")
    for check, item in worst.items():
        if item:
            lines.append(f"Largest {check} gap with the flow optimistic: {item[0]:.2f} ps ({item[1]}, {item[2]}, {item[3]})")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if worst["hold"] is None:
        fail("no hold endpoint was compared")
    print(f"slack-compare PASS largest hold gap {worst['hold'][0]:.2f} ps")


if __name__ == "__main__":
    main()
