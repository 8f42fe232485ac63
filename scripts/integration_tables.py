#!/usr/bin/env python3
"""Integration tables from the hand-off views"""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_lef import read_def, read_lef  # noqa: E402
from compare_models import GROUPS, group_of  # noqa: E402

SPAN_GAP_UM = 5.0


def table(header, rows):
    """Return an RST simple table."""
    cells = [header] + rows
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def edge_of(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    return min(distances, key=distances.get)


def spans(positions):
    positions = sorted(positions)
    groups = [[positions[0]]]
    for value in positions[1:]:
        if value - groups[-1][-1] > SPAN_GAP_UM:
            groups.append([])
        groups[-1].append(value)
    return ", ".join(f"{group[0]:.1f}" if len(group) == 1 else f"{group[0]:.1f} to {group[-1]:.1f}"
                     for group in groups)


def port_rows(abstract, directions):
    buses = {}
    for pin, shapes in abstract.pins.items():
        if abstract.uses.get(pin) in ("POWER", "GROUND"):
            continue
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        name, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        layer, box = shapes[0]
        edge = edge_of(box, abstract.size)
        along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        entry = buses.setdefault((name, edge), {"bits": [], "layers": set(), "along": []})
        entry["bits"].append(bit)
        entry["layers"].update(layer for layer, box in shapes)
        entry["along"].append(along)
    rows = []
    order = {"north": 0, "west": 1, "south": 2, "east": 3}
    for (name, edge), entry in sorted(buses.items(), key=lambda item: (order[item[0][1]], min(item[1]["along"]))):
        bits = [bit for bit in entry["bits"] if bit is not None]
        label = f"{name}[{max(bits)}:{min(bits)}]" if bits else name
        if bits and len(bits) != max(bits) - min(bits) + 1:
            label = f"{name}, {len(bits)} bits"
        axis = "x" if edge in ("north", "south") else "y"
        rows.append([f"``{label}``", directions.get(name, "-"), edge, " ".join(sorted(entry["layers"])),
                     f"{axis} {spans(entry['along'])}"])
    return rows


def read_directions(path):
    directions = {}
    with open(path) as lef:
        pin = None
        for line in lef:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[:1] == ["DIRECTION"] and pin:
                directions[pin] = words[1].lower()
    return directions


def band_rows(bands, width):
    rows = [[f"{x1:.3f}", f"{x2:.3f}", f"{x2 - x1:.3f}"] for x1, x2 in bands]
    total = sum(x2 - x1 for x1, x2 in bands)
    rows.append(["all", "", f"{total:.3f} ({100 * total / width:.1f}% of {width:.3f})"])
    return rows


def bump_rows(paths):
    rows = []
    for net, path in paths:
        with open(path) as stream:
            for line in stream:
                fields = [field.strip() for field in line.split(",")]
                if len(fields) < 3:
                    raise SystemExit(f"tables: unread bump line in {path}: {line.strip()}")
                rows.append([net, fields[0], fields[1], fields[2]])
    return sorted(rows, key=lambda row: (float(row[2]), float(row[1])))


def clock_rows(corners):
    rows = []
    for corner, path in corners:
        with open(path) as stream:
            ports = list(csv.DictReader(stream, delimiter="\t"))
        for name, _ in GROUPS:
            chosen = [row for row in ports if group_of(row["port"]) == name and row.get("registers", "-") not in ("-", "0")]
            if not chosen:
                raise SystemExit(f"tables: no port register of {name} in {path}")
            clocks = sorted({row["clock"] for row in chosen})
            early = min(float(row["earliest_ps"]) for row in chosen)
            late = max(float(row["latest_ps"]) for row in chosen)
            means = [float(row["mean_ps"]) for row in chosen]
            rows.append([corner, name, " ".join(f"``{clock}``" for clock in clocks), f"{early:.0f}", f"{late:.0f}",
                         f"{max(means) - min(means):.0f}"])
    return rows


def scan_enable_rows(corners, period_ps, budget_ps, setup_margin_ps, hold_margin_ps):
    """Setup and hold of scan_en at the block pin, to the test_clk edge at its pin."""
    rows = []
    for corner, path in corners:
        with open(path) as stream:
            found = [row for row in csv.DictReader(stream, delimiter="\t") if row["port"] == "scan_en"]
        if len(found) != 1 or found[0]["registers"] in ("-", "0"):
            raise SystemExit(f"tables: scan_en is not timed in {path}")
        row = found[0]
        setup, hold = float(row["setup_ps"]), float(row["hold_ps"])
        rows.append([corner, f"{period_ps - (budget_ps + setup - setup_margin_ps):.0f}",
                     f"{hold_margin_ps - hold:.0f}", f"{setup:.1f}", f"{hold:.1f}", f"{float(row['mean_ps']):.0f}"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--bumps", nargs=2, action="append", metavar=("NET", "VSRC"), default=[])
    parser.add_argument("--timing", nargs=2, action="append", metavar=("CORNER", "FLAT_TSV"), default=[])
    parser.add_argument("--scan-enable", nargs=2, action="append", metavar=("CORNER", "CAPTURE_TSV"), default=[])
    args = parser.parse_args()

    abstract = read_lef(args.lef)
    pins, supplies, bands = read_def(args.def_path)
    width = abstract.size[0]

    print(f".. Ports, from {os.path.basename(args.lef)}\n")
    print(table(["Port", "Direction", "Edge", "Layer", "Position (um)"],
                port_rows(abstract, read_directions(args.lef))))
    print(f"\n.. M7 bands, from the M7 blockages of {os.path.basename(args.def_path)}\n")
    print(table(["From x (um)", "To x (um)", "Width (um)"], band_rows(bands, width)))
    if args.bumps:
        print("\n.. Bumps, from the floorplan IR stage\n")
        print(table(["Net", "x (um)", "y (um)", "Pad (um)"], bump_rows(args.bumps)))
    if args.timing:
        print("\n.. Clock arrival at the port registers, from the flat port timing\n")
        print(table(["Corner", "Ports", "Clock", "Earliest (ps)", "Latest (ps)", "Spread of means (ps)"],
                    clock_rows(args.timing)))
    if args.scan_enable:
        # test_clk period, the 500 ps input budget and the block margins of the capture constraints
        print("\n.. scan_en at the block pin, from the flat port timing in capture\n")
        print(table(["Corner", "Setup (ps)", "Hold (ps)", "Setup slack (ps)", "Hold slack (ps)",
                     "Mean test_clk arrival (ps)"], scan_enable_rows(args.scan_enable, 2500, 500, 20, 6)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
