#!/usr/bin/env python3
"""Scan chain set-up for the shift bench"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_netlist  # noqa: E402
import check_settings  # noqa: E402

GROUPS = 4


def read_chains(path):
    if not os.path.isfile(path):
        check_netlist.fail(f"no chain file {path}")
    chains = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith('#') or line.startswith('group '):
            continue
        header = re.match(r'chain (\d+) group (\d+) length (\d+) in (\S+) out (\S+)\s*$', line)
        if header:
            chain, group, length, scan_in, scan_out = header.groups()
            chains.append({'chain': int(chain), 'group': int(group), 'length': int(length),
                           'in': scan_in, 'out': scan_out, 'flops': []})
            continue
        if line.startswith('  ') and chains:
            chains[-1]['flops'].append(line.strip().replace('\\', ''))
            continue
        check_netlist.fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not chains:
        check_netlist.fail(f"{path} lists no chains")
    for entry in chains:
        if len(entry['flops']) != entry['length']:
            check_netlist.fail(f"chain {entry['chain']} lists {len(entry['flops'])} flops, header says {entry['length']}")
        if entry['chain'] // (len(chains) // GROUPS) != entry['group']:
            check_netlist.fail(f"chain {entry['chain']} is in group {entry['group']}")
    return chains


def trace_chain(netlist, drivers, entry):
    """Trace every stage of a chain and count its inversions"""
    inversions = 0
    expected_source = None
    for position, flop in enumerate(entry['flops']):
        if flop not in netlist.instances:
            check_netlist.fail(f"chain {entry['chain']}: flop {flop} is not in the netlist")
        cell, pins = netlist.instances[flop]
        if not cell.startswith('SDF'):
            check_netlist.fail(f"chain {entry['chain']}: {flop} is a {cell}, not a scan flop")
        for pin in ('SI', 'SE', 'CLK'):
            if pin not in pins:
                check_netlist.fail(f"chain {entry['chain']}: {flop} has no {pin} connection")
        source, pin, through, path = drivers.trace(pins['SI'])
        if position == 0:
            if source is not None or pin != entry['in']:
                check_netlist.fail(f"chain {entry['chain']}: first flop {flop} SI comes from {source} {pin}, not {entry['in']}")
        elif source != entry['flops'][position - 1]:
            check_netlist.fail(f"chain {entry['chain']}: {flop} SI comes from {source} {pin}, "
                               f"not from {entry['flops'][position - 1]}")
        inversions += through
        if source is not None:
            inversions += 1 if pin == 'QN' else 0
    last = entry['flops'][-1]
    source, pin, through, path = drivers.trace(entry['out'])
    if source != last:
        check_netlist.fail(f"chain {entry['chain']}: {entry['out']} comes from {source} {pin}, not from {last}")
    inversions += through + (1 if pin == 'QN' else 0)
    return inversions % 2


def prepare(arguments):
    print(f"scan: reading {arguments.netlist}")
    try:
        netlist = check_netlist.Netlist(arguments.netlist)
        drivers = check_netlist.Drivers(netlist, check_netlist.output_pins(arguments.cells))
    except check_netlist.NetlistError as error:
        check_netlist.fail(str(error))
    chains = read_chains(arguments.chains)
    print(f"scan: {len(chains)} chains in {arguments.chains}")

    scan_flops = sum(len(entry['flops']) for entry in chains)
    apart = check_settings.set_apart(netlist.instances)
    for line in check_settings.summary(apart):
        print(f"scan: {line}")
    spare_flops = sorted(name for name in apart if netlist.instances[name][0].startswith('SDF'))
    print(f"scan: {len(spare_flops)} scan flops set apart stay off the chains")
    swapped = sum(1 for name, (cell, _) in netlist.instances.items() if cell.startswith('SDF') and name not in apart)
    if swapped != scan_flops:
        check_netlist.fail(f"netlist has {swapped} scan flops, chains hold {scan_flops}")
    seen = set()
    for entry in chains:
        entry['invert'] = trace_chain(netlist, drivers, entry)
        chained = apart.keys() & set(entry['flops'])
        if chained:
            check_netlist.fail(f"chain {entry['chain']} holds {sorted(chained)[0]}, which is set apart")
        repeated = seen.intersection(entry['flops'])
        if repeated:
            check_netlist.fail(f"chain {entry['chain']} repeats {sorted(repeated)[0]}")
        seen.update(entry['flops'])
        print(f"scan: chain {entry['chain']} group {entry['group']} length {entry['length']} "
              f"traced, scan out {'inverts' if entry['invert'] else 'keeps'} scan in")

    # write the bench parameters
    os.makedirs(arguments.out, exist_ok=True)
    count = len(chains)
    group_flops = [sum(len(e['flops']) for e in chains if e['group'] == g) for g in range(GROUPS)]
    lines = ['// Scan chains of the netlist under test', '']
    lines.append(f'localparam int CHAINS = {count};')
    lines.append(f'localparam int SCAN_FLOPS = {scan_flops};')
    lines.append(f"localparam int CHAIN_LENGTH [{count}] = '{{{', '.join(str(e['length']) for e in chains)}}};")
    lines.append(f"localparam int CHAIN_GROUP [{count}] = '{{{', '.join(str(e['group']) for e in chains)}}};")
    lines.append(f"localparam bit CHAIN_INVERT [{count}] = '{{{', '.join(str(e['invert']) for e in chains)}}};")
    lines.append(f"localparam int GROUP_FLOPS [{GROUPS}] = '{{{', '.join(str(n) for n in group_flops)}}};")
    for group in range(GROUPS):
        members = [flop for e in chains if e['group'] == group for flop in e['flops']]
        clocks = [check_netlist.reference(netlist.instances[f][1]['CLK']) for f in members]
        states = [check_netlist.reference(netlist.instances[f][1]['QN']) for f in members]
        lines.append('')
        lines.append(f'wire [{len(members) - 1}:0] group_clock_{group} = {{')
        lines.append(',\n'.join(f'  dut.{name}' for name in clocks))
        lines.append('};')
        lines.append(f'wire [{len(members) - 1}:0] group_state_{group} = {{')
        lines.append(',\n'.join(f'  dut.{name}' for name in states))
        lines.append('};')
    with open(os.path.join(arguments.out, 'scan_chains.svh'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    shares = ', '.join(f'{100.0 * n / scan_flops:.1f}%' for n in group_flops)
    print(f"scan: {scan_flops} scan flops, groups hold {shares}")
    print(f"scan: bench parameters in {arguments.out}/scan_chains.svh")


def show_ends(arguments):
    chains = read_chains(arguments.chains)
    wanted = {int(number) for number in arguments.ends.split(',') if number.strip()}
    for entry in chains:
        if entry['chain'] in wanted:
            print(f"scan: chain {entry['chain']} ends on {entry['flops'][-1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist')
    parser.add_argument('--chains', required=True)
    parser.add_argument('--cells', help='folder of cell models')
    parser.add_argument('--out')
    parser.add_argument('--ends', help='list the last flops of these chains and stop')
    arguments = parser.parse_args()
    if arguments.ends is not None:
        show_ends(arguments)
        return
    if not (arguments.netlist and arguments.cells and arguments.out):
        parser.error('--netlist, --cells and --out are needed')
    prepare(arguments)


if __name__ == '__main__':
    main()
