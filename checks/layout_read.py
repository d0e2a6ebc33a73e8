#!/usr/bin/env python3
# ============================================================================
# layout_read.py : DEF, LEF and netlist readers for the layout checks
# ============================================================================

import re
from collections import defaultdict
from pathlib import Path

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
PORT = "PIN"


class Findings:
    """Faults by kind, each with its count and first case"""

    def __init__(self):
        self.kinds = {}

    def add(self, kind, case):
        count, first = self.kinds.get(kind, (0, case))
        self.kinds[kind] = (count + 1, first)

    def reasons(self):
        return [f"{kind}: {count}, the first {first}" for kind, (count, first) in self.kinds.items()]


def plain(name):
    """A DEF or netlist name without its escapes."""
    return name[1:] if name.startswith("\\") and "\\" not in name[1:] else name.replace("\\", "")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name, kind, width, height, pins, pin_centres):
        self.name = name
        self.kind = kind
        self.width = width
        self.height = height
        self.pins = pins
        self.pin_centres = pin_centres

    def pin_place(self, pin, x, y, orient, units):
        """A pin's first shape centre in the placed cell, in database units"""
        px, py = self.pin_centres.get(pin, (self.width / 2, self.height / 2))
        if orient in ("S", "FN"):
            px = self.width - px
        if orient in ("S", "FS"):
            py = self.height - py
        if orient not in ("N", "S", "FN", "FS"):
            px, py = self.width / 2, self.height / 2
        return (x + px * units, y + py * units)

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "OUTPUT" and use not in ("POWER", "GROUND")]


def read_lef(lef_dir):
    """{master: Master} of every LEF in the folder, sizes in microns and pins
    as {pin: (direction, use)}."""
    masters = {}
    paths = sorted(Path(lef_dir).glob("*.lef"))
    if not paths:
        raise ValueError(f"no LEF in {lef_dir}")
    for path in paths:
        text = path.read_text(errors="replace")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            pins, pin_centres = {}, {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
                rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin_body)
                if rect:
                    x0, y0, x1, y1 = (float(value) for value in rect.groups())
                    pin_centres[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            masters[name] = Master(name, kind.group(1) if kind else "CORE",
                                   float(size.group(1)) if size else 0.0, float(size.group(2)) if size else 0.0,
                                   pins, pin_centres)
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Def:
    """Die, rows, components, pins and net connections of a DEF, with the
    routed wiring of the nets asked for. Places stay in database units."""

    def __init__(self, path, wiring=None):
        self.path = str(path)
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.uses = {}
        self.wiring = {}
        wanted = wiring if callable(wiring) else (lambda name: wiring is not None and name in wiring)
        if not Path(path).is_file():
            raise FileNotFoundError(f"missing {path}")
        section = None
        statement = []
        keep = in_wiring = False
        with open(path) as lines:
            for line in lines:
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                        self.die = tuple(numbers[:4])
                    elif words[0] == "ROW":
                        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                        self.rows.append((x, y, x + count * step, words[5], step))
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = words[0]
                    continue
                if line.startswith("END "):
                    if statement:
                        raise ValueError(f"unfinished {section} statement in {path}")
                    section = None
                    continue
                if section == "SPECIALNETS":
                    continue

                # The wiring of a net that is not asked for is skipped unread.
                if section == "NETS":
                    if not statement:
                        words = line.split(None, 2)
                        if words[:1] != ["-"]:
                            raise ValueError(f"unparsed NETS line '{line.strip()[:60]}' in {path}")
                        keep = wanted(plain(words[1]))
                        in_wiring = False
                    elif not keep and (in_wiring or line.lstrip().startswith(("+ ROUTED", "NEW "))):
                        in_wiring = True
                        if line.rstrip().endswith(";"):
                            self.net("".join(statement), False)
                            statement = []
                        continue
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = "".join(statement)
                statement = []
                if section == "COMPONENTS":
                    self.component(text)
                elif section == "PINS":
                    self.pin(text)
                elif section == "NETS":
                    self.net(text, keep)
        if self.units is None or self.die is None:
            raise ValueError(f"no UNITS or DIEAREA in {path}")
        if not self.components:
            raise ValueError(f"no components read from {path}")

    def component(self, text):
        words = text.split()
        if words[:1] != ["-"]:
            raise ValueError(f"unparsed component '{text.strip()[:60]}' in {self.path}")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if place:
            self.components[plain(words[1])] = (words[2], int(place.group(2)), int(place.group(3)),
                                                place.group(4), place.group(1))
        else:
            self.components[plain(words[1])] = (words[2], None, None, None, "UNPLACED")

    def pin(self, text):
        name = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
        if not name:
            raise ValueError(f"unparsed pin '{text.strip()[:60]}' in {self.path}")
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
        self.pins[plain(name.group(1))] = (plain(name.group(2)), direction.group(1) if direction else "INPUT",
                                           (int(place.group(1)), int(place.group(2))) if place else None)

    def net(self, text, routed):
        head, _, rest = text.partition("+")
        words = head.split()
        if words[:1] != ["-"]:
            raise ValueError(f"unparsed net '{text.strip()[:60]}' in {self.path}")
        name = plain(words[1])
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        self.nets[name] = [(plain(instance), plain(pin)) for instance, pin in pairs]
        use = re.search(r"\+\s+USE\s+(\w+)", text)
        self.uses[name] = use.group(1) if use else "SIGNAL"
        if routed:
            route = text.find("+ ROUTED")
            self.wiring[name] = wiring_pieces(text[route + len("+ ROUTED"):].rstrip().rstrip(";")) if route >= 0 else []

    def masters_by_instance(self):
        return {name: entry[0] for name, entry in self.components.items()}

    def connections(self):
        """{(instance, pin): net}, ports under the instance name PIN"""
        found = {}
        for net, pairs in self.nets.items():
            for pair in pairs:
                found[pair] = net
        return found

    def core(self):
        """Box around the rows, as the layout database gives its core area"""
        if not self.rows:
            raise ValueError(f"no rows in {self.path}")
        height = row_height(self.rows)
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[1] for row in self.rows) + height)


def row_height(rows):
    ys = sorted({row[1] for row in rows})
    steps = [upper - lower for lower, upper in zip(ys, ys[1:]) if upper > lower]
    if not steps:
        raise ValueError("one row only, no row height")
    return min(steps)


# ----------------------------------------------------------------------------
# Routed wiring
# ----------------------------------------------------------------------------

def wiring_pieces(text):
    """Routed wiring as a sorted list of pieces, each a tuple: ('wire', layer,
    style, point, point), ('via', layer, style, point, via) or ('rect', layer,
    style, point, rect). Paths are cut into their single segments, so that two
    DEFs that write the same wires in another order or grouping compare equal."""
    pieces = []
    for path in re.split(r"\bNEW\b", text):
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        index = 1
        style = []
        while index < len(tokens) and tokens[index] != "(":
            if tokens[index] == "MASK":
                style.append(f"MASK {tokens[index + 1]}")
                index += 2
            else:
                style.append(tokens[index])
                index += 1
        style = " ".join(style)
        points = []
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                index = close + 1
                if last is None and "*" in values[:2]:
                    raise ValueError(f"wiring starts with '*': {path.strip()[:60]}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                point = (x, y) + tuple(int(value) for value in values[2:3])
                points.append(point)
                last = (x, y)
            elif token == "RECT":
                close = tokens.index(")", index)
                rect = tuple(int(value) for value in tokens[index + 2:close])
                pieces.append(("rect", layer, style, points[-1], rect))
                index = close + 1
            elif token == "MASK":
                index += 2
            elif token == "VIRTUAL":
                close = tokens.index(")", index)
                index = close + 1
            else:
                pieces.append(("via", layer, style, points[-1], token))
                index += 1
                if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    pieces[-1] = pieces[-1][:4] + (f"{token} {tokens[index]}",)
                    index += 1
        for start, end in zip(points, points[1:]):
            pieces.append(("wire", layer, style) + tuple(sorted((start, end))))
    return sorted(pieces)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    """Instances and their pin connections of a flat netlist, names plain.
    A bus pin tied to a concatenation gives one pin per bit, pin[0] last."""

    STATEMENT = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$", re.S)
    PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
    KEYWORDS = ("module", "input", "output", "inout", "wire", "assign", "reg", "endmodule")

    def __init__(self, path):
        self.path = str(path)
        if not Path(path).is_file():
            raise FileNotFoundError(f"missing {path}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        self.instances = {}
        self.assigns = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("assign"):
                left, _, right = statement[len("assign"):].partition("=")
                self.assigns[plain(left.strip())] = plain(right.strip())
                continue
            match = self.STATEMENT.match(statement)
            if not match or match.group(1) in self.KEYWORDS:
                continue
            pins = {}
            for pin, value in self.PIN.findall(match.group(3)):
                if value.startswith("{"):
                    bits = [bit for element in re.findall(r"\\\S+|[^\s,{}]+", value[1:-1]) for bit in expand(element)]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = plain(bit)
                elif value:
                    pins[pin] = plain(value)
            self.instances[plain(match.group(2))] = (match.group(1), pins)
        if not self.instances:
            raise ValueError(f"no instances read from {path}")

    def connections(self):
        found = {}
        for name, (_, pins) in self.instances.items():
            for pin, net in pins.items():
                found[(name, pin)] = net
        return found

    def nets(self):
        found = defaultdict(list)
        for name, (_, pins) in self.instances.items():
            for pin, net in pins.items():
                found[net].append((name, pin))
        return found


def expand(element):
    """The bits of a part select, most significant first"""
    match = re.match(r"^([^\\\s\[]+)\[(\d+):(\d+)\]$", element)
    if not match:
        return [element]
    high, low = int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]


# ----------------------------------------------------------------------------
# Settings and plans
# ----------------------------------------------------------------------------

def tcl_settings(path):
    """The plain 'set NAME VALUE' lines of a Tcl file, braced lists as lists"""
    values = {}
    text = Path(path).read_text()
    for name, braced, word in re.findall(r"^set\s+(\w+)\s+(?:\{([^}]*)\}|(\S+))", text, re.M):
        values[name] = braced.split() if braced or word == "" else word
    return values
