#!/usr/bin/env python3
# Bad outline settings for the target check: aspect 1.3 and 960 M7 bus tracks

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text, aspect = re.subn(r"^set CORE_ASPECT \S+$", "set CORE_ASPECT 1.3", text, flags=re.M)
text, tracks = re.subn(r"^set M7_BAND_BUS_TRACKS \S+$", "set M7_BAND_BUS_TRACKS 960", text, flags=re.M)
if aspect != 1 or tracks != 1:
    sys.exit("outline case: no CORE_ASPECT or M7_BAND_BUS_TRACKS line in " + source)
open(target, "w").write(text)
print(f"outline case: aspect 1.3 and 960 bus tracks in {target}")
