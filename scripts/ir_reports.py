#!/usr/bin/env python3
"""IR reports of the functional, shift and capture cases for the hand-off views.

The functional report is taken from a whole sign-off run: the worst drop of
each net and where it lies from its IR check, the workload power from its
power check, and a drop map of each net drawn from the check's voltage
files. The shift and capture reports are taken from the project's own IR
checks: the worst drop of each net, the pattern, and the share of scan
flops that switch on the test-clock edges or change at the capture edge.
Any missing file or line stops the script.
"""

import argparse
import csv
import json
import os
import re
import subprocess
import sys

NETS = ("VDD", "VSS")


def fail(message):
    print(f"ir reports: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def search(pattern, text, path):
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f"no line matching '{pattern}' in {path}")
    return match


def read_drops(path, volts, net):
    """Terminal drops of one net from a voltage file, as x, y, drop in mV."""
    points = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"unexpected header in {path}: {header}")
        for row in reader:
            if len(row) != 6:
                fail(f"unparsed line in {path}: {row}")
            try:
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"unparsed line in {path}: {row}")
            drop = volts - voltage if net == "VDD" else voltage
            points.append((row[0], x, y, 1e3 * drop))
    if not points:
        fail(f"no terminals in {path}")
    return points


def draw_map(points, net, title, path):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt

    figure, axes = plt.subplots(figsize=(7.0, 4.6), dpi=100)
    xs = [p[1] for p in points]
    ys = [p[2] for p in points]
    drops = [p[3] for p in points]
    low, high = min(drops), max(drops)
    shown = axes.scatter(xs, ys, c=drops, s=0.3, cmap="inferno_r", linewidths=0, vmin=low, vmax=high)
    # a macro has one terminal a net, at its centre: draw it large
    macros = [p for p in points if p[0].endswith(".u_ram")]
    axes.scatter([p[1] for p in macros], [p[2] for p in macros], c=[p[3] for p in macros], s=60, marker="s",
                 cmap="inferno_r", vmin=low, vmax=high, edgecolors="black", linewidths=0.5)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(title)
    figure.colorbar(shown, ax=axes, label=f"{net} drop (mV)", shrink=0.8)
    figure.tight_layout()
    figure.savefig(path)
    plt.close(figure)


def git_commit():
    try:
        result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot read the commit: {error}")
    return result.stdout.strip() + (" with uncommitted changes" if dirty else "")


def functional(args, commit, lines):
    report_path = os.path.join(args.signoff, "report.json")
    report = json.loads(read_text(report_path))
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if name not in checks:
            fail(f"no {name} check in {report_path}")
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"no figure {key} in {report_path}")
    items = {item["name"]: item for item in checks["ir"].get("items", [])}
    lines.append("Functional static IR drop")
    lines.append(f"  source: the sign-off run in {args.signoff}, verdict: {report.get('verdict', 'none')}")
    lines.append(f"  checkout: commit {commit} (make signoff builds, judges and writes this in one checkout)")
    lines.append(f"  workload power: {figures['power_mw']:.3f} mW, of it in the macros {figures['macro_power_mw']:.3f} mW")
    lines.append(f"  IR check: {checks['ir'].get('status', 'none')}")
    for net in NETS:
        item = items.get(f"drop/{net}")
        if item is None:
            fail(f"no item drop/{net} in the IR check of {report_path}")
        lines.append(f"  {net}: {item['status']}, {item['text']}")
        voltage_path = os.path.join(args.signoff, "ir", f"{net}.voltage.csv")
        if not os.path.isfile(voltage_path):
            fail(f"missing {voltage_path}")
        points = read_drops(voltage_path, args.volts, net)
        worst = max(points, key=lambda p: p[3])
        mean = sum(p[3] for p in points) / len(points)
        lines.append(f"  {net}: {len(points)} terminals, worst {worst[3]:.2f} mV at {worst[0]} "
                     f"({worst[1]:.3f}, {worst[2]:.3f}) um, mean {mean:.2f} mV")
        picture = os.path.join(args.out, f"ir_func_{net}.png")
        draw_map(points, net, f"{net} static drop at {figures['power_mw']:.1f} mW, worst {worst[3]:.1f} mV", picture)
        lines.append(f"  {net}: drop map {os.path.basename(picture)}")
    for note in checks["ir"].get("notes", []):
        lines.append(f"  note: {note}")
    for note in checks["power"].get("notes", []):
        lines.append(f"  note: {note}")


def rails(args, folder, case, power_mw, log, log_path, lines):
    """Worst drop, worst terminal and drop map of each net from a test-mode IR check."""
    for net in NETS:
        drop = search(rf"^{case} IR: {net} worst drop ([0-9.]+) mV, ([0-9.]+)% of ([0-9.]+) V", log, log_path)
        lines.append(f"  {net}: worst drop {drop.group(1)} mV, {drop.group(2)}% of {drop.group(3)} V")
        points = read_drops(os.path.join(folder, f"{net}.voltage.csv"), args.volts, net)
        worst = max(points, key=lambda p: p[3])
        lines.append(f"  {net}: worst terminal {worst[0]} at ({worst[1]:.3f}, {worst[2]:.3f}) um")
        picture = os.path.join(args.out, f"ir_{case}_{net}.png")
        draw_map(points, net, f"{net} {case} drop at {power_mw} mW, worst {worst[3]:.2f} mV", picture)
        lines.append(f"  {net}: drop map {os.path.basename(picture)}")
    verdict = search(rf"^{case} IR: (passed|FAILED.*)$", log, log_path)
    lines.append(f"  check: {verdict.group(1)}")


def shift(args, commit, lines):
    log_path = os.path.join(args.shift, "ir.log")
    log = read_text(log_path)
    scan_log = read_text(args.scan_log)
    header = search(r"^scan bench: (\d+) chains, (\d+) scan flops, longest chain (\d+), (\d+) shift edges, seed (\d+)$",
                    scan_log, args.scan_log)
    switching = search(r"^FIGURE shift_switching_max_pct ([0-9.]+) at edge (\d+) \((\d+) of (\d+) scan flops\)$",
                       scan_log, args.scan_log)
    mean = search(r"^FIGURE shift_switching_mean_pct ([0-9.]+) over (\d+) edges$", scan_log, args.scan_log)
    groups = re.findall(r"^group (\d): (\d+) scan flops, ([0-9.]+)% of all$", scan_log, re.M)
    if len(groups) != 4:
        fail(f"expected 4 group lines in {args.scan_log}, read {len(groups)}")
    power = search(r"^shift IR: shift power ([0-9.]+) mW", log, log_path)
    lines.append("Shift static IR drop")
    lines.append(f"  source: the project's shift IR check in {args.shift}, on the activity of {args.scan_log}")
    lines.append(f"  checkout: commit {commit} (make signoff builds, judges and writes this in one checkout)")
    lines.append(f"  pattern: pseudo-random bits from seed {header.group(5)} shifted through all {header.group(1)} chains "
                 f"({header.group(2)} scan flops, longest chain {header.group(3)}) over {header.group(4)} test-clock edges, "
                 "each group on its own edge of four")
    lines.append(f"  switching: at most {switching.group(1)}% of scan flops on one edge (edge {switching.group(2)}, "
                 f"{switching.group(3)} of {switching.group(4)}), mean {mean.group(1)}% over {mean.group(2)} edges")
    for group, count, share in groups:
        lines.append(f"  group {group}: {count} scan flops ({share}% of all) shift on edges 4k+{group}")
    lines.append(f"  shift power: {power.group(1)} mW")
    rails(args, args.shift, "shift", power.group(1), log, log_path, lines)


def capture(args, commit, lines):
    log_path = os.path.join(args.capture, "ir.log")
    log = read_text(log_path)
    sim_log = read_text(args.capture_log)
    header = search(r"^capture bench: (\d+) chains, (\d+) scan flops, longest chain (\d+), (\d+) shift edges, "
                    r"seeds (\d+) to (\d+)$", sim_log, args.capture_log)
    seed = search(r"^FIGURE capture_seed (\d+)$", sim_log, args.capture_log)
    surveyed = re.findall(r"^capture bench: seed (\d+): (\d+) scan flops clocked, (\d+) changed, (\d+) macros clocked$",
                          sim_log, re.M)
    if len(surveyed) != int(header.group(6)) - int(header.group(5)) + 1:
        fail(f"expected a line for each seed from {header.group(5)} to {header.group(6)} in {args.capture_log}")
    window = search(r"^FIGURE capture_window_ns ([0-9.]+) to ([0-9.]+)$", sim_log, args.capture_log)
    clocked = search(r"^FIGURE capture_clocked_pct ([0-9.]+) \((\d+) of (\d+) scan flops\)$", sim_log, args.capture_log)
    changed = search(r"^FIGURE capture_switching_pct ([0-9.]+) \((\d+) of (\d+) scan flops\)$", sim_log, args.capture_log)
    search(r"^BENCH PASS$", sim_log, args.capture_log)
    cells = search(r"^capture IR: capture power ([0-9.]+) mW \(internal", log, log_path)
    macros = search(r"^capture IR: (\d+) of (\d+) macros clocked at the capture edge, ([0-9.]+) mW added$", log, log_path)
    power = search(r"^capture IR: capture power ([0-9.]+) mW$", log, log_path)
    lines.append("Capture static IR drop")
    lines.append(f"  source: the project's capture IR check in {args.capture}, on the activity of {args.capture_log}")
    lines.append(f"  checkout: commit {commit} (make signoff builds, judges and writes this in one checkout)")
    lines.append(f"  patterns: pseudo-random bits from seeds {header.group(5)} to {header.group(6)}, each shifted into all "
                 f"{header.group(1)} chains ({header.group(2)} scan flops, longest chain {header.group(3)}) over "
                 f"{header.group(4)} test-clock edges and captured once in capture mode, macros from random words")
    for number, flops, changes, clocks in surveyed:
        lines.append(f"  seed {number}: {flops} scan flops clocked, {changes} changed, {clocks} macros clocked")
    lines.append(f"  kept: seed {seed.group(1)}, the most macros clocked and then the most flops changed, "
                 "shifted in again and its capture cycle measured")
    lines.append(f"  window: one test-clock period, {window.group(1)} to {window.group(2)} ns, the capture edge "
                 "0.5 ns after its start")
    lines.append(f"  clocked: {clocked.group(2)} of {clocked.group(3)} scan flops ({clocked.group(1)}%) at the capture edge, "
                 f"{macros.group(1)} of {macros.group(2)} macros")
    lines.append(f"  changed: {changed.group(2)} of {changed.group(3)} scan flops ({changed.group(1)}%) at the capture edge")
    lines.append(f"  capture power: {power.group(1)} mW, of it {cells.group(1)} mW from Liberty and "
                 f"{macros.group(3)} mW added at 2.0 mW for each clocked macro")
    rails(args, args.capture, "capture", power.group(1), log, log_path, lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="folder of a whole sign-off run")
    parser.add_argument("--shift", required=True, help="folder of the shift IR check")
    parser.add_argument("--scan-log", required=True, help="log of the shift simulation")
    parser.add_argument("--capture", required=True, help="folder of the capture IR check")
    parser.add_argument("--capture-log", required=True, help="log of the capture simulation")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    commit = git_commit()
    for name, writer in (("ir_func.rpt", functional), ("ir_shift.rpt", shift), ("ir_capture.rpt", capture)):
        lines = [f"Written by scripts/ir_reports.py"]
        writer(args, commit, lines)
        path = os.path.join(args.out, name)
        with open(path + ".new", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        os.replace(path + ".new", path)
        print("\n".join(lines[1:]))
        print(f"ir reports: {path} written")


if __name__ == "__main__":
    main()
