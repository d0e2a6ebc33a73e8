#!/usr/bin/env python3
# ============================================================================
# mask_list.py : GDS layers that differ between two layouts
# ============================================================================

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db

# The router's lowest via is V1, and it lands each V1 with an M1 enclosure on
# the cell pins, so a metal change can alter M1. V0 and everything under it
# belong to the cells, which a metal change keeps.
CHANGEABLE = "M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6"
POWER = "M8 M9 V7 V8 V9"


def layer_names(layer_map):
    """{layer number: name} from a layer properties file of the kit"""
    text = Path(layer_map).read_text()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*(\d+)\s*/\s*\d+\s+(\S+)", block)
        if name:
            names.setdefault(int(name.group(1)), name.group(2))
    if not names:
        raise ValueError(f"no layer names in {layer_map}")
    return names


def texts_of(layout, top, index):
    return {(text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--top", default="sneffels_odp")
    parser.add_argument("--changeable", default=CHANGEABLE, help="layer names a metal change may alter")
    parser.add_argument("--power", default=POWER, help="layer names of the power grid, which must not differ")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=40.0, help="tile edge, um")
    parser.add_argument("--table", help="write the count of each layer here")
    parser.add_argument("--name", default="mask-list", help="check name in the verdict")
    parser.add_argument("base_gds")
    parser.add_argument("changed_gds")
    options = parser.parse_args()

    for path in (options.base_gds, options.changed_gds, options.layer_map):
        if not Path(path).is_file():
            print(f"FAIL {options.name} - missing {path}")
            return 1
    start = time.time()
    try:
        names = layer_names(options.layer_map)
    except ValueError as error:
        print(f"FAIL {options.name} - {error}")
        return 1
    changeable, power = set(options.changeable.split()), set(options.power.split())

    # Both layouts, flattened from the top cell
    layouts, tops = [], []
    for path in (options.base_gds, options.changed_gds):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(options.top)
        if top is None:
            print(f"FAIL {options.name} - no top cell {options.top} in {path}")
            return 1
        layouts.append(layout)
        tops.append(top)
    if layouts[0].dbu != layouts[1].dbu:
        print(f"FAIL {options.name} - database units {layouts[0].dbu} and {layouts[1].dbu} differ")
        return 1
    pairs = sorted({(info.layer, info.datatype) for layout in layouts
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    loaded = time.time() - start

    # Every layer in one tiled pass. A polygon cut by a tile edge is joined
    # again by the merge, so the counts are of whole differing shapes.
    processor = db.TilingProcessor()
    processor.threads = options.threads
    processor.dbu = layouts[0].dbu
    processor.tile_size(options.tile, options.tile)
    outputs = {}
    script = []
    for number, (layer, datatype) in enumerate(pairs):
        for side, (layout, top) in enumerate(zip(layouts, tops)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                processor.input(f"s{side}_{number}", db.Region())
            else:
                processor.input(f"s{side}_{number}", top.begin_shapes_rec(index))
        outputs[(layer, datatype)] = db.Region()
        processor.output(f"o{number}", outputs[(layer, datatype)])
        script.append(f"_output(o{number}, (s0_{number} ^ s1_{number}) & _tile, false)")
    processor.queue("; ".join(script))
    processor.execute("layer XOR")

    rows, changed, faults = [], [], []
    for layer, datatype in pairs:
        shapes = outputs[(layer, datatype)].merged().count()
        indexes = [layout.find_layer(layer, datatype) for layout in layouts]
        texts = [texts_of(layout, top, index) if index is not None else set()
                 for layout, top, index in zip(layouts, tops, indexes)]
        labels = len(texts[0] ^ texts[1])
        name = names.get(layer, "unlisted")
        kind = "changeable" if name in changeable else "power" if name in power else "base"
        rows.append(f"{layer}\t{datatype}\t{name}\t{kind}\t{shapes}\t{labels}")
        if shapes or labels:
            entry = f"{name} {layer}/{datatype} ({shapes} shapes, {labels} labels)"
            (changed if kind == "changeable" else faults).append((kind, entry))
    elapsed = time.time() - start

    header = "layer\tdatatype\tname\tkind\tshapes_differing\tlabels_differing"
    print("\n".join([header] + rows))
    if options.table:
        Path(options.table).write_text("\n".join([header] + rows) + "\n")
    masks = ", ".join(entry for _, entry in changed) or "none"
    figure = (f"{len(pairs)} layers compared in {elapsed:.0f} s ({loaded:.0f} s reading, {options.threads} threads, "
              f"{options.tile:g} um tiles), masks that differ: {masks}")
    files = f"{options.changed_gds} against {options.base_gds}"
    if faults:
        listed = "; ".join(f"{kind} layer {entry}" for kind, entry in faults)
        print(f"FAIL {options.name} {figure}, {files}: base or power layers differ: {listed}")
        return 1
    print(f"PASS {options.name} {figure}, every base and power layer equal, {files}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
