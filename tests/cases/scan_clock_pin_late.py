#!/usr/bin/env python3
# Bad routed delays: one scan flop's clock pin 700 ps late

import re
import sys

chains, netlist, target = sys.argv[1], sys.argv[2], sys.argv[3]
CHAIN = 5
LATE_PS = 700

# take the flop in the middle of the chain
flops = []
inside = False
for line in open(chains):
    if line.startswith('chain '):
        inside = line.split()[1] == str(CHAIN)
    elif inside and line.startswith('  '):
        flops.append(line.strip().replace('\\', ''))
if len(flops) < 3:
    sys.exit(f"scan timing case: chain {CHAIN} not found in {chains}")
flop = flops[len(flops) // 2]

# find its cell
cell = re.search(r'^\s*(\w+)\s+' + re.escape('\\' + flop + ' '), open(netlist).read(), re.M)
if not cell:
    sys.exit(f"scan timing case: {flop} not found in {netlist}")

# delay its clock pin on top of the routed delays
escaped = re.sub(r'([^A-Za-z0-9_])', r'\\\1', flop)
with open(target, 'w') as out:
    out.write(f'''(DELAYFILE
 (SDFVERSION "3.0")
 (DESIGN "koshi_iex")
 (DIVIDER .)
 (TIMESCALE 1ps)
 (CELL
  (CELLTYPE "{cell.group(1)}")
  (INSTANCE {escaped})
  (DELAY
   (INCREMENT
    (PORT CLK ({LATE_PS}::{LATE_PS}) ({LATE_PS}::{LATE_PS}))
   )
  )
 )
)
''')
print(f"scan timing case: clock pin of {flop} ({cell.group(1)}), flop {len(flops) // 2} of chain {CHAIN}, "
      f"{LATE_PS} ps late in {target}")
