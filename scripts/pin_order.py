#!/usr/bin/env python3
"""Pin order of two outlines"""

import argparse
import sys


def read_list(path):
    """Signal pins of a pin list by edge: (position along the edge, name)"""
    edges = {}
    size = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "size" and len(words) == 3:
            size = (float(words[1]), float(words[2]))
        elif words[0] == "pin" and len(words) == 10:
            name, use, side = words[1], words[3], words[4]
            x1, y1, x2, y2 = [float(word) for word in words[6:10]]
            if use != "signal":
                continue
            along = (x1 + x2) / 2 if side in ("north", "south") else (y1 + y2) / 2
            edges.setdefault(side, []).append((along, name))
        else:
            raise ValueError(f"{path}:{number}: unread line: {line.strip()}")
    if size is None or not edges:
        raise ValueError(f"{path}: no size line or no signal pins")
    return {side: [name for _, name in sorted(pins)] for side, pins in edges.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="pin list of the outline whose order is kept")
    parser.add_argument("--list", required=True, help="pin list of the other outline")
    args = parser.parse_args()

    try:
        reference = read_list(args.reference)
        other = read_list(args.list)
    except (OSError, ValueError) as error:
        print(f"pin order: FAILED, {error}")
        return 1

    # compare each edge's sequence of names
    failures = 0
    for side in sorted(set(reference) | set(other)):
        first = reference.get(side, [])
        second = other.get(side, [])
        if first == second:
            print(f"pin order: {side} edge, {len(first)} pins in the same order")
            continue
        failures += 1
        if sorted(first) != sorted(second):
            print(f"pin order: FAILED, {side} edge holds other pins "
                  f"({len(set(first) - set(second))} only in {args.reference}, "
                  f"{len(set(second) - set(first))} only in {args.list})")
            continue
        index = next(i for i, (a, b) in enumerate(zip(first, second)) if a != b)
        print(f"pin order: FAILED, {side} edge differs from place {index}: {first[index]} against {second[index]}")
    print(f"pin order: {len(set(reference) | set(other)) - failures} edges in order, {failures} out of order")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
