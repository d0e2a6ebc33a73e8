#!/usr/bin/env python3
# ============================================================================
# e1_hold.py : every unchanged net held as special wiring
# ============================================================================

"""Writes a copy of a DEF in which every net but the listed ones (and the
supplies) is a special net whose wiring is special wiring of the same shapes,
so that a routing session from it lays only the listed nets and moves no other
wire. A regular wire segment extends half its width past each end point, so
the special path is written with its ends moved out by that much."""

import argparse
import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return widths


def special_routing(text, widths, units, net):
    """Regular routing statements to special ones"""
    tokens = TOKEN.findall(text)
    statements = []
    current = []
    for token in tokens:
        if token in ("NEW", "ROUTED", "+"):
            if current:
                statements.append(current)
            current = []
            continue
        current.append(token)
    if current:
        statements.append(current)

    out = []
    for words in statements:
        layer = words[0]
        if layer not in widths:
            raise ValueError(f"net {net}: unknown layer {layer}")
        width = round(widths[layer] * units)
        half = width // 2
        index = 1
        points = []
        last = [None, None]
        while index < len(words):
            word = words[index]
            if word in ("TAPER",):
                index += 1
            elif word == "TAPERRULE":
                index += 2
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if len(values) > 2:
                    raise ValueError(f"net {net}: extension values are not handled")
                last = [x, y]
                points.append((x, y))
                index = end + 1
            elif word == "RECT":
                x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 6])
                x, y = last
                x1, x2, y1, y2 = x + x1, x + x2, y + y1, y + y2
                # A special path is an even number of units wide, so an odd
                # patch grows by one unit.
                if x2 - x1 >= y2 - y1:
                    middle = (y1 + y2) // 2
                    thickness = y2 - y1 + (y2 - y1) % 2
                    out.append(f"{layer} {thickness} ( {x1} {middle} ) ( {x2} {middle} )")
                else:
                    middle = (x1 + x2) // 2
                    thickness = x2 - x1 + (x2 - x1) % 2
                    out.append(f"{layer} {thickness} ( {middle} {y1} ) ( {middle} {y2} )")
                index += 7
            elif word == "MASK" or word == "VIRTUAL":
                raise ValueError(f"net {net}: {word} is not handled")
            else:
                out.append(f"{layer} {width} ( {last[0]} {last[1]} ) {word}")
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if y1 == y2:
                low, high = sorted((x1, x2))
                out.append(f"{layer} {width} ( {low - half} {y1} ) ( {high + half} {y1} )")
            elif x1 == x2:
                low, high = sorted((y1, y2))
                out.append(f"{layer} {width} ( {x1} {low - half} ) ( {x1} {high + half} )")
            else:
                raise ValueError(f"net {net}: diagonal segment")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("changed")
    parser.add_argument("tech_lef")
    parser.add_argument("def_out")
    args = parser.parse_args()

    changed = set(line.strip() for line in open(args.changed) if line.strip())
    widths = layer_widths(args.tech_lef)
    lines = open(args.def_in).read().split("\n")
    units = None
    for line in lines:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
            break
    if units is None:
        sys.exit("no UNITS in the DEF")

    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    end = lines.index("END NETS")
    special_start = lines.index(next(line for line in lines if line.startswith("SPECIALNETS ")))
    special_end = lines.index("END SPECIALNETS")

    # Net entries: from '- name' to the line that ends with ';'
    entries = []
    entry = []
    for line in lines[start + 1:end]:
        entry.append(line)
        if line.rstrip().endswith(";"):
            entries.append(entry)
            entry = []
    if entry:
        sys.exit("unterminated net entry at the end of NETS")

    kept, held = [], []
    seen = set()
    for entry in entries:
        text = " ".join(entry)
        match = re.match(r"\s*- (\S+)", text)
        if not match:
            sys.exit(f"unparsed net entry: {text[:80]}")
        name = match.group(1)
        seen.add(name)
        use = re.search(r"\+ USE (\w+)", text)
        if name in changed or (use and use.group(1) in ("POWER", "GROUND")):
            kept.append(entry)
            continue
        head, _, routing = text.partition("+ ROUTED")
        head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).rstrip().rstrip(";").rstrip()
        if not routing:
            held.append([head + " ;"])
            continue
        statements = special_routing(routing.rstrip().rstrip(";"), widths, units, name)
        block = [head, "      + ROUTED " + statements[0]]
        block += ["      NEW " + statement for statement in statements[1:]]
        block[-1] += " ;"
        held.append(block)

    missing = changed - seen
    if missing:
        sys.exit(f"changed nets not in the DEF: {sorted(missing)}")

    special_count = int(lines[special_start].split()[1])
    out = lines[:special_start]
    out.append(f"SPECIALNETS {special_count + len(held)} ;")
    out += lines[special_start + 1:special_end]
    for block in held:
        out += block
    out += lines[special_end:start]
    out.append(f"NETS {len(kept)} ;")
    for entry in kept:
        out += entry
    out += lines[end:]
    with open(args.def_out, "w") as handle:
        handle.write("\n".join(out))
    print(f"held {len(held)} nets as special wiring, {len(kept)} left to route or supplies")


if __name__ == "__main__":
    main()
