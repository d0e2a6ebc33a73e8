#!/usr/bin/env python3
# ============================================================================
# spare_table.py : spare groups of a layout as reStructuredText tables
# ============================================================================

"""Usage: spare_table.py SPARES_RPT

Reads the spare report that the spare stage writes and prints two tables:
the grid groups by column and line, and the fill groups with their places."""

import sys


def main():
    rows = [line.split() for line in open(sys.argv[1]) if line.strip() and not line.startswith("#")]
    if not rows:
        sys.exit("no spare group in the report")
    grid = {}
    fills = []
    for group, column, line, target_x, target_y, x, y, offset in rows:
        if column == "-":
            fills.append((group, float(x), float(y)))
        else:
            grid[(int(column), int(line))] = (float(x), float(y), float(offset))
    columns = max(column for column, _ in grid) + 1
    lines = max(line for _, line in grid) + 1

    print(f"Grid groups, {len(grid)} of {columns * lines} points: the lower left corner of each")
    print("group in um as x/y, a row for each grid column and a column for each")
    print("grid line, or a dash where the point lay on a macro.")
    print()
    header = ["Column"] + [f"Line {line}" for line in range(lines)]
    table = []
    for column in range(columns):
        cells = [str(column)]
        for line in range(lines):
            place = grid.get((column, line))
            cells.append(f"{place[0]:.1f}/{place[1]:.1f}" if place else "-")
        table.append(cells)
    widths = [max(len(header[i]), *(len(row[i]) for row in table)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    print(f"Fill groups, {len(fills)}:")
    print()
    names = [group for group, _, _ in fills]
    width = max(len("Group"), *(len(name) for name in names))
    rule = "  ".join(["=" * width, "======", "======"])
    print(rule)
    print("  ".join(["Group".ljust(width), "x (um)", "y (um)"]))
    print(rule)
    for group, x, y in fills:
        print("  ".join([group.ljust(width), f"{x:6.1f}", f"{y:6.1f}"]))
    print(rule)


if __name__ == "__main__":
    main()
