#!/usr/bin/env python3
"""Find nets of a gate netlist that compute given functions of a few registers.

For planning a metal-only ECO: the registers named by --var (glob patterns on
instance names) become free variables, every net whose fan-in reaches only
those registers (and tie cells) is evaluated on all their values at once, and
each target function of --target is looked up among the nets, in true or
inverted form. Cell functions come from the Liberty files. A register counts by
its output pins: Q is the stored value, QN its complement.

    eco_functions.py --netlist 6_final.v --lib A.lib.gz ... \
        --var 'u_control.u_regport.access_addr*' --target 'cfg=addr==0' ...

A target is NAME=EXPRESSION in Python over the variables, which are named by
--alias PATTERN=NAME[k] (bit k of a vector) or taken whole. It exits 1 when a
Liberty function or a netlist line cannot be read.
"""

import argparse
import fnmatch
import gzip
import itertools
import re
import sys


def read_liberty(paths):
    """cell -> {output pin: python expression over input pins}, and input pins"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            pos = start
            while depth and pos < len(text):
                char = text[pos]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                pos += 1
            body = text[start:pos]
            outputs = {}
            inputs = []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_name = pin.group(1)
                seg = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", seg)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", seg.split("timing")[0])
                if direction and direction.group(1) == "output" and function:
                    outputs[pin_name] = function.group(1)
                elif direction and direction.group(1) == "input":
                    inputs.append(pin_name)
            if outputs:
                cells[name] = (outputs, inputs)
    return cells


def to_python(function):
    expr = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return expr


def read_netlist(path):
    """instances as (cell, name, {pin: net}), with escaped names unescaped"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//.*", "", text)
    body = text[text.index(";") + 1:]
    instances = []
    assigns = []
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "inout")):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            if match:
                assigns.append((match.group(1), match.group(2)))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;?$", statement, re.S)
        if not match:
            continue
        cell, name, pins_text = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins_text):
            pins[pin.group(1)] = pin.group(2).strip()
        instances.append((cell, name.lstrip("\\"), pins))
    return instances, assigns


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--var", action="append", required=True, help="register instance pattern")
    parser.add_argument("--alias", action="append", default=[], help="PATTERN=NAME: regex with one group for the bit")
    parser.add_argument("--target", action="append", default=[], help="NAME=EXPRESSION")
    parser.add_argument("--scope", default="", help="only nets of cells whose names start so")
    parser.add_argument("--cubes", action="store_true", help="print every net that is an AND of literals, or its complement")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    instances, assigns = read_netlist(args.netlist)

    drivers = {}
    registers = []
    for cell, name, pins in instances:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.var):
            registers.append((cell, name, pins))
            continue
        if cell not in cells:
            continue
        outputs, _ = cells[cell]
        for pin, function in outputs.items():
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (cell, name, pins, function)
    if not registers:
        sys.exit("eco functions: no register matches --var")

    registers.sort(key=lambda item: item[1])
    count = len(registers)
    if count > 24:
        sys.exit(f"eco functions: {count} registers are too many variables")
    size = 1 << count
    full = (1 << size) - 1
    values = {}
    names = []
    patterns = []
    for index, (cell, name, pins) in enumerate(registers):
        pattern = 0
        block = 1 << index
        ones = ((1 << block) - 1) << block
        period = block * 2
        pattern = ones
        length = period
        while length < size:
            pattern |= pattern << length
            length *= 2
        names.append(name)
        patterns.append(pattern)
        for pin, net in pins.items():
            if pin == "Q":
                values[net] = pattern
            elif pin == "QN":
                values[net] = full & ~pattern
    values["1'b1"] = full
    values["1'b0"] = 0

    sys.setrecursionlimit(100000)
    unknown = set()

    def evaluate(net, trail=0):
        if net in values:
            return values[net]
        if net in unknown or net not in drivers or trail > 200:
            unknown.add(net)
            return None
        cell, name, pins, function = drivers[net]
        env = {}
        for pin in cells[cell][1]:
            value = evaluate(pins.get(pin, ""), trail + 1) if pins.get(pin) else None
            if value is None:
                unknown.add(net)
                return None
            env[pin] = value
        if function.strip() in ("1", "0"):
            result = full if function.strip() == "1" else 0
        else:
            result = eval(to_python(function), {}, env) & full
        values[net] = result
        return result

    for net in list(drivers):
        if not args.scope or drivers[net][1].startswith(args.scope):
            evaluate(net)

    # variables for the targets
    env = {}
    for index, name in enumerate(names):
        bit = patterns[index]
        env_name = re.sub(r"\W", "_", name)
        for alias in args.alias:
            regex, alias_name = alias.split("=", 1)
            match = re.search(regex, name)
            if match:
                if match.groups():
                    env.setdefault(alias_name, {})[int(match.group(1))] = bit
                else:
                    env[alias_name] = bit
                break
        env[env_name] = bit
    for key, value in list(env.items()):
        if isinstance(value, dict):
            env[key] = [value.get(k, 0) for k in range(max(value) + 1)]

    def word(bits):
        """a vector as the list of its bit functions; equality with a constant"""
        return bits

    def equals(bits, constant):
        result = full
        for k, bit in enumerate(bits):
            result &= bit if (constant >> k) & 1 else (full & ~bit)
        return result

    env["equals"] = equals
    env["full"] = full
    print(f"eco functions: {count} variables: " + ", ".join(names))
    print(f"eco functions: {sum(1 for n in values if n not in unknown)} nets evaluated")
    if args.cubes:
        short = {}
        for key, value in env.items():
            if isinstance(value, list):
                for k, bit in enumerate(value):
                    short[bit] = f"{key}{k}"
            elif isinstance(value, int) and key not in ("full",) and not key.startswith(("u_",)):
                short[value] = key
        for net, value in values.items():
            if net in unknown or net.startswith("1'b"):
                continue
            for form, function in (("", value), ("~", full & ~value)):
                if function == 0:
                    continue
                literals = []
                cube = full
                for bit, label in short.items():
                    if function & ~bit & full == 0:
                        literals.append(label)
                        cube &= bit
                    elif function & bit == 0:
                        literals.append("~" + label)
                        cube &= full & ~bit
                if cube == function:
                    driver = drivers.get(net)
                    print(f"cube: {form}{net} = {' & '.join(sorted(literals)) or '1'}  ({driver[0] if driver else 'register'})")
                    break
    for target in args.target:
        label, expression = target.split("=", 1)
        function = eval(expression, dict(env)) & full
        found = [(net, "true") for net, value in values.items() if value == function] + \
                [(net, "inverted") for net, value in values.items() if value == full & ~function]
        if not found:
            print(f"target {label}: no net")
        for net, form in found:
            driver = drivers.get(net)
            where = f"{driver[1]} ({driver[0]})" if driver else "register output"
            print(f"target {label}: {form} on net {net}, driven by {where}")


if __name__ == "__main__":
    main()
