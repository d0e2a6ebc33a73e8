#!/usr/bin/env python3
# ============================================================================
# layout_targets.py : Vt mix, hold buffer area and outline of a layout
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
MACROS = ("fakeram", "fakeregfile")


class Layout:
    """Die, rows and components of a DEF, with each master's LEF size."""

    def __init__(self, path, lef_dir):
        self.path = path
        self.sizes = {}
        for lef in Path(lef_dir).glob("*.lef"):
            for master, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                                   lef.read_text(), re.S | re.M):
                self.sizes[master] = float(width) * float(height)
        self.components, self.rows, in_components = [], [], False
        with open(path) as lines:
            for line in lines:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) / units for value in re.findall(r"-?\d+", line)]
                    self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif line.startswith("ROW "):
                    words = line.split()
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    self.rows.append((x / units, y / units, (x + count * step) / units))
                elif line.startswith("COMPONENTS"):
                    in_components = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif in_components and line.lstrip().startswith("- "):
                    words = line.split()
                    self.components.append((words[1], words[2]))
        missing = {master for _, master in self.components} - set(self.sizes)
        if missing:
            raise ValueError(f"no LEF size for {sorted(missing)[:3]}")

    def cells(self, spares=None):
        """Standard cells that carry logic: no macro, tap, end cap or fill,
        and no spare cell when a pattern of their names is given."""
        return [(name, master) for name, master in self.components
                if not master.startswith(MACROS + PHYSICAL) and not (spares and spares.search(name))]

    def spare_count(self, spares):
        return sum(1 for name, _ in self.components if spares and spares.search(name))


def spares_left_out(layout, options):
    count = layout.spare_count(options.spares)
    return f", {count} spare cells left out" if options.spares else ""


def vt_mix(layout, options):
    cells = layout.cells(options.spares)
    slvt = sum(1 for _, master in cells if master.endswith("_ASAP7_75t_SL"))
    share = 100 * slvt / len(cells)
    figure = f"SLVT {share:.1f} % of {len(cells)} standard cells ({slvt}){spares_left_out(layout, options)}"
    return share <= options.limit, figure, f"over {options.limit} %"


def hold_buffers(layout, options):
    cells = layout.cells(options.spares)
    total = sum(layout.sizes[master] for _, master in cells)
    hold = [master for name, master in cells if re.match(options.pattern, name) or master.startswith("HB")]
    area = sum(layout.sizes[master] for master in hold)
    share = 100 * area / total
    figure = (f"hold buffers {share:.2f} % of {total:.0f} um2 cell area ({len(hold)} cells, {area:.0f} um2)"
              f"{spares_left_out(layout, options)}")
    return share < options.limit, figure, f"not under {options.limit} %"


def outline(layout, options):
    left = min(row[0] for row in layout.rows)
    bottom = min(row[1] for row in layout.rows)
    right = max(row[2] for row in layout.rows)
    top = max(row[1] for row in layout.rows) + options.row_height
    width, height = right - left, top - bottom
    spares = options.spares
    used = sum(layout.sizes[master] for name, master in layout.components if not (spares and spares.search(name)))
    utilization = 100 * used / (width * height)
    ratio = width / height
    figure = f"utilization {utilization:.2f} %"

    # Spares are placed after the floorplan, so the target holds the layout
    # without them and the figure with them is shown beside it.
    if spares:
        holder = Layout(options.spares_def, options.lef_dir) if options.spares_def else layout
        spare_cells = [master for name, master in holder.components if spares.search(name)]
        if not spare_cells:
            raise ValueError(f"no spare cell in {holder.path}")
        spare_area = sum(holder.sizes[master] for master in spare_cells)
        figure += (f" without spares, {100 * (used + spare_area) / (width * height):.2f} % with the "
                   f"{len(spare_cells)} spare cells of {holder.path} ({spare_area:.1f} um2)")
    figure += f", core {width:.2f} x {height:.2f} um, {ratio:.3f}:1"
    reasons = []
    if abs(utilization - options.target) > options.tolerance:
        reasons.append(f"utilization not {options.target} +-{options.tolerance} %")
    if abs(ratio - options.ratio) > options.ratio_tolerance * options.ratio:
        reasons.append(f"outline not {options.ratio}:1 with the long side north")
    return not reasons, figure, ", ".join(reasons)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--spares", type=re.compile, help="instance names of spare cells, left out of every count")
    parser.add_argument("--spares-def", help="layout that holds the spares, when the checked one has none yet")
    commands = parser.add_subparsers(dest="check", required=True)
    command = commands.add_parser("vt")
    command.add_argument("--limit", type=float, default=28.0, help="most SLVT cells, percent")
    command.set_defaults(run=vt_mix)
    command = commands.add_parser("hold-buffers")
    command.add_argument("--limit", type=float, default=10.0, help="hold buffer area below this, percent")
    command.add_argument("--pattern", default=r"hold\d+$", help="instance names that the hold repair gives")
    command.set_defaults(run=hold_buffers)
    command = commands.add_parser("utilization")
    command.add_argument("--target", type=float, default=48.0)
    command.add_argument("--tolerance", type=float, default=1.0, help="percentage points")
    command.add_argument("--ratio", type=float, default=2.0, help="width over height")
    command.add_argument("--ratio-tolerance", type=float, default=0.01, help="share of the ratio")
    command.add_argument("--row-height", type=float, default=0.27)
    command.set_defaults(run=outline)
    for command in commands.choices.values():
        command.add_argument("def_file")
    options = parser.parse_args()

    for path in (options.def_file, options.spares_def):
        if path and not Path(path).is_file():
            print(f"FAIL {options.check} - missing {path}")
            return 1
    try:
        passed, figure, reason = options.run(Layout(options.def_file, options.lef_dir), options)
    except (ValueError, ZeroDivisionError, AttributeError, NameError, IndexError) as error:
        print(f"FAIL {options.check} - {options.def_file} unreadable: {error}")
        return 1
    if passed:
        print(f"PASS {options.check} {figure}, {options.def_file}")
        return 0
    print(f"FAIL {options.check} {figure}, {options.def_file}: {reason}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
