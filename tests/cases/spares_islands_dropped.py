#!/usr/bin/env python3
# Bad spare list: only the first six islands kept

import sys

source, target = sys.argv[1], sys.argv[2]
kept = []
island = -1
for line in open(source):
    if line.startswith("island "):
        island = int(line.split()[1])
    if island < 6:
        kept.append(line)
if island < 6:
    sys.exit("spares case: fewer than seven islands in " + source)
open(target, "w").write("".join(kept))
print(f"spares case: {island + 1} islands cut to 6 in {target}")
