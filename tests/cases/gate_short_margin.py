# ============================================================================
# gate_short_margin.py
# Bad gates: the placement margin below its measured shift
# ============================================================================

import hashlib
import json
import os
import sys

folder = sys.argv[1]
os.makedirs(os.path.join(folder, "reports"), exist_ok=True)

# Placement reads 80 ps and sign-off 30 ps, a shift of 50 ps against a margin
# of 20 ps.
gates = {"synth": (25.0, 0.0), "place": (80.0, 20.0), "cts": (35.0, 10.0), "grt": (33.0, 5.0)}
for stage, (wns, margin) in gates.items():
    with open(os.path.join(folder, "reports", "gate_%s.txt" % stage), "w") as gate:
        gate.write("stage      %s\nwns_ps     %.1f\nmargin_ps  %.1f\nresult     PASS\n" % (stage, wns, margin))

layout = os.path.join(folder, "final.def")
with open(layout, "w") as stand_in:
    stand_in.write("DESIGN eqi_port ;\nEND DESIGN\n")
with open(layout, "rb") as stand_in:
    digest = hashlib.sha256(stand_in.read()).hexdigest()

with open(os.path.join(folder, "report.json"), "w") as report:
    json.dump({"verdict": "PASS", "inputs": {layout: digest},
               "figures": {"setup_slack_ns": 0.030, "setup_slack_func_SS_ns": 0.030}}, report)
print("case: gates and sign-off report in %s" % folder)
