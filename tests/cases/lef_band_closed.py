#!/usr/bin/env python3
# Bad abstract: an M7 band closed and the ground pin moved to M8

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# close the first band with one obstruction over the whole die height
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
obstructions = re.search(r"^  OBS\n", text, re.M)
if not size or not obstructions:
    sys.exit("lef case: no SIZE or OBS in " + source)
closed = f"    LAYER M7 ;\n     RECT  0 0 20 {size.group(2)} ;\n"
text = text[:obstructions.end()] + closed + text[obstructions.end():]

# put the ground pin on M8
pattern = re.compile(r"(  PIN VSS\n.*?)LAYER M9 ;(.*?  END VSS)", re.S)
text, count = pattern.subn(r"\1LAYER M8 ;\2", text)
if count != 1:
    sys.exit("lef case: VSS pin not found in " + source)
open(target, "w").write(text)
print(f"lef case: M7 closed over 0 to 20 um and VSS moved to M8 in {target}")
