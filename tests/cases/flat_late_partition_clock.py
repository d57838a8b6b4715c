# ============================================================================
# flat_late_partition_clock.py
# Bad netlist: the partition's clock root behind six buffers
# ============================================================================
# Every register inside the partitions is then clocked about 60 ps after the
# top's own, which the flat timing's arrival check must refuse.

import re
import sys

source, target = sys.argv[1:3]
with open(source) as netlist:
    text = netlist.read()

uses = re.findall(r"\.\w+\(core_clk\)", text)
if not uses:
    sys.exit("flat_late_partition_clock: core_clk drives no pin in %s" % source)
text = re.sub(r"(\.\w+)\(core_clk\)", r"\1(core_clk_late_5)", text)

chain = ["  wire core_clk_late_%d;" % stage for stage in range(6)]
for stage in range(6):
    source_net = "core_clk" if stage == 0 else "core_clk_late_%d" % (stage - 1)
    chain.append("  BUFx2_ASAP7_75t_R case_late_%d (.A(%s), .Y(core_clk_late_%d));" % (stage, source_net, stage))
head = re.search(r"^\s*input core_clk;\s*$", text, re.M)
if head is None:
    sys.exit("flat_late_partition_clock: no core_clk input in %s" % source)
text = text[:head.end()] + "\n" + "\n".join(chain) + text[head.end():]
print("case: %d pins of core_clk moved behind six BUFx2" % len(uses))

with open(target, "w") as netlist:
    netlist.write(text)
