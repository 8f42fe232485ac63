#!/usr/bin/env python3
# Bad sign-off run: the power table without its total_w column

import os
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
os.makedirs(os.path.join(target, "power"), exist_ok=True)
shutil.copy(os.path.join(source, "report.json"), os.path.join(target, "report.json"))
with open(os.path.join(source, "power", "instances.tsv")) as table:
    header = table.readline().rstrip("\n").split("\t")
    if "total_w" not in header:
        sys.exit("power case: no total_w column in " + source)
    drop = header.index("total_w")
    with open(os.path.join(target, "power", "instances.tsv"), "w") as out:
        out.write("\t".join(header[:drop] + header[drop + 1:]) + "\n")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            out.write("\t".join(fields[:drop] + fields[drop + 1:]) + "\n")
print(f"power case: total_w dropped from the power table in {target}")
