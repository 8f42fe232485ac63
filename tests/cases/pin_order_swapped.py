#!/usr/bin/env python3
# Bad pin list for the pin order check: two neighbouring south pins trade places

import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
south = sorted((float(line.split()[6]), index) for index, line in enumerate(lines)
               if line.startswith("pin ") and line.split()[3:5] == ["signal", "south"])
if len(south) < 2:
    sys.exit("pin order case: fewer than two south pins in " + source)
first, second = south[0][1], south[1][1]
words_first, words_second = lines[first].split(), lines[second].split()
words_first[1], words_second[1] = words_second[1], words_first[1]
words_first[2], words_second[2] = words_second[2], words_first[2]
lines[first], lines[second] = " ".join(words_first), " ".join(words_second)
open(target, "w").write("\n".join(lines))
print(f"pin order case: {words_second[1]} and {words_first[1]} swapped in {target}")
