#!/usr/bin/env python3
# ============================================================================
# hold_correlation.py : the flow's hold against sign-off's, by path group
# ============================================================================
"""Reads the two tables of flow/hold_correlation.tcl, the flow's view at
global route and sign-off's view of the final layout, and prints for each
path group the difference at the endpoints that the flow's repair works on
(under 22 ps at FF for register paths, under 40 ps for input ports)."""

import argparse
import statistics
import sys


def load(path):
    table = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != ["endpoint", "start_group", "slack"]:
            sys.exit(f"{path}: unexpected header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: {len(fields)} fields, not 3")
            table[fields[0]] = (fields[1], float(fields[2]))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow_table")
    parser.add_argument("signoff_table")
    arguments = parser.parse_args()
    flow = load(arguments.flow_table)
    signoff = load(arguments.signoff_table)

    print(f"{'group':<14} {'endpoints':>9} {'median':>8} {'99%':>8} {'worst':>8}  (flow - sign-off, ps)")
    for group, limit in (("register", 22), ("dma_inputs", 40), ("hub_inputs", 40), ("other_inputs", 40)):
        held = [name for name, (kind, slack) in flow.items() if kind == group and slack < limit]
        unmatched = [name for name in held if name not in signoff]
        if unmatched:
            print(f"{group:<14} {len(unmatched)} endpoints not under 40 ps at sign-off, left out")
        differences = sorted(flow[name][1] - signoff[name][1] for name in held if name in signoff)
        if not differences:
            print(f"{group:<14} {0:>9}")
            continue
        percentile = differences[int(0.99 * (len(differences) - 1))]
        print(f"{group:<14} {len(differences):>9} {statistics.median(differences):>+8.1f} "
              f"{percentile:>+8.1f} {differences[-1]:>+8.1f}")


if __name__ == "__main__":
    main()
