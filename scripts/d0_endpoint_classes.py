#!/usr/bin/env python3
# ============================================================================
# d0_endpoint_classes.py : failing endpoints counted by path class and unit
# ============================================================================
"""Reads the setup table of flow/d0_endpoints.tcl and prints, as
reStructuredText, the failing endpoints by path class and by unit with the
worst path of each class. The classes are tried in the order below, and a
path goes to the first that takes it."""

import argparse
import re
import sys

PORT_GROUPS = [
    ("DMA inputs", "in", r"^dma_req_(valid|data)"),
    ("DMA outputs", "out", r"^dma_(req_ready|rsp_)"),
    ("ATS and PRI inputs", "in", r"^(ats_req_ready|ats_cpl_|ats_inv_(valid|pasid|page|all)|pri_req_ready|pri_rsp_(valid|index|status))"),
    ("ATS and PRI outputs", "out", r"^(ats_req_|ats_cpl_ready|ats_inv_(ready|done)|pri_req_|pri_rsp_ready)"),
    ("resets", "in", r"^(core|csr)_rst_n"),
    ("register port", "any", r"^csr_"),
    ("scan ports", "any", r"^scan_"),
]

# Register groups of the architecture's fixed loops and the cache select
COMPARE = re.compile(r"^u_cache\.")
BROADCAST_START = re.compile(r"^u_tracker\.(port_|candidate_)|^u_stream\.queue_")
FORWARD_LOOP = re.compile(r"^u_order\.(rd_|count_|in_group|ord_count)")


def unit_of(name):
    match = re.match(r"^(u_[a-z_]+?)(\.|/|$)", name)
    if match:
        return match.group(1)
    return "top"


def classify(row):
    end, end_master, start, start_master = row["endpoint"], row["endpoint_master"], row["startpoint"], row["startpoint_master"]
    for label, direction, pattern in PORT_GROUPS:
        if start_master == "port" and direction in ("in", "any") and re.match(pattern, start):
            return "port: " + label
        if end_master == "port" and direction in ("out", "any") and re.match(pattern, end):
            return "port: " + label
    if start_master == "port" or end_master == "port":
        return "port: other"
    if end_master.startswith("fake"):
        return "SRAM inputs"
    if start_master.startswith("fake"):
        return "SRAM reads"
    if end_master.startswith("ICG"):
        return "clock-gate enables"
    if COMPARE.match(end) or COMPARE.match(start):
        return "cache compare and way select"
    if BROADCAST_START.match(start):
        return "completion broadcast to the CAM"
    if FORWARD_LOOP.match(end):
        return "per-slot forward loop"
    return "other"


CLASS_ORDER = ["SRAM inputs", "SRAM reads", "clock-gate enables", "cache compare and way select",
               "completion broadcast to the CAM", "per-slot forward loop"] + \
              ["port: " + group[0] for group in PORT_GROUPS] + ["port: other", "other"]


def table(title_row, rows):
    widths = [max(len(str(row[i])) for row in [title_row] + rows) for i in range(len(title_row))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(title_row, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("setup_table")
    arguments = parser.parse_args()

    with open(arguments.setup_table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["endpoint", "endpoint_master", "startpoint", "startpoint_master", "slack"]:
            sys.exit(f"{arguments.setup_table}: unexpected header {header}")
        rows = []
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{arguments.setup_table}:{number}: {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            row["slack"] = float(row["slack"])
            rows.append(row)

    by_class = {}
    by_unit = {}
    for row in rows:
        row["class"] = classify(row)
        by_class.setdefault(row["class"], []).append(row)
        by_unit.setdefault(unit_of(row["endpoint"]), []).append(row)

    total = sum(row["slack"] for row in rows)
    print(f"{len(rows)} endpoints, worst {min(row['slack'] for row in rows):.1f} ps, "
          f"total {total:.1f} ps\n" if rows else "no failing endpoint\n")

    class_rows = []
    for name in CLASS_ORDER:
        members = by_class.get(name, [])
        worst = min(members, key=lambda row: row["slack"]) if members else None
        class_rows.append([name, len(members), f"{worst['slack']:.1f}" if worst else "",
                           f"{sum(row['slack'] for row in members):.1f}" if members else ""])
    print(table(["class", "endpoints", "worst (ps)", "total (ps)"], class_rows))
    print()

    unit_rows = []
    for name in sorted(by_unit, key=lambda unit: min(row["slack"] for row in by_unit[unit])):
        members = by_unit[name]
        unit_rows.append([name, len(members), f"{min(row['slack'] for row in members):.1f}",
                          f"{sum(row['slack'] for row in members):.1f}"])
    print(table(["unit of the endpoint", "endpoints", "worst (ps)", "total (ps)"], unit_rows))
    print()

    worst_rows = []
    for name in CLASS_ORDER:
        members = by_class.get(name, [])
        if not members:
            continue
        worst = min(members, key=lambda row: row["slack"])
        worst_rows.append([name, worst["startpoint"], worst["endpoint"], f"{worst['slack']:.1f}",
                           worst.get("logic_depth", ""), worst.get("data_delay", "")])
    print(table(["class", "startpoint", "endpoint", "slack (ps)", "stages", "data (ps)"], worst_rows))


if __name__ == "__main__":
    main()
