#!/usr/bin/env python3
"""SLVT share of a netlist"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_netlist  # noqa: E402
import check_settings  # noqa: E402

THRESHOLD = re.compile(r'_ASAP7_75t_(R|L|SL)$')


def share(path):
    print(f"slvt: reading {path}")
    try:
        netlist = check_netlist.Netlist(path)
    except check_netlist.NetlistError as error:
        check_netlist.fail(str(error))
    apart = check_settings.set_apart(netlist.instances)
    counts = {'R': 0, 'L': 0, 'SL': 0}
    apart_counts = {'R': 0, 'L': 0, 'SL': 0}
    physical = 0
    others = {}
    for name, (cell, _) in netlist.instances.items():
        found = THRESHOLD.search(cell)
        if not found:
            others[cell] = others.get(cell, 0) + 1
        elif check_netlist.PHYSICAL.match(cell):
            physical += 1
        elif name in apart:
            apart_counts[found.group(1)] += 1
        else:
            counts[found.group(1)] += 1
    cells = sum(counts.values())
    if cells == 0:
        check_netlist.fail(f"{path} holds no standard cell")
    for cell, number in sorted(others.items()):
        print(f"slvt: {number} instances of {cell} are not standard cells and are not counted")
    for line in check_settings.summary(apart):
        print(f"slvt: {line}, not counted")
    if apart:
        print(f"slvt: cells set apart: RVT {apart_counts['R']}, LVT {apart_counts['L']}, SLVT {apart_counts['SL']}")
    print(f"slvt: {cells} standard cells ({physical} tap, fill and decap cells not counted): "
          f"RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}")
    return 100.0 * counts['SL'] / cells, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlists', nargs='+')
    parser.add_argument('--limit', type=float, default=28.0, help='largest SLVT share in percent')
    arguments = parser.parse_args()

    failed = False
    for path in arguments.netlists:
        percent, cells = share(path)
        print(f"FIGURE slvt_pct {percent:.2f} of {cells} cells in {path}, limit {arguments.limit:.1f}")
        if percent > arguments.limit:
            print(f"slvt: FAILED, {path} is {percent:.2f}% SLVT, over the limit of {arguments.limit:.1f}%")
            failed = True
    if failed:
        sys.exit(1)
    print("slvt: passed")


if __name__ == '__main__':
    main()
