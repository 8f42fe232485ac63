#!/usr/bin/env python3
"""SDF timing checks of selected inputs only"""

import argparse
import re
import sys

UNCONDITIONAL = re.compile(r'^\s*\((SETUP|HOLD) \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) \S+\) \(')
CONDITIONAL = re.compile(r'^\s*\((SETUP|HOLD) \(COND .*? \((?:posedge|negedge) (\S+)\)\) \(COND ')
BLOCK_START = re.compile(r'^\s*\(TIMINGCHECK\s*$')
BLOCK_END = re.compile(r'^\s*\)\s*$')
CELL_START = re.compile(r'^\s*\(CELL\s*$')


def fail(text):
    print(f"ERROR sdf: {text}")
    sys.exit(1)


def select(block):
    """Keep the checks of a block that hold only while their input is selected"""
    conditioned = set()
    for line in block:
        found = CONDITIONAL.match(line)
        if found:
            conditioned.add(found.groups())
    kept = []
    for line in block:
        found = UNCONDITIONAL.match(line)
        if found and found.groups() in conditioned:
            continue
        kept.append(line)
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('sdf', help='SDF as the timer wrote it')
    parser.add_argument('out', help='SDF to write')
    arguments = parser.parse_args()

    cells = 0
    blocks = 0
    dropped = 0
    kept = 0
    block = None
    try:
        source = open(arguments.sdf)
    except OSError as error:
        fail(f"cannot read {arguments.sdf}: {error.strerror}")
    with source, open(arguments.out, 'w') as target:
        for line in source:
            if block is None:
                if CELL_START.match(line):
                    cells += 1
                if BLOCK_START.match(line):
                    block = [line]
                else:
                    target.write(line)
                continue
            if not BLOCK_END.match(line):
                block.append(line)
                continue

            # write what is left of a finished block
            checks = select(block[1:])
            blocks += 1
            dropped += len(block) - 1 - len(checks)
            kept += len(checks)
            if checks:
                target.write(block[0])
                target.writelines(checks)
                target.write(line)
            block = None

    if block is not None:
        fail(f"{arguments.sdf} ends inside a TIMINGCHECK block")
    if cells == 0 or blocks == 0:
        fail(f"{arguments.sdf} holds {cells} cells and {blocks} timing check blocks")
    print(f"sdf: {cells} cells, {kept} timing checks kept, {dropped} dropped that also hold "
          f"while their input is not selected")


if __name__ == '__main__':
    main()
