#!/usr/bin/env python3
# Bad hand-off set for the hand-off compare: one view changed beyond the name

import os
import re
import sys

handoff, cell, target, view = sys.argv[1:5]
changed = {"liberty": f"{cell}_slow.lib", "gds": f"{cell}.gds"}
if view not in changed:
    sys.exit(f"handoff case: view is liberty or gds, not {view}")
names = sorted(os.listdir(handoff)) if os.path.isdir(handoff) else []
if changed[view] not in names:
    sys.exit(f"handoff case: no {changed[view]} in {handoff}")

# link the unchanged views, so that the 370 MB set is not copied
os.makedirs(target, exist_ok=True)
for name in names:
    path = os.path.join(target, name)
    if os.path.lexists(path):
        os.remove(path)
    if name != changed[view] and os.path.isfile(os.path.join(handoff, name)):
        os.symlink(os.path.abspath(os.path.join(handoff, name)), path)
source = os.path.join(handoff, changed[view])
copy = os.path.join(target, changed[view])

# raise the minimum period of clk by 10 ps
if view == "liberty":
    text = open(source, "rb").read()
    period = re.search(rb'timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"\)', text)
    if not period:
        sys.exit(f"handoff case: no minimum period in {source}")
    value = float(period.group(1))
    with open(copy, "wb") as out:
        out.write(text[:period.start(1)] + f"{value + 10:.5f}".encode() + text[period.end(1):])
    print(f"handoff case: minimum period of clk {value} ps raised to {value + 10:.5f} ps in {copy}")

# move one M4 wire of the top cell by 36 nm
if view == "gds":
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cell()
    shapes = top.shapes(layout.layer(40, 0))
    if shapes.is_empty():
        sys.exit(f"handoff case: no M4 shape in the top cell of {source}")
    shape = next(iter(shapes.each()))
    before = str(shape)
    shape.transform(kdb.Trans(kdb.Vector(0, 144)))
    options = kdb.SaveLayoutOptions()
    options.gds2_libname = layout.meta_info_value("libname")
    layout.write(copy, options)
    print(f"handoff case: {before} on M4 of {top.name} moved 144 database units north in {copy}")
