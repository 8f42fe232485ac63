#!/usr/bin/env python3
"""Scan chain file traced from a netlist"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_netlist  # noqa: E402
import check_scan  # noqa: E402
import check_settings  # noqa: E402


def escape(name):
    return re.sub(r'([\[\]])', r'\\\1', name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--cells', required=True, help='folder of cell models')
    parser.add_argument('--chains', required=True, help='chain file of the placement, for its ports and groups')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    print(f"chains: tracing {arguments.netlist}")
    try:
        netlist = check_netlist.Netlist(arguments.netlist)
        drivers = check_netlist.Drivers(netlist, check_netlist.output_pins(arguments.cells))
    except check_netlist.NetlistError as error:
        check_netlist.fail(str(error))
    placed = check_scan.read_chains(arguments.chains)

    # the stage that feeds each scan input
    apart = check_settings.set_apart(netlist.instances)
    following = {}
    scan_flops = []
    for name, (cell, pins) in sorted(netlist.instances.items()):
        if not cell.startswith('SDF') or name in apart:
            continue
        scan_flops.append(name)
        if 'SI' not in pins:
            check_netlist.fail(f"{name} has no scan input")
        source, pin, _, _ = drivers.trace(pins['SI'])
        key = (source, pin) if source is not None else (None, pin)
        if key in following:
            check_netlist.fail(f"{following[key]} and {name} both take their scan input from {source} {pin}")
        following[key] = name

    # follow each chain from its scan input to its scan output
    lines = [f"# Scan chains traced from {arguments.netlist}, written by scripts/scan_chains_traced.py",
             "# Each stage shifts SI to QN, so the bit inverts at every flop.",
             "# chain NUMBER group GROUP length LENGTH in PORT out PORT, then its flops from scan in to scan out"]
    for line in open(arguments.chains):
        if line.startswith('group '):
            lines.append(line.rstrip())
    seen = set()
    for entry in placed:
        flops = []
        stage = following.get((None, entry['in']))
        while stage is not None:
            if stage in seen:
                check_netlist.fail(f"chain {entry['chain']} comes back to {stage}")
            seen.add(stage)
            flops.append(stage)
            stage = following.get((stage, 'QN'))
        if not flops:
            check_netlist.fail(f"chain {entry['chain']}: no flop takes {entry['in']}")
        source, pin, inversions, _ = drivers.trace(entry['out'])
        if source != flops[-1] or pin != 'QN':
            check_netlist.fail(f"chain {entry['chain']}: {entry['out']} comes from {source} {pin}, not from {flops[-1]}")
        added = [flop for flop in flops if flop not in entry['flops']]
        dropped = [flop for flop in entry['flops'] if flop not in flops]
        change = ''
        if added or dropped:
            change = f", {len(added)} flops added ({', '.join(added[:3])}) and {len(dropped)} dropped"
        print(f"chains: chain {entry['chain']} group {entry['group']} length {len(flops)}{change}")
        lines.append(f"chain {entry['chain']} group {entry['group']} length {len(flops)} in {entry['in']} out {entry['out']}")
        lines.extend(f"  {escape(flop)}" for flop in flops)
    left = sorted(set(scan_flops) - seen)
    if left:
        check_netlist.fail(f"{len(left)} scan flops are on no chain, such as {left[0]}")

    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f"chains: {len(seen)} scan flops in {len(placed)} chains, written to {arguments.out}")


if __name__ == '__main__':
    main()
