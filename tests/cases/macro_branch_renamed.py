#!/usr/bin/env python3
# Bad layout: the macro branch's cells under another name

import os
import shutil
import sys

run, netlist, target = sys.argv[1], sys.argv[2], sys.argv[3]
old, new = "macro_clock_", "macro_branch_"
os.makedirs(os.path.join(target, "power"), exist_ok=True)
shutil.copy(os.path.join(run, "report.json"), os.path.join(target, "report.json"))

# rename the cells and nets in the netlist and the power table alike
for source, copy in ((netlist, os.path.join(target, "6_final.v")),
                     (os.path.join(run, "power", "instances.tsv"), os.path.join(target, "power", "instances.tsv"))):
    text = open(source).read()
    if old not in text:
        sys.exit(f"power case: no {old} name in {source}")
    with open(copy, "w") as out:
        out.write(text.replace(old, new))
    print(f"power case: {text.count(old)} names {old}* renamed {new}* in {copy}")
