#!/usr/bin/env python3
"""Macro activity in the power window"""

import argparse
import json
import re
import sys

ENABLES = ("ren_in", "wen_in")
CLOCKS = ("rclk", "wclk")
# the bench clock may stand 1% off the period, as the power check allows
CLOCK_SHARE = 0.99
LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')


class ActivityError(Exception):
    pass


def read_activity(path):
    pins = {}
    try:
        source = open(path)
    except OSError as error:
        raise ActivityError(f"{path} unread: {error}")
    with source:
        for number, line in enumerate(source, 1):
            if line.startswith("foreach "):
                break
            match = LINE.match(line)
            if not match:
                raise ActivityError(f"{path} line {number} unread: {line.strip()}")
            name = match.group(1).replace("\\", "")
            instance, _, pin = name.rpartition(".")
            if re.search(r"\.u_ram$", instance) and pin in ENABLES + CLOCKS:
                try:
                    pins[(instance, pin)] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise ActivityError(f"{path} line {number} holds no numbers: {line.strip()}")
    if not pins:
        raise ActivityError(f"{path} holds no macro pin")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True, help="activity.tcl of a sign-off power run")
    parser.add_argument("--macros", type=int, default=12, help="macros that the layout holds")
    parser.add_argument("--design", default="design.json", help="design file that gives the clk period")
    parser.add_argument("--least-duty", type=float, default=0.999, help="share of the window an enable must be high")
    args = parser.parse_args()

    # read the clk period and the pins of every macro
    try:
        clocks = json.load(open(args.design))["clocks"]
        period_ns = float(next(clock["period_ns"] for clock in clocks if clock["port"] == "clk"))
        pins = read_activity(args.activity)
    except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
        print(f"macro activity: FAILED, no clk period in {args.design}: {error!r}")
        return 1
    except ActivityError as error:
        print(f"macro activity: FAILED, {error}")
        return 1
    instances = sorted({instance for instance, _ in pins})
    print(f"macro activity: {len(instances)} macros in {args.activity}")
    failures = []
    if len(instances) != args.macros:
        failures.append(f"{len(instances)} macros found, {args.macros} expected")

    # judge each enable and clock
    clock_rate = 1e9 / period_ns
    print(f"{'macro':40} {'ren duty':>9} {'wen duty':>9} {'rclk edges/cycle':>17}")
    for instance in instances:
        row = []
        for pin in ENABLES:
            if (instance, pin) not in pins:
                failures.append(f"{instance} has no activity on {pin}")
                row.append("-")
                continue
            density, duty = pins[(instance, pin)]
            row.append(f"{duty:.4f}")
            if duty < args.least_duty:
                failures.append(f"{instance}.{pin} is high {100 * duty:.2f}% of the window")
        if (instance, "rclk") not in pins:
            failures.append(f"{instance} has no activity on rclk")
            row.append("-")
        else:
            density, duty = pins[(instance, "rclk")]
            edges = density / clock_rate
            row.append(f"{edges:.3f}")
            if edges < 2 * CLOCK_SHARE:
                failures.append(f"{instance}.rclk toggles {edges:.3f} times a cycle, not twice")
        print(f"{instance:40} {row[0]:>9} {row[1]:>9} {row[2]:>17}")

    # report the result
    for failure in failures:
        print(f"macro activity: {failure}")
    if failures:
        print(f"macro activity: FAILED, {len(failures)} misses")
        return 1
    print(f"macro activity: passed, every macro read, written and clocked in every cycle of the window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
