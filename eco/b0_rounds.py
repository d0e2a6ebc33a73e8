#!/usr/bin/env python3
# ============================================================================
# b0_rounds.py : B0 figures of a round and the table of rounds
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from settings import read_settings  # noqa: E402


def read_pairs(path):
    pairs = {}
    for line in Path(path).read_text().splitlines():
        if line:
            key, value = line.split("\t", 1)
            pairs[key] = value
    return pairs


def figures(timing_dir, modes):
    """Worst setup and hold by mode and corner, slew and hold failures"""
    found = {}
    for mode in modes:
        for corner in ("ss", "ff"):
            summary = read_pairs(Path(timing_dir) / f"{mode}_{corner}.summary.tsv")
            for key, value in summary.items():
                found.setdefault(f"{mode}_{key}", value)
    found["hold_worst"] = min(float(found[f"{mode}_hold_{corner}"]) for mode in modes for corner in ("ss", "ff"))
    found["setup_worst"] = min(float(found[f"{mode}_setup_{corner}"]) for mode in modes for corner in ("ss", "ff"))
    found["hold_failing"] = max(int(found[f"{mode}_hold_failing_{corner}"]) for mode in modes for corner in ("ss", "ff"))
    found["slew_worst"] = float(found["func_slew_worst"])
    found["slew_pins"] = int(found["func_slew_pins"])
    found["slew_limit"] = float(found["func_slew_limit"])
    return found


def met(found):
    return found["hold_worst"] >= 0 and found["setup_worst"] >= 0 and found["slew_pins"] == 0


# ----------------------------------------------------------------------------
# Table of rounds
# ----------------------------------------------------------------------------

def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def table(b0_dir, a0_dir, modes, settings):
    b0_dir = Path(b0_dir)
    timings = sorted((path for path in b0_dir.glob("timing_*") if (path / "func_ss.summary.tsv").exists()),
                     key=lambda path: int(path.name.split("_")[1]))
    rounds = []
    for number in range(1, len(timings)):
        applied = b0_dir / f"round_{number}.applied.tsv"
        if not applied.exists():
            break
        rounds.append((number, read_pairs(applied), read_pairs(timings[number - 1] / "plan.tsv"),
                       figures(timings[number - 1], modes), figures(timings[number], modes)))
    first = figures(timings[0], modes)
    last = figures(timings[len(rounds)], modes)
    instances = int(first["func_instances"])
    budget_pct = float(settings["eco_budget_pct"])
    trial = first["func_hold_uncertainty"]
    aimed = "B0 figures" if float(trial) == 10 else "trial figures"

    lines = ["=============", "B0 ECO rounds", "=============", ""]
    lines += [
        f"The B0 stage started from the routed A0 layout in ``{a0_dir}`` and timed it at",
        f"{trial} ps of hold uncertainty and {first['slew_limit']:.0f} ps of maximum transition on data nets, with",
        "parasitics extracted from each round's routing. The functional and scan",
        "shift modes were timed at SS and FF in each round, each corner in a session",
        "of its own as in sign-off. This record is",
        "written by ``eco/b0_rounds.py`` from the stage's timing and change files.",
        "",
    ]
    if aimed == "trial figures":
        lines += [f"This run is a trial at {trial} ps of hold uncertainty, not at the B0 figure of", "10 ps.", ""]

    lines += ["1. Rounds", "=========", "", "Each round's changes and the figures before and after it are listed below.", ""]
    header = ["Round", "Added", "Resized", "Moved", "Largest move (um)", "Nets rerouted",
              "Hold fails", "Hold (ps)", "Slew (ps)", "Setup (ps)"]
    rows = []
    for number, applied, plan, before, after in rounds:
        rows.append([
            number, applied["added"], applied["resized"], applied["moved"], applied["largest_move"],
            applied["nets_rerouted"],
            f"{before['hold_failing']} > {after['hold_failing']}",
            f"{before['hold_worst']:.2f} > {after['hold_worst']:.2f}",
            f"{before['slew_worst']:.1f} > {after['slew_worst']:.1f}",
            f"{before['setup_worst']:.1f} > {after['setup_worst']:.1f}",
        ])
    lines += simple_table(header, rows)
    lines += [
        "",
        "Hold fails counts the endpoints under 0 ps in the worst mode and corner.",
        "Hold, slew and setup give the worst figure over both modes and corners.",
        "",
    ]

    lines += ["2. Hold fixes and setup", "=======================", "",
              "Each hold fix was weighed against the setup slack through its pin, as listed below.", ""]
    header = ["Round", "Endpoints", "Delay cells", "North band", "Other branch", "Cut to setup", "By driver",
              "Least setup (ps)", "Unfixed"]
    rows = [[number, plan["hold_endpoints"], plan["hold_cells"], plan["hold_north"], plan["hold_upstream"],
             plan["hold_reduced"], plan["hold_by_driver"], plan["hold_least_setup"] or "none", plan["unfixed"]]
            for number, _, plan, _, _ in rounds]
    lines += simple_table(header, rows)
    lines += [
        "",
        f"The north band is the {settings['north_band']} um below the north edge. Other branch counts fixes",
        "put on a pin behind the endpoint, and by driver those placed beside the driver",
        "of the pin's wire, where no site was free by the pin. Least setup is the",
        "smallest setup slack left at a fixed pin by the plan's delay estimate.",
        "Unfixed counts the endpoints and nets that the plan left, which it lists in",
        "the round's plan.tsv.",
        "",
    ]

    added = sum(int(applied["added"]) for _, applied, _, _, _ in rounds)
    resized = sum(int(applied["resized"]) for _, applied, _, _, _ in rounds)
    share = 100.0 * (added + resized) / instances
    limit = int(budget_pct / 100 * instances)
    lines += ["3. Budget", "=========", ""]
    lines += [
        f"In all, {added} cells were added and {resized} resized, {added + resized} changes or {share:.2f}%",
        f"of the {instances} instances of A0 (fillers and taps aside), against {budget_pct:g}%",
        f"({limit} cells). That is {limit - (added + resized)} changes inside the budget."
        if added + resized <= limit else
        f"({limit} cells). That is {added + resized - limit} changes over the budget.",
        "",
    ]

    lines += ["4. Figures", "==========", "", f"A0 and B0 at the {aimed} are compared below.", ""]
    header = ["Figure", "A0", "B0"]
    rows = []
    for mode in modes:
        for corner in ("ss", "ff"):
            for kind in ("setup", "hold"):
                rows.append([f"{kind} {mode} {corner.upper()} (ps)", first[f"{mode}_{kind}_{corner}"],
                             last[f"{mode}_{kind}_{corner}"]])
    rows.append(["hold endpoints under 0 ps", first["hold_failing"], last["hold_failing"]])
    rows.append([f"pins over {first['slew_limit']:.0f} ps at SS", first["slew_pins"], last["slew_pins"]])
    rows.append(["worst slew at SS (ps)", f"{first['slew_worst']:.1f}", f"{last['slew_worst']:.1f}"])
    lines += simple_table(header, rows)
    lines += ["", f"The {aimed} are met." if met(last) else f"The {aimed} are not met.", ""]
    return "\n".join(lines), added + resized <= limit and met(last), share


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("met", help="exit 0 when a timing folder meets the B0 figures")
    check.add_argument("timing_dir")
    write = commands.add_parser("table", help="write the table of rounds")
    write.add_argument("b0_dir")
    write.add_argument("a0_dir")
    write.add_argument("--out", required=True)
    parser.add_argument("--settings", default="eco/b0_settings.tcl")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    modes = settings["eco_modes"]

    if args.command == "met":
        found = figures(args.timing_dir, modes)
        print(f"worst hold {found['hold_worst']:.2f} ps, worst setup {found['setup_worst']:.2f} ps, "
              f"{found['slew_pins']} pins over {found['slew_limit']:.0f} ps (worst {found['slew_worst']:.1f} ps)")
        sys.exit(0 if met(found) else 1)

    text, passed, share = table(args.b0_dir, args.a0_dir, modes, settings)
    Path(args.out).write_text(text)
    print(text)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
