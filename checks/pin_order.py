#!/usr/bin/env python3
# ============================================================================
# pin_order.py : north pins of a layout in the hub's order
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# West to east, each interface with its link structure
INTERFACES = [("dma_req", "dma_req_t"), ("dma_rsp", "dma_rsp_t"), ("ats_req", "ats_req_t"),
              ("ats_cpl", "ats_cpl_t"), ("ats_inv", "ats_inv_t"), ("pri_req", "pri_req_t"),
              ("pri_rsp", "pri_rsp_t")]
HANDSHAKE = ("valid", "ready", "done")


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def expected_order(package, pins):
    """Handshake pins first, then the structure's fields from bit 0 upward,
    each from its own bit 0. The DMA words are one field, the data bus."""
    text = re.sub(r"//[^\n]*", "", Path(package).read_text())
    structs = {name: [line.split()[-1] for line in body.split(";") if line.strip()]
               for body, name in re.findall(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*(\w+)\s*;", text, re.S)}
    order = []
    for prefix, struct in INTERFACES:
        fields = ["data"] if prefix.startswith("dma_") else list(reversed(structs[struct]))
        for field in [*HANDSHAKE, *fields]:
            port = f"{prefix}_{field}"
            order += sorted((pin for pin in pins if re.fullmatch(rf"{re.escape(port)}(\[\d+\])?", pin)), key=bit_of)
    return order


def north_pins(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    top = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins, north = [], []
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not name:
            continue
        pins.append(name.group(1))
        if place and abs(int(place.group(2)) - top) < units:
            north.append((int(place.group(1)), name.group(1)))
    return pins, [name for _, name in sorted(north)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--package", default="rtl/sneffels_odp_pkg.sv")
    options = parser.parse_args()

    if not Path(options.def_file).is_file():
        print(f"FAIL pin-order - missing {options.def_file}")
        return 1
    try:
        pins, north = north_pins(options.def_file)
        expected = expected_order(options.package, pins)
    except (AttributeError, KeyError, ValueError) as error:
        print(f"FAIL pin-order - {options.def_file} unreadable: {error}")
        return 1
    if north == expected and expected:
        print(f"PASS pin-order {len(north)} north pins in the hub's order, {options.def_file}")
        return 0
    index = next((i for i, (seen, wanted) in enumerate(zip(north, expected)) if seen != wanted),
                 min(len(north), len(expected)))
    seen = north[index] if index < len(north) else "nothing"
    wanted = expected[index] if index < len(expected) else "nothing"
    print(f"FAIL pin-order {len(north)} north pins, {len(expected)} expected, {options.def_file}: "
          f"place {index} from the west holds {seen}, not {wanted}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
