#!/usr/bin/env python3
# Bad LEF abstract: the first two pins in swapped order and reg_ack one track higher

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
blocks = list(re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S))
if len(blocks) < 2:
    sys.exit("lef case: fewer than two pins in " + source)
first, second = blocks[0], blocks[1]
text = text[:first.start()] + second.group(0) + first.group(0) + text[second.end():]
moved, count = re.subn(r"(  PIN reg_ack\n.*?RECT +\S+ )(\S+)( \S+ )(\S+)",
                       lambda m: f"{m.group(1)}{float(m.group(2)) + 0.144:.3f}{m.group(3)}{float(m.group(4)) + 0.144:.3f}",
                       text, count=1, flags=re.S)
if count != 1:
    sys.exit("lef case: no reg_ack pin in " + source)
open(target, "w").write(moved)
print(f"lef case: {first.group(1)} and {second.group(1)} swapped, reg_ack moved 0.144 um in {target}")
