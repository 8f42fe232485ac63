#!/usr/bin/env python3
# Bad routed layout: 1,900 more buffers named as hold-fix cells

import re
import sys

source, target = sys.argv[1], sys.argv[2]
wanted = 1900
text = open(source).read()
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if not components:
    sys.exit("hold case: no COMPONENTS in " + source)

# pick data-path buffers that no name pattern of the census matches
names = {}
for match in re.finditer(r"^\s*- (\S+) (BUFx\S+) ", components.group(1), re.M):
    name = match.group(1)
    if re.fullmatch(r"[A-Za-z0-9_]+", name) and not name.startswith(("hold", "scan_hold", "clk", "spare")):
        names[name] = f"hold{9000000 + len(names)}"
        if len(names) == wanted:
            break
if len(names) < wanted:
    sys.exit(f"hold case: only {len(names)} buffers to rename in {source}")

# rename each in its component and in the nets
renamed = re.sub(r"(?<=^    - )(\S+)(?= )", lambda m: names.get(m.group(1), m.group(1)), text, flags=re.M)
renamed = re.sub(r"(?<=\( )([A-Za-z0-9_]+)(?= )", lambda m: names.get(m.group(1), m.group(1)), renamed)
open(target, "w").write(renamed)
print(f"hold case: {len(names)} buffers renamed as hold-fix cells in {target}")
