#!/usr/bin/env python3
"""Spare cell list of a patched layout, with only the spares still unused"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_netlist  # noqa: E402
import check_settings  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True, help='netlist of the patched layout')
    parser.add_argument('--spares', required=True, help='spare cell list of the placement')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    try:
        netlist = check_netlist.Netlist(arguments.netlist)
    except check_netlist.NetlistError as error:
        check_netlist.fail(str(error))
    apart = check_settings.set_apart(netlist.instances)

    # keep each listed cell that is still set apart
    lines = [f"# Spare cells still unused in {arguments.netlist}, written by scripts/eco_spare_list.py",
             f"# from {arguments.spares}"]
    listed = used = 0
    for line in open(arguments.spares):
        words = line.split()
        if line.startswith('#') or not words:
            continue
        if words[0] == 'island':
            lines.append(line.rstrip())
            continue
        listed += 1
        name = words[0]
        if name not in netlist.instances:
            check_netlist.fail(f"listed spare {name} is not in {arguments.netlist}")
        if name in apart:
            lines.append(line.rstrip())
        else:
            used += 1
            print(f"spares: {name} ({words[1]}) is in use")
    if listed == 0:
        check_netlist.fail(f"{arguments.spares} lists no spare cell")
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f"spares: {used} of {listed} spare cells in use, {listed - used} left in {arguments.out}")


if __name__ == '__main__':
    main()
