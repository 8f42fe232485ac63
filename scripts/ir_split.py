#!/usr/bin/env python3
"""Static IR drop split by layer and drop maps"""

import argparse
import csv
import re
import sys
from collections import defaultdict

import numpy as np
from scipy.sparse import coo_matrix
from scipy.sparse.linalg import spsolve

LEVELS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ORDER = ["macro pin", "M4", "M4-M5", "M5", "M5-M6", "M6", "M6-M7", "M7", "M7-M8", "M8", "M8-M9", "M9"]
NODE = re.compile(r"(ITerm|BPin)?Node_(M\d)_(-?\d+)_(-?\d+)$")


def fail(message):
    print(f"ir_split: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_network(path):
    """Resistors of the grid as the solver wrote them."""
    index, names, rows, cols, ohms = {}, [], [], [], []

    def node(text):
        number = index.get(text)
        if number is None:
            match = NODE.match(text)
            if not match:
                fail(f"unparsed node {text} in {path}")
            number = len(names)
            index[text] = number
            names.append((match.group(2), int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0,
                          match.group(1) or ""))
        return number

    with open(path) as handle:
        for line in handle:
            if not line.startswith("R"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[3].startswith("R="):
                fail(f"unparsed line in {path}: {line.strip()}")
            rows.append(node(fields[1]))
            cols.append(node(fields[2]))
            ohms.append(float(fields[3][2:]))
    if not rows:
        fail(f"no resistors in {path}")
    return index, names, np.array(rows), np.array(cols), np.array(ohms)


def read_powers(power_path, macro_added_w):
    powers = {}
    with open(power_path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader)
        if header[:2] != ["instance", "cell"] or header[5] != "total_w":
            fail(f"unexpected header in {power_path}")
        for fields in reader:
            watts = float(fields[5])
            if fields[1] == "fakeregfile_64x64":
                watts += macro_added_w
            powers[fields[0]] = (watts, fields[1])
    return powers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spice", required=True, help="grid network written by the IR stage")
    parser.add_argument("--voltage", required=True, help="the IR check's NET.voltage.csv")
    parser.add_argument("--current", help="the IR check's NET.current.csv, to compare currents")
    parser.add_argument("--power", required=True, help="the power check's instances.tsv")
    parser.add_argument("--macro-added-mw", type=float, required=True)
    parser.add_argument("--sources", required=True, help="bump_sources.toml")
    parser.add_argument("--net", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--report", required=True)
    parser.add_argument("--map", help="PNG of the drop over the floorplan")
    args = parser.parse_args()
    ground = args.net.startswith("VSS")

    index, names, rows, cols, ohms = read_network(args.spice)
    count = len(names)
    conductance = 1.0 / np.maximum(ohms, 1e-6)
    print(f"ir_split: {args.net}: {count} nodes, {len(rows)} resistors")

    # loads at the instance terminals
    powers = read_powers(args.power, args.macro_added_mw / 1000.0)
    injection = np.zeros(count)
    terminals = {}
    with open(args.voltage) as handle:
        reader = csv.reader(handle)
        next(reader)
        for fields in reader:
            if len(fields) != 6:
                fail(f"unparsed line in {args.voltage}: {fields}")
            name = fields[0].replace("\\", "")
            x, y = round(float(fields[3]) * 1000), round(float(fields[4]) * 1000)
            key = f"ITermNode_{fields[2]}_{x}_{y}"
            if name not in powers:
                fail(f"no power for {name}")
            watts, cell = powers[name]
            if watts <= 0:
                continue
            if key not in index:
                fail(f"no grid node {key} for {name}")
            injection[index[key]] += watts / args.volts
            terminals[name] = (index[key], cell, float(fields[5]))
    total_w = injection.sum() * args.volts

    # feed points
    fixed = np.zeros(count, dtype=bool)
    with open(args.sources) as handle:
        text = handle.read()
    match = re.search(rf"sources\.{args.net} = \[(.*)\]", text)
    if not match:
        fail(f"no sources for {args.net} in {args.sources}")
    points = [(layer, float(x), float(y)) for layer, x, y in
              re.findall(r'\["(\w+)", ([0-9.]+), ([0-9.]+)\]', match.group(1))]
    positions = defaultdict(list)
    for number, (layer, x, y, _) in enumerate(names):
        positions[layer].append((x, y, number))
    for number, name in enumerate(names):
        if name[3] == "BPin":
            fixed[number] = True
    if fixed.sum() != len(points):
        fail(f"{fixed.sum()} pin nodes in the network against {len(points)} feed points")
    if not fixed.any():
        fail("no grid node lies on a feed point")

    # solve for the drop at every node
    size = count
    diagonal = np.bincount(rows, weights=conductance, minlength=size) + np.bincount(cols, weights=conductance, minlength=size)
    matrix = coo_matrix((np.concatenate([-conductance, -conductance, diagonal]),
                         (np.concatenate([rows, cols, np.arange(size)]),
                          np.concatenate([cols, rows, np.arange(size)]))), shape=(size, size)).tocsr()
    free = np.flatnonzero(~fixed)
    drop = np.zeros(size)
    drop[free] = spsolve(matrix[free][:, free].tocsc(), injection[free])

    # compare with the check's terminal voltages
    errors = []
    for name, (number, cell, volts) in terminals.items():
        check_drop = volts if ground else args.volts - volts
        errors.append(abs(drop[number] - check_drop))
    errors = np.array(errors)
    check_worst_name, check_worst = max(((n, v[2] if ground else args.volts - v[2]) for n, v in terminals.items()),
                                         key=lambda item: item[1])

    # Walk from the worst terminal towards the feed points, each step along
    # the resistor that carries the most current out of the node.
    worst_name = max(terminals, key=lambda n: drop[terminals[n][0]])
    neighbours = defaultdict(list)
    for i, (a, b) in enumerate(zip(rows, cols)):
        neighbours[a].append((b, i))
        neighbours[b].append((a, i))
    steps = defaultdict(float)
    here = terminals[worst_name][0]
    path = [here]
    while not fixed[here]:
        best = None
        for other, i in neighbours[here]:
            flow = (drop[here] - drop[other]) * conductance[i]
            if flow > 0 and (best is None or flow > best[0]):
                best = (flow, other)
        if best is None:
            fail("the walk to the feed points stopped")
        other = best[1]
        layer0, layer1 = names[here][0], names[other][0]
        if names[here][3] == "ITerm":
            kind = "macro pin"
        elif layer0 == layer1:
            kind = layer0
        else:
            low, high = sorted([layer0, layer1], key=LEVELS.index)
            kind = f"{low}-{high}"
        steps[kind] += drop[here] - drop[other]
        here = other
        path.append(here)

    # group the walk into legs: local to the macro, M6 out of the band, top layers
    local = sum(steps[k] for k in ["macro pin", "M4", "M4-M5", "M5", "M5-M6"])
    band = sum(steps[k] for k in ["M6", "M6-M7", "M7"])
    top = sum(steps[k] for k in ["M7-M8", "M8", "M8-M9", "M9"])

    with open(args.report, "w") as out:
        out.write(f"net {args.net}, {args.volts} V, {total_w * 1000:.1f} mW\n")
        out.write(f"check's worst terminal: {check_worst_name} {check_worst * 1000:.2f} mV "
                  f"({100 * check_worst / args.volts:.2f}%)\n")
        out.write(f"solved worst terminal: {worst_name} {drop[terminals[worst_name][0]] * 1000:.2f} mV\n")
        out.write(f"solved against the check's terminal drops: largest difference {errors.max() * 1000:.3f} mV\n")
        out.write(f"average drop at the loads: {drop[injection > 0].mean() * 1000:.2f} mV\n")
        out.write("drop along the walk from the worst terminal to its feed point:\n")
        for kind in ORDER + sorted(set(steps) - set(ORDER)):
            if kind in steps:
                out.write(f"  {kind:10s} {steps[kind] * 1000:7.2f} mV\n")
        out.write(f"  {'total':10s} {sum(steps.values()) * 1000:7.2f} mV\n")
        out.write(f"legs: local to the macro (M4 to V5) {local * 1000:.2f} mV, M6 and M7 to the top grid "
                  f"{band * 1000:.2f} mV, M8 and M9 to the bump {top * 1000:.2f} mV\n")
        corners = [path[0]] + [path[i] for i in range(1, len(path)) if names[path[i]][0] != names[path[i - 1]][0]] + [path[-1]]
        out.write("walk: " + " ".join(f"{names[n][0]}({names[n][1]:.1f},{names[n][2]:.1f})" for n in corners) + "\n")
        out.write("macros (mV):\n")
        for name, (number, cell, _) in sorted(terminals.items()):
            if cell == "fakeregfile_64x64":
                out.write(f"  {name:40s} {drop[number] * 1000:6.2f}\n")
        layer_worst = {}
        for number, (layer, x, y, _) in enumerate(names):
            if drop[number] > layer_worst.get(layer, (0, 0, 0))[0]:
                layer_worst[layer] = (drop[number], x, y)
        out.write("worst node by layer (mV):\n")
        for layer in LEVELS:
            if layer in layer_worst:
                value, x, y = layer_worst[layer]
                out.write(f"  {layer} {value * 1000:6.2f} at ({x:.1f}, {y:.1f})\n")

    if args.current:
        reference = {}
        with open(args.current) as handle:
            reader = csv.reader(handle)
            next(reader)
            for fields in reader:
                a = f"Node_{fields[0]}_{round(float(fields[1]) * 1000)}_{round(float(fields[2]) * 1000)}"
                b = f"Node_{fields[3]}_{round(float(fields[4]) * 1000)}_{round(float(fields[5]) * 1000)}"
                reference[(a, b)] = float(fields[6])
        ratios = []
        for i, (a, b) in enumerate(zip(rows, cols)):
            key = (f"Node_{names[a][0]}_{round(names[a][1] * 1000)}_{round(names[a][2] * 1000)}",
                   f"Node_{names[b][0]}_{round(names[b][1] * 1000)}_{round(names[b][2] * 1000)}")
            value = reference.get(key)
            if value and value > 1e-4:
                ratios.append(abs(drop[a] - drop[b]) * conductance[i] / value)
        with open(args.report, "a") as out:
            if ratios:
                out.write(f"currents over 0.1 mA against the check's: {len(ratios)} resistors, "
                          f"ratio {np.min(ratios):.3f} to {np.max(ratios):.3f}\n")
            else:
                out.write("currents: no resistor matched the check's current file\n")

    if args.map:
        draw_map(args, names, drop, positions)
    print(open(args.report).read())


def draw_map(args, names, drop, positions):
    """Drop over the floorplan on M4 to M9, one panel a layer."""
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    layers = ["M4", "M5", "M6", "M7", "M8", "M9"]
    figure, axes = plt.subplots(2, 3, figsize=(12, 5.4), constrained_layout=True)
    top = max(drop.max() * 1000, 1e-3)
    for axis, layer in zip(axes.flat, layers):
        xs = np.array([p[0] for p in positions[layer]])
        ys = np.array([p[1] for p in positions[layer]])
        values = np.array([drop[p[2]] * 1000 for p in positions[layer]])
        scatter = axis.scatter(xs, ys, c=values, s=1.5, cmap="inferno_r", vmin=0, vmax=top)
        axis.set_title(f"{args.net} {layer}, worst {values.max() if len(values) else 0:.1f} mV", fontsize=9)
        axis.set_xlim(0, 176.3)
        axis.set_ylim(0, 111.3)
        axis.set_aspect("equal")
        axis.tick_params(labelsize=7)
    figure.colorbar(scatter, ax=axes, shrink=0.8, label="drop (mV)")
    figure.savefig(args.map, dpi=60)


if __name__ == "__main__":
    main()
