# ============================================================================
# slvt_share_high.py
# Bad layout: a third of the partition's cells made SLVT
# ============================================================================

import re
import sys

source, target = sys.argv[1:3]
with open(source) as layout:
    lines = layout.readlines()

component = re.compile(r"^(\s*-\s+\S+\s+)(\S+_ASAP7_75t_)(R|L)(\s)")
swapped = 0
inside = False
for number, line in enumerate(lines):
    if line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside and not re.search(r"TAPCELL|FILLER|DECAP|DFF|SDF|DHL|DLL|ICG", line):
        match = component.match(line)
        if match and number % 3 == 0:
            lines[number] = component.sub(r"\1\2SL\4", line, count=1)
            swapped += 1
if not swapped:
    sys.exit("slvt_share_high: no cell to swap in %s" % source)
print("case: %d cells made SLVT" % swapped)

with open(target, "w") as layout:
    layout.writelines(lines)
