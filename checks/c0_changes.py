#!/usr/bin/env python3
# ============================================================================
# c0_changes.py : C0 cell moves and change budget against B0
# ============================================================================

import argparse
import importlib.util
import math
import sys
from pathlib import Path

spec = importlib.util.spec_from_file_location("b0_changes", Path(__file__).with_name("b0_changes.py"))
b0_changes = importlib.util.module_from_spec(spec)
spec.loader.exec_module(b0_changes)
SPARE = b0_changes.SPARE


def moves(args):
    """Every B0 cell within the limit of its B0 place in every layout, macros in place."""
    start = b0_changes.components(args.b0)
    macros = b0_changes.macro_masters(args.lef_dir)
    macro_count = sum(1 for master, _, _, _ in start.values() if master in macros)
    if not macro_count:
        print(f"FAIL c0-moves - no macro found in {args.b0}")
        return 1
    worst = (0.0, "none", "none")
    moved_final = 0
    for layout in args.layouts:
        final = b0_changes.components(layout)
        moved = 0
        for name, (master, x, y, orient) in start.items():
            if SPARE.match(master) or name not in final:
                continue
            _, new_x, new_y, new_orient = final[name]
            if (new_x, new_y, new_orient) == (x, y, orient):
                continue
            if master in macros:
                print(f"FAIL c0-moves - macro {name} moved in {layout}")
                return 1
            moved += 1
            distance = math.hypot(new_x - x, new_y - y)
            worst = max(worst, (distance, name, layout))
        moved_final = moved
    figure = (f"{len(args.layouts)} layouts, {moved_final} cells off their B0 place at the end, "
              f"largest {worst[0]:.3f} um ({worst[1]} in {Path(worst[2]).name}), {macro_count} macros")
    if worst[0] > args.limit:
        print(f"FAIL c0-moves {figure} - moved over {args.limit:g} um from B0")
        return 1
    print(f"PASS c0-moves {figure} in place, no move over {args.limit:g} um from B0")
    return 0


def budget(args):
    """Cells added, removed and resized from B0 to the final layout, against B0's instances."""
    start = b0_changes.components(args.b0)
    final = b0_changes.components(args.layouts[-1])
    instances = sum(1 for master, _, _, _ in start.values() if not SPARE.match(master))
    added = [name for name, cell in final.items() if not SPARE.match(cell[0]) and name not in start]
    removed = [name for name, cell in start.items() if not SPARE.match(cell[0]) and name not in final]
    resized = [name for name, cell in start.items()
               if not SPARE.match(cell[0]) and name in final and final[name][0] != cell[0]]
    changes = len(added) + len(removed) + len(resized)
    share = 100.0 * changes / instances
    limit = int(args.limit_pct / 100 * instances)
    figure = (f"{len(added)} added, {len(removed)} removed and {len(resized)} resized of {instances} B0 "
              f"instances, {share:.2f} % ({changes} of {limit})")
    if changes > limit:
        print(f"FAIL c0-budget {figure} - over {args.limit_pct:g} % of instances")
        return 1
    print(f"PASS c0-budget {figure}, within {args.limit_pct:g} %")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef-dir", required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("moves", help="each B0 cell within the limit of its B0 place in every layout")
    command.add_argument("--limit", type=float, default=2.0, help="largest move, um")
    command.set_defaults(run=moves)
    command = commands.add_parser("budget", help="cells added, removed and resized from B0 to the last layout")
    command.add_argument("--limit-pct", type=float, default=3.0)
    command.set_defaults(run=budget)
    for command in commands.choices.values():
        command.add_argument("b0", help="final DEF of B0")
        command.add_argument("layouts", nargs="+", help="DEFs of the functional step and each round, in order")
    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
