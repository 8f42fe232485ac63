#!/usr/bin/env python3
"""Spare cells that an ECO put to use, by island, with the cells they drive"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_netlist  # noqa: E402
import check_settings  # noqa: E402


def read_places(path):
    """instance -> (x, y) of its origin in um, from a DEF"""
    places = {}
    units = 1000.0
    inside = False
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        elif line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match:
                places[check_netlist.plain(match.group(1)).replace('\\', '')] = \
                    (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        check_netlist.fail(f"no placed components in {path}")
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--spares', required=True, help='spare cell list of the placement')
    arguments = parser.parse_args()

    netlist = check_netlist.Netlist(arguments.netlist)
    places = read_places(arguments.def_file)
    apart = check_settings.set_apart(netlist.instances)
    islands = {}
    for line in open(arguments.spares):
        words = line.split()
        if words[:1] == ['island']:
            island = int(words[1])
        elif words and not line.startswith('#'):
            islands[words[0]] = island
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin not in check_settings.OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))

    print('island  cell                 master               output net       drives (distance, um)')
    used = 0
    worst = 0.0
    for name in sorted(islands, key=lambda item: (islands[item], item)):
        if name in apart or name not in netlist.instances:
            continue
        used += 1
        cell, pins = netlist.instances[name]
        for pin, net in pins.items():
            if pin not in check_settings.OUTPUT_PINS:
                continue
            driven = []
            for load, load_pin in loads.get(net, []):
                x0, y0 = places[name]
                x1, y1 = places[load]
                distance = abs(x1 - x0) + abs(y1 - y0)
                worst = max(worst, distance)
                driven.append(f"{load}/{load_pin} ({distance:.1f})")
            print(f"{islands[name]:<7} {name:<20} {cell:<20} {net:<16} {', '.join(driven)}")
    print(f"{used} spare cells in use, the farthest cell that one drives {worst:.1f} um away (origins, Manhattan)")


if __name__ == '__main__':
    main()
