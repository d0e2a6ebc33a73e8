#!/usr/bin/env python3
"""Write a release record: the verdict and main figures of each revision's
sign-off run and the SHA-256 sum of every hand-off view, from a release build.

    python3 scripts/release_record.py --release 1.1 --commit COMMIT --out doc/release_1_1_record.rst

Release 1.0 holds A0 and B0, release 1.1 A0, B0 and C0, release 1.2 all four
with D0. For each revision it reads the sign-off report (build/signoff/report.json,
build/signoff-b0/..., build/signoff-c0/..., build/signoff-d0/...) and the sum
file that 'make views' writes (build/flow/views/sneffels_odp_a0.sha256,
build/b0/views/..., build/c0/views/..., build/d0/views/...).

With --standing BUILD, a revision whose report is missing here is taken from
the earlier release build BUILD, where its sign-off stands only if every file
that the report lists as read has here the sum it had there. A GDS is compared
with the dates of its library and structure records set to zero, since
earlier builds wrote the time of writing there.
Every file must be there and every view must be listed in its sum file; a run
that was not a release run, or not a pass, is written as it is and makes the
script exit with status 1.

With --notes FILE, the script also reads the release notes and exits with
status 1 unless every view's file name and sum stand on one line there, so
that the sums in the notes are those of the build.
"""

import argparse
import hashlib
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from views_compare import gds_digest  # noqa: E402

ALL_REVISIONS = [
    # revision, sign-off name, report, sum file
    ("A0", "sneffels_odp", "build/signoff/report.json", "build/flow/views/sneffels_odp_a0.sha256"),
    ("B0", "sneffels_odp_b0", "build/signoff-b0/report.json", "build/b0/views/sneffels_odp_b0.sha256"),
    ("C0", "sneffels_odp_c0", "build/signoff-c0/report.json", "build/c0/views/sneffels_odp_c0.sha256"),
    ("D0", "sneffels_odp_d0", "build/signoff-d0/report.json", "build/d0/views/sneffels_odp_d0.sha256"),
]

RELEASES = {"1.0": ["A0", "B0"], "1.1": ["A0", "B0", "C0"], "1.2": ["A0", "B0", "C0", "D0"]}

VIEW_KINDS = [
    # suffix, what it is
    (".gds", "layout (GDS), macros as abstracts"),
    (".lef", "abstract (LEF)"),
    (".v", "final netlist, scan stitched, without fillers and taps"),
    ("_ss.lib", "timing model at SS"),
    ("_tt.lib", "timing model at TT"),
    ("_ff.lib", "timing model at FF"),
    ("_ss.spef", "parasitics for SS"),
    ("_tt.spef", "parasitics for TT"),
    ("_ff.spef", "parasitics for FF"),
    ("_func.sdc", "constraints, functional mode"),
    ("_shift.sdc", "constraints, scan shift mode"),
]

FIGURES = [
    # key, label, scale, format
    ("setup_slack_ns", "Worst setup slack (ps)", 1000.0, "{:+.1f}"),
    ("hold_slack_ns", "Worst hold slack (ps)", 1000.0, "{:+.1f}"),
    ("clock_skew_ns", "Clock skew (ps)", 1000.0, "{:.1f}"),
    ("placed_cells", "Placed cells", 1, "{:,.0f}"),
    ("cell_area_um2", "Cell area (um2)", 1, "{:,.0f}"),
    ("wire_length_um", "Wire length (um)", 1, "{:,.0f}"),
    ("ir_drop_pct", "Static IR drop (%)", 1, "{:.2f}"),
    ("power_mw", "Power at TT on the workload (mW)", 1, "{:.1f}"),
    ("drc_violations", "DRC markers", 1, "{:.0f}"),
    ("router_violations", "Router violations", 1, "{:.0f}"),
]


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def file_digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def inputs_changed(report, earlier_build):
    """Files that the report lists as read and whose content differs here,
    a GDS with its dates left out."""
    changed = []
    for path, digest in sorted(report.get("inputs", {}).items()):
        if not os.path.exists(path):
            changed.append(f"{path} (missing)")
        elif path.endswith(".gds"):
            earlier = os.path.join(earlier_build, os.path.relpath(path, "build"))
            if not os.path.exists(earlier):
                changed.append(f"{path} (no earlier GDS at {earlier})")
            elif file_digest(earlier) != digest:
                changed.append(f"{path} (the earlier GDS is not the one that was read)")
            elif gds_digest(path) != gds_digest(earlier):
                changed.append(path)
        elif file_digest(path) != digest:
            changed.append(path)
    if not report.get("inputs"):
        changed.append("the report lists no inputs")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--release", required=True, choices=sorted(RELEASES))
    parser.add_argument("--commit", required=True, help="the commit that the release build was made from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--notes", help="release notes that must give every view's sum")
    parser.add_argument("--standing", help="an earlier release build whose sign-off of unchanged revisions stands")
    arguments = parser.parse_args()
    REVISIONS = [entry for entry in ALL_REVISIONS if entry[0] in RELEASES[arguments.release]]

    failed = []
    reports = {}
    sums = {}
    standing = {}
    for revision, name, report_path, sum_path in REVISIONS:
        if not os.path.exists(report_path) and arguments.standing:
            earlier = os.path.join(arguments.standing, os.path.relpath(report_path, "build"))
            if not os.path.exists(earlier):
                sys.exit(f"no sign-off report {report_path} here or {earlier}")
            with open(earlier) as handle:
                changed = inputs_changed(json.load(handle), arguments.standing)
            standing[revision] = (earlier, changed)
            if changed:
                failed.append(f"{revision}: {len(changed)} files read by its sign-off changed: {', '.join(changed[:5])}")
            report_path = earlier
        if not os.path.exists(report_path):
            sys.exit(f"no sign-off report {report_path}")
        if not os.path.exists(sum_path):
            sys.exit(f"no sum file {sum_path}")
        with open(report_path) as handle:
            report = json.load(handle)
        if report.get("name") != name:
            sys.exit(f"{report_path} is the report of {report.get('name')}, not {name}")
        reports[revision] = report
        if report.get("verdict") != "PASS" or report.get("release") is not True:
            failed.append(f"{revision}: verdict {report.get('verdict')}, release {report.get('release')}")
        stem = os.path.basename(sum_path)[: -len(".sha256")]
        listed = {}
        with open(sum_path) as handle:
            for number, text in enumerate(handle, 1):
                fields = text.split()
                if len(fields) != 2 or len(fields[0]) != 64:
                    sys.exit(f"{sum_path}:{number}: not a SHA-256 line: {text.rstrip()}")
                listed[fields[1]] = fields[0]
        rows = []
        for suffix, what in VIEW_KINDS:
            file_name = stem + suffix
            if file_name not in listed:
                sys.exit(f"{sum_path} lists no {file_name}")
            rows.append((file_name, what, listed[file_name]))
        extra = sorted(set(listed) - {row[0] for row in rows})
        if extra:
            sys.exit(f"{sum_path} lists files that the record does not know: {', '.join(extra)}")
        sums[revision] = rows

    title = f"Release {arguments.release} record"
    lines = [
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        f"Written by ``scripts/release_record.py`` from the release build of commit {arguments.commit}:",
        "the report of each revision's sign-off run with ``--release`` and the",
        "SHA-256 sums that ``make views`` wrote for each revision's hand-off views.",
        "",
        "1. Sign-off runs",
        "================",
        "",
    ]
    if standing:
        lines += [
            "The sign-off of each revision below stands from the earlier release build, because",
            "every file that its run read has the same content in this build, each GDS with",
            "its dates left out: " + ", ".join(
                f"{revision} ({len(reports[revision].get('inputs', {}))} files, "
                f"{'none changed' if not changed else str(len(changed)) + ' changed'})"
                for revision, (_path, changed) in standing.items()) + ".",
            "",
        ]
    header = ["Figure"] + [f"{revision} ({reports[revision]['name']})" for revision, *_ in REVISIONS]
    rows = [["Verdict"] + [reports[revision]["verdict"] for revision, *_ in REVISIONS]]
    rows.append(["Release bars"] + ["yes" if reports[revision].get("release") else "no" for revision, *_ in REVISIONS])
    rows.append(["Run"] + ["earlier release" if revision in standing else "this build" for revision, *_ in REVISIONS])
    rows.append(["Sign-off version"] + [reports[revision].get("version", "?") for revision, *_ in REVISIONS])
    rows.append(["Checks"] + [str(len(reports[revision].get("checks", {}))) for revision, *_ in REVISIONS])
    for key, label, scale, form in FIGURES:
        row = [label]
        for revision, *_ in REVISIONS:
            value = reports[revision].get("figures", {}).get(key)
            row.append("missing" if value is None else form.format(value * scale))
            if value is None:
                failed.append(f"{revision}: no figure {key}")
        rows.append(row)
    lines += [table(header, rows), ""]
    for number, (revision, *_) in enumerate(REVISIONS, 2):
        title = f"{number}. Views of {revision}"
        lines += [title, "=" * len(title), ""]
        lines += [table(["File", "View", "SHA-256"], [list(row) for row in sums[revision]]), ""]
    missing = []
    if arguments.notes:
        with open(arguments.notes) as handle:
            notes = [line.split() for line in handle]
        for revision, *_ in REVISIONS:
            for file_name, _what, digest in sums[revision]:
                if not any(file_name in words and digest in words for words in notes):
                    missing.append(f"{arguments.notes} gives no line with {file_name} and its sum {digest}")
    if failed:
        lines += ["Not a release", "=============", ""] + [f"- {text}" for text in failed] + [""]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrote {arguments.out}")
    for text in failed:
        print(f"not a release: {text}")
    for text in missing:
        print(f"notes: {text}")
    if arguments.notes and not missing:
        print(f"{arguments.notes} gives every view's sum")
    return 1 if failed or missing else 0


if __name__ == "__main__":
    sys.exit(main())
