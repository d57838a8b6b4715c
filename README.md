# Mudstone-EQI

Mudstone-EQI is the egress elephant-queue isolator of one eight-port pipe of
a 51.2 Tb/s switch. For every port it counts bytes per flow in a 1,024-entry
heavy-hitter table, moves a flow that crosses a byte threshold from its class
queue to one of 24 dedicated queues, and holds that queue at the queue manager
until the flow's older descriptors have left, so the flow stays in order. It
is built on the ASAP7 PDK as the top level `eqi_top` with eight hardened
`eqi_port` partitions and 72 two-port SRAM macros, at 850 MHz.

![eqi_top after routing, run r06](runs/r06/eqi_top_routed.png)

## Release 1.0

Release 1.0 is the design of commit `4906605`, signed off by run r06: one
`make signoff` and then `make handoff` from a fresh clone of that commit with
an empty build folder (record `runs/r06_signoff.rst`). Every figure below
comes from run r06 unless its row names another source. The RTL and the
outlines are frozen. Figures through the register file rest on its
typical-only timing view and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (partition), PASS (top) | r06 |
| Clock | 850 MHz (1.176 ns) | met at both levels | r06 |
| Setup at SS, 5% OCV | WNS >= 0 | +38.6 ps (partition), +182.6 ps (top), +47.2 ps flat | r06 |
| Hold at SS and FF | WNS >= 0 | +14.9 ps (partition), +15.4 ps (top), +14.9 ps flat at FF | r06 |
| Throughput | 850 Mdesc/s a port | 850.3 Mdesc/s | r06, `test=workload` |
| Latency | at most 8 core cycles | 7 | r06, `test=workload` |
| Partition cells | about 17,500 synthesized, 19,200 routed (ceiling 46,000) | 17,025 synthesized, 19,411 routed | r06 |
| Top's own cells | about 7,600 synthesized (ceiling 28,000) | 7,663 synthesized, 20,926 routed | r06 |
| Pipe cells | about 180,000 routed | 176,214 routed | r06 |
| Top's hold cells | below 500 (project aim) | 4,634, missed | r06 |
| SLVT share | at most 25% | 0.8% (partition), 2.9% (top) | r06, own script |
| Partition outline | 53% starting utilization | 100.44 x 102.6 um, 54.7% routed | r06 |
| Die | 2:1, two rows of four | 473.04 x 236.52 um | r06 |
| Static IR drop | 0.5% partition, 2.0% top | 0.34% (partition), 0.65% VDD and 0.81% VSS (top) | r06 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29/30 and 19/20 (partition), 29/30 and 20/20 (top) | r06 |
| Coverage | 90% of lines and branches | 100% and 97.9% (partition), 100% and 98.7% (top) | r06 |
| Correlation | 95% within 25 ps | 100.0% (partition), 99.3% (top) | r06, own script |
| Stage gates | every gate passes | pass at both levels | r06, own script |
| Partition insertion delay | 250 ps at SS | 173.1 ps | r06, own script |
| Clock arrival, flat | one arrival at top and partition registers | 393.9 ps and 389.9 ps, 4.0 ps apart | r06, own script |
| Scan shift | every chain | 70 chains, 29,326 flops | r06, own script |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | built and checked | r06, `make handoff` |

## Status

Closed: the specification, the design plan and the review tables; the RTL of
both levels, frozen with the outlines above; two Murphi models; the
self-checking testbench; both levels through clock tree, routing, routed
repair, extraction and GDS; the whole sign-off of both levels (SIGNOFF PASS
in run r06); the project's own scripts for scan shift through all 70 chains,
four-state reset, flat timing of the pipe with the clock arrival at both
levels, layout figures, SLVT share, correlation, stage gates and the drop
maps; the hand-off views of both levels, with stand-alone constraints that
time the hand-off netlists to within 1 ps of the project's constraints
(`doc/handoff.rst`).

Open and weak, none failing a check of the sign-off or of the project:

- The top holds 4,634 hold cells against an aim of 500. About 1,700 are what
  the 1,017 input-port registers need, because a port's minimum input delay
  of zero counts from the mean clock arrival and the 5% derates act on the
  whole 390 ps of latency (Design Plan, section 4.1). Most of the rest come
  from the routed repair's 15 ps margin at the top. Clocking the input
  registers early moved the misses onto scan paths in a trial and was
  dropped; a chain order that keeps those registers together was not tried.
- The drop analysis spreads a partition's current evenly along its supply
  pins, which are written as 1.92 um segments so that the analysis does not
  draw the whole partition at the middle of each strap. The partition's
  register files at its west and east edges draw three quarters of its power,
  and a per-segment current was not tried. A hand estimate of the spreading
  in M9 is about twice the analysis's figure, and the gap is not explained
  (Design Plan, section 5.4). The analysis takes the register file's own
  4.7 mW a macro, above the 1.2 mW of the specification.
- The sign-off's DRC samples windows of each layout. The V4.S.1-2-3 markers
  of earlier layouts were traced to the router's vias on the inner half of
  the mirrored register files' pins and are prevented by an M5 blockage
  there (Design Plan, section 5.2); the router's leftover markers do not
  stop the flow, only the sign-off's routing check.
- The testbench's open-window check is caught failing on a decoder that
  answers a write cut by a core reset with status 0, but it cannot fail for
  a request that waits on the core, because a correct responder answers
  inside the check's four-cycle margin.

CI passed 13 of 13 steps from a fresh clone of commit 862a2d4 with an empty
HOME in 764 s (12.7 minutes) on the machine's 15 cores with nothing else
running, against the aim of 20 minutes (34 minutes before its steps ran
side by side).

## Using the repository

The test command, which CI runs, is:

    make check

It runs the project sign-off's lock, design, bench, mutant and coverage
checks at both levels, the flow of `eqi_port` through global placement with
its own checks, the equivalence check of that netlist against the RTL, the
flow of the top through placement (which routes the partition for its
views), the early sign-off of both levels, the floorplan checks and the
self-test cases that each of the project's own checks must fail. Independent
steps run side by side on `CI_CORES` cores (all of the machine's unless set).
Other targets:

- `make layout`: both levels to GDS (`build/flow/LEVEL/final.gds`)
- `make handoff`: GDS, abstract LEF, timing views at SS, TT and FF, netlists,
  SPEF and stand-alone constraints of each mode and corner of both levels, in
  `build/handoff`, with their checks
- `make signoff`: both levels from a clean checkout to GDS, the whole sign-off
  of both, then the project's own scripts (scan shift, four-state reset,
  flat timing, layout figures, SLVT share, correlation, stage gates, the
  self-test case on the routed levels, drop maps)
- `make ir-map`: the top's drop by layer, as maps, from its sign-off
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
- `doc/flow.rst`: the flow, its technology set-up, cell lists, wire table, stage margins and stages
- `doc/correlation.rst`: correlation of the global-route estimate with extraction
- `doc/handoff.rst`: the hand-off views, each with its run and check
- `runs/runs.rst`: table of layout runs and their records
- `signoff/pending`: every open sign-off item with its figure
