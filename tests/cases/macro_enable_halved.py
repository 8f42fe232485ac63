#!/usr/bin/env python3
"""Macro read enable high half the window"""

import re
import sys

# copy the activity, with one macro's read enable at half duty
source, target = sys.argv[1], sys.argv[2]
pattern = re.compile(r'^(set "::so::activity\(g_copy\\\[1\\\]\.g_bank\\\[2\\\]\.u_bank\.u_ram\.ren_in\)" )\{\S+ \S+\}')
changed = 0
with open(source) as original, open(target, "w") as copy:
    for line in original:
        line, count = pattern.subn(r"\1{4.5e+08 0.5}", line)
        changed += count
        copy.write(line)
if changed != 1:
    sys.exit(f"macro enable case: {changed} lines changed in {source}, 1 expected")
print(f"macro enable case: g_copy[1].g_bank[2] read enable at half duty in {target}")
