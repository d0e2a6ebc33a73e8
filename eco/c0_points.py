#!/usr/bin/env python3
# ============================================================================
# c0_points.py : differing points of C0 against B0, held to the change list
# ============================================================================

"""Usage: c0_points.py C0_NETLIST CHANGES_TSV POINTS_TXT --out EXPECTED_TXT

A register or output may differ from B0 only if a gate or a rewired pin of
the change list lies in its fan-in. Exits 1 when a listed point does not, or
when no point is listed at all.
"""

import argparse
import importlib.util
import os
import sys
from pathlib import Path

spec = importlib.util.spec_from_file_location("c0_changes", Path(__file__).with_name("c0_changes.py"))
c0_changes = importlib.util.module_from_spec(spec)
spec.loader.exec_module(c0_changes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("changes")
    parser.add_argument("points")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()

    directions = c0_changes.read_directions(args.lef_dir)
    netlist = c0_changes.Netlist(args.netlist, directions)

    # Starts: every added cell, and every cell with a rewired pin
    starts = set()
    reached = set()
    for line in Path(args.changes).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "add":
            starts.add(fields[1])
        elif fields[0] == "connect":
            cell = netlist.cells.get(fields[1])
            if cell is None:
                sys.exit(f"rewired instance {fields[1]} is not in {args.netlist}")
            if netlist.kind(cell) == "logic":
                starts.add(fields[1])
            else:
                reached.add(fields[1])
    missing = [name for name in starts if name not in netlist.cells]
    if missing:
        sys.exit(f"added cell {missing[0]} is not in {args.netlist}")

    # Forward through logic to registers, clock gates, macros and ports
    seen = set()
    stack = list(starts)
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        cell = netlist.cells[name]
        for pin, net in cell.pins.items():
            if directions[cell.master].get(pin) != "OUTPUT":
                continue
            if net in netlist.outputs:
                reached.add(net)
            for load, load_pin in netlist.loads.get(net, []):
                load_cell = netlist.cells[load]
                if netlist.kind(load_cell) == "logic":
                    stack.append(load)
                elif load_pin not in ("SI", "SE", "CLK"):
                    # a macro's input is a point of its own
                    reached.add(load)
                    reached.add(f"{load}.{load_pin}")
    Path(args.out).write_text("".join(point + "\n" for point in sorted(reached)))

    points = [line.strip() for line in Path(args.points).read_text().splitlines() if line.strip()]
    if not points:
        print("FAIL c0-points - the proof lists no differing point")
        return 1
    outside = [point for point in points if point not in reached]
    for point in outside[:20]:
        print(f"point {point} differs but is not behind the change list")
    if outside:
        print(f"FAIL c0-points - {len(outside)} of {len(points)} differing points are not behind the change list")
        return 1
    print(f"PASS c0-points - {len(points)} differing points, all behind the change list "
          f"({len(reached)} registers and outputs reach it)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
