# Mudstone-EQI

Mudstone-EQI is the egress elephant-queue isolator of one eight-port pipe of
a 51.2 Tb/s switch. For every port it counts bytes per flow in a 1,024-entry
heavy-hitter table, moves a flow that crosses a byte threshold from its class
queue to one of 24 dedicated queues, and holds that queue at the queue manager
until the flow's older descriptors have left, so the flow stays in order. It
is built on the ASAP7 PDK as the top level `eqi_top` with eight hardened
`eqi_port` partitions and 72 two-port SRAM macros, at 850 MHz.

![eqi_top after routing, run r03](runs/r03/eqi_top_routed.png)

## Targets and results

Figures come from run r03, the whole sign-off of both routed levels on commit
`d7f0761` (record `runs/r03_signoff.rst`), and from the project's own scripts
on the same layouts. The RTL and the outlines are frozen. The design is
**not signed off**: the partition gives SIGNOFF PASS, the top SIGNOFF OPEN with its static IR drop above the specification's share. Figures through the register file rest on its
typical-only timing view and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) | met at both levels | r03 |
| Setup at SS, 5% OCV | WNS >= 0 | +45.0 ps (partition), +130.3 ps (top), +44.4 ps flat | r03 |
| Hold at SS and FF | WNS >= 0 | +14.8 ps (partition), +2.2 ps (top), +0.8 ps flat | r03 |
| Sign-off verdict | SIGNOFF PASS | PASS (partition), OPEN (top: IR drop) | r03 |
| Throughput | 850 Mdesc/s a port | 850.3 Mdesc/s | `test=workload` |
| Latency | at most 8 core cycles | 7 | `test=workload` |
| Partition cells | about 17,500 synthesized, 19,200 routed (ceiling 46,000) | 19,233 routed, 17,036 synthesized | r03 |
| Top's own cells | about 7,600 synthesized (ceiling 28,000) | 25,128 routed, 7,646 synthesized | r03 |
| Pipe cells | about 180,000 routed | 178,992 routed | r03 |
| SLVT share | at most 25% | 1.2% (partition), 1.3% (top) | r03, own script |
| Partition outline | 53% starting utilization | 100.44 x 102.6 um, 54.5% routed | r03 |
| Die | 2:1, two rows of four | 473.04 x 236.52 um | r03 |
| Static IR drop | 0.5% partition, 2.0% top | 0.32% (partition), 3.63% (top), open | r03 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29/30 and 19/20 (partition), 29/30 and 20/20 (top) | r03 |
| Coverage | 90% of lines and branches | 100% and 97.9% (partition), 100% and 98.7% (top) | r03 |
| Correlation | 95% within 25 ps | 98.8% (partition), 79.2% (top), open | r03, own script |
| Stage gates | every gate passes | pass at both levels | r03, own script |
| Partition insertion delay | 250 ps at SS | 171 ps | r03, own script |

## Status

Closed: the specification, the design plan and the review table; the full
RTL of both levels, now frozen with the outlines above; two Murphi models; the
self-checking testbench, with the mutant and coverage bars met at both levels;
both levels through clock tree, routing, routed repair, extraction and GDS;
the hand-off views of the partition; the whole sign-off of the partition
(SIGNOFF PASS); the project's own scripts for scan shift through all 70
chains, four-state reset, flat timing of the pipe, layout figures, SLVT share
and stage gates.

Open, each with its figure in `signoff/pending`: the top's static IR drop
(3.63% against 2.0%), so the top is not signed off; the correlation of the
top (79.2% against 95%). Weaknesses that no check fails: the top's clock tree
has 182 ps of skew before repair and is balanced by some 6,800 hold buffers,
so the flat hold slack of the pipe is only 0.8 ps; the sign-off DRC samples
windows, and earlier layouts showed V4.S.1-2-3 markers beside the partition's
macros that the router's own check does not see; the top's wire fit was made
on an earlier layout of the top; the testbench's check of the open window of a
request has not been seen to fail on a bad input; CI takes about 34 minutes
(the mutant and coverage checks of both levels take 23 of them) against an
aim of 20.

## Using the repository

The test command, which CI runs, is:

    make check

It runs the project sign-off's lock, design, bench, mutant and coverage
checks at both levels, the flow of `eqi_port` through global placement with
its own checks, the equivalence check of that netlist against the RTL, the
flow of the top through placement (which routes the partition for its
views), the early sign-off of both levels, the floorplan checks and the
self-test cases that each of the project's own checks must fail. Other
targets:

- `make layout`: both levels to GDS (`build/flow/LEVEL/final.gds`)
- `make handoff`: the partition's GDS, LEF, timing views of each corner,
  netlist, SPEF and SDC, and the top's GDS, netlist and SPEF, in `build/handoff`
- `make signoff`: both levels from a clean checkout to GDS, the whole sign-off
  of both, then the project's own scripts (scan shift, four-state reset,
  flat timing, layout figures, SLVT share, correlation, stage gates)
- `make rc-fit`: the wire fit of the estimates to extraction
- `make model`: the Murphi models, outside CI

The project needs the machine's `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS signs a level off. It also needs the synthesis,
layout, simulation and equivalence tools listed with their versions in
`tools/README.rst`, plus OpenROAD, KLayout, Verilator, Rumur and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `build/` holds every result
and is rebuilt from committed files.

## Documents

- `doc/plan.rst`: design plan, with the pipeline, memories, clocks, floorplan, budgets, stage margins and frozen outlines
- `doc/interface.rst`: interface specification, what is seen at the ports and registers
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: review findings and what covers them
- `runs/runs.rst`: table of layout runs and their records
- `signoff/pending`: every open sign-off item with its figure
