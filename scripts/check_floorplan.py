#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan, pin, macro and scan targets of a layout
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from settings import read_settings  # noqa: E402

NORTH_PREFIXES = ("dma_req_", "dma_rsp_", "ats_req_", "ats_cpl_", "ats_inv_", "pri_req_", "pri_rsp_")
SOUTH_PREFIXES = ("csr_", "scan_", "core_clk", "core_rst_n")
MACRO_MASTERS = ("fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Layout:
    """The parts of a DEF that the checks need."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
        self.die = [int(value) / self.units for value in die]
        self.components = {}
        for entry in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[match.group(1)] = (match.group(2), location)
        self.pins = {}
        for entry in self.section(text, "PINS"):
            name = re.match(r"-\s+(\S+)", entry).group(1)
            layer = re.search(r"\+\s+LAYER\s+(\w+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            self.pins[name] = (layer.group(1) if layer else None,
                               (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None)
        self.nets = {}
        for entry in self.section(text, "NETS"):
            name = re.match(r"-\s+(\S+)", entry).group(1)
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        self.special_layers = set(re.findall(r"\+\s+(?:ROUTED|FIXED|SHIELD)?\s*(M\d)\s", " ".join(self.section(text, "SPECIALNETS"))))
        self.special_layers |= set(re.findall(r"NEW\s+(M\d)\s", " ".join(self.section(text, "SPECIALNETS"))))
        self.blockages = [tuple(int(value) / self.units for value in box)
                          for box in re.findall(r"PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                "\n".join(self.section(text, "BLOCKAGES")))]

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            return []
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def lef_views(lef_dir):
    sizes, outputs = {}, defaultdict(set)
    for path in sorted(Path(lef_dir).glob("*.lef")):
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
    return sizes, outputs


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1


def box_of(layout, sizes, name):
    master, (x, y, _) = layout.components[name]
    width, height = sizes[master]
    return x, y, x + width, y + height


def check_utilization(report, floorplan, settings, sizes):
    margin = float(settings["core_margin"])
    left, bottom, right, top = floorplan.die
    core = (right - left - 2 * margin) * (top - bottom - 2 * margin)
    used = 0.0
    for master, _ in floorplan.components.values():
        width, height = sizes[master]
        used += width * height
    target = 100 * float(settings["utilization"])
    value = 100 * used / core
    report.check(abs(value - target) <= 1.0, f"starting utilization {value:.2f} %, target {target:.0f} +-1 %")


def check_macros(report, layout, settings, sizes):
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    macros = {name: master for name, (master, _) in layout.components.items() if master in MACRO_MASTERS}
    report.check(len(macros) == 21, f"{len(macros)} macros, 21 expected")
    boxes = {name: box_of(layout, sizes, name) for name in macros}

    # Keep-outs: a placement blockage covers every macro and its halo
    missing = []
    for name, (x0, y0, x1, y1) in boxes.items():
        covered = any(b[0] <= x0 - halo_x + 1e-3 and b[1] <= max(y0 - halo_y, layout.die[1]) + 1e-3 and
                      b[2] >= x1 + halo_x - 1e-3 and b[3] >= y1 + halo_y - 1e-3 for b in layout.blockages)
        if not covered:
            missing.append(name)
    report.check(not missing, f"halo blockages around every macro ({len(missing)} missing)")

    # No standard cell inside a macro's halo
    intruders = 0
    for name, (master, location) in layout.components.items():
        if master in macros.values() or location is None:
            continue
        width, height = sizes[master]
        x, y = location[0] + width / 2, location[1] + height / 2
        for x0, y0, x1, y1 in boxes.values():
            if x0 - halo_x < x < x1 + halo_x and y0 - halo_y < y < y1 + halo_y:
                intruders += 1
                break
    report.check(intruders == 0, f"standard cells inside macro halos: {intruders}")

    # Pins face their channel: the pin edge (west in R0, east in MY) looks onto
    # free space of the channel's width, never onto the core edge or a macro.
    channel = float(settings["way_channel"]) - 1e-3
    margin = float(settings["core_margin"])
    core_left, core_right = layout.die[0] + margin, layout.die[2] - margin
    blocked = []
    for name, (x0, y0, x1, y1) in boxes.items():
        orientation = layout.components[name][1][2]
        if orientation not in ("N", "FN"):
            blocked.append(f"{name} turned {orientation}")
            continue
        pins_east = orientation == "FN"
        near, far = (x1, x1 + channel) if pins_east else (x0 - channel, x0)
        if near < core_left - 1e-3 or far > core_right + 1e-3:
            blocked.append(f"{name} faces the core edge")
            continue
        for other, (u0, v0, u1, v1) in boxes.items():
            if other != name and u0 < far and u1 > near and v0 < y1 and v1 > y0:
                blocked.append(f"{name} faces {other}")
                break
    report.check(not blocked, "every macro's pins face a free channel" + (f": {blocked[:3]}" if blocked else ""))

    # Way pairs: pins of ways 2k and 2k+1 face each other across one channel
    ways = {}
    for name in macros:
        match = re.search(r"gen_way\D*(\d+)", name)
        if match and macros[name] == "fakeram_256x128":
            ways[int(match.group(1))] = boxes[name]
    pairs_ok = len(ways) == 8 and all(
        abs(ways[2 * pair + 1][0] - ways[2 * pair][2] - float(settings["way_channel"])) < 0.5
        and layout.components[[n for n in macros if re.search(rf"gen_way\D*{2 * pair}\D", n)][0]][1][2] == "FN"
        for pair in range(4))
    report.check(pairs_ok, "ways stand in four pairs facing a compare channel")


def check_pins(report, layout, settings):
    left, bottom, right, top = layout.die
    wrong = []
    for name, (layer, location) in layout.pins.items():
        if name in ("VDD", "VSS"):
            continue
        if location is None:
            wrong.append(f"{name} unplaced")
            continue
        edge = "north" if abs(location[1] - top) < 1.0 else "south" if abs(location[1] - bottom) < 1.0 else "side"
        want = "north" if name.startswith(NORTH_PREFIXES) else "south" if name.startswith(SOUTH_PREFIXES) else "none"
        if edge != want:
            wrong.append(f"{name} on {edge}, wants {want}")
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7"):
            wrong.append(f"{name} on {layer}")
    report.check(not wrong, "every port on the edge of its prefix, on M7 or below" + (f": {wrong[:3]}" if wrong else ""))
    north = sum(1 for name, (_, location) in layout.pins.items() if location and abs(location[1] - top) < 1.0)
    report.check(north >= 600, f"{north} pins on the north edge")


def trace_chains(layout):
    """Follows each scan_in port through SI and QN pins, and through buffers and
    inverters, to a scan_out port."""
    net_of = {}
    scan_loads = defaultdict(list)
    buffer_loads = defaultdict(list)
    ports = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                ports[pin] = net
            elif pin == "SI":
                scan_loads[net].append(inst)
            elif pin == "A" and layout.components[inst][0].startswith(("BUF", "INV", "HB")):
                buffer_loads[net].append(inst)

    def next_flops(net, end):
        found, reached_end, frontier, seen = [], False, [net], set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            reached_end |= net == end
            found += scan_loads.get(net, [])
            frontier += [net_of[(buffer, "Y")] for buffer in buffer_loads.get(net, []) if (buffer, "Y") in net_of]
        return found, reached_end

    chains = {}
    for index in range(16):
        net = ports.get(f"scan_in[{index}]")
        end = ports.get(f"scan_out[{index}]")
        chain, seen = [], set()
        while net is not None:
            found, reached_end = next_flops(net, end)
            if reached_end and not found:
                break
            if len(found) != 1 or reached_end or found[0] in seen:
                chain = None
                break
            seen.add(found[0])
            chain.append(found[0])
            net = net_of.get((found[0], "QN"))
        chains[index] = chain if net is not None else None
    return chains


def layout_pins(layout, inst):
    if "pins_of" not in layout.__dict__:
        layout.pins_of = defaultdict(set)
        for pins in layout.nets.values():
            for name, pin in pins:
                layout.pins_of[name].add(pin)
    return layout.pins_of[inst]


def clock_port(layout, outputs, inst, cache, pin="CLK"):
    """The input port behind a flop's clock (or other) pin, through buffers and
    clock gates."""
    if not cache:
        cache["net_of"], cache["drivers"] = {}, defaultdict(list)
        for net, pins in layout.nets.items():
            for name, pin_name in pins:
                cache["net_of"][(name, pin_name)] = net
                if name == "PIN" or pin_name in outputs.get(layout.components[name][0], ()):
                    cache["drivers"][net].append((name, pin_name))
    net_of, drivers = cache["net_of"], cache["drivers"]
    net = net_of.get((inst, pin))
    for _ in range(64):
        if net is None:
            return None
        for name, pin_name in drivers.get(net, []):
            if name == "PIN":
                return pin_name
        driver = next(((n, p) for n, p in drivers.get(net, []) if n != "PIN"), None)
        if driver is None:
            return None
        net = net_of.get((driver[0], "CLK")) or net_of.get((driver[0], "A"))
    return None


def check_scan(report, layout, settings, outputs):
    chains = trace_chains(layout)
    broken = [index for index, chain in chains.items() if chain is None]
    report.check(not broken, f"16 chains from scan_in to scan_out ({len(broken)} broken: {broken[:4]})")
    if broken:
        return
    scan_prefix = settings["scan_cell_prefix"]
    flops = {name for name, (master, _) in layout.components.items() if master.startswith(scan_prefix)}
    stitched = [inst for chain in chains.values() for inst in chain]
    report.check(len(stitched) == len(set(stitched)) and set(stitched) == flops,
                 f"{len(stitched)} flops on chains, {len(flops)} scan flops in the layout")

    cache = {}
    clocks = {}
    for index, chain in chains.items():
        ports = {clock_port(layout, outputs, inst, cache) for inst in chain}
        clocks[index] = ports.pop() if len(ports) == 1 else f"mixed {sorted(map(str, ports))}"
    core = sum(1 for clock in clocks.values() if clock == "core_clk")
    csr = sum(1 for clock in clocks.values() if clock == "csr_clk")
    report.check(core == int(settings["core_chains"]) and csr == 1,
                 f"{core} chains on core_clk and {csr} on csr_clk")

    # Reset synchronizer flops clear asynchronously from a reset port.
    synchronizers = set()
    for name, (master, _) in layout.components.items():
        if "RESETN" in layout_pins(layout, name) and \
                clock_port(layout, outputs, name, cache, pin="RESETN") in ("core_rst_n", "csr_rst_n"):
            synchronizers.add(name)
    report.check(not synchronizers & set(stitched),
                 f"no reset synchronizer flop on a chain ({len(synchronizers & set(stitched))} found)")
    kept = {name for name, (master, _) in layout.components.items()
            if re.match(r"(DFF|SDF|DHL|DLL)", master) and name not in flops}
    report.check(kept == synchronizers,
                 f"flops off the chains are the {len(synchronizers)} reset synchronizer flops ({len(kept)})")
    ends = [chain[-1] for chain in chains.values() if re.search(r"\.stage_1(\$|$)", chain[-1])]
    report.check(not ends, "no chain ends on a synchronizer first stage")


def check_layers(report, layout, settings):
    def top(layers):
        return max(LAYER_ORDER.index(layer) for layer in re.findall(r"M\d", layers))

    report.check(top(settings["signal_layers"]) <= LAYER_ORDER.index("M7"),
                 f"signal routing on {settings['signal_layers']}, M7 at most")
    report.check(top(settings["clock_layers"]) <= LAYER_ORDER.index("M7"),
                 f"clock routing on {settings['clock_layers']}, M7 at most")
    power = settings["power_layers"]
    report.check(sorted(power) == ["M8", "M9"] and {"M8", "M9"} <= layout.special_layers,
                 f"power mesh on {' and '.join(power)}; supply wiring on {sorted(layout.special_layers)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="DEF after placement, with its power grid")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--settings", default="flow/settings.tcl")
    options = parser.parse_args()

    settings = read_settings(options.settings)
    sizes, outputs = lef_views(Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef")
    report = Report()
    placed = Layout(options.placed)
    check_utilization(report, Layout(options.floorplan), settings, sizes)
    check_macros(report, placed, settings, sizes)
    check_pins(report, placed, settings)
    check_scan(report, placed, settings, outputs)
    check_layers(report, placed, settings)
    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
