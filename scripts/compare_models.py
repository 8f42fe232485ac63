#!/usr/bin/env python3
"""Timing model check against the flat timing of the routed layout"""

import argparse
import csv
import math
import re
import sys

GROUPS = [
    ("dispatch", r"disp_(valid|uop|credit)\["),
    ("load return", r"ld_(valid|tag|data)\["),
    ("results and completion", r"(res|cmp)_\w+\["),
    ("register port", r"reg_(req|write|addr|wdata|ack|rdata)(\[|$)"),
]
CHECKS = [("setup_ps", "setup"), ("hold_ps", "hold")]


def read_table(path):
    ports = {}
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames is None or not {"port", "direction", "setup_ps", "hold_ps", "macro"} <= set(reader.fieldnames):
            raise SystemExit(f"models: {path} has no port table")
        for row in reader:
            for column, _ in CHECKS:
                text = row[column]
                try:
                    row[column] = math.inf if text in ("INF", "inf") else float(text)
                except ValueError:
                    raise SystemExit(f"models: unread slack '{text}' for {row['port']} in {path}")
            ports[row["port"]] = row
    if not ports:
        raise SystemExit(f"models: {path} lists no port")
    return ports


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return None


def compare(corner, flat, model, tolerance):
    """Return the rows of the corner's table and its errors."""
    errors = []
    rows = []
    for name, _ in GROUPS:
        ports = sorted(port for port in flat if group_of(port) == name)
        if not ports:
            errors.append(f"{corner}: no {name} port in the flat timing")
            continue
        worst = {}
        largest = (0.0, None, None)
        estimate = any(flat[port]["macro"] == "1" for port in ports)
        for port in ports:
            if port not in model:
                errors.append(f"{corner}: {port} is missing from the model")
                continue
            for column, check in CHECKS:
                a, b = flat[port][column], model[port][column]
                if math.isinf(a) != math.isinf(b):
                    errors.append(f"{corner}: {check} at {port} is {a} flat and {b} in the model")
                    continue
                if math.isinf(a):
                    continue
                worst[check] = (min(worst.get(check, (a, b))[0], a), min(worst.get(check, (a, b))[1], b))
                if abs(a - b) > largest[0]:
                    largest = (abs(a - b), port, check)
        if largest[0] > tolerance:
            errors.append(f"{corner}: {name} differs by {largest[0]:.1f} ps at {largest[2]} of {largest[1]}, "
                          f"over the {tolerance} ps tolerance")
        for check in ("setup", "hold"):
            if check not in worst:
                errors.append(f"{corner}: no {check} figure for the {name} ports")
                continue
            a, b = worst[check]
            rows.append((corner, name, check, a, b, estimate))
        rows.append((corner, name, "largest difference", largest[0], largest[1] or "-", estimate))
    return rows, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "FLAT", "MODEL"),
                        help="a corner with its flat and model port tables")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference of any port slack, ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rows = []
    errors = []
    for corner, flat_path, model_path in args.corner:
        print(f"models: {corner}, flat {flat_path} against model {model_path}")
        flat, model = read_table(flat_path), read_table(model_path)
        corner_rows, corner_errors = compare(corner, flat, model, args.tolerance)
        rows += corner_rows
        errors += corner_errors

    with open(args.report, "w") as report:
        report.write(f"# worst port slack in ps, flat and as the model, tolerance {args.tolerance} ps on every port\n")
        report.write("corner\tgroup\tcheck\tflat\tmodel\testimate\n")
        for corner, name, check, a, b, estimate in rows:
            if check == "largest difference":
                line = f"{corner}\t{name}\t{check}\t{a:.2f}\t{b}\t{'yes' if estimate else 'no'}"
            else:
                line = f"{corner}\t{name}\t{check}\t{a:.2f}\t{b:.2f}\t{'yes' if estimate else 'no'}"
            report.write(line + "\n")
            print("models: " + line.replace("\t", "  "))
    for error in errors[:20]:
        print(f"models: ERROR {error}")
    if errors:
        print(f"models: FAILED, {len(errors)} errors, report in {args.report}")
        return 1
    print(f"models: passed, every port within {args.tolerance} ps, report in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
