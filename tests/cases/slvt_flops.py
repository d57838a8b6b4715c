# ============================================================================
# slvt_flops.py
# Bad layout: ten scan flops of the partition made SLVT
# ============================================================================

import re
import sys

source, target = sys.argv[1:3]
with open(source) as layout:
    lines = layout.readlines()

flop = re.compile(r"^(\s*-\s+\S+\s+SDFH\w*_ASAP7_75t_)(R|L)(\s)")
swapped = 0
for number, line in enumerate(lines):
    if swapped < 10 and flop.match(line):
        lines[number] = flop.sub(r"\1SL\3", line, count=1)
        swapped += 1
if swapped < 10:
    sys.exit("slvt_flops: %d scan flops found in %s" % (swapped, source))
print("case: %d scan flops made SLVT" % swapped)

with open(target, "w") as layout:
    layout.writelines(lines)
