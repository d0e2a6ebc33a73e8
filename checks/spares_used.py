#!/usr/bin/env python3
# ============================================================================
# spares_used.py : spares used by a metal-only change, against its base
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_read import PORT, Def, Findings, Netlist, read_lef  # noqa: E402

OPEN = "-"



def read_gate_list(path):
    """{(instance, pin): (base net, changed net)}, OPEN for an open pin. A
    first row that starts with 'instance' is a header."""
    rows = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(field.strip() for field in fields):
            raise ValueError(f"{path} line {number}: not instance, pin, E0 net, E1 net")
        instance, pin, base, changed = (field.strip() for field in fields)
        if number == 1 and instance == "instance":
            continue
        if (instance, pin) in rows:
            raise ValueError(f"{path} line {number}: {instance} {pin} listed twice")
        rows[(instance, pin)] = (base, changed)
    return rows


def changed_pins(base, changed):
    """{(instance, pin): (base net, changed net)} where the two differ"""
    return {pair: (base.get(pair, OPEN), changed.get(pair, OPEN))
            for pair in set(base) | set(changed) if base.get(pair, OPEN) != changed.get(pair, OPEN)}


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check(options, findings):
    masters = read_lef(options.lef_dir)
    base_layout, changed_layout = Def(options.base_def), Def(options.changed_def)
    base_netlist, changed_netlist = Netlist(options.base_netlist), Netlist(options.changed_netlist)
    units = base_layout.units

    # Instances: none added, removed, resized or moved
    for source, base, changed in (("DEF", base_layout.components, changed_layout.components),
                                  ("netlist", base_netlist.instances, changed_netlist.instances)):
        for name in sorted(set(changed) - set(base)):
            findings.add("instances added", f"{name} in the {source}")
        for name in sorted(set(base) - set(changed)):
            findings.add("instances removed", f"{name} in the {source}")
        for name in sorted(set(base) & set(changed)):
            if base[name][0] != changed[name][0]:
                findings.add("instances of another master", f"{name} {base[name][0]} to {changed[name][0]} "
                                                            f"in the {source}")
    for name, (master, x, y, orient, _) in base_layout.components.items():
        if name in changed_layout.components and changed_layout.components[name][1:4] != (x, y, orient):
            _, new_x, new_y, new_orient, _ = changed_layout.components[name]
            findings.add("instances moved", f"{name} from ({x}, {y}) {orient} to ({new_x}, {new_y}) {new_orient}")

    for left in sorted(set(base_netlist.assigns.items()) ^ set(changed_netlist.assigns.items())):
        findings.add("assign statements changed", f"{left[0]} = {left[1]}")

    # Pins whose net changed, in both files, which must tell the same change
    spares = {name for name in base_layout.components if options.spares.search(name)}
    if not spares:
        raise ValueError(f"no instance of {options.base_def} matches {options.spares.pattern}")
    pins_of_def = changed_pins(base_layout.connections(), changed_layout.connections())
    pins_of_netlist = changed_pins(base_netlist.connections(), changed_netlist.connections())
    ports = {(PORT, name) for name in base_layout.pins}
    for pair in sorted(set(pins_of_def) ^ set(pins_of_netlist)):
        if pair in ports:
            continue
        where = "DEF" if pair in pins_of_def else "netlist"
        findings.add("pins changed in one file only", f"{pair[0]} {pair[1]} in the {where}")
    changes = dict(pins_of_netlist)
    changes.update(pins_of_def)

    # Pins outside the spares change only where the gate list says
    gate_list = read_gate_list(options.gate_list) if options.gate_list else {}
    changed_connections = changed_netlist.connections()
    for pair, nets in sorted(changes.items()):
        if pair[0] in spares:
            continue
        if pair not in gate_list:
            findings.add("pins changed outside the gate list", f"{pair[0]} {pair[1]} from {nets[0]} to {nets[1]}")
    for pair, nets in sorted(gate_list.items()):
        found = changes.get(pair, None)
        if found is None:
            net = changed_connections.get(pair, OPEN)
            findings.add("gate list rows not seen", f"{pair[0]} {pair[1]} stays on {net}")
        elif found != nets:
            findings.add("gate list rows with other nets", f"{pair[0]} {pair[1]} from {found[0]} to {found[1]}, "
                                                           f"listed {nets[0]} to {nets[1]}")

    # Used spares, with the distance to each driver and load of their nets
    used = sorted({pair[0] for pair in changes if pair[0] in spares})
    nets = changed_netlist.nets()
    for name, (net, direction, place) in changed_layout.pins.items():
        nets[net].append((PORT, name))

    def place(instance, pin):
        if instance == PORT:
            return changed_layout.pins[pin][2] or (0, 0)
        master, x, y, orient, _ = changed_layout.components[instance]
        return masters[master].pin_place(pin, x, y, orient, units)

    def drives(instance, pin):
        if instance == PORT:
            return changed_layout.pins[pin][1] == "INPUT"
        master = changed_layout.components[instance][0]
        return masters[master].pins.get(pin, ("INPUT", ""))[0] == "OUTPUT"

    lines = []
    farthest = (0.0, "none")
    for name in used:
        master = changed_layout.components[name][0]
        for pin, net in sorted(changed_netlist.instances[name][1].items()):
            if (name, pin) not in changes:
                continue
            here = place(name, pin)
            own = drives(name, pin)
            for other, other_pin in nets.get(net, []):
                if other == name or drives(other, other_pin) == own:
                    continue
                there = place(other, other_pin)
                distance = (abs(there[0] - here[0]) + abs(there[1] - here[1])) / units
                role = "load" if own else "driver"
                lines.append(f"{name}\t{master}\t{pin}\t{net}\t{role}\t{other}\t{other_pin}\t{distance:.2f}")
                farthest = max(farthest, (distance, f"{name} {pin} to {other} {other_pin}"))
    spare_pins = sum(1 for pair in changes if pair[0] in spares)
    figure = (f"{len(base_layout.components)} instances, {len(used)} spares used of {len(spares)} "
              f"({spare_pins} spare pins changed), {len(changes) - spare_pins} other pins changed, "
              f"{len(gate_list)} gate list rows, farthest driver or load {farthest[0]:.2f} um ({farthest[1]})")
    return figure, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--spares", type=re.compile, required=True, help="instance names of the base's spare cells")
    parser.add_argument("--gate-list", help="TSV of instance, pin, base net and changed net; '-' for open")
    parser.add_argument("--table", help="write the used spares, their nets and distances here")
    parser.add_argument("--name", default="spares-used", help="check name in the verdict")
    parser.add_argument("base_def")
    parser.add_argument("base_netlist")
    parser.add_argument("changed_def")
    parser.add_argument("changed_netlist")
    options = parser.parse_args()

    for path in (options.base_def, options.base_netlist, options.changed_def, options.changed_netlist,
                 options.gate_list):
        if path and not Path(path).is_file():
            print(f"FAIL {options.name} - missing {path}")
            return 1
    findings = Findings()
    try:
        figure, lines = check(options, findings)
    except (ValueError, KeyError, IndexError) as error:
        print(f"FAIL {options.name} - unreadable input: {error!r}")
        return 1
    header = "spare\tmaster\tpin\tnet\trole\tother\tother_pin\tdistance_um"
    print("\n".join([header] + lines))
    if options.table:
        Path(options.table).write_text("\n".join([header] + lines) + "\n")
    files = f"{options.changed_def}, {options.changed_netlist} against {options.base_def}"
    if findings.kinds:
        print(f"FAIL {options.name} {figure}, {files}: {'; '.join(findings.reasons())}")
        return 1
    print(f"PASS {options.name} {figure}, no instance added, removed, resized or moved, {files}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
