#!/usr/bin/env python3
# Bad placed layout: reg_ack on the north edge

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
if not die:
    sys.exit("targets case: no DIEAREA in " + source)
top = int(die.group(2))

# move the register port's acknowledge to the middle of the north edge
pattern = re.compile(r"(- reg_ack \+ NET reg_ack .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )N( ;)", re.S)
moved, count = pattern.subn(lambda m: f"{m.group(1)}{int(die.group(1)) // 2} {top}{m.group(4)}S{m.group(5)}", text)
if count != 1:
    sys.exit("targets case: reg_ack pin not found in " + source)
open(target, "w").write(moved)
print(f"targets case: reg_ack moved to the north edge in {target}")
