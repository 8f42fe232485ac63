#!/usr/bin/env python3
"""Netlist edit for a bad-input case"""

import argparse
import os
import re
import sys


def fail(text):
    print(f"ERROR case: {text}")
    sys.exit(1)


def find_instance(text, name):
    """Find the connection list of an instance"""
    escaped = re.escape('\\' + name + ' ')
    plain = re.escape(name)
    found = re.search(rf'(^|\n)\s*\w+\s+({escaped}|{plain}(?=\s*\())\s*\(', text)
    if not found:
        fail(f"no instance {name} in the netlist")
    end = text.find(';', found.end())
    return found.end(), end


def pin_span(text, start, end, pin):
    found = re.compile(rf'\.{re.escape(pin)}\s*\(\s*(\\\S+\s|[^()]*?)\s*\)').search(text, start, end)
    if not found:
        fail(f"pin {pin} not connected in the statement at offset {start}")
    return found.start(1), found.end(1)


def apply(text, words, number):
    operation = words[0]
    if operation == 'swap' and len(words) == 5:
        first = find_instance(text, words[1])
        second = find_instance(text, words[3])
        a_start, a_end = pin_span(text, *first, words[2])
        b_start, b_end = pin_span(text, *second, words[4])
        a_net = text[a_start:a_end].strip()
        b_net = text[b_start:b_end].strip()
        spans = sorted([(a_start, a_end, b_net), (b_start, b_end, a_net)], reverse=True)
        for start, end, net in spans:
            text = text[:start] + (net + ' ' if net.startswith('\\') else net) + text[end:]
        print(f"case: {words[1]} {words[2]} now on {b_net}, {words[3]} {words[4]} on {a_net}")
    elif operation == 'tie' and len(words) == 4:
        span = find_instance(text, words[1])
        start, end = pin_span(text, *span, words[2])
        print(f"case: {words[1]} {words[2]} tied to {words[3]}, was {text[start:end].strip()}")
        text = text[:start] + words[3] + text[end:]
    elif operation == 'float' and len(words) == 3:
        span = find_instance(text, words[1])
        start, end = pin_span(text, *span, words[2])
        print(f"case: {words[1]} {words[2]} left open, was {text[start:end].strip()}")
        text = text[:start] + text[end:]
    else:
        fail(f"line {number}: unknown edit '{' '.join(words)}'")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--case', required=True, help='file of edits, one a line')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    for path in (arguments.case, arguments.netlist):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    text = open(arguments.netlist).read()
    edits = 0
    for number, line in enumerate(open(arguments.case), 1):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        text = apply(text, line.split(), number)
        edits += 1
    if edits == 0:
        fail(f"{arguments.case} holds no edit")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, 'w') as handle:
        handle.write(text)
    print(f"case: {edits} edits of {arguments.netlist} written to {arguments.out}")


if __name__ == '__main__':
    main()
