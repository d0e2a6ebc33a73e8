#!/usr/bin/env python3
# ============================================================================
# pins.py : hub pin order from the link structures, as place_pin commands
# ============================================================================

import re
import sys
from pathlib import Path

from floorplan import lef_sizes
from settings import read_settings

NORTH_GROUPS = [
    ("dma_req", "dma_req_t"),
    ("dma_rsp", "dma_rsp_t"),
    ("ats_req", "ats_req_t"),
    ("ats_cpl", "ats_cpl_t"),
    ("ats_inv", "ats_inv_t"),
    ("pri_req", "pri_req_t"),
    ("pri_rsp", "pri_rsp_t"),
]
HANDSHAKE = ["valid", "ready", "done"]
SOUTH_ORDER = ["csr_req", "csr_write", "csr_addr", "csr_wdata", "csr_ack", "csr_rdata",
               "csr_clk", "csr_rst_n", "core_clk", "core_rst_n",
               "scan_en", "scan_in", "scan_out"]
GROUP_GAP = 4


def strip_comments(text):
    return re.sub(r"//[^\n]*", "", text)


def evaluate(expression, parameters):
    names = re.sub(r"[A-Za-z_]\w*", lambda m: str(parameters[m.group(0)]), expression)
    return int(eval(names, {"__builtins__": {}}))


def width_of(declaration, parameters, types):
    match = re.search(r"\[([^:\]]+):([^\]]+)\]", declaration)
    if match:
        return evaluate(match.group(1), parameters) - evaluate(match.group(2), parameters) + 1
    type_name = declaration.split()[0]
    return types.get(type_name, 1)


def read_package(path):
    text = strip_comments(Path(path).read_text())
    parameters = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        parameters[name] = evaluate(value, parameters)
    types = {}
    structs = {}
    for body, name in re.findall(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*(\w+)\s*;", text, re.S):
        fields = []
        for declaration in body.split(";"):
            declaration = declaration.strip()
            if not declaration:
                continue
            field = declaration.split()[-1]
            fields.append((field, width_of(declaration, parameters, types)))
        structs[name] = fields
        types[name] = sum(width for _, width in fields)
    return parameters, structs


def read_ports(path, parameters):
    text = strip_comments(Path(path).read_text())
    header = text[text.index("module"):text.index(");")]
    ports = {}
    for direction, declaration, name in re.findall(r"\b(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", header):
        ports[name] = width_of(declaration, parameters, {}) if declaration else 1
    return ports


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


def north_order(ports, structs):
    order = []
    placed = set()
    for prefix, struct in NORTH_GROUPS:
        group = []
        for handshake in HANDSHAKE:
            name = f"{prefix}_{handshake}"
            if name in ports:
                group += bits(name, ports[name])
                placed.add(name)
        # Fields from the least significant up, as packed in the structure
        if f"{prefix}_data" in ports:
            width = sum(field_width for _, field_width in structs[struct])
            if ports[f"{prefix}_data"] != width:
                raise SystemExit(f"{prefix}_data is {ports[prefix + '_data']} bits, {struct} is {width}")
            group += bits(f"{prefix}_data", width)
            placed.add(f"{prefix}_data")
        else:
            for field, field_width in reversed(structs[struct]):
                name = f"{prefix}_{field}"
                if ports.get(name) != field_width:
                    raise SystemExit(f"port {name} does not match field {field} of {struct}")
                group += bits(name, field_width)
                placed.add(name)
        stray = [name for name in ports if name.startswith(prefix + "_") and name not in placed]
        if stray:
            raise SystemExit(f"ports {stray} of {prefix} are in no field of {struct}")
        order.append(group)
    return order, placed


def read_floorplan(def_path, lef_dir):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    sizes = lef_sizes([lef_dir / f"{name}.lef" for name in ("fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64")])
    macros = []
    for master, x, y in re.findall(r"^\s*-\s+\S+\s+(\w+)\s+\+\s+(?:FIRM|FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        if master in sizes:
            macros.append((int(x) / units, int(y) / units) + sizes[master])
    return die, macros


def widest_gap(macros, left, right, bottom):
    """Widest stretch of the core's south edge that no macro stands on."""
    covered = sorted((x, x + width) for x, y, width, _ in macros if abs(y - bottom) < 1e-3)
    best = (0.0, left, left)
    edge = left
    for start, end in covered + [(right, right)]:
        if start - edge > best[0]:
            best = (start - edge, edge, start)
        edge = max(edge, end)
    return best[1], best[2]


def snap(value, offset, pitch):
    return offset + round((value - offset) / pitch) * pitch


def main():
    package, top, settings_file, floorplan_def, output = sys.argv[1:6]
    settings = read_settings(settings_file)
    parameters, structs = read_package(package)
    ports = read_ports(top, parameters)
    north, placed = north_order(ports, structs)

    south = []
    for name in SOUTH_ORDER:
        south += bits(name, ports[name])
        placed.add(name)
    missing = sorted(set(ports) - placed)
    if missing:
        raise SystemExit(f"ports without an edge: {missing}")

    (die_left, die_bottom, die_right, die_top), macros = read_floorplan(
        floorplan_def, Path(settings["platform_dir"]) / "lef")
    margin = float(settings["core_margin"])
    south_left, south_right = widest_gap(macros, die_left + margin, die_right - margin, die_bottom + margin)

    layers = settings["pin_layers"]
    pitch = float(settings["pin_pitch"])
    widths = dict(zip(layers, (float(width) for width in settings["pin_widths"])))
    depth = float(settings["pin_depth"])
    tracks = {"M5": (0.012, 0.048), "M7": (0.016, 0.064)}

    lines = ["# Generated by flow/pins.py from the link structures and the top's ports; do not edit.",
             "# North edge: the hub's pin order, west to east. South edge: register port,",
             "# clocks, resets and scan."]

    def emit(names, start, y):
        index = 0
        for name in names:
            layer = layers[index % len(layers)]
            offset, track_pitch = tracks[layer]
            x = snap(start + index * pitch, offset, track_pitch)
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                         f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{widths[layer]} {depth}}}")
            index += 1

    count = sum(len(group) for group in north) + GROUP_GAP * (len(north) - 1)
    span = (count - 1) * pitch
    start = die_left + (die_right - die_left - span) / 2
    lines.append("")
    lines.append(f"# {sum(len(group) for group in north)} north pins in {span:.1f} um")
    for (prefix, _), group in zip(NORTH_GROUPS, north):
        lines.append(f"# {prefix}: {len(group)} pins")
        emit(group, start, die_top - depth / 2)
        start += (len(group) + GROUP_GAP) * pitch

    span = (len(south) - 1) * pitch
    if span > south_right - south_left:
        raise SystemExit(f"{len(south)} south pins need {span:.1f} um, the free edge has {south_right - south_left:.1f}")
    lines.append("")
    lines.append(f"# {len(south)} south pins in {span:.1f} um")
    emit(south, (south_left + south_right - span) / 2, die_bottom + depth / 2)
    Path(output).write_text("\n".join(lines) + "\n")
    print(f"north {sum(len(group) for group in north)} pins, south {len(south)} pins")


if __name__ == "__main__":
    main()
