#!/usr/bin/env python3
# ============================================================================
# e1_splice.py : changed nets' wiring spliced into the patched DEF
# ============================================================================

"""Replaces the entry of every changed net in the patched DEF, whose wiring
was removed, by its routed entry from the routing session, and leaves every
other line as it was."""

import argparse
import re
import sys


def net_entries(lines):
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    end = lines.index("END NETS")
    entries, entry = {}, []
    order = []
    for line in lines[start + 1:end]:
        entry.append(line)
        if line.rstrip().endswith(";"):
            name = re.match(r"\s*- (\S+)", entry[0]).group(1)
            entries[name] = entry
            order.append(name)
            entry = []
    return start, end, entries, order


def connections(entry):
    text = " ".join(entry).partition("+ ROUTED")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("changed")
    parser.add_argument("out")
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.changed) if line.strip()]
    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")
    start, end, entries, order = net_entries(patched)
    _, _, routed_entries, _ = net_entries(routed)

    for name in changed:
        if name not in routed_entries:
            sys.exit(f"changed net {name} is not in the routed DEF")
        if connections(routed_entries[name]) != connections(entries[name]):
            sys.exit(f"changed net {name} has other connections in the routed DEF")
        if "+ ROUTED" not in " ".join(routed_entries[name]) and len(connections(entries[name])) > 1:
            sys.exit(f"changed net {name} was not routed")
        entries[name] = routed_entries[name]

    body = [line for name in order for line in entries[name]]
    with open(args.out, "w") as handle:
        handle.write("\n".join(patched[:start + 1] + body + patched[end:]))
    print(f"spliced the wiring of {len(changed)} nets")


if __name__ == "__main__":
    main()
