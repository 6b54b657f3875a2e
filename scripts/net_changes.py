#!/usr/bin/env python3
# ============================================================================
# net_changes.py
# Nets whose routing differs between two DEFs
# ============================================================================
"""Lists the nets that are new, gone or routed differently in the second DEF."""

import argparse
import sys


def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"net_changes: no NETS section in {path}")
    nets = {}
    for chunk in text[start:end].split("\n    - ")[1:]:
        nets[chunk.split(None, 1)[0]] = chunk
    if not nets:
        sys.exit(f"net_changes: no net read from {path}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before = read_nets(args.before)
    after = read_nets(args.after)
    changed = sorted(name for name in after if name in before and after[name] != before[name])
    added = sorted(name for name in after if name not in before)
    removed = sorted(name for name in before if name not in after)

    print(f"nets before {len(before)}, after {len(after)}")
    print(f"routed again {len(changed)}: {' '.join(changed)}")
    print(f"new {len(added)}: {' '.join(added)}")
    print(f"gone {len(removed)}: {' '.join(removed)}")


if __name__ == "__main__":
    main()
