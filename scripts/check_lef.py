#!/usr/bin/env python3
"""LEF abstract check"""

import argparse
import re
import sys

EDGE_TOLERANCE = 0.001


class Abstract:
    def __init__(self):
        self.size = None
        self.pins = {}
        self.uses = {}
        self.obstructions = {}


def read_lef(path):
    abstract = Abstract()
    pin = None
    shapes = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                abstract.size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                shapes = abstract.pins.setdefault(pin, [])
            elif words[0] == "USE" and pin is not None:
                abstract.uses[pin] = words[1]
            elif words[0] == "OBS":
                pin = None
                shapes = None
                layer = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                try:
                    box = tuple(float(word) for word in words[1:5])
                except ValueError:
                    raise SystemExit(f"lef: unread rectangle at line {number}: {line.strip()}")
                if shapes is not None:
                    shapes.append((layer, box))
                elif layer is not None:
                    abstract.obstructions.setdefault(layer, []).append(box)
                else:
                    raise SystemExit(f"lef: rectangle outside a pin or obstruction at line {number}")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                shapes = None
    if abstract.size is None:
        raise SystemExit(f"lef: {path} gives no SIZE")
    return abstract


def read_def(path):
    """Return the signal pins with their layers, the supply pins and the M7 band blockages."""
    pins = {}
    supplies = set()
    blockages = []
    section = None
    name = None
    units = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PINS", "BLOCKAGES"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "PINS":
                if words[0] == "-":
                    name = words[1]
                    if "SPECIAL" in words or "POWER" in words or "GROUND" in words:
                        supplies.add(name)
                        name = None
                    else:
                        pins[name] = set()
                elif name is not None and words[:2] == ["+", "LAYER"]:
                    pins[name].add(words[2])
            elif section == "BLOCKAGES":
                match = re.match(r"\s*- LAYER (\S+) .*RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
                if match:
                    blockages.append((match.group(1), *(int(value) for value in match.group(2, 3, 4, 5))))
                elif words[0] == "-":
                    raise SystemExit(f"def: unread blockage: {line.strip()}")
            elif words[0] == "UNITS":
                units = int(words[3])
    if units is None:
        raise SystemExit(f"def: {path} gives no UNITS")
    bands = sorted((x1 / units, x2 / units) for layer, x1, y1, x2, y2 in blockages if layer == "M7")
    return pins, supplies, bands


def on_edge(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    return (x1 < EDGE_TOLERANCE or y1 < EDGE_TOLERANCE or
            x2 > width - EDGE_TOLERANCE or y2 > height - EDGE_TOLERANCE)


def uncovered(stretch, boxes, height):
    """Return the parts of an x stretch that no full-height box covers."""
    gaps = []
    start, end = stretch
    for x1, y1, x2, y2 in sorted(boxes):
        if y1 > EDGE_TOLERANCE or y2 < height - EDGE_TOLERANCE:
            continue
        if x1 > start + EDGE_TOLERANCE:
            gaps.append((start, min(x1, end)))
        start = max(start, x2)
        if start >= end:
            break
    if start < end - EDGE_TOLERANCE:
        gaps.append((start, end))
    return [gap for gap in gaps if gap[1] - gap[0] > EDGE_TOLERANCE]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the final layout, for its ports and bands")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--band-layer", default="M7")
    parser.add_argument("--closed-layers", default="M1 M2 M3 M4 M5 M6 M8",
                        help="layers on which the block must show obstructions")
    args = parser.parse_args()

    errors = []
    abstract = read_lef(args.lef)
    pins, supplies, bands = read_def(args.def_path)
    width, height = abstract.size
    print(f"lef: {args.lef}, {width} x {height} um, {len(abstract.pins)} pins")

    # signal pins against the layout
    for name, layers in sorted(pins.items()):
        shapes = abstract.pins.get(name)
        if not shapes:
            errors.append(f"pin {name} is missing or has no shape")
            continue
        found = {layer for layer, box in shapes}
        if found != layers:
            errors.append(f"pin {name} is on {' '.join(sorted(found))}, the layout has {' '.join(sorted(layers))}")
        if not any(on_edge(box, abstract.size) for layer, box in shapes):
            errors.append(f"pin {name} does not reach the die edge")
    extra = set(abstract.pins) - set(pins) - supplies
    if extra:
        errors.append(f"{len(extra)} pins that the layout lacks, such as {sorted(extra)[0]}")
    print(f"lef: {len(pins)} signal pins checked against the layout")

    # supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        shapes = abstract.pins.get(name, [])
        layers = {layer for layer, box in shapes}
        if abstract.uses.get(name) != use:
            errors.append(f"{name} is not a {use} pin")
        if layers != {args.supply_layer}:
            errors.append(f"{name} is on {' '.join(sorted(layers)) or 'no layer'}, not on {args.supply_layer} alone")
        print(f"lef: {name} has {len(shapes)} shapes on {' '.join(sorted(layers)) or 'no layer'}")

    # the bands stay open and the rest of their layer is closed
    if not bands:
        errors.append(f"the layout has no {args.band_layer} band")
    boxes = abstract.obstructions.get(args.band_layer, [])
    for x1, x2 in bands:
        inside = [box for box in boxes if box[0] < x2 - EDGE_TOLERANCE and box[2] > x1 + EDGE_TOLERANCE]
        if inside:
            errors.append(f"{len(inside)} {args.band_layer} obstructions over the band {x1}-{x2} um, such as {inside[0]}")
        print(f"lef: {args.band_layer} band {x1} to {x2} um, {len(inside)} obstructions over it")
    edges = [0.0] + [x for band in bands for x in band] + [width]
    for start, end in zip(edges[0::2], edges[1::2]):
        for gap in uncovered((start, end), boxes, height):
            errors.append(f"{args.band_layer} between the bands is open from {gap[0]:.3f} to {gap[1]:.3f} um")

    # obstructions on the other layers that the block uses
    for layer in args.closed_layers.split():
        count = len(abstract.obstructions.get(layer, []))
        if count == 0:
            errors.append(f"no obstruction on {layer}")
    print("lef: obstructions on " + ", ".join(
        f"{layer} {len(boxes)}" for layer, boxes in sorted(abstract.obstructions.items())))

    for error in errors[:20]:
        print(f"lef: ERROR {error}")
    if errors:
        print(f"lef: FAILED, {len(errors)} errors")
        return 1
    print("lef: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
