#!/usr/bin/env python3
# ============================================================================
# scan_compare.py : scan chains of two netlists, flop by flop
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import read_netlist, trace  # noqa: E402


def chains_of(path):
    instances, assigns, _ = read_netlist(Path(path).read_text())
    chains = trace(instances, assigns)
    if isinstance(chains, str):
        sys.exit(f"FAIL c0-scan - {path}: {chains}")
    return chains


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_compare.py REFERENCE_NETLIST NETLIST")
    reference = chains_of(sys.argv[1])
    compared = chains_of(sys.argv[2])
    flops = 0
    for index in sorted(reference):
        if reference[index] != compared.get(index):
            print(f"FAIL c0-scan - chain {index} differs from {sys.argv[1]}")
            return 1
        flops += len(reference[index][0])
    if set(compared) != set(reference):
        print("FAIL c0-scan - the chains are not the same set")
        return 1
    print(f"PASS c0-scan - {len(reference)} chains of {flops} flops, each in the order and parity of {sys.argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
