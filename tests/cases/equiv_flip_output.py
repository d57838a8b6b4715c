# ============================================================================
# equiv_flip_output.py
# Bad netlist: an output's inverter made a buffer
# ============================================================================

import re
import sys

source, target = sys.argv[1:3]
with open(source) as netlist:
    text = netlist.read()

outputs = set()
for match in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M):
    outputs.add(match.group(1))

cell = re.compile(r"^(\s*)(INVx\d+_ASAP7_75t_[LRS]+)(\s+\S+\s*\([^;]*?\.Y\((\w+)[\[\)])", re.M | re.S)
for match in cell.finditer(text):
    if match.group(4) in outputs:
        text = text[:match.start(2)] + "BUFx2_ASAP7_75t_R" + text[match.end(2):]
        print("case: %s driving %s made a buffer" % (match.group(3).split()[0], match.group(4)))
        break
else:
    sys.exit("equiv_flip_output: no inverter drives an output of %s" % source)

with open(target, "w") as netlist:
    netlist.write(text)
