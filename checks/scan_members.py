#!/usr/bin/env python3
# ============================================================================
# scan_members.py : scan ports and chained flops against a reference
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import CHAINS, read_netlist, trace  # noqa: E402

# The last chain runs on csr_clk, the others on core_clk.
REGISTER_CHAIN = CHAINS - 1


def scan_of(path, spares=None):
    """Scan port declarations, the flops of each chain and the flops on none,
    spare flops aside."""
    text = Path(path).read_text()
    ports = sorted(re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(scan_\w+)\s*;", text, re.M))
    instances, assigns, _ = read_netlist(text)
    chains = trace(instances, assigns)
    if isinstance(chains, str):
        raise ValueError(chains)
    chained = {flop for flops, _ in chains.values() for flop in flops}
    flops = {name for name, (master, _) in instances.items() if master.startswith(("SDF", "DFF"))}
    spare_flops = {name for name in flops if spares and spares.search(name)}
    return ports, chains, chained - spare_flops, flops - chained - spare_flops, spare_flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference_netlist")
    parser.add_argument("netlist")
    parser.add_argument("--name", default="scan-members", help="check name in the verdict")
    parser.add_argument("--spares", type=re.compile,
                        help="instance names of spare flops, left out of the comparison on both sides")
    options = parser.parse_args()

    for path in (options.reference_netlist, options.netlist):
        if not Path(path).is_file():
            print(f"FAIL {options.name} - missing {path}")
            return 1
    try:
        reference = scan_of(options.reference_netlist, options.spares)
        compared = scan_of(options.netlist, options.spares)
    except ValueError as error:
        print(f"FAIL {options.name} - {error}")
        return 1
    ports, chains, chained, unchained, spare_flops = compared
    reference_ports, reference_chains, reference_chained, reference_unchained, _ = reference

    reasons = []
    if not reference_ports or ports != reference_ports:
        reasons.append(f"scan ports {' '.join(''.join(port) for port in ports) or 'none'} differ from the reference")
    if len(chains) != len(reference_chains):
        reasons.append(f"{len(chains)} chains, not {len(reference_chains)}")
    lost = sorted(reference_chained - chained)
    if lost:
        reasons.append(f"{len(lost)} of the reference's chained flops on no chain, {lost[0]} first")
    added = sorted(chained - reference_chained)
    if added:
        reasons.append(f"{len(added)} chained {'flop' if len(added) == 1 else 'flops'} not chained in the reference, "
                       f"{added[0]} first")
    if unchained != reference_unchained:
        reasons.append(f"flops off the chains {sorted(unchained)[:3]}, not {sorted(reference_unchained)[:3]}")
    register_flops = set(chains[REGISTER_CHAIN][0]) if REGISTER_CHAIN in chains else set()
    if register_flops != set(reference_chains[REGISTER_CHAIN][0]):
        reasons.append(f"chain {REGISTER_CHAIN} does not hold the reference's csr_clk flops")

    figure = f"{len(chains)} chains of {len(chained)} flops, {len(unchained)} flops off the chains"
    if options.spares:
        spares_chained = sum(1 for flops, _ in chains.values() for flop in flops if flop in spare_flops)
        figure += f", {len(spare_flops)} spare flops left out ({spares_chained} chained)"
    figure += f", against {options.reference_netlist}"
    if reasons:
        print(f"FAIL {options.name} {figure}, {options.netlist}: {'; '.join(reasons)}")
        return 1
    print(f"PASS {options.name} {figure}, the same scan ports and chained flops, {options.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
