#!/usr/bin/env python3
# ============================================================================
# gds_merge.py : final DEF and cell layouts merged into GDS
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="^$")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Cell layouts, kept as instances under their own names
    libraries = []
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        drawn.update(cell.name for cell in library.each_cell())

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(Path(path).resolve()) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layouts = libraries
    # Cells come from their GDS, never from the LEF outlines (mode 2).
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Every placed master needs a drawn layout, but for the listed macros.
    allowed = re.compile(args.allow_empty)
    masters = {layout.cell(instance.cell_index).name: layout.cell(instance.cell_index)
               for instance in top.each_inst()}
    empty = sorted(name for name, cell in masters.items() if cell.bbox().empty())
    unknown = [name for name in empty if not allowed.search(name)]
    if unknown:
        sys.exit(f"no layout for {len(unknown)} masters: {' '.join(unknown[:10])}")

    # The library and structure dates are written as zeros, not the time of
    # writing, so two merges of one layout give the same file and sum.
    save = db.SaveLayoutOptions()
    save.set_format_from_filename(args.out)
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"wrote {args.out}: top {top.name}, {top.child_instances()} instances of "
          f"{len(masters)} masters, {len(masters.keys() & drawn)} from the cell layouts, "
          f"empty macros: {' '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
