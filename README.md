# Mudstone-EQI

Mudstone-EQI is the egress elephant-queue isolator of one eight-port pipe of
a 51.2 Tb/s switch. For every port it counts bytes per flow in a 1,024-entry
heavy-hitter table, moves a flow that crosses a byte threshold from its class
queue to one of 24 dedicated queues, and holds that queue at the queue manager
until the flow's older descriptors have left, so the flow stays in order. It
is built on the ASAP7 PDK as the top level `eqi_top` with eight hardened
`eqi_port` partitions and 72 two-port SRAM macros, at 850 MHz.

![eqi_top after placement, run r01](runs/r01/eqi_top_placed.png)

## Targets and results

Figures come from run r01 on the final RTL of commit `64275e2` (24 dedicated
queues, see the record `runs/r01_trial_placement.rst`) and from the testbench
on the same RTL. The design is **not signed off**: it has been placed but has
no clock tree, routing or extraction yet, so the timing below is with ideal
clocks at placement. Figures through the register file rest on its typical-only view
and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) | placed, not routed | r01 |
| Setup at SS, 5% OCV, partition | WNS >= 0 at sign-off; -59 ps at placement | +62.2 ps | r01, placement |
| Setup at SS, 5% OCV, top | WNS >= 0 at sign-off; -59 ps at placement | +126.8 ps | r01, placement |
| Hold at FF | >= 0 | +5.4 ps (partition), +3.0 ps (top), ideal clocks | r01, placement |
| Throughput | 850 Mdesc/s a port | 850.3 Mdesc/s | `test=workload` |
| Latency | at most 8 core cycles | 7 | `test=workload` |
| Partition cells | about 23,000 (ceiling 46,000) | 18,546 placed, 17,541 synthesized | r01 |
| Top's own cells | about 14,000 (ceiling 28,000) | 14,521 placed, 7,618 synthesized | r01 |
| SLVT share | at most 25% | 5.2% (partition), 3.0% (top) | r01 |
| Partition outline | 53% starting utilization | 100.4 x 102.6 um, 53.6% | r01 |
| Die | 2:1, two rows of four | 473.0 x 236.5 um | r01 |
| Mutants caught | 85% of 30, 70% of 20 in control | 76.7% (partition), 70% (top), open | `signoff run --only mutants` |
| Static IR drop | 2.5% (1.0% partition, 1.5% top) | not run | - |
| Correlation, stage gates | 95% within 25 ps; every gate passes | not run | - |

## Status

Closed: the specification, the design plan and the review table; the full RTL
of both levels; two Murphi models; the self-checking testbench; placement of
both levels within the 5% target; the early sign-off (constraints and taps) of
both placed levels.

Open: the mutant score of both levels, below its bar, with the survivors
listed in `signoff/pending`; the testbench fails in the four-state simulator
from power-up, because the memory-clear row counter has no known start value
while reset is held from time zero (two-state runs from zeros, ones and
random starts pass); clock trees, routing, GDS and the whole sign-off of both
levels; the correlation record and the stage gates; the hand-off views beyond
the placement abstract.

## Using the repository

The test command, which CI runs, is:

    make check

It runs the project sign-off's lock, design, bench and mutant checks at both
levels, the flow of `eqi_port` through global placement with its own checks,
the equivalence check of that netlist against the RTL, the early sign-off of
both levels and the floorplan check. Other targets: `make place` (both levels
through placement), `make model` (the Murphi models, outside CI) and
`make signoff` (every level through the whole sign-off).

The project needs the machine's `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools listed
with their versions in `tools/README.rst`, plus OpenROAD, Verilator, Rumur and
the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `build/` holds
every result and is rebuilt from committed files.

## Documents

- `doc/plan.rst`: design plan, with the pipeline, memories, clocks, floorplan and budgets
- `doc/interface.rst`: interface specification, what is seen at the ports and registers
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: review findings and what covers them
- `runs/runs.rst`: table of layout runs and their records
