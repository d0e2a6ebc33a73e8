#!/usr/bin/env python3
# ============================================================================
# clock_wiring.py : clock net wiring of a changed layout against its base
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_read import PORT, Def, Findings, read_lef  # noqa: E402

CLOCK_PASSING = ("BUF", "CKINV", "INV", "HB", "ICG")



def clock_nets(layout, masters, ports):
    """Nets marked USE CLOCK, and the nets of the tree from the clock ports
    through buffers, inverters and clock gates, as two sets"""
    marked = {net for net, use in layout.uses.items() if use == "CLOCK"}
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for net, pairs in layout.nets.items():
        for instance, pin in pairs:
            if instance == PORT:
                continue
            master = masters.get(layout.components[instance][0])
            if master and master.pins.get(pin, ("INPUT",))[0] == "OUTPUT":
                outputs[instance].append(net)
            else:
                loads[net].append(instance)
    traced = set()
    frontier = [layout.pins[port][0] for port in ports if port in layout.pins]
    if not frontier:
        raise ValueError(f"no clock port of {' '.join(ports)} in {layout.path}")
    while frontier:
        net = frontier.pop()
        if net in traced:
            continue
        traced.add(net)
        for instance in loads.get(net, []):
            if layout.components[instance][0].startswith(CLOCK_PASSING):
                frontier += outputs.get(instance, [])
    return marked, traced


# ----------------------------------------------------------------------------
# Geometry of added wiring
# ----------------------------------------------------------------------------

def shown(piece):
    kind, layer, style, point, other = piece
    where = " ".join(map(str, point))
    if kind == "wire":
        return f"{layer} {style + ' ' if style else ''}wire ({where}) to ({' '.join(map(str, other))})"
    if kind == "via":
        return f"{other} at ({where})"
    return f"{layer} patch at ({where})"


def via_layers(name):
    match = re.match(r"(?i)via(\d)(\d)", name)
    if not match:
        raise ValueError(f"via {name} names no layers")
    return [f"M{match.group(1)}", f"M{match.group(2)}"]


def nodes_of(piece):
    """(layer, x, y) points that a wiring piece connects"""
    kind, layer, _, point, other = piece
    if kind == "wire":
        return [(layer,) + point[:2], (layer,) + other[:2]]
    if kind == "via":
        return [(name,) + point[:2] for name in via_layers(other.split()[0])]
    return [(layer,) + point[:2]]


def on_piece(node, piece):
    """Whether a point lies on a piece of wiring, on its layer"""
    layer, x, y = node
    kind, piece_layer, _, point, other = piece
    if kind == "wire":
        if layer != piece_layer:
            return False
        (x0, y0), (x1, y1) = point[:2], other[:2]
        return min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1) and (x0 == x1 or y0 == y1)
    return node in nodes_of(piece)


def split_cover(piece, pieces):
    """The collinear wires of pieces, on the piece's layer and style, whose
    union is exactly the piece's wire, or None"""
    kind, layer, style, point, other = piece
    if kind != "wire":
        return None
    (x0, y0), (x1, y1) = point[:2], other[:2]
    parts = []
    for candidate in pieces:
        ckind, clayer, cstyle, cpoint, cother = candidate
        if ckind != "wire" or clayer != layer or cstyle != style:
            continue
        (a0, b0), (a1, b1) = cpoint[:2], cother[:2]
        if x0 == x1 == a0 == a1 and min(y0, y1) <= min(b0, b1) and max(b0, b1) <= max(y0, y1):
            parts.append((min(b0, b1), max(b0, b1), candidate))
        elif y0 == y1 == b0 == b1 and x0 != x1 and min(x0, x1) <= min(a0, a1) and max(a0, a1) <= max(x0, x1):
            parts.append((min(a0, a1), max(a0, a1), candidate))
    if len(parts) < 2:
        return None
    parts.sort()
    start, end = (min(y0, y1), max(y0, y1)) if x0 == x1 else (min(x0, x1), max(x0, x1))
    reach = start
    used = []
    for low, high, candidate in parts:
        if low > reach:
            return None
        if high > reach:
            reach = high
            used.append(candidate)
    return used if reach >= end else None


def branches(added, base, sink_boxes):
    """Groups of added pieces that touch one another, each with whether it
    meets the base wiring and which new sinks' cells it reaches"""
    parent = list(range(len(added)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    nodes = [nodes_of(piece) for piece in added]
    for first in range(len(added)):
        for second in range(first + 1, len(added)):
            if any(on_piece(node, added[second]) for node in nodes[first]) or \
               any(on_piece(node, added[first]) for node in nodes[second]):
                parent[root(first)] = root(second)
    groups = defaultdict(list)
    for index in range(len(added)):
        groups[root(index)].append(index)
    found = []
    for members in groups.values():
        points = [node for index in members for node in nodes[index]]
        meets = any(on_piece(node, piece) for node in points for piece in base)
        reaches = {sink for sink, (x0, y0, x1, y1) in sink_boxes.items()
                   if any(x0 <= x <= x1 and y0 <= y <= y1 for _, x, y in points)}
        found.append((len(members), meets, reaches))
    return found


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check(options, findings):
    masters = read_lef(options.lef_dir)
    ports = options.clock_ports.split()
    base_nets = Def(options.base_def)
    marked, traced = clock_nets(base_nets, masters, ports)
    clocks = marked | traced
    base = Def(options.base_def, wiring=clocks)
    changed = Def(options.changed_def, wiring=clocks)
    changed_marked, changed_traced = clock_nets(changed, masters, ports)
    for net in sorted((changed_marked | changed_traced) - clocks):
        findings.add("clock nets added", net)

    equal = with_sinks = 0
    for net in sorted(clocks):
        if net not in changed.nets:
            findings.add("clock nets missing", net)
            continue
        base_pins, changed_pins = set(base.nets[net]), set(changed.nets[net])
        base_pieces, changed_pieces = Counter(base.wiring[net]), Counter(changed.wiring[net])
        lost = base_pins - changed_pins
        new = changed_pins - base_pins
        if lost:
            findings.add("clock sinks lost", f"{net} {sorted(lost)[0]}")
        for instance, pin in sorted(new):
            master = masters.get(changed.components.get(instance, ("",))[0])
            if not options.spares.search(instance) or not master or master.pins.get(pin, ("", ""))[1] != "CLOCK":
                findings.add("clock sinks added that are no spare flop clock", f"{net} {instance} {pin}")
        missing = base_pieces - changed_pieces
        extra = list((changed_pieces - base_pieces).elements())
        # The router splits a wire where a branch joins it. A base wire that
        # lies whole under collinear pieces of the changed wiring is kept,
        # and those pieces count as base wiring.
        for piece in list(missing.elements()):
            cover = split_cover(piece, extra)
            if cover is not None:
                missing[piece] -= 1
                for part in cover:
                    extra.remove(part)
        missing = +missing
        if missing:
            findings.add("clock nets with base wiring missing or moved",
                         f"{net}, {sum(missing.values())} pieces, {shown(sorted(missing)[0])}")
            continue
        if not new:
            if extra:
                findings.add("clock nets with wiring added and no new sink", f"{net}, {len(extra)} pieces")
            else:
                equal += 1
            continue

        # A new sink: the added pieces must be branches from the base
        # wiring to the new sinks' cells and nothing else.
        with_sinks += 1
        sink_boxes = {}
        for instance, pin in new:
            master_name, x, y, *_ = changed.components[instance]
            master = masters[master_name]
            sink_boxes[instance] = (x, y, x + round(master.width * changed.units), y + round(master.height * changed.units))
        found = branches(extra, base.wiring[net], sink_boxes)
        reached = set()
        for size, meets, reaches in found:
            reached |= reaches
            if not meets or not reaches:
                findings.add("added clock wiring that is no branch from the base to a new sink",
                             f"{net}, {size} pieces {'apart from the base wiring' if not meets else 'reaching no new sink'}")
        for sink in sorted(set(sink_boxes) - reached):
            findings.add("new clock sinks without a branch", f"{net} {sink}")
    figure = (f"{len(clocks)} clock nets ({len(marked)} marked USE CLOCK, {len(traced)} traced from "
              f"{' '.join(ports)}), {equal} equal, {with_sinks} with a new spare flop sink")
    return figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--spares", type=re.compile, required=True, help="instance names of the base's spare cells")
    parser.add_argument("--clock-ports", default="core_clk csr_clk")
    parser.add_argument("--name", default="clock-wiring", help="check name in the verdict")
    parser.add_argument("base_def")
    parser.add_argument("changed_def")
    options = parser.parse_args()

    for path in (options.base_def, options.changed_def):
        if not Path(path).is_file():
            print(f"FAIL {options.name} - missing {path}")
            return 1
    findings = Findings()
    try:
        figure = check(options, findings)
    except (ValueError, KeyError, IndexError) as error:
        print(f"FAIL {options.name} - unreadable input: {error!r}")
        return 1
    files = f"{options.changed_def} against {options.base_def}"
    if findings.kinds:
        print(f"FAIL {options.name} {figure}, {files}: {'; '.join(findings.reasons())}")
        return 1
    print(f"PASS {options.name} {figure}, {files}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
