"""Flat netlist reader"""

import glob
import os
import re
import sys

STATEMENT = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$', re.S)
CONNECTION = re.compile(r'\.([A-Za-z_]\w*)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)')
DECLARATION = re.compile(r'^\s*(input|output|inout|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*$', re.S)
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')
BUFFER = re.compile(r'^(BUF|HB\d)')
INVERTER = re.compile(r'^(INV|CKINV)')


class NetlistError(Exception):
    pass


def fail(text):
    print(f"ERROR {text}")
    sys.exit(1)


def plain(name):
    """Strip the Verilog escape"""
    name = name.strip()
    if name.startswith('\\'):
        return name[1:]
    return name


def reference(name):
    """Write a net as a reference below the design"""
    if re.fullmatch(r'[A-Za-z_][\w$]*(\[\d+\])?', name):
        return name
    return f'\\{name} '


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise NetlistError(f"no netlist {path}")
        self.path = path
        self.instances = {}
        self.ports = {}
        self.top = None
        text = open(path).read()
        text = re.sub(r'//[^\n]*', '', text)
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        modules = re.findall(r'\bmodule\s+(\S+)\s*\(', text)
        if len(modules) != 1:
            raise NetlistError(f"{path} holds {len(modules)} modules, expected one flat module")
        self.top = modules[0]
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        for statement in self.split(body):
            if not statement.strip():
                continue
            declared = DECLARATION.match(statement)
            if declared:
                kind, _, high, low, name = declared.groups()
                if kind != 'wire':
                    self.ports[plain(name)] = (kind, int(high) if high else None, int(low) if low else None)
                continue
            if statement.strip().startswith('assign'):
                raise NetlistError(f"assign statement in {path}: {statement.strip()[:80]}")
            found = STATEMENT.match(statement)
            if not found:
                raise NetlistError(f"unparsed statement in {path}: {statement.strip()[:80]}")
            cell, name, connections = found.groups()
            pins = {}
            for pin, net in CONNECTION.findall(connections + ' '):
                if net.strip():
                    pins[pin] = plain(net)
            self.instances[plain(name)] = (cell, pins)

    @staticmethod
    def split(body):
        # Split at semicolons outside escaped names, because an escaped name may hold one.
        statement = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == '\\':
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                statement.append(body[index:end])
                index = end
                continue
            if char == ';':
                yield ''.join(statement)
                statement = []
            else:
                statement.append(char)
            index += 1
        if ''.join(statement).strip():
            yield ''.join(statement)

    def cell_counts(self):
        counts = {}
        for cell, _ in self.instances.values():
            counts[cell] = counts.get(cell, 0) + 1
        return counts


def output_pins(model_dir):
    """Collect the output pins of each cell model in a folder"""
    outputs = {}
    files = glob.glob(os.path.join(model_dir, '*.v')) + glob.glob(os.path.join(model_dir, '*.sv'))
    if not files:
        raise NetlistError(f"no cell models in {model_dir}")
    for path in files:
        module = None
        for line in open(path, errors='replace'):
            started = re.match(r'\s*module\s+(\w+)', line)
            if started:
                module = started.group(1)
                outputs.setdefault(module, set())
                continue
            declared = re.match(r'\s*output\s+(?:reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);', line)
            if module and declared:
                for pin in declared.group(1).split(','):
                    outputs[module].add(pin.strip())
    return outputs


class Drivers:
    """Driver pin of each net"""

    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.driver = {}
        for name, (cell, pins) in netlist.instances.items():
            if cell not in outputs:
                continue
            for pin, net in pins.items():
                if pin in outputs[cell]:
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)

    def trace(self, net, limit=64):
        """Walk back through buffers and inverters to the first other driver"""
        inversions = 0
        path = []
        for _ in range(limit):
            if net not in self.driver:
                return None, net, inversions, path
            name, pin = self.driver[net]
            cell, pins = self.netlist.instances[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                if INVERTER.match(cell):
                    inversions += 1
                path.append(name)
                net = pins.get('A')
                if net is None:
                    raise NetlistError(f"{cell} {name} has no input A")
                continue
            return name, pin, inversions, path
        raise NetlistError(f"net {net} passes more than {limit} buffers")
