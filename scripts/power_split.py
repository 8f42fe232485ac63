#!/usr/bin/env python3
"""Workload power split"""

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_settings  # noqa: E402
import hold_cells  # noqa: E402

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "macro_power_mw")
CLOCK_PARTS = ("core tree buffers", "register-port tree", "macro branch", "root delay cells",
               "root multiplexers", "clock gates")
MACRO_BRANCH_CELL = re.compile(r"macro_clock_")


class SplitError(Exception):
    pass


def read_table(path):
    if not os.path.isfile(path):
        raise SplitError(f"{path} missing")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise SplitError(f"{path} has no column {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name = fields[index["instance"]]
                rows[name] = (fields[index["cell"]], float(fields[index["total_w"]]))
            except (IndexError, ValueError):
                raise SplitError(f"{path} line {number} unread: {line.strip()}")
    if not rows:
        raise SplitError(f"{path} holds no instance")
    return rows


def read_figures(path):
    if not os.path.isfile(path):
        raise SplitError(f"{path} missing")
    try:
        report = json.load(open(path))
        figures = report["figures"]
        return {name: float(figures[name]) for name in FIGURES}
    except (ValueError, KeyError, TypeError) as error:
        raise SplitError(f"{path} unread or without a figure: {error}")


def read_spares(path):
    if not os.path.isfile(path):
        raise SplitError(f"{path} missing")
    listed = set()
    for line in open(path):
        words = line.split()
        if words and not line.startswith("#") and words[0] != "island":
            listed.add(words[0])
    if not listed:
        raise SplitError(f"{path} lists no spare cell")
    return listed


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances of a flat netlist as NAME: (CELL, {PIN: NET}), and its ports by direction"""
    if not os.path.isfile(path):
        raise SplitError(f"{path} missing")
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            ports[words[-1]] = words[0]
            continue
        if words[0] == "assign":
            raise SplitError(f"{path}: assignment not read: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SplitError(f"{path}: statement not read: {statement[:80]}")
        cell, name, body = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            if value.startswith("{"):
                bits = [bit.strip() for bit in value.strip("{}").split(",")]
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = plain(bit)
            elif value:
                pins[pin] = plain(value)
        instances[plain(name)] = (cell, pins)
    if not instances:
        raise SplitError(f"{path} holds no instance")
    return instances, ports


def top_hierarchy(name):
    parts = re.split(r"\.(?![^\[]*\])", name)[:-1]
    return ".".join(parts[:2]) if parts else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder with power/instances.tsv and report.json")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--spares", required=True, help="spare cell list of the layout")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings"))
    parser.add_argument("--clock-ports", default="clk reg_clk test_clk")
    parser.add_argument("--port-clock", default="reg_clk", help="clock port of the register-port tree")
    args = parser.parse_args()
    try:
        split(args)
    except SplitError as error:
        print(f"power split: FAILED, {error}")
        return 1
    return 0


def split(args):
    # read the inputs
    print(f"power split: reading {args.run}")
    rows = read_table(os.path.join(args.run, "power", "instances.tsv"))
    figures = read_figures(os.path.join(args.run, "report.json"))
    listed = read_spares(args.spares)

    # the corner, from the Liberty files that the power run read
    corners = set()
    for path in glob.glob(os.path.join(args.run, "power", "*.tcl")):
        corners |= set(re.findall(r"_(SS|TT|FF)_nldm", open(path).read()))
    corner = "/".join(sorted(corners)) if corners else "not recorded in the run"
    print(f"power split: reading {args.netlist}")
    instances, ports = read_netlist(args.netlist)
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    cells = hold_cells.read_cells([path for path in lefs if "tech" not in os.path.basename(path)])
    pattern = None
    for path in sorted(glob.glob(os.path.join(args.settings, "*.tcl"))):
        for line in open(path):
            match = re.match(r"\s*set\s+HOLD_FIX_PATTERN\s+\{(.*)\}\s*$", line)
            if match:
                pattern = match.group(1)
    if pattern is None:
        raise SplitError(f"no HOLD_FIX_PATTERN in {args.settings}")

    missing = sorted(set(rows) - set(instances))
    if [name for name in missing if rows[name][1] != 0.0]:
        raise SplitError(f"{len(missing)} instances of the table not in the netlist, such as {missing[0]}")
    unknown = sorted({cell for cell, _ in instances.values() if cell not in cells})
    if unknown:
        raise SplitError(f"no LEF for {', '.join(unknown[:5])}")
    absent = sorted(listed - set(instances))
    if absent:
        raise SplitError(f"{len(absent)} listed spare cells not in the netlist, such as {absent[0]}")

    def is_output(name, pin):
        cell = instances[name][0]
        return re.sub(r"\[\d+\]$", "", pin) in cells[cell]["outputs"] or pin in cells[cell]["outputs"]

    driver = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(name, pin):
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def kind(name):
        cell = instances[name][0]
        if cells[cell]["class"].startswith("BLOCK"):
            return "macro"
        if hold_cells.CLOCK_GATE.match(cell):
            return "gate"
        if hold_cells.SEQUENTIAL.match(cell):
            return "register"
        if hold_cells.BUFFER.match(cell):
            return "buffer"
        return "logic"

    # trace the clock network back from the register and macro clock pins
    clock_ports = set(args.clock_ports.split())
    roots = {}

    def reaches(net, depth=0):
        """Clock ports that a net is driven from through buffers, gates and muxes"""
        if net in roots:
            return roots[net]
        if depth > 200:
            raise SplitError(f"clock trace deeper than 200 cells at {net}")
        roots[net] = set()
        if net in clock_ports and ports.get(net) == "input":
            roots[net] = {net}
            return roots[net]
        if net not in driver:
            return roots[net]
        name, _ = driver[net]
        if kind(name) in ("register", "macro"):
            return roots[net]
        pins = instances[name][1]
        inputs = [pins["CLK"]] if kind(name) == "gate" else [value for pin, value in pins.items() if not is_output(name, pin)]
        found = set()
        for value in inputs:
            found |= reaches(value, depth + 1)
        roots[net] = found
        return found

    sinks = []
    for name, (cell, pins) in instances.items():
        if name in listed:
            continue
        if kind(name) in ("register", "gate") and "CLK" in pins:
            sinks.append((name, pins["CLK"]))
        elif kind(name) == "macro":
            sinks.extend((name, net) for pin, net in pins.items() if re.search("clk", pin, re.I))
    clock_cells = set()
    for name, net in sinks:
        if reaches(net):
            stack = [net]
            while stack:
                current = stack.pop()
                if current not in driver or not roots.get(current):
                    continue
                source = driver[current][0]
                if source in clock_cells or kind(source) in ("register", "macro"):
                    continue
                clock_cells.add(source)
                pins = instances[source][1]
                stack.extend(value for pin, value in pins.items() if not is_output(source, pin) and roots.get(value))
    print(f"power split: {len(sinks)} clock pins, {len(clock_cells)} clock network cells traced from "
          f"{', '.join(sorted(clock_ports))}")
    if not clock_cells:
        raise SplitError("no clock network cell found")

    # Find the register and macro sinks below each clock cell. Gates are left
    # out as sinks, since the walks from their own sinks pass through them;
    # counted, the macros' own gates would hide that the macro gate clocks
    # macros alone.
    below = {}
    for name, net in sinks:
        if kind(name) == "gate":
            continue
        current = net
        while current in driver and driver[current][0] in clock_cells:
            source = driver[current][0]
            below.setdefault(source, set()).add(name)
            inputs = [value for pin, value in instances[source][1].items()
                      if not is_output(source, pin) and roots.get(value)]
            if len(inputs) != 1:
                break
            current = inputs[0]

    def below_kinds(name):
        return {kind(sink) for sink in below.get(name, ())}

    def own_macro_gate(name):
        return kind(name) == "gate" and below_kinds(name) == {"macro"} and len(below[name]) == 1

    def clock_part(name):
        if own_macro_gate(name):
            return "macro branch"
        if kind(name) == "gate":
            return "clock gates"
        clock_inputs = [value for pin, value in instances[name][1].items() if not is_output(name, pin) and roots.get(value)]
        if len(clock_inputs) > 1 or kind(name) == "logic":
            return "root multiplexers"

        # walk to the root: the gate met nearest the root names the tree
        gate = None
        current = clock_inputs[0]
        mux_roots = None
        while current in driver:
            source = driver[current][0]
            inputs = [value for pin, value in instances[source][1].items() if not is_output(source, pin) and roots.get(value)]
            if kind(source) == "gate":
                gate = source
            if len(inputs) != 1:
                mux_roots = roots[current]
                break
            current = inputs[0]
        if gate is None:
            return "root delay cells"
        if below_kinds(gate) == {"macro"}:
            return "macro branch"
        if mux_roots and args.port_clock in mux_roots:
            return "register-port tree"
        return "core tree buffers"

    apart = check_settings.set_apart(instances)
    unused = {name for name in listed if name in apart}

    # charge every instance to one part
    parts = {}
    cell_part = {}
    for name, (cell, total) in rows.items():
        if name in unused:
            part = "unused spare cells"
        elif name not in instances:
            part = "fill and tap cells"
        elif kind(name) == "macro":
            part = "macros, Liberty"
        elif name in clock_cells:
            part = clock_part(name)
        elif kind(name) in ("register", "gate"):
            part = "registers"
        elif re.fullmatch(pattern, name):
            part = "hold-fix cells"
        elif cells[cell]["class"].split()[:2] in (["CORE", "WELLTAP"], ["CORE", "SPACER"]):
            part = "fill and tap cells"
        else:
            part = "other combinational logic"
        cell_part[name] = part
        count, power = parts.get(part, (0, 0.0))
        parts[part] = (count + 1, power + 1000 * total)

    # check that the macro branch holds every macro_clock_* cell
    branch_cells = sorted(name for name in instances if MACRO_BRANCH_CELL.match(name))
    macros = sum(1 for name in instances if kind(name) == "macro")
    if macros and not branch_cells:
        raise SplitError(f"the netlist holds {macros} macros but no macro_clock_* cell")
    strays = [name for name in branch_cells if cell_part.get(name) != "macro branch"]
    if strays:
        raise SplitError(f"{len(strays)} of {len(branch_cells)} macro_clock_* cells outside the macro branch, such as "
                         f"{strays[0]} in {cell_part.get(strays[0], 'no part, not in the table')}")
    own_gates = [name for name, part in cell_part.items() if part == "macro branch" and kind(name) == "gate"]
    root_gates = parts.get("clock gates", (0, 0.0))[0]
    print(f"power split: macro branch holds {len(branch_cells)} macro_clock_* cells and {len(own_gates)} clock gates "
          f"that each clock one macro; clock gates holds the other {root_gates} gates")

    macro_count = parts.get("macros, Liberty", (0, 0.0))[0]
    added = figures["macro_power_mw"] - parts.get("macros, Liberty", (0, 0.0))[1]
    parts["macros, added per macro"] = (macro_count, added)
    total = sum(power for _, power in parts.values())
    if abs(total - figures["power_mw"]) > 0.01:
        raise SplitError(f"the parts add up to {total:.3f} mW, the run reports {figures['power_mw']:.3f} mW")

    # charge logic to the hierarchy of the nearest register or macro it feeds
    owner = {}
    level = []
    for name, (cell, pins) in instances.items():
        if kind(name) in ("register", "macro") and name not in unused:
            hierarchy = top_hierarchy(name)
            for pin, net in pins.items():
                if not is_output(name, pin) and not roots.get(net):
                    level.append((net, hierarchy))
    for port, direction in sorted(ports.items()):
        if direction == "output":
            level.append((port, "output ports"))
    seen = set()
    while level:
        following = []
        for net, hierarchy in level:
            if net in seen or net not in driver:
                continue
            seen.add(net)
            source = driver[net][0]
            if source in owner or kind(source) in ("register", "macro", "gate") or source in clock_cells:
                continue
            owner[source] = hierarchy
            following.extend((value, hierarchy) for pin, value in instances[source][1].items()
                             if not is_output(source, pin))
        level = following
    hierarchies = {}
    for name, part in cell_part.items():
        if part not in ("registers", "other combinational logic"):
            continue
        if part == "registers" or "." in name:
            hierarchy = top_hierarchy(name)
        else:
            hierarchy = owner.get(name, "feeding no register")
        registers, logic, sum_power = hierarchies.get(hierarchy, (0, 0, 0.0))
        if part == "registers":
            registers += 1
        else:
            logic += 1
        hierarchies[hierarchy] = (registers, logic, sum_power + 1000 * rows[name][1])

    # print the split
    print(f"power split: {args.run}, corner {corner}, workload of the table")
    print(f"  {'part':<34} {'cells':>7} {'mW':>9} {'share':>7}")
    order = ["macros, Liberty", "macros, added per macro"] + list(CLOCK_PARTS) + [
        "registers", "hold-fix cells", "other combinational logic", "unused spare cells", "fill and tap cells"]
    for part in order + sorted(set(parts) - set(order)):
        count, power = parts.get(part, (0, 0.0))
        if part == CLOCK_PARTS[0]:
            clock = sum(parts.get(name, (0, 0.0))[1] for name in CLOCK_PARTS)
            clock_count = sum(parts.get(name, (0, 0.0))[0] for name in CLOCK_PARTS)
            print(f"  {'clock network':<34} {clock_count:>7} {clock:>9.3f} {100 * clock / total:>6.2f}%")
        label = f"  {part}" if part in CLOCK_PARTS else part
        print(f"  {label:<34} {count:>7} {power:>9.3f} {100 * power / total:>6.2f}%")
    print(f"  {'total':<34} {sum(count for count, _ in parts.values()):>7} {total:>9.3f}")
    print(f"  the added macro figure is {added / max(macro_count, 1):.3f} mW per macro")
    print("power split: registers and other logic by top hierarchy, logic charged to the nearest register it feeds")
    print(f"  {'hierarchy':<34} {'registers':>9} {'logic':>7} {'mW':>9}")
    for hierarchy, (registers, logic, power) in sorted(hierarchies.items(), key=lambda item: -item[1][2]):
        print(f"  {hierarchy:<34} {registers:>9} {logic:>7} {power:>9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
