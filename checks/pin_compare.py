#!/usr/bin/env python3
# ============================================================================
# pin_compare.py : pins of a layout against a reference layout
# ============================================================================

import argparse
import re
import sys
from fractions import Fraction
from pathlib import Path

NUMBER = r"-?\d+"


def read_pins(path):
    """Die box and {pin: (direction, [(shapes, place)])} with every figure in
    microns, each port's shapes as (layer, box) and its place as (x, y, orient)."""
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

    def microns(values):
        return tuple(Fraction(int(value), units) for value in values)

    die = microns(re.search(rf"^DIEAREA \( ({NUMBER}) ({NUMBER}) \) \( ({NUMBER}) ({NUMBER}) \)", text, re.M).groups())
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    pins = {}
    for entry in section.group(2).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            if entry.strip():
                raise ValueError(f"unparsed pin entry '{entry.strip()[:40]}'")
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        ports = []
        for port in re.split(r"\+\s+PORT\b", entry)[1:] or [entry]:
            shapes = [(layer, microns(box)) for layer, *box in
                      re.findall(rf"\+\s+LAYER\s+(\S+)\s+\(\s*({NUMBER})\s+({NUMBER})\s*\)\s+\(\s*({NUMBER})\s+({NUMBER})\s*\)",
                                 port)]
            place = re.search(rf"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*({NUMBER})\s+({NUMBER})\s*\)\s+(\w+)", port)
            ports.append((sorted(shapes), microns(place.groups()[:2]) + (place.group(3),) if place else None))
        pins[name.group(1)] = (direction.group(1) if direction else None, ports)
    if len(pins) != int(section.group(1)):
        raise ValueError(f"{len(pins)} pins read, the section gives {section.group(1)}")
    return die, pins


def shown(value):
    if isinstance(value, tuple):
        return "(" + " ".join(shown(item) for item in value) + ")"
    if isinstance(value, list):
        return ", ".join(shown(item) for item in value) or "none"
    if isinstance(value, Fraction):
        return f"{float(value):g}"
    return str(value)


def difference(name, reference, compared):
    """First field in which a pin differs, worded for the report."""
    if compared is None:
        return f"{name} missing"
    if reference[0] != compared[0]:
        return f"{name} is {compared[0]}, not {reference[0]}"
    if len(reference[1]) != len(compared[1]):
        return f"{name} has {len(compared[1])} ports, not {len(reference[1])}"
    for (shapes, place), (seen_shapes, seen_place) in zip(reference[1], compared[1]):
        if seen_place is None:
            return f"{name} is not placed"
        if [layer for layer, _ in shapes] != [layer for layer, _ in seen_shapes]:
            return f"{name} on {shown([layer for layer, _ in seen_shapes])}, not {shown([layer for layer, _ in shapes])}"
        if shapes != seen_shapes:
            return f"{name} sized {shown(seen_shapes)}, not {shown(shapes)}"
        if place != seen_place:
            return f"{name} placed at {shown(seen_place)}, not {shown(place)}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference_def")
    parser.add_argument("def_file")
    parser.add_argument("--name", default="pins", help="check name in the verdict")
    options = parser.parse_args()

    for path in (options.reference_def, options.def_file):
        if not Path(path).is_file():
            print(f"FAIL {options.name} - missing {path}")
            return 1
    try:
        reference_die, reference = read_pins(options.reference_def)
        die, compared = read_pins(options.def_file)
    except (AttributeError, ValueError) as error:
        print(f"FAIL {options.name} - unreadable pins: {error}")
        return 1
    if not reference:
        print(f"FAIL {options.name} - no pins in {options.reference_def}")
        return 1

    differences = [found for found in (difference(name, pin, compared.get(name)) for name, pin in reference.items())
                   if found]
    differences += [f"{name} not in the reference" for name in compared if name not in reference]
    if die != reference_die:
        differences.insert(0, f"die {shown(die)}, not {shown(reference_die)}")
    if not differences:
        print(f"PASS {options.name} {len(reference)} pins equal to {options.reference_def} in name, direction, "
              f"layer, size and place, {options.def_file}")
        return 0
    count = f"{len(differences)} difference" + ("s" if len(differences) != 1 else "")
    print(f"FAIL {options.name} {count} from {options.reference_def} over {len(reference)} pins, "
          f"{options.def_file}: {'; '.join(differences[:3])}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
