#!/usr/bin/env python3
# ============================================================================
# c0_changes.py : C0 change list from the reference netlist
# ============================================================================

"""Write the cells that C0 adds to the B0 database, and those it leaves dead.

Usage: c0_changes.py RTL_PATCH C0_SYNTH B0_NETLIST LEF_DIR LIB_DIR OUT_DIR

The change is written as a short gate list on B0's nets, hunk by hunk of the
RTL patch, with registers found by name. For comparison the script also
counts the reference netlist's cones of the endpoints that differ from B0,
cut where a net computes what a B0 net computes (by a signature from one
random simulation of both netlists). The proof of the result against the
reference netlist decides whether the gate list is right.
"""

import collections
import glob
import gzip
import hashlib
import os
import random
import re
import sys

sys.setrecursionlimit(1000000)

MACRO_PREFIXES = ("fakeram", "fakeregfile")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")


# ----------------------------------------------------------------------------
# Pin directions from the LEF views
# ----------------------------------------------------------------------------

def read_directions(lef_dir):
    directions = collections.defaultdict(dict)
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


# ----------------------------------------------------------------------------
# Flat structural Verilog
# ----------------------------------------------------------------------------

Cell = collections.namedtuple("Cell", "name master pins")


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index("module "):]
    body = body[:body.rindex("endmodule")]
    statements = body.split(";")
    inputs, outputs, cells, assigns = [], [], [], []
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output"):
            names = statement.split(None, 1)[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", names, re.S)
            target = inputs if keyword == "input" else outputs
            if width:
                high, low, base = int(width.group(1)), int(width.group(2)), width.group(3)
                for base_name in base.split(","):
                    for bit in range(min(high, low), max(high, low) + 1):
                        target.append("%s[%d]" % (unescape(base_name), bit))
            else:
                target.extend(unescape(n) for n in names.split(","))
            continue
        if keyword in ("wire", "inout"):
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=")
            assigns.append((unescape(left), unescape(right)))
            continue
        match = instance.match(statement)
        if not match:
            raise SystemExit("unparsed statement in %s: %s" % (path, statement[:120]))
        pins = {}
        for pin, net in connections(match.group(3)):
            pins[pin] = net
        cells.append(Cell(unescape(match.group(2)), match.group(1), pins))
    return inputs, outputs, cells, assigns


def connections(text):
    """(pin, net) pairs of one instance; a bus pin of a concatenation gives one pair a bit."""
    result = []
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return result
        open_at = text.index("(", start)
        pin = text[start + 1:open_at].strip()
        depth, index = 1, open_at + 1
        while depth:
            if text[index] == "\\":
                while not text[index].isspace():
                    index += 1
            elif text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        value = text[open_at + 1:index - 1].strip()
        position = index
        if not value:
            continue
        if value.startswith("{"):
            bits = [unescape(bit) for bit in value.strip("{}").split(",")]
            for offset, bit in enumerate(bits):
                result.append(("%s[%d]" % (pin, len(bits) - 1 - offset), bit))
        else:
            result.append((pin, unescape(value)))


class Netlist:
    def __init__(self, path, directions):
        self.inputs, self.outputs, cells, self.assigns = read_netlist(path)
        self.cells = {cell.name: cell for cell in cells}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for cell in cells:
            pins = directions.get(cell.master)
            if pins is None:
                raise SystemExit("no LEF view of %s (%s)" % (cell.master, cell.name))
            for pin, net in cell.pins.items():
                if pins.get(pin) == "OUTPUT":
                    self.driver[net] = (cell.name, pin)
                else:
                    self.loads[net].append((cell.name, pin))
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for left, right in self.assigns:
            self.driver.setdefault(left, ("assign", right))

    def kind(self, cell):
        if cell.master.startswith(MACRO_PREFIXES):
            return "macro"
        if "CLK" in cell.pins or cell.master.startswith("ICG"):
            return "sequential"
        return "logic"


def register_name(name):
    # The suffix after '$' names the flop kind that synthesis inferred
    return name.split("$", 1)[0]


# ----------------------------------------------------------------------------
# Structural hashes
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Cell functions from Liberty
# ----------------------------------------------------------------------------

def read_functions(lib_dir):
    functions = {}
    for path in sorted(glob.glob(os.path.join(lib_dir, "*_SS_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        for line in opener(path, "rt"):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
            if match and cell and pin:
                text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
    return functions


# ----------------------------------------------------------------------------
# Signatures by random simulation
# ----------------------------------------------------------------------------

WIDTH = 4096
MASK = (1 << WIDTH) - 1


class Simulator:
    """Values of every net under one shared set of random leaf values.

    Register, clock-gate and macro outputs and input ports are the leaves,
    named alike in every netlist, so nets that compute the same function of
    them get the same signature, however they are built or buffered."""

    def __init__(self, netlist, directions, functions, seed=1):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.seed = seed
        self.memo = {}

    def leaf(self, key):
        digest = hashlib.sha256(("%d:%s" % (self.seed, key)).encode()).digest()
        generator = random.Random(digest)
        return generator.getrandbits(WIDTH)

    def net(self, net):
        value = self.memo.get(net)
        if value is not None:
            return value
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                raise SystemExit("net %s has no driver" % current)
            if driver[0] == "port":
                self.memo[current] = self.leaf("port:" + driver[1])
                stack.pop()
                continue
            if driver[0] == "assign":
                if driver[1] in self.memo:
                    self.memo[current] = self.memo[driver[1]]
                    stack.pop()
                else:
                    stack.append(driver[1])
                continue
            cell = self.netlist.cells[driver[0]]
            if self.netlist.kind(cell) != "logic":
                self.memo[current] = self.leaf("%s:%s" % (register_name(cell.name), driver[1]))
                stack.pop()
                continue
            pins = self.directions[cell.master]
            waiting = [n for p, n in cell.pins.items() if pins.get(p) != "OUTPUT" and n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            values = {p: self.memo[n] for p, n in cell.pins.items() if pins.get(p) != "OUTPUT"}
            function = self.functions.get(cell.master, {}).get(driver[1])
            if function is None:
                raise SystemExit("no Liberty function for %s/%s" % (cell.master, driver[1]))
            self.memo[current] = eval(function, {}, values) & MASK
            stack.pop()
        return self.memo[net]


def endpoints(netlist, directions):
    """(endpoint name, driving net) for register, gate and macro inputs and output ports."""
    result = {}
    for cell in netlist.cells.values():
        kind = netlist.kind(cell)
        if kind == "logic":
            continue
        for pin, net in cell.pins.items():
            if directions[cell.master].get(pin) != "OUTPUT":
                result["%s/%s" % (register_name(cell.name), pin)] = (cell.name, pin, net)
    for port in netlist.outputs:
        result["port/" + port] = ("port", port, port)
    return result


# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Cones of the reference netlist
# ----------------------------------------------------------------------------

def cone_count(c0_path, b0, directions, functions):
    """Cells in the reference netlist's cones of the endpoints that differ from B0.

    The cones are cut where a net computes what a B0 net computes, by
    signature. Random values reach neither wide compares nor rare decodes,
    so endpoints that differ only there are missed and the count is a lower
    bound."""
    c0 = Netlist(c0_path, directions)
    c0_values = Simulator(c0, directions, functions)
    b0_values = Simulator(b0, directions, functions)
    carried = {}
    for net in sorted(b0.driver):
        value = b0_values.net(net)
        if value not in (0, MASK):
            carried.setdefault(value, net)
    b0_ends = endpoints(b0, directions)
    changed = []
    for name, (cell, pin, net) in sorted(endpoints(c0, directions).items()):
        if name.startswith("port/scan_out"):
            continue
        if name not in b0_ends:
            raise SystemExit("endpoint %s of C0 is not in B0; the change adds no register" % name)
        if c0_values.net(net) != b0_values.net(b0_ends[name][2]):
            changed.append(name)
            cone = [net]
    copied = set()
    stack = [endpoints(c0, directions)[name][2] for name in changed]
    while stack:
        net = stack.pop()
        if c0_values.net(net) in carried:
            continue
        driver = c0.driver.get(net)
        if driver is None or driver[0] in ("port", "assign") or driver[0] in copied:
            continue
        cell = c0.cells[driver[0]]
        if c0.kind(cell) != "logic":
            continue
        copied.add(cell.name)
        stack.extend(n for p, n in cell.pins.items() if directions[cell.master].get(p) != "OUTPUT")
    return changed, len(copied)


# ----------------------------------------------------------------------------
# Gate list on B0's nets
# ----------------------------------------------------------------------------

class GateList:
    def __init__(self, b0, directions):
        self.b0 = b0
        self.directions = directions
        self.registers = {register_name(name): name for name in b0.cells}
        self.added = []
        self.connects = []
        self.notes = []

    def register(self, name):
        if name not in self.registers:
            raise SystemExit("B0 has no register %s" % name)
        return self.registers[name]

    def pin_net(self, name, pin):
        cell = self.b0.cells[self.register(name)]
        if pin not in cell.pins:
            raise SystemExit("%s has no pin %s in B0" % (name, pin))
        return cell.pins[pin]

    def gate(self, master, inputs, note):
        name = "c0_cell_%d" % (len(self.added) + 1)
        output = "c0_net_%d" % (len(self.added) + 1)
        pins = dict(inputs)
        pins["Y"] = output
        self.added.append((name, master, pins, note))
        return output

    def reconnect(self, instance, pin, net, old, note):
        self.connects.append((instance, pin, net, old, note))

    def and_tree(self, nets, note):
        """AND of many nets in AND5, AND4, AND3 and AND2 cells."""
        widths = {5: "AND5x1_ASAP7_75t_L", 4: "AND4x1_ASAP7_75t_L", 3: "AND3x1_ASAP7_75t_L",
                  2: "AND2x2_ASAP7_75t_L"}
        pins = "ABCDE"
        level = list(nets)
        while len(level) > 1:
            following = []
            while level:
                group, level = level[:5], level[5:]
                if len(group) == 1:
                    following.append(group[0])
                    continue
                following.append(self.gate(widths[len(group)], zip(pins, group), note))
            level = following
        return level[0]

    def reach(self, instance):
        """Register, gate and macro pins that a cell's outputs reach through logic."""
        found = set()
        seen = set()
        stack = [instance]
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            cell = self.b0.cells[name]
            for pin, net in cell.pins.items():
                if self.directions[cell.master].get(pin) != "OUTPUT":
                    continue
                if net in self.b0.outputs:
                    found.add("port/" + net)
                for load, load_pin in self.b0.loads.get(net, []):
                    if self.b0.kind(self.b0.cells[load]) == "logic":
                        stack.append(load)
                    else:
                        found.add("%s/%s" % (register_name(load), load_pin))
        return found

    def split_loads(self, net, keep, note):
        """Loads of net that reach something other than the pins in keep.

        A buffer whose loads go both ways is looked through."""
        moved, kept = [], []
        for load, pin in self.b0.loads.get(net, []):
            cell = self.b0.cells[load]
            if self.b0.kind(cell) != "logic":
                kept.append((load, pin, net))
                continue
            reached = self.reach(load)
            if reached <= keep:
                kept.append((load, pin, net))
            elif not reached & keep:
                moved.append((load, pin, net))
            elif function_of(cell.master) == "BUF":
                inner_moved, inner_kept = self.split_loads(cell.pins["Y"], keep, note)
                if inner_kept:
                    moved.extend(inner_moved)
                    kept.append((load, pin, net))
                else:
                    moved.append((load, pin, net))
            else:
                raise SystemExit("%s reaches %s and other pins; it must be split by hand" % (load, sorted(keep)))
        return moved, kept


def function_of(master):
    match = re.match(r"^(.*?)x(p\d+|\d+)f?_ASAP7_75t_\w+$", master)
    return match.group(1) if match else master


def gate_list(b0, directions):
    """The C0 patch as gates on B0's nets, hunk by hunk."""
    changes = GateList(b0, directions)

    # The enable register's QN is the disable
    disable = changes.pin_net("u_csr.prefetch_enable", "QN")
    enable = changes.gate("INVx1_ASAP7_75t_L", [("A", disable)], "prefetch_enable")

    # odp_stream: pushes dropped and the queue held empty while disabled
    for register in ("u_stream.push_one", "u_stream.push_two", "u_stream.queue_count[0]",
                     "u_stream.queue_count[1]", "u_stream.queue_count[2]",
                     "u_tracker.prefetch_stage_valid"):
        old = changes.pin_net(register, "D")
        new = changes.gate("AND2x2_ASAP7_75t_L", [("A", old), ("B", enable)], register + " next state")
        changes.reconnect(changes.register(register), "D", new, old, register + " next state")

    # odp_tracker: every reader of stage C but the clock enable and the scan
    # chain sees prefetch_stage_live, whose inverse is stage_n | disable
    stage_n = changes.pin_net("u_tracker.prefetch_stage_valid", "QN")
    live_n = changes.gate("OR2x2_ASAP7_75t_L", [("A", stage_n), ("B", disable)], "prefetch_stage_live")
    moved, kept = changes.split_loads(stage_n, {"u_gate_tracker.u_cell/ENA"}, "prefetch_stage_live")
    for load, pin, net in moved:
        changes.reconnect(load, pin, live_n, net, "prefetch_stage_live")
    changes.notes.append("stage C output: %d loads moved to prefetch_stage_live, %d kept (%s)"
                         % (len(moved), len(kept), ", ".join("%s/%s" % (load, pin) for load, pin, _ in kept)))

    # odp_csr: STATUS.prefetch_idle read into read_data[2]. The read strobe,
    # the address compare and both conditions are taken from the registers.
    high = lambda name: changes.gate("INVx1_ASAP7_75t_L", [("A", changes.pin_net(name, "QN"))], name)
    low = lambda name: changes.pin_net(name, "QN")
    terms = [high("u_csr.request_delayed"), low("u_csr.acknowledge"), high("u_csr.core_ready"),
             high("u_csr.u_port_reset_bridge.stage_2"), low("u_csr.access_write"), disable]
    terms += [low("u_csr.counter_carry[%d]" % index) for index in range(11)]
    status = 0x00C
    for bit in range(12):
        name = "u_csr.access_addr[%d]" % bit
        terms.append(high(name) if status >> bit & 1 else low(name))
    terms += [low("u_tracker.prefetch_used[%d]" % bit) for bit in range(7)]
    idle_read = changes.and_tree(terms, "STATUS.prefetch_idle read")
    old = changes.pin_net("u_csr.read_data[2]", "D")
    new = changes.gate("OR2x2_ASAP7_75t_L", [("A", old), ("B", idle_read)], "read_data[2] next state")
    changes.reconnect(changes.register("u_csr.read_data[2]"), "D", new, old, "read_data[2] next state")
    return changes


def main():
    if len(sys.argv) != 7:
        raise SystemExit(__doc__)
    patch_path, c0_path, b0_path, lef_dir, lib_dir, out_dir = sys.argv[1:]
    directions = read_directions(lef_dir)
    functions = read_functions(lib_dir)
    b0 = Netlist(b0_path, directions)

    # The hunks that the gate list stands for
    patch = open(patch_path).read()
    for signal in ("push_one <= prefetch_enable", "push_two <= prefetch_enable", "queue_count <= '0",
                   "prefetch_stage_valid <= prefetch_enable", "prefetch_stage_live = prefetch_stage_valid & prefetch_enable",
                   "STATUS_PREFETCH_IDLE] = ~prefetch_enable & prefetch_none", "prefetch_none = (prefetch_used == '0)"):
        if signal not in patch:
            raise SystemExit("the patch no longer holds '%s': the gate list must be written again" % signal)

    changes = gate_list(b0, directions)
    changed, cone_cells = cone_count(c0_path, b0, directions, functions)

    # Dead logic in B0 once the endpoints are moved
    rewired = [(instance, pin, old, new) for instance, pin, new, old, note in changes.connects]
    loads = {net: list(pins) for net, pins in b0.loads.items()}
    for name, master, pins, note in changes.added:
        for pin, net in pins.items():
            if directions[master].get(pin) != "OUTPUT":
                loads.setdefault(net, []).append((name, pin))
    for b0_cell, pin, old, new in rewired:
        if b0_cell != "port":
            loads[old] = [load for load in loads.get(old, []) if load != (b0_cell, pin)]
    outputs_of = collections.defaultdict(list)
    for net, driver in b0.driver.items():
        if driver[0] not in ("port", "assign"):
            outputs_of[driver[0]].append(net)
    b0_outputs = set(b0.outputs)
    removed = []
    queue = [old for _, _, old, _ in rewired]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in b0_outputs:
            continue
        driver = b0.driver.get(net)
        if not driver or driver[0] in ("port", "assign") or driver[0] in removed:
            continue
        cell = b0.cells[driver[0]]
        if b0.kind(cell) != "logic" or cell.master.startswith(("TIE",)):
            continue
        if any(loads.get(out) for out in outputs_of[cell.name]):
            continue
        removed.append(cell.name)
        for pin, in_net in cell.pins.items():
            if directions[cell.master].get(pin) != "OUTPUT":
                loads[in_net] = [load for load in loads.get(in_net, []) if load[0] != cell.name]
                queue.append(in_net)

    # ------------------------------------------------------------------------
    # Write
    # ------------------------------------------------------------------------

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "changes.tsv"), "w") as out:
        out.write("# generated by eco/c0_changes.py from %s and %s\n" % (patch_path, b0_path))
        for name, master, pins, note in changes.added:
            connections = " ".join("%s=%s" % (pin, net) for pin, net in sorted(pins.items()))
            out.write("add\t%s\t%s\t%s\t%s\n" % (name, master, connections, note))
        for instance, pin, new, old, note in changes.connects:
            out.write("connect\t%s\t%s\t%s\t%s\n" % (instance, pin, new, old))
        for name in removed:
            out.write("remove\t%s\t%s\n" % (name, b0.cells[name].master))

    with open(os.path.join(out_dir, "changes.rpt"), "w") as out:
        out.write("C0 change list\n")
        out.write("gate list          %d cells added, %d removed, %d pins rewired\n"
                  % (len(changes.added), len(removed), len(changes.connects)))
        out.write("reference cones    %d cells at least, for %d endpoints that differ from B0 by random values\n"
                  % (cone_cells, len(changed)))
        out.write("chosen             gate list\n")
        for note in changes.notes:
            out.write("%s\n" % note)
        out.write("gates by purpose\n")
        for purpose, count in collections.Counter(note for _, _, _, note in changes.added).items():
            out.write("  %-48s %d\n" % (purpose, count))
    print(open(os.path.join(out_dir, "changes.rpt")).read(), end="")


if __name__ == "__main__":
    main()
