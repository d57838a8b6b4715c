# ============================================================================
# scan_enable_tied.py
# Bad netlist: one scan flop's scan enable tied low
# ============================================================================
# The chain still traces from scan_in to scan_out, so only the shift
# simulation can find it.

import re
import sys

source, target = sys.argv[1:3]
with open(source) as netlist:
    text = netlist.read()

flop = re.compile(r"^\s*SDFH\w+\s+(\S+)\s*\([^;]*?(\.SE\(\s*([^()]+?)\s*\))", re.M | re.S)
match = flop.search(text)
if match is None:
    sys.exit("scan_enable_tied: no scan flop in %s" % source)
text = text[:match.start(2)] + ".SE(1'b0)" + text[match.end(2):]
print("case: %s/SE tied low, was %s" % (match.group(1), match.group(3)))

with open(target, "w") as netlist:
    netlist.write(text)
