#!/usr/bin/env python3
# Bad layout: a register clocked from the macro branch

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# find the net that the macro branch's root buffer drives
root = re.search(r"(?m)^\s*\S+\s+(macro_clock_root\d*)\s*\((.*?)\);", text, re.S)
if not root:
    sys.exit("power case: no macro_clock_root cell in " + source)
net = re.search(r"\.Y\(\s*(\S+?)\s*\)", root.group(2))
if not net:
    sys.exit("power case: no output net of " + root.group(1))

# hang the first register on the core tree's leaves on that net
for statement in re.finditer(r"(?m)^\s*((?:SDF|DFF)\S*)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
    clock = re.search(r"\.CLK\(\s*(clknet_\S+?)\s*\)", statement.group(3))
    if clock:
        break
else:
    sys.exit("power case: no register on the core tree in " + source)
start, end = statement.span(3)
body = text[start:end].replace(clock.group(0), f".CLK({net.group(1)})")
with open(target, "w") as out:
    out.write(text[:start] + body + text[end:])
print(f"power case: {statement.group(2)} moved from {clock.group(1)} to {net.group(1)} of {root.group(1)} in {target}")
