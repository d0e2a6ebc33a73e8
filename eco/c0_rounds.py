#!/usr/bin/env python3
# ============================================================================
# c0_rounds.py : C0 functional step and timing rounds, as a table
# ============================================================================

import argparse
import importlib.util
import math
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "flow"))
from settings import read_settings  # noqa: E402


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


b0_rounds = load("b0_rounds", HERE / "b0_rounds.py")
b0_changes = load("b0_changes", HERE.parent / "checks" / "b0_changes.py")


def last_timing(folder):
    timings = sorted((path for path in Path(folder).glob("timing_*") if (path / "func_ss.summary.tsv").exists()),
                     key=lambda path: int(path.name.split("_")[1]))
    return timings


def north_setup(timing):
    """Worst setup slack at SS over the changed cells in the north band"""
    path = Path(timing) / "touched.tsv"
    if not path.exists():
        return None, 0
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    slacks = []
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        if row["north"] == "1" and row["setup"]:
            slacks.append(float(row["setup"]))
    return (min(slacks) if slacks else None), len(slacks)


def touched_setup(timing):
    """Worst setup slack at SS over every changed cell"""
    path = Path(timing) / "touched.tsv"
    if not path.exists():
        return None
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    slacks = [float(dict(zip(header, line.split("\t")))["setup"]) for line in lines[1:]
              if dict(zip(header, line.split("\t")))["setup"]]
    return min(slacks) if slacks else None


def moves_from(start, layout):
    final = b0_changes.components(layout)
    moved, largest = 0, 0.0
    for name, (master, x, y, orient) in start.items():
        if b0_changes.SPARE.match(master) or name not in final:
            continue
        _, new_x, new_y, _ = final[name]
        if (new_x, new_y) != (x, y):
            moved += 1
            largest = max(largest, math.hypot(new_x - x, new_y - y))
    return moved, largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("c0_dir")
    parser.add_argument("b0_dir")
    parser.add_argument("--out", required=True)
    parser.add_argument("--settings", default="eco/b0_settings.tcl")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    modes = settings["eco_modes"]
    c0_dir, b0_dir = Path(args.c0_dir), Path(args.b0_dir)

    b0_timing = last_timing(b0_dir)[-1]
    timings = last_timing(c0_dir)
    before = b0_rounds.figures(b0_timing, modes)
    instances = int(before["func_instances"])
    start = b0_changes.components(b0_dir / "6_final.def")
    band = float(settings["north_band"])

    # The cells that the change touches: added cells and rewired instances
    changed = set()
    functional = b0_rounds.read_pairs(c0_dir / "functional.applied.tsv")
    for line in (c0_dir / "changes.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] in ("add", "connect"):
            changed.add(fields[1])

    steps = [("functional", functional, c0_dir / "functional.def", b0_timing, timings[0])]
    for number in range(1, len(timings)):
        applied = c0_dir / f"round_{number}.applied.tsv"
        if not applied.exists():
            break
        steps.append((f"round {number}", b0_rounds.read_pairs(applied), c0_dir / f"round_{number}.def",
                      timings[number - 1], timings[number]))

    header = ["Step", "Added", "Removed", "Resized", "Moved from B0", "Largest from B0 (um)", "Nets rerouted",
              "Hold (ps)", "Slew (ps)", "Setup (ps)", "North setup (ps)",
              "Changed cells' setup (ps)"]
    rows = []
    added = removed = resized = 0
    for name, applied, layout, timing_before, timing_after in steps:
        first = b0_rounds.figures(timing_before, modes)
        after = b0_rounds.figures(timing_after, modes)
        moved, largest = moves_from(start, layout)
        north_before, _ = north_setup(timing_before)
        north_after, count = north_setup(timing_after)
        touched = touched_setup(timing_after)
        added += int(applied.get("added", 0))
        removed += int(applied.get("removed", 0))
        resized += int(applied.get("resized", 0))
        rows.append([
            name, applied.get("added", 0), applied.get("removed", 0), applied.get("resized", 0), moved,
            f"{largest:.3f}", applied["nets_rerouted"],
            f"{first['hold_worst']:.2f} > {after['hold_worst']:.2f}",
            f"{first['slew_worst']:.1f} > {after['slew_worst']:.1f}",
            f"{first['setup_worst']:.1f} > {after['setup_worst']:.1f}",
            "none" if north_after is None else
            f"{'none' if north_before is None else format(north_before, '.1f')} > {north_after:.1f} ({count} cells)",
            "none" if touched is None else f"{touched:.1f}",
        ])

    last = b0_rounds.figures(timings[len(steps) - 1], modes)
    changes = added + removed + resized
    limit = int(float(settings["eco_budget_pct"]) / 100 * instances)
    share = 100.0 * changes / instances
    lines = ["==============", "C0 ECO rounds", "==============", ""]
    lines += [
        f"The C0 stage started from the routed B0 layout in ``{b0_dir}``. The functional",
        "step added the gate list of the change, and the timing rounds then worked at",
        f"C0's figures ({before['func_hold_uncertainty']} ps of hold uncertainty, {before['slew_limit']:.0f} ps of"
        " maximum transition), each mode",
        "and corner timed in a session of its own on OpenROAD's extraction of the",
        "step's routed DEF. Moves are counted from B0's final placement. This record is",
        "written by ``eco/c0_rounds.py`` from the stage's change and timing files.",
        "",
        "1. Steps",
        "========",
        "",
        "Each step's changes and the figures before and after it are listed below.",
        "",
    ]
    lines += b0_rounds.simple_table(header, rows)
    lines += [
        "",
        "Hold, slew and setup give the worst figure over both modes and corners, before",
        "the step (B0's final layout for the functional step) and after it. North setup",
        f"is the worst setup slack at SS through the changed cells in the {band:g} um below",
        "the north edge, with their count, and the last column the worst through any",
        "changed cell. Changed cells are those that the change list adds or rewires.",
        "",
        "2. Budget",
        "=========",
        "",
        f"In all, {added} cells were added, {removed} removed and {resized} resized, {changes} changes or",
        f"{share:.2f}% of the {instances} instances of B0 (fillers and taps aside), against",
        f"{float(settings['eco_budget_pct']):g}% ({limit} cells), counted over the functional step and the rounds.",
        "",
        f"C0's figures are {'met' if b0_rounds.met(last) else 'not met'}.",
        "",
    ]
    text = "\n".join(lines)
    Path(args.out).write_text(text)
    print(text)
    return 0 if changes <= limit and b0_rounds.met(last) else 1


if __name__ == "__main__":
    sys.exit(main())
