# ============================================================================
# scan_chain_swap.py
# Bad netlist: the ends of two scan chains swapped
# ============================================================================

import re
import sys

source, target = sys.argv[1:3]
with open(source) as netlist:
    text = netlist.read()

# Every plain reference to scan_out[2] becomes scan_out[5] and the other way
# round; escaped names and renamed nets keep theirs.
reference = re.compile(r"(?<![\w\\.$])scan_out\[(2|5)\]")
text, count = reference.subn(lambda match: "scan_out[%s]" % ("5" if match.group(1) == "2" else "2"), text)
if count < 2:
    sys.exit("scan_chain_swap: scan_out[2] and scan_out[5] are not both in %s" % source)
print("case: scan_out[2] and scan_out[5] swapped at %d references" % count)

with open(target, "w") as netlist:
    netlist.write(text)
