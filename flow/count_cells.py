#!/usr/bin/env python3
# ============================================================================
# count_cells.py : cell counts, Vt shares and area of a netlist
# ============================================================================

import os
import re
import sys
from collections import Counter
from pathlib import Path

from floorplan import instance_masters, lef_sizes


def main():
    netlist = sys.argv[1]
    lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
    sizes = lef_sizes(sorted(lef_dir.glob("*.lef")))
    masters = instance_masters(netlist)

    kinds = Counter()
    flavors = Counter()
    area = Counter()
    for master in masters:
        width, height = sizes[master]
        if height > 0.27:
            kinds["macros"] += 1
            area["macros"] += width * height
            continue
        if master.startswith("TAPCELL"):
            kinds["taps"] += 1
            continue
        kinds["cells"] += 1
        area["cells"] += width * height
        flavors[master.rsplit("_", 1)[1]] += 1
        if re.match(r"(DFF|SDF|DHL|DLL)", master):
            kinds["flops"] += 1
        elif re.match(r"(BUF|INV|HB)", master):
            kinds["buffers and inverters"] += 1
        elif master.startswith("ICG"):
            kinds["clock gates"] += 1
        elif master.startswith("TIE"):
            kinds["ties"] += 1

    cells = kinds["cells"]
    rows = [
        ("standard cells", f"{cells}"),
        ("flops", f"{kinds['flops']}"),
        ("clock gates", f"{kinds['clock gates']}"),
        ("buffers and inverters", f"{kinds['buffers and inverters']}"),
        ("ties", f"{kinds['ties']}"),
        ("taps and end caps", f"{kinds['taps']}"),
        ("macros", f"{kinds['macros']}"),
        ("standard cell area", f"{area['cells']:.1f} um2"),
        ("macro area", f"{area['macros']:.1f} um2"),
    ]
    for flavor, label in (("L", "LVT"), ("SL", "SLVT"), ("R", "RVT")):
        if flavors[flavor]:
            rows.append((f"{label} cells", f"{flavors[flavor]} ({100 * flavors[flavor] / cells:.1f} %)"))
    print("".join(f"{name:<24} {value}\n" for name, value in rows), end="")


if __name__ == "__main__":
    main()
