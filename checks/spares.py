#!/usr/bin/env python3
# ============================================================================
# spares.py : spare groups of a layout against their plan
# ============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_read import PHYSICAL, Def, Findings, Netlist, read_lef, tcl_settings  # noqa: E402


class Plan:
    """Group contents, ties and grid of a spare plan"""

    def __init__(self, plan_path, settings_path):
        values = tcl_settings(plan_path)
        cells = values["spare_cells"]
        if len(cells) % 3:
            raise ValueError(f"spare_cells of {plan_path} is not NAME MASTER ROW")
        self.members = {cells[i]: (cells[i + 1], int(cells[i + 2])) for i in range(0, len(cells), 3)}
        self.high_inputs = set(values["spare_high_inputs"])
        self.tie_high = values["spare_tie_high"]
        self.tie_low = values["spare_tie_low"]
        self.flop = values["spare_flop"]
        self.prefix = values["spare_prefix"]
        self.pitch = (float(values["spare_pitch_x"]), float(values["spare_pitch_y"]))
        self.reach = float(values["spare_reach"])
        self.cover = float(values["spare_cover"])
        settings = tcl_settings(settings_path)
        self.halo = (float(settings["macro_halo_x"]), float(settings["macro_halo_y"]))
        members = "|".join(sorted(map(re.escape, self.members), key=len, reverse=True))
        self.name = re.compile(rf"^{re.escape(self.prefix)}(c(\d+)_l(\d+)|f\d+)_({members})$")

    def tie_of(self, group, member):
        return f"{group}_tie_high" if member in self.high_inputs else f"{group}_tie_low"



def overlaps(box, other):
    return box[0] < other[2] and box[2] > other[0] and box[1] < other[3] and box[3] > other[1]


def cell_box(layout, masters, name):
    master, x, y, orient, _ = layout.components[name]
    width = round(masters[master].width * layout.units)
    height = round(masters[master].height * layout.units)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

def check_ties(plan, groups, masters, instance_masters, nets, source, findings):
    """Inputs on their group's tie net, tie nets holding only their own group,
    outputs open. nets is {net: [(instance, pin)]} of one source."""
    on_net = {}
    for net, pairs in nets.items():
        for pair in pairs:
            on_net[pair] = net
    for group, members in groups.items():
        expected = defaultdict(set)
        for member in members:
            instance = f"{group}_{member}"
            master = masters.get(instance_masters.get(instance))
            if master is None:
                continue
            if member == plan.tie_high:
                expected[f"{group}_tie_high"].add((instance, master.outputs()[0]))
                continue
            if member == plan.tie_low:
                expected[f"{group}_tie_low"].add((instance, master.outputs()[0]))
                continue
            for pin in master.inputs():
                tie = plan.tie_of(group, member)
                expected[tie].add((instance, pin))
                net = on_net.get((instance, pin))
                if net == tie:
                    continue
                if member == plan.flop and pin == "CLK":
                    findings.add("spare flop clocks not tied low", f"{instance} CLK on {net} in the {source}")
                elif member == plan.flop and pin in ("SI", "SE"):
                    findings.add("spare flop scan pins not tied (scan chain member)",
                                 f"{instance} {pin} on {net} in the {source}")
                else:
                    findings.add("spare inputs not tied to their group's tie net",
                                 f"{instance} {pin} on {net}, not {tie}, in the {source}")
            for pin in master.outputs():
                net = on_net.get((instance, pin))
                if net is not None:
                    others = len(nets[net]) - 1
                    findings.add("spare outputs connected",
                                 f"{instance} {pin} on {net} with {others} other pins in the {source}")
        for tie, pins in expected.items():
            held = set(nets.get(tie, []))
            if not held:
                findings.add("tie nets missing", f"{tie} in the {source}")
                continue
            driver = [pair for pair in pins if pair[0].endswith(("_" + plan.tie_high, "_" + plan.tie_low))]
            if not driver or driver[0] not in held:
                findings.add("tie nets not driven by their group's tie cell", f"{tie} in the {source}")
            foreign = sorted(held - pins)
            if foreign:
                findings.add("tie nets holding pins of other cells",
                             f"{tie} holds {foreign[0][0]} {foreign[0][1]} in the {source}")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check(options):
    plan = Plan(options.plan, options.settings)
    masters = read_lef(options.lef_dir)
    layout = Def(options.def_file)
    netlist = Netlist(options.netlist)
    units = layout.units
    findings = Findings()

    # Groups and their members
    groups = defaultdict(dict)
    for source, names in (("DEF", layout.components), ("netlist", netlist.instances)):
        for name in names:
            if not name.startswith(plan.prefix):
                continue
            match = plan.name.match(name)
            if not match:
                findings.add("spare instances outside the plan", f"{name} in the {source}")
                continue
            master = layout.components[name][0] if source == "DEF" else netlist.instances[name][0]
            groups[f"{plan.prefix}{match.group(1)}"].setdefault(match.group(4), {})[source] = master
    if not groups:
        return False, "no spare group", [f"no instance named {plan.prefix}* in {options.def_file}"]
    for group, members in sorted(groups.items()):
        for member, (master, _) in plan.members.items():
            found = members.get(member, {})
            for source in ("DEF", "netlist"):
                if source not in found:
                    findings.add("group members missing", f"{group}_{member} in the {source}")
                elif found[source] != master:
                    findings.add("group members of another master",
                                 f"{group}_{member} is {found[source]} in the {source}, not {master}")
    complete = {group for group, members in groups.items()
                if all(member in members and len(members[member]) == 2 for member in plan.members)}
    unknown = {master for members in groups.values() for found in members.values() for master in found.values()
               if master not in masters}
    if unknown:
        return False, f"{len(groups)} groups", [f"no LEF for {sorted(unknown)[0]}"]

    # Grid, as the spare stage lays it over the core
    core = layout.core()
    pitch_x, pitch_y = (round(pitch * units) for pitch in plan.pitch)
    columns = round((core[2] - core[0]) / pitch_x)
    lines = round((core[3] - core[1]) / pitch_y)
    origin_x = core[0] + ((core[2] - core[0]) - (columns - 1) * pitch_x) // 2
    origin_y = core[1] + ((core[3] - core[1]) - (lines - 1) * pitch_y) // 2

    # Each group as the box of its cells
    boxes, centres = {}, {}
    for group in sorted(complete):
        cells = [cell_box(layout, masters, f"{group}_{member}") for member in plan.members]
        box = (min(c[0] for c in cells), min(c[1] for c in cells), max(c[2] for c in cells), max(c[3] for c in cells))
        boxes[group] = cells
        centres[group] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        row_widths = defaultdict(float)
        for member, (master, row) in plan.members.items():
            row_widths[row] += masters[master].width
        if (box[2] - box[0]) > max(row_widths.values()) * units + 1 or (box[3] - box[1]) != 2 * (cells[0][3] - cells[0][1]):
            findings.add("groups spread beyond their two rows", f"{group} box {box}")

    # The spare stage measures the reach before it snaps a group to the site
    # grid, which can add up to one site. One site of slack is allowed here.
    site = layout.rows[0][4]
    offsets = []
    grid_groups = 0
    for group, (x, y) in sorted(centres.items()):
        match = re.match(rf"{re.escape(plan.prefix)}c(\d+)_l(\d+)$", group)
        if not match:
            continue
        grid_groups += 1
        column, line = int(match.group(1)), int(match.group(2))
        if column >= columns or line >= lines:
            findings.add("grid groups off the grid", f"{group} on a {columns} x {lines} grid")
            continue
        offset = math.hypot(x - (origin_x + column * pitch_x), y - (origin_y + line * pitch_y)) / units
        offsets.append((offset, group))
        if offset > plan.reach + site / units:
            findings.add(f"grid groups over {plan.reach:g} um from their grid point", f"{group} {offset:.2f} um")

    # Clear of macros and their halos
    halo_x, halo_y = (round(halo * units) for halo in plan.halo)
    macros = []
    for name, (master, x, *_rest) in layout.components.items():
        if master in masters and masters[master].kind == "BLOCK" and x is not None:
            box = cell_box(layout, masters, name)
            macros.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
    if not macros:
        findings.add("layouts without macros", options.def_file)
    for group, cells in sorted(boxes.items()):
        for cell in cells:
            hit = next((name for name, box in macros if overlaps(cell, box)), None)
            if hit:
                findings.add("groups on a macro or its halo", f"{group} on {hit}")
                break

    # Ties and open outputs, in both files
    instance_masters = {name: entry[0] for name, entry in layout.components.items()}
    check_ties(plan, {g: groups[g] for g in complete}, masters, instance_masters, layout.nets, "DEF", findings)
    netlist_masters = {name: entry[0] for name, entry in netlist.instances.items()}
    check_ties(plan, {g: groups[g] for g in complete}, masters, netlist_masters, netlist.nets(), "netlist", findings)

    # Cover: every standard cell within reach of a group centre
    spare_names = {f"{group}_{member}" for group in groups for member in groups[group]}
    logic, logic_area, spare_area = [], 0.0, 0.0
    for name, (master, x, y, *_rest) in layout.components.items():
        lef = masters.get(master)
        if lef is None:
            return False, f"{len(groups)} groups", [f"no LEF for {master}"]
        if master.startswith(PHYSICAL) or lef.kind == "BLOCK":
            continue
        area = lef.width * lef.height
        logic_area += area
        if name in spare_names:
            spare_area += area
            continue
        logic.append((x + lef.width * units / 2, y + lef.height * units / 2, name))
    farthest = (0.0, "none")
    if centres and logic:
        points = numpy.array([(x, y) for x, y, _ in logic])
        groups_at = numpy.array(list(centres.values()))
        nearest = numpy.full(len(points), numpy.inf)
        for gx, gy in groups_at:
            nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - gx, points[:, 1] - gy))
        index = int(numpy.argmax(nearest))
        farthest = (nearest[index] / units, logic[index][2])
        outside = numpy.nonzero(nearest > plan.cover * units)[0]
        for index in outside:
            findings.add(f"standard cells over {plan.cover:g} um from every group",
                         f"{logic[index][2]} {nearest[index] / units:.2f} um")

    # Groups that the spare stage reported
    if options.report:
        reported = {}
        for line in Path(options.report).read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            reported[words[0]] = (float(words[5]), float(words[6]))
        for group in sorted(set(reported) ^ set(groups)):
            findings.add("groups not as the spare stage reported", f"{group} in one of the two")
        for group, (x, y) in reported.items():
            if group in boxes:
                left = min(cell[0] for cell in boxes[group]) / units
                bottom = min(cell[1] for cell in boxes[group]) / units
                if abs(left - x) > 0.001 or abs(bottom - y) > 0.001:
                    findings.add("groups moved since the spare stage", f"{group} at ({left:.3f}, {bottom:.3f})")

    largest = max(offsets, default=(0.0, "none"))
    figure = (f"{len(groups)} groups ({grid_groups} on the {columns} x {lines} grid, {len(groups) - grid_groups} fill) "
              f"of {len(plan.members)} cells, {len(spare_names)} cells, {spare_area:.1f} um2, "
              f"{100 * spare_area / logic_area:.2f} % of {logic_area:.0f} um2 standard-cell area; "
              f"largest grid offset {largest[0]:.2f} um ({largest[1]}), farthest cell {farthest[0]:.2f} um "
              f"from a group ({farthest[1]})")
    return not findings.kinds, figure, findings.reasons()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--plan", required=True, help="spare plan, flow/e0_spares.tcl")
    parser.add_argument("--settings", required=True, help="layout settings with the macro halo")
    parser.add_argument("--report", help="the spare stage's report, to compare")
    parser.add_argument("--name", default="spares", help="check name in the verdict")
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    options = parser.parse_args()

    for path in (options.def_file, options.netlist, options.plan, options.settings, options.report):
        if path and not Path(path).is_file():
            print(f"FAIL {options.name} - missing {path}")
            return 1
    try:
        passed, figure, reasons = check(options)
    except (ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        print(f"FAIL {options.name} - unreadable input: {error!r}")
        return 1
    files = f"{options.def_file}, {options.netlist}"
    if passed:
        print(f"PASS {options.name} {figure}, every input tied, every output open, {files}")
        return 0
    print(f"FAIL {options.name} {figure}, {files}: {'; '.join(reasons)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
