#!/usr/bin/env python3
# ============================================================================
# path_excerpts.py : worst paths of a sign-off run as reStructuredText
# ============================================================================

import re
import sys
from pathlib import Path


def paths(report):
    found = []
    start = end = group = None
    for line in Path(report).read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split(":", 1)[1].split(" (")[0].strip()
        elif line.startswith("Endpoint:"):
            end = line.split(":", 1)[1].split(" (")[0].strip()
        elif line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        elif "slack (" in line:
            slack = float(line.split()[0])
            found.append((slack, start, end, group))
    if not found:
        sys.exit(f"no path in {report}")
    return sorted(found)


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines)


def main():
    timing, count = Path(sys.argv[1]), int(sys.argv[2])
    out = []
    for mode in ("func", "shift"):
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            report = timing / mode / corner / f"{check}.rpt"
            rows = [("Slack (ps)", "Group", "Startpoint", "Endpoint")]
            for slack, start, end, group in paths(report)[:count]:
                rows.append((f"{slack * 1000:+.1f}", group, f"``{start}``", f"``{end}``"))
            out.append(f"The {count} worst {check} paths in {mode} mode at {corner}:\n\n{table(rows)}\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
