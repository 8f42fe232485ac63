#!/usr/bin/env python3
# Bad timing model: every input setup constraint 20 ps too loose

import re
import sys

SHIFT_PS = -20.0

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
output = []
in_setup = False
changed = 0
for line in lines:
    if re.match(r"\s*timing_type : setup_rising;", line):
        in_setup = True
    elif re.match(r"\s*timing\(\)", line):
        in_setup = False
    if in_setup and line.strip().startswith(("values(", '"')):
        line = re.sub(r"-?\d+(\.\d+)?", lambda match: f"{float(match.group(0)) + SHIFT_PS:g}", line)
        changed += 1
    output.append(line)
if changed == 0:
    sys.exit("model case: no setup constraint in " + source)
open(target, "w").write("\n".join(output))
print(f"model case: {changed} setup table lines moved by {SHIFT_PS} ps in {target}")
