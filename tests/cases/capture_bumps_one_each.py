#!/usr/bin/env python3
"""Bump sources with every rail fed at its first point alone"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
kept = 0
lines = []
with open(source) as handle:
    for line in handle:
        match = re.match(r'^(sources\.\w+\s*=\s*\[)(\[[^\]]*\])', line)
        if match:
            line = f"{match.group(1)}{match.group(2)}]\n"
            kept += 1
        lines.append(line)
if kept < 2:
    sys.exit(f"case: no sources lines in {source}")
with open(target, "w") as handle:
    handle.writelines(lines)
print(f"case: {kept} rails fed at one point each, written to {target}")
