#!/usr/bin/env python3
# Bad routed layout: 26,000 unconnected scan flops added, about 8,200 um2

import re
import sys

source, target = sys.argv[1], sys.argv[2]
added = 26000
text = open(source).read()
header = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
if not header:
    sys.exit("area case: no COMPONENTS in " + source)
cells = "".join(f"    - area_case_{index} SDFHx4_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n" for index in range(added))
text = text[:header.start()] + f"COMPONENTS {int(header.group(1)) + added} ;\n" + cells + text[header.end():]
open(target, "w").write(text)
print(f"area case: {added} cells of SDFHx4_ASAP7_75t_R added in {target}")
