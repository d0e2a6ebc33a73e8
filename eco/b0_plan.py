#!/usr/bin/env python3
# ============================================================================
# b0_plan.py : change list of one B0 round from its timing
# ============================================================================

import argparse
import bisect
import gzip
import math
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from settings import read_settings  # noqa: E402

CORNERS = ("ss", "ff")
LIBERTY_CORNER = {"ss": "SS", "ff": "FF"}
VT_LIBRARY = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

# Derates of the constraints: early paths (hold) and late paths (setup)
EARLY = 0.95
LATE = 1.05

# Nominal input slew and load of a delay cell placed before one pin
NOMINAL_SLEW = {"ss": 40.0, "ff": 20.0}
NOMINAL_LOAD = 1.0


def read_pairs(path):
    return dict(line.split("\t", 1) for line in Path(path).read_text().splitlines() if line)


def read_table(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


# ----------------------------------------------------------------------------
# Liberty delays
# ----------------------------------------------------------------------------

def liberty_tables(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise SystemExit(f"cell {cell} is not in the Liberty file")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    tables = {}
    for kind in ("cell_rise", "cell_fall"):
        match = re.search(kind + r'\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);'
                          r'\s*values\s*\(([^;]*)\);', body, re.S)
        if not match:
            raise SystemExit(f"no {kind} table for {cell}")
        slews = [float(value) for value in match.group(1).split(",")]
        loads = [float(value) for value in match.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
        tables[kind] = (slews, loads, rows)
    return tables


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        return upper - 1, upper

    low, high = bracket(slews, slew)
    left, right = bracket(loads, load)
    across = (load - loads[left]) / (loads[right] - loads[left])
    first = rows[low][left] + (rows[low][right] - rows[low][left]) * across
    second = rows[high][left] + (rows[high][right] - rows[high][left]) * across
    return first + (second - first) * (slew - slews[low]) / (slews[high] - slews[low])


def cell_delays(lib_dir, cells):
    """{cell: {corner: (least, most)}} in ps at the nominal slew and load"""
    delays = {cell: {} for cell in cells}
    texts = {}
    for cell in cells:
        vt = VT_LIBRARY[cell.rsplit("_", 1)[1]]
        for corner in CORNERS:
            name = f"asap7sc7p5t_INVBUF_{vt}_{LIBERTY_CORNER[corner]}_nldm_220122.lib.gz"
            if name not in texts:
                with gzip.open(Path(lib_dir) / name, "rt") as handle:
                    texts[name] = handle.read()
            tables = liberty_tables(texts[name], cell)
            values = [lookup(tables[kind], NOMINAL_SLEW[corner], NOMINAL_LOAD) for kind in ("cell_rise", "cell_fall")]
            delays[cell][corner] = (min(values), max(values))
    return delays


def chain_options(delays, cells, longest):
    """Chains of delay cells, with hold gain per corner and setup cost at SS"""
    options = []

    def grow(chain):
        if chain:
            gain = {corner: EARLY * sum(delays[cell][corner][0] for cell in chain) for corner in CORNERS}
            cost = LATE * sum(delays[cell]["ss"][1] for cell in chain)
            options.append((tuple(chain), gain, cost))
        if len(chain) < longest:
            for cell in cells:
                if not chain or cells.index(cell) <= cells.index(chain[-1]):
                    grow(chain + [cell])

    grow([])
    options.sort(key=lambda option: (len(option[0]), option[2]))
    return options


# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

class Sites:
    """Rows of the core with the spans that cells and blockages take"""

    def __init__(self, path):
        self.rows = {}
        self.taken = {}
        self.cells = {}
        self.masters = {}
        self.moves = {}
        self.origins = {}
        spans = []
        for line in Path(path).read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "dbu":
                self.dbu = int(fields[1])
            elif fields[0] == "row":
                x, y, orient, width, height, count = fields[1:7]
                self.site = int(width)
                self.height = int(height)
                self.rows.setdefault(int(y), []).append((int(x), int(x) + int(count) * int(width), orient))
            elif fields[0] == "blockage":
                spans.append((tuple(int(value) for value in fields[1:5]), ""))
            elif fields[0] == "inst":
                name = fields[1]
                box = tuple(int(value) for value in fields[3:7])
                self.cells[name] = {"master": fields[2], "box": box, "status": fields[7], "orient": fields[8],
                                    "role": fields[9]}
                spans.append((box, name))
            elif fields[0] == "master":
                self.masters[fields[1]] = {"width": int(fields[2]), "height": int(fields[3]),
                                           "pins": fields[4].split(",") if len(fields) > 4 else []}
        self.levels = sorted(self.rows)
        for level in self.levels:
            self.taken[level] = []
        for box, owner in spans:
            self.take(box, owner)

    def levels_in(self, low, high):
        first = bisect.bisect_left(self.levels, low)
        last = bisect.bisect_left(self.levels, high)
        return self.levels[first:last]

    def levels_of(self, box):
        return [level for level in self.levels_in(box[1] - self.height + 1, box[3]) if level + self.height > box[1]]

    def take(self, box, owner=""):
        for level in self.levels_of(box):
            bisect.insort(self.taken[level], (box[0], box[2], owner))

    def free(self, box):
        for level in self.levels_of(box):
            self.taken[level] = [span for span in self.taken[level] if span[:2] != (box[0], box[2])]

    def movable(self, owner, x, level):
        """An own cell of one row that may stand at x, within reach of its A0 place"""
        cell = self.cells.get(owner)
        if cell is None or cell["role"] != "cell" or cell["status"] != "PLACED":
            return False
        if cell["box"][3] - cell["box"][1] != self.height:
            return False
        origin = self.origins.get(owner, cell["box"][:2])
        return math.hypot(x - origin[0], level - origin[1]) <= self.reach

    def gaps(self, level):
        spans = self.taken[level]
        for start, end, orient in self.rows[level]:
            cursor = start
            for span_start, span_end, _ in spans:
                if span_start >= end:
                    break
                if span_end <= cursor:
                    continue
                if span_start > cursor:
                    yield cursor, min(span_start, end), start, orient
                cursor = max(cursor, span_end)
            if cursor < end:
                yield cursor, end, start, orient

    def snap(self, x, row_start):
        return row_start + round((x - row_start) / self.site) * self.site

    def room(self, level, segment, left, width):
        """Moves of the own cells that clear [left, left + width) in one row
        segment, as {owner: new x}, or None"""
        start, end, _ = segment
        centre = left + width / 2
        inside = [span for span in self.taken[level] if span[1] > start and span[0] < end]
        before = [span for span in inside if (span[0] + span[1]) / 2 < centre]
        after = [span for span in inside if (span[0] + span[1]) / 2 >= centre]
        moves = {}
        cursor = left
        for span_start, span_end, owner in reversed(before):
            if span_end <= cursor:
                break
            new_start = span_start - (span_end - cursor)
            if new_start < start or not self.movable(owner, new_start, level):
                return None
            moves[owner] = new_start
            cursor = new_start
        cursor = left + width
        for span_start, span_end, owner in after:
            if span_start >= cursor:
                break
            new_start = cursor
            if new_start + span_end - span_start > end or not self.movable(owner, new_start, level):
                return None
            moves[owner] = new_start
            cursor = new_start + span_end - span_start
        return moves

    def spot(self, width, target, reach, height=None, shift=False):
        """Lower-left corner of the place of this width whose centre is
        nearest the target, within reach, or None. With shift, own cells of
        the row may slide aside, each within reach of its A0 place."""
        height = height or self.height
        target_x, target_y = target
        best = None
        for level in self.levels_in(target_y - reach - height, target_y + reach + 1):
            centre_y = level + height / 2
            if abs(centre_y - target_y) > reach:
                continue
            for gap_start, gap_end, row_start, orient in self.gaps(level):
                if gap_end - gap_start < width:
                    continue
                x = self.snap(min(max(target_x - width / 2, gap_start), gap_end - width), row_start)
                if x < gap_start:
                    x += self.site
                if x + width > gap_end:
                    x -= self.site
                if x < gap_start:
                    continue
                distance = math.hypot(x + width / 2 - target_x, centre_y - target_y)
                if distance <= reach and (best is None or distance < best[0]):
                    best = (distance, x, level, orient, {})
        if best is None and shift and height == self.height:
            best = self.shifted_spot(width, target, reach)
        if best is None:
            return None
        _, x, y, orient, moves = best
        for owner, new_x in moves.items():
            cell = self.cells[owner]
            old = cell["box"]
            self.free(old)
            cell["box"] = (new_x, old[1], new_x + old[2] - old[0], old[3])
            self.take(cell["box"], owner)
            self.moves[owner] = (new_x, old[1], cell["orient"])
        self.take((x, y, x + width, y + height))
        return x, y, orient

    def shifted_spot(self, width, target, reach):
        target_x, target_y = target
        best = None
        for level in self.levels_in(target_y - reach - self.height, target_y + reach + 1):
            rise = abs(level + self.height / 2 - target_y)
            if rise > reach:
                continue
            across = math.sqrt(reach * reach - rise * rise)
            for segment in self.rows[level]:
                start, end, orient = segment
                low = max(start, math.ceil((target_x - across - width / 2 - start) / self.site) * self.site + start)
                high = min(end - width, target_x + across - width / 2)
                x = low
                while x <= high:
                    moves = self.room(level, segment, x, width)
                    if moves is not None:
                        shift = max((abs(new_x - self.cells[owner]["box"][0]) for owner, new_x in moves.items()),
                                    default=0)
                        distance = math.hypot(x + width / 2 - target_x, rise)
                        key = (len(moves), shift, distance)
                        if distance <= reach and (best is None or key < best[0]):
                            best = (key, x, level, orient, moves)
                    x += self.site
        if best is None:
            return None
        return (best[0][2],) + best[1:]


# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

def hold_endpoints(timing_dir, modes, listed):
    """Endpoints under the listed slack, with their needs and paths"""
    endpoints = {}
    for mode in modes:
        for row in [row for corner in CORNERS for row in read_table(timing_dir / f"{mode}_{corner}.hold.tsv")]:
            slack = float(row["slack"])
            if slack >= listed:
                continue
            entry = endpoints.setdefault(row["endpoint"], {"slack": {}, "path": [], "worst": math.inf, "modes": set()})
            corner = row["scene"]
            entry["slack"][corner] = min(entry["slack"].get(corner, math.inf), slack)
            entry["modes"].add(mode)
            if slack < entry["worst"]:
                entry["worst"] = slack
                entry["path"] = row["pins"].split()
    return endpoints


def read_pins(timing_dir, modes):
    """{pin: facts}, setup slack the worst over the modes and corners"""
    pins = {}
    for mode in modes:
        for row in [row for corner in CORNERS for row in read_table(timing_dir / f"{mode}_{corner}.pins.tsv")]:
            entry = pins.get(row["pin"])
            setup = float(row["setup"])
            if entry is None:
                pins[row["pin"]] = dict(row, setup=setup, x=float(row["x"]), y=float(row["y"]))
            else:
                entry["setup"] = min(entry["setup"], setup)
    return pins


def plan_hold(endpoints, pins, sites, options, settings, round_number, north_edge, allowance):
    aim = float(settings["hold_aim"])
    guard = float(settings["setup_guard"])
    reach = float(settings["eco_reach"]) * sites.dbu
    band = float(settings["north_band"])
    added = {}
    changes = []
    unfixed = []
    notes = {"endpoints": len(endpoints), "north": 0, "upstream": 0, "reduced": 0, "by_driver": 0,
             "least_setup": math.inf}
    order = sorted(endpoints.items(), key=lambda item: item[1]["worst"])
    for endpoint, entry in order:
        # Endpoints that still meet are fixed only while the budget lasts.
        if entry["worst"] > 0 and len(changes) >= allowance:
            unfixed.append((endpoint, entry["worst"], "left for the change budget, as it meets"))
            continue
        gained = {corner: 0.0 for corner in CORNERS}
        for pin in entry["path"]:
            if pin in added:
                for corner in CORNERS:
                    gained[corner] += added[pin]["gain"][corner]
        need = {corner: aim - slack - gained[corner] for corner, slack in entry["slack"].items()}
        if all(value <= 0 for value in need.values()):
            continue

        def meets(option):
            return all(option[1][corner] >= value for corner, value in need.items())

        # Pins on the path that leave setup slack for a full fix, nearest the
        # endpoint first, then those that take a cut delay, largest first
        full = []
        cut = []
        for position, pin in enumerate(entry["path"]):
            facts = pins.get(pin)
            if facts is None or facts["kind"] == "clock" or pin in added:
                continue
            fitting = [option for option in options if option[2] <= facts["setup"] - guard]
            meeting = [option for option in fitting if meets(option)]
            if meeting:
                full.append((pin, meeting[0], position))
            elif fitting:
                cut.append((pin, max(fitting, key=lambda option: min(option[1][corner] for corner in need)), position))
        cut.sort(key=lambda choice: -min(choice[1][1][corner] for corner in need))
        if not full and not cut:
            unfixed.append((endpoint, entry["worst"], "no pin on the path has setup slack for a delay cell"))
            continue

        # Each delay cell stands within reach of its pin, or else of the driver
        # at the other end of that pin's wire.
        placed = None
        for pin, option, position in full + cut:
            facts = pins[pin]
            anchors = [("pin", pin, facts["x"], facts["y"])]
            if facts["driver_pin"]:
                anchors.append(("driver", f"{facts['driver_instance']}/{facts['driver_pin']}",
                                float(facts["driver_x"]), float(facts["driver_y"])))
            for kind, anchor, x, y in anchors:
                target = (x * sites.dbu, y * sites.dbu)
                places = []
                for cell in option[0]:
                    master = sites.masters[cell]
                    place = sites.spot(master["width"], target, reach, master["height"], shift=True)
                    if place is None:
                        break
                    places.append((cell, place))
                if len(places) == len(option[0]):
                    placed = (pin, option, position, f"{kind}:{anchor}", places)
                    break
                for cell, (x, y, _) in places:
                    sites.free((x, y, x + sites.masters[cell]["width"], y + sites.masters[cell]["height"]))
            if placed:
                break
        if placed is None:
            unfixed.append((endpoint, entry["worst"], f"no free site within {settings['eco_reach']} um of a pin on its path"))
            continue

        pin, option, position, anchor, places = placed
        facts = pins[pin]
        added[pin] = {"gain": option[1]}
        notes["least_setup"] = min(notes["least_setup"], facts["setup"] - option[2])
        if position > 0:
            notes["upstream"] += 1
        if not meets(option):
            notes["reduced"] += 1
            unfixed.append((endpoint, entry["worst"], f"delay at {pin} cut to the setup slack"))
        if anchor.startswith("driver:"):
            notes["by_driver"] += 1
        if north_edge - facts["y"] <= band:
            notes["north"] += 1
        load = pin
        for cell, (x, y, orient) in places:
            name = f"b0_r{round_number}_hold_{len(changes) + 1}"
            changes.append(["hold", load, cell, x, y, orient, name, anchor])
            load = f"{name}/A"
    return changes, unfixed, notes


# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

def drive_of(master):
    match = re.match(r"^(.*?)x(\d*)(?:p(\d+))?(f?)_ASAP7_75t_(\w+)$", master)
    if not match:
        return None
    whole = float(match.group(2) or 0)
    part = float("0." + match.group(3)) if match.group(3) else 0.0
    return match.group(1), whole + part, match.group(5)


def stronger_masters(master, masters, dont_use):
    own = drive_of(master)
    if own is None or master not in masters:
        return []
    family, drive, vt = own
    found = []
    for name, facts in masters.items():
        other = drive_of(name)
        if other is None or other[0] != family or other[2] != vt or other[1] <= drive:
            continue
        if any(fnmatch(name, pattern) for pattern in dont_use):
            continue
        if facts["pins"] != masters[master]["pins"] or facts["height"] != masters[master]["height"]:
            continue
        found.append((other[1], facts["width"], name))
    return sorted(found)


def plan_slew(timing_dir, pins, sites, settings, flow_settings, round_number):
    aim = float(settings["slew_aim"])
    limit = float(read_pairs(timing_dir / "func_ss.summary.tsv")["slew_limit"])
    reach = float(settings["eco_reach"]) * sites.dbu
    dont_use = flow_settings["dont_use_cells"]
    buffer = settings["slew_buffer"]
    changes = []
    unfixed = []
    for row in read_table(timing_dir / "func_ss.slew.tsv"):
        loads = [item.rsplit("=", 1) for item in row["loads"].split()]
        loads = [(name, float(slew)) for name, slew in loads]
        worst = max(slew for _, slew in loads)
        driver_slew = float(row["driver_slew"])
        facts = pins.get(row["driver"])
        if row["kind"] == "port" or facts is None:
            unfixed.append((row["net"], worst, "driven by a port"))
            continue
        if facts["kind"] == "clock":
            unfixed.append((row["net"], worst, "clock net, frozen"))
            continue
        instance = facts["instance"]
        cell = sites.cells[instance]

        # Slew at the loads is taken as the driver's, which scales with its
        # drive, plus what the wire adds. Registers, clock cells and macros
        # keep their size.
        wire = max(worst - driver_slew, 0.0)
        current = drive_of(facts["master"])
        options = []
        if cell["role"] == "cell" and cell["status"] == "PLACED" and current is not None:
            options = stronger_masters(facts["master"], sites.masters, dont_use)
        chosen = None
        for drive, width, name in options:
            if driver_slew * current[1] / drive + wire <= aim:
                chosen = (drive, width, name)
                break
        if chosen is None and options and wire < aim:
            chosen = options[-1]
        if chosen is not None:
            box = cell["box"]
            height = box[3] - box[1]
            sites.free(box)
            origin = sites.origins.get(instance, (box[0], box[1]))
            centre = (origin[0] + chosen[1] / 2, origin[1] + height / 2)
            place = sites.spot(chosen[1], centre, reach, height, shift=True)
            if place is None:
                sites.take(box, instance)
            else:
                x, y, orient = place
                changes.append(["resize", row["driver"].rsplit("/", 1)[0], chosen[2], x, y, orient, "", ""])
                cell["box"] = (x, y, x + chosen[1], y + height)
                predicted = driver_slew * current[1] / chosen[0] + wire
                if predicted <= aim:
                    continue
        if worst <= limit:
            continue

        # A buffer next to the loads over the aim takes them off the net. It
        # stands by the load nearest their centre, which is listed first.
        far = [name for name, slew in loads if slew > aim and name in pins]
        if not far:
            unfixed.append((row["net"], worst, "loads without a place"))
            continue
        spots = {name: (pins[name]["x"] * sites.dbu, pins[name]["y"] * sites.dbu) for name in far}
        centre = (sum(x for x, _ in spots.values()) / len(far), sum(y for _, y in spots.values()) / len(far))
        far.sort(key=lambda name: math.hypot(spots[name][0] - centre[0], spots[name][1] - centre[1]))
        master = sites.masters[buffer]
        place = sites.spot(master["width"], spots[far[0]], reach, master["height"], shift=True)
        if place is None:
            unfixed.append((row["net"], worst, f"no free site within {settings['eco_reach']} um of its loads"))
            continue
        x, y, orient = place
        changes.append(["buffer", " ".join(far), buffer, x, y, orient, f"b0_r{round_number}_slew_{len(changes) + 1}",
                        f"pin:{far[0]}"])
    return changes, unfixed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing-dir", required=True, type=Path)
    parser.add_argument("--round", required=True, type=int)
    parser.add_argument("--origin", required=True, help="placement dump of the A0 layout")
    parser.add_argument("--settings", default="eco/b0_settings.tcl")
    parser.add_argument("--flow-settings", default="flow/settings.tcl")
    parser.add_argument("--lib-dir", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    flow_settings = read_settings(args.flow_settings)
    modes = settings["eco_modes"]
    timing_dir = args.timing_dir

    sites = Sites(timing_dir / "func_ss.place.tsv")
    sites.origins = {name: cell["box"][:2] for name, cell in Sites(args.origin).cells.items()}
    sites.reach = float(settings["eco_reach"]) * sites.dbu
    north_edge = max(level for level in sites.levels) + sites.height
    pins = read_pins(timing_dir, modes)

    cells = settings["hold_cells"]
    delays = cell_delays(args.lib_dir, cells)
    options = chain_options(delays, cells, int(settings["hold_chain"]))
    endpoints = hold_endpoints(timing_dir, modes, float(settings["hold_listed"]))

    # Changes left in the budget after the rounds before this one
    instances = int(read_pairs(timing_dir.parent / "timing_0" / "func_ss.summary.tsv")["instances"])
    spent = 0
    for applied in timing_dir.parent.glob("round_*.applied.tsv"):
        figures = read_pairs(applied)
        spent += int(figures["added"]) + int(figures["resized"])
    budget = int(float(settings["eco_budget_pct"]) / 100 * instances) - spent

    slew_changes, slew_unfixed = plan_slew(timing_dir, pins, sites, settings, flow_settings, args.round)
    hold_changes, hold_unfixed, notes = plan_hold(endpoints, pins, sites, options, settings, args.round,
                                                  north_edge / sites.dbu, budget - len(slew_changes))
    moves = [["move", name, sites.cells[name]["master"], x, y, orient, "", ""]
             for name, (x, y, orient) in sites.moves.items()]
    changes = hold_changes + slew_changes + moves

    with open(timing_dir / "changes.tsv", "w") as handle:
        handle.write("action\ttarget\tcell\tx\ty\torient\tname\tanchor\n")
        for change in changes:
            handle.write("\t".join(str(value) for value in change) + "\n")

    counts = {
        "hold_endpoints": notes["endpoints"],
        "hold_cells": len(hold_changes),
        "hold_pins": len({change[1] for change in hold_changes if not change[1].startswith("b0_")}),
        "hold_north": notes["north"],
        "hold_upstream": notes["upstream"],
        "hold_reduced": notes["reduced"],
        "hold_by_driver": notes["by_driver"],
        "hold_least_setup": "" if notes["least_setup"] == math.inf else f"{notes['least_setup']:.1f}",
        "slew_resized": sum(1 for change in slew_changes if change[0] == "resize"),
        "slew_buffers": sum(1 for change in slew_changes if change[0] == "buffer"),
        "moved": len(moves),
        "unfixed": len(hold_unfixed) + len(slew_unfixed),
    }
    with open(timing_dir / "plan.tsv", "w") as handle:
        for key, value in counts.items():
            handle.write(f"{key}\t{value}\n")
        for name, slack, reason in hold_unfixed + slew_unfixed:
            handle.write(f"unfixed\t{name}\t{slack:.2f}\t{reason}\n")
    for key, value in counts.items():
        print(f"{key:20s} {value}")
    for name, slack, reason in (hold_unfixed + slew_unfixed)[:20]:
        print(f"unfixed {name} ({slack:.1f} ps): {reason}")


if __name__ == "__main__":
    main()
