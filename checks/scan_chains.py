#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : traces scan chains in a netlist for the shift test
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16
PASSING = ("BUF", "HB", "INV", "CKINV")
INVERTING = ("INV", "CKINV")


def read_netlist(text):
    """Instances as {name: (master, {pin: net})}, assigns as {left: right} and
    the statements, with the instance each one places."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    instances, assigns, statements = {}, {}, []
    for statement in text.split(";"):
        statement = statement.strip()
        statements.append((statement, None))
        match = re.match(r"assign\s+(\\\S+|[\w\[\]$.]+)\s*=\s*(\\\S+|[\w\[\]$.']+)$", statement)
        if match:
            assigns[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s{}]*)\s*\)", match.group(3)):
            if net:
                pins[pin] = net_name(net)
        instances[net_name(match.group(2))] = (match.group(1), pins)
        statements[-1] = (statement, net_name(match.group(2)))
    return instances, assigns, statements


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def trace(instances, assigns):
    """Each chain from scan_in[i] to scan_out[i] through SI and QN, and through
    buffers and inverters. Returns {index: (flops, inverted)} or a reason."""
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin == "SI" or (pin == "A" and master.startswith(PASSING)):
                loads[net].append((name, pin))
    aliases = defaultdict(list)
    for left, right in assigns.items():
        aliases[right].append(left)

    def reach(net):
        """Scan inputs and nets reached from a net, with the parity of each."""
        found, nets, frontier, seen = [], {}, [(net, 0)], set()
        while frontier:
            net, parity = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            nets[net] = parity
            frontier += [(alias, parity) for alias in aliases.get(net, [])]
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if pin == "SI":
                    found.append((name, parity))
                elif "Y" in pins:
                    frontier.append((pins["Y"], parity ^ master.startswith(INVERTING)))
        return found, nets

    chains = {}
    for index in range(CHAINS):
        out_port = f"scan_out[{index}]"
        net, parity, flops, seen = f"scan_in[{index}]", 0, [], set()
        while True:
            found, nets = reach(net)
            if out_port in nets and not found:
                chains[index] = (flops, parity ^ nets[out_port])
                break
            if len(found) != 1 or out_port in nets:
                return f"chain {index} forks or stops after {len(flops)} flops at net {net}"
            name, step = found[0]
            if name in seen:
                return f"chain {index} loops at {name}"
            seen.add(name)
            flops.append(name)
            parity ^= step ^ 1
            net = instances[name][1].get("QN")
            if net is None:
                return f"chain {index} stops at {name}, whose QN is open"
    return chains


def output_pins(paths):
    """Output pins of every model in the kit's cell files and the macro models."""
    outputs = {}
    for path in paths:
        for master, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", Path(path).read_text(), re.S | re.M):
            declared = re.findall(r"^\s*output\s+([\w\s,]+);", body, re.M)
            declared += re.findall(r"\boutput\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body)
            outputs[master] = {word for names in declared for word in names.replace(",", " ").split()}
    return outputs


def shift_cone(instances, assigns, outputs):
    """Cells that can reach a scan_out port while scan_en is high: the fan-in
    of every scan flop's SI, SE and CLK, of every clock gate's SE and CLK, and
    of the scan_out ports."""
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in outputs.get(rvt(master), ()):
            if pin in pins:
                drivers[pins[pin]] = name
    kept, frontier = set(), [f"scan_out[{index}]" for index in range(CHAINS)]
    for master, pins in instances.values():
        if master.startswith(("SDF", "ICG")):
            frontier += [pins[pin] for pin in ("SI", "SE", "CLK") if pin in pins]
    while frontier:
        net = frontier.pop()
        if net in assigns:
            frontier.append(assigns[net])
        name = drivers.get(net)
        if name is None or name in kept:
            continue
        kept.add(name)
        master, pins = instances[name]
        inputs = ("SI", "SE", "CLK") if master.startswith(("SDF", "ICG")) else pins
        frontier += [pins[pin] for pin in inputs if pin in pins and pin not in outputs[rvt(master)]]
    return kept


def rvt(master):
    return re.sub(r"_ASAP7_75t_S?L$", "_ASAP7_75t_R", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", required=True, nargs="+", help="cell and macro models")
    parser.add_argument("--cone", required=True, help="netlist of the cells that take part in a shift")
    parser.add_argument("--header", required=True, help="chain lengths and parities for the bench")
    parser.add_argument("--spares", type=re.compile, help="instance names of spare flops, which may stay off the chains")
    options = parser.parse_args()

    netlist = Path(options.netlist)
    if not netlist.is_file():
        print(f"FAIL scan - missing {netlist}")
        return 1
    text = netlist.read_text()
    instances, assigns, statements = read_netlist(text)
    chains = trace(instances, assigns)
    if isinstance(chains, str):
        print(f"FAIL scan - {chains}")
        return 1

    # Logic outside the shift cone is left out, so an undriven D pin is all
    # that a flop without scan_en on its SE pin can take. The kit models only
    # its RVT cells, which have the pins of the others. Scan flops and clock
    # gates take the models of scan_cells.sv.
    outputs = output_pins(options.models)
    unknown = sorted({rvt(master) for master, _ in instances.values()} - set(outputs))
    if unknown:
        print(f"FAIL scan - no model for {', '.join(unknown[:4])}")
        return 1
    kept = shift_cone(instances, assigns, outputs)
    lines = []
    for statement, name in statements:
        if name is None:
            lines.append(statement + ";" if statement and statement != "endmodule" else statement)
        elif name in kept:
            master = rvt(instances[name][0])
            master = re.sub(r"^SDFHx\d_ASAP7_75t_R$", "scan_shift_flop", master)
            master = re.sub(r"^ICGx\w+_ASAP7_75t_R$", "scan_clock_gate", master)
            lines.append(master + statement[len(instances[name][0]):] + ";")
    Path(options.cone).write_text("\n".join(lines) + "\n")
    print(f"{len(kept)} of {len(instances)} cells in the shift cone")
    lengths = [len(chains[index][0]) for index in range(CHAINS)]
    inverted = [int(chains[index][1]) for index in range(CHAINS)]
    cases = "".join(f"    {index}: chain_length = {length};\n" for index, length in enumerate(lengths))
    Path(options.header).write_text(
        f"localparam int LONGEST = {max(lengths)};\n"
        f"localparam bit [{CHAINS - 1}:0] CHAIN_INVERTS = {CHAINS}'b{''.join(map(str, reversed(inverted)))};\n\n"
        f"function automatic int chain_length(input int chain);\n  case (chain)\n{cases}"
        f"    default: chain_length = 0;\n  endcase\nendfunction\n")
    scan_flops = sum(1 for master, _ in instances.values() if master.startswith("SDF"))
    for index in range(CHAINS):
        print(f"chain {index:2d}: {lengths[index]:5d} flops, {'inverting' if inverted[index] else 'not inverting'}")

    # An unused spare flop has its scan pins tied and is on no chain. It is
    # left out of the count; every other scan flop must still be chained.
    if options.spares:
        chained = {flop for flops, _ in chains.values() for flop in flops}
        spares = [name for name, (master, _) in instances.items()
                  if master.startswith("SDF") and options.spares.search(name) and name not in chained]
        scan_flops -= len(spares)
        print(f"{len(spares)} spare scan flops off the chains, left out of the count")
    print(f"{sum(lengths)} flops on chains, {scan_flops} scan flops in {netlist}")
    if sum(lengths) != scan_flops:
        print(f"FAIL scan - {scan_flops - sum(lengths)} scan flops on no chain")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
