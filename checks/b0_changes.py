#!/usr/bin/env python3
# ============================================================================
# b0_changes.py : B0 cell moves and change budget against A0
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def macro_masters(lef_dir):
    masters = set()
    for path in Path(lef_dir).glob("*.lef"):
        name = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:2] == ["CLASS", "BLOCK"] and name:
                masters.add(name)
    return masters


def components(path):
    """{instance: (master, x, y, orient)} of a DEF, in microns"""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise SystemExit(f"no units in {path}")
    scale = float(units.group(1))
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"no COMPONENTS section in {path}")
    cells = {}
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            raise SystemExit(f"unplaced component {words[1]} in {path}")
        cells[words[1]] = (words[2], int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3))
    if not cells:
        raise SystemExit(f"no components read from {path}")
    return cells


def moves(args):
    start = components(args.a0)
    final = components(args.b0)
    macros = macro_masters(args.lef_dir)
    moved = []
    macros_moved = []
    for name, (master, x, y, orient) in start.items():
        if SPARE.match(master) or name not in final:
            continue
        _, new_x, new_y, new_orient = final[name]
        if (new_x, new_y, new_orient) == (x, y, orient):
            continue
        distance = math.hypot(new_x - x, new_y - y)
        if master in macros:
            macros_moved.append(name)
        moved.append((distance, name))
    macro_count = sum(1 for master, _, _, _ in start.values() if master in macros)
    if not macro_count:
        print(f"FAIL b0-moves - no macro found in {args.a0}")
        return 1
    largest = max(moved, default=(0.0, "none"))
    figure = f"{len(moved)} cells moved, largest {largest[0]:.3f} um ({largest[1]}), {macro_count} macros"
    far = [item for item in moved if item[0] > args.limit]
    if macros_moved:
        print(f"FAIL b0-moves {figure} - macro {macros_moved[0]} moved")
        return 1
    if far:
        print(f"FAIL b0-moves {figure} - {len(far)} cells moved over {args.limit:g} um")
        return 1
    print(f"PASS b0-moves {figure} in place, no move over {args.limit:g} um")
    return 0


def budget(args):
    start = components(args.a0)
    final = components(args.b0)
    instances = sum(1 for master, _, _, _ in start.values() if not SPARE.match(master))
    added = [name for name, cell in final.items() if not SPARE.match(cell[0]) and name not in start]
    removed = [name for name, cell in start.items() if not SPARE.match(cell[0]) and name not in final]
    resized = [name for name, cell in start.items()
               if not SPARE.match(cell[0]) and name in final and final[name][0] != cell[0]]
    changes = len(added) + len(resized)
    share = 100.0 * changes / instances
    limit = int(args.limit_pct / 100 * instances)
    figure = (f"{len(added)} added and {len(resized)} resized of {instances} instances, {share:.2f} % "
              f"({changes} of {limit})")
    if removed:
        print(f"FAIL b0-budget {figure} - {len(removed)} A0 cells removed, the first {removed[0]}")
        return 1
    if changes > limit:
        print(f"FAIL b0-budget {figure} - over {args.limit_pct:g} % of instances")
        return 1
    print(f"PASS b0-budget {figure}, within {args.limit_pct:g} %")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef-dir", required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("moves", help="each A0 cell within the limit of its place, every macro in place")
    command.add_argument("--limit", type=float, default=2.0, help="largest move, um")
    command.set_defaults(run=moves)
    command = commands.add_parser("budget", help="cells added and resized against the share of A0's instances")
    command.add_argument("--limit-pct", type=float, default=3.0)
    command.set_defaults(run=budget)
    for command in commands.choices.values():
        command.add_argument("a0", help="final DEF of A0")
        command.add_argument("b0", help="final DEF of B0")
    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
