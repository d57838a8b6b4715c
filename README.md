# Mudstone-EQI

Mudstone-EQI is the egress elephant-queue isolator of one eight-port pipe of
a 51.2 Tb/s switch. For every port it counts bytes per flow in a 1,024-entry
heavy-hitter table, moves a flow that crosses a byte threshold from its class
queue to one of 24 dedicated queues, and holds that queue at the queue manager
until the flow's older descriptors have left, so the flow stays in order. It
is built on the ASAP7 PDK as the top level `eqi_top` with eight hardened
`eqi_port` partitions and 72 two-port SRAM macros, at 850 MHz.

![eqi_top after routing, run r06](runs/r06/eqi_top_routed.png)

## Release 1.1

Release 1.1 lets software take one port out of flow isolation at run time: a
`THRESHOLD` of zero turns migration off on its port, while counting,
eviction, drain, hold and reclaim carry on (Interface Specification,
sections 4.3, 5.2 and 7). It is made as an ECO on the routed partition of
release 1.0, whose sources and layout scripts are not edited: the RTL, model
and testbench changes are patches in `eco/patches`, and the ECO is a stage
of its own on release 1.0's routed database (Release 1.1 ECO, section 3).
The ECO added 10 cells (the zero test of `THRESHOLD` and one OR gate at one
point of the pool's allocation logic, outside the UPD loop), removed,
resized and moved none, and routed 39 nets again. The top's own layout is
release 1.0's, with the ECO'd partition's views and GDS.

Release 1.1 is tag `v1.1`. Its figures come from run r07: one `make signoff`
and then `make handoff` from a fresh clone of commit `ac409f3` with an empty
build folder (its record, Run r07: release 1.1, the ECO and its sign-off,
in `runs/`); the commits after it change
documents only. Run r07 rebuilt release 1.0 DEF for DEF as run r06 made it
(SHA-256 `f001baab...` and `18617393...`), signed it off again, applied the
ECO and signed off both levels of release 1.1.

![The ECO's cells and rerouted nets in eqi_port, run r07](runs/r07/eqi_port_eco.png)

| Target | Specification or bound | Release 1.0 (r06) | Release 1.1 (r07) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (partition), PASS (top) | PASS (partition), PASS (top); release 1.0 again PASS, PASS |
| Setup at SS, 5% OCV | WNS >= 0; partition no worse than +28.6 ps (ECO goal) | +38.6 ps (partition), +182.6 ps (top), +47.2 ps flat | +38.4 ps (partition), +182.5 ps (top), +47.2 ps flat |
| Hold at SS and FF | WNS >= 0 | +14.9 ps (partition), +15.4 ps (top), +14.9 ps flat at FF | +14.9 ps (partition), +15.4 ps (top), +14.9 ps flat at FF |
| UPD loop, flow's extraction | not longer than release 1.0 | +50.9 ps | +50.9 ps |
| Cells added, removed, resized | at most 20 each (twice the cone, ECO goal) | - | 10, 0, 0 |
| Cells moved | none (frozen placement) | - | 0 |
| Nets routed again | at most 78 (ECO goal) | - | 39 |
| Top's layout | unchanged (frozen, 25 items) | - | 0 cells added, removed, resized or moved, 0 nets |
| Equivalence | ECO'd netlist equal to the patched synthesis and RTL | - | 3,291 of 3,291 registers, 183 outputs, 1,314 macro inputs; RTL check PASS |
| Partition cells | ceiling 46,000 | 17,025 synthesized, 19,411 routed | 17,050 synthesized, 19,421 routed |
| Pipe cells | about 180,000 routed | 176,214 | 176,294 |
| Power at the workload | - | 56.92 mW (partition), 462.19 mW (top) | 56.92 mW, 462.19 mW |
| Static IR drop | 0.5% partition, 2.0% top | 0.34%, 0.81% | 0.34%, 0.81% |
| Mutants caught | 85% of 30, 70% of 20 in control | 29/30, 19/20 (partition); 29/30, 20/20 (top) | 29/30, 19/20 (partition); 30/30, 20/20 (top) |
| Coverage | 90% of lines and branches | 100%, 97.9% (partition); 100%, 98.7% (top) | the same |
| Bench runs | all pass | 10 runs | 12 runs (`threshold_off`, `threshold_edge` added) |
| Enable check | the two enables that no pin shows | - | passes; fails on each of the two surviving mutants |
| Scan shift | every chain | 70 chains, 29,326 flops | 70 chains, 29,326 flops |
| SLVT share | at most 25% | 0.8%, 2.9% | 0.8%, 2.9% |
| Correlation | 95% within 25 ps | 100.0% (partition) | 100.0% (partition) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | built and checked | built and checked, 12 sessions within 1 ps |

## Release 1.0, the frozen base

Release 1.0 (tag `v1.0`) is the design of commit `4906605`, signed off by run
r06: one `make signoff` and then `make handoff` from a fresh clone of that
commit with an empty build folder (its record, Run r06: release sign-off of
both levels, in `runs/`). It is the
frozen base of release 1.1: `make` still builds its databases, run r07 made
them again DEF for DEF and signed them off again, and `make handoff
HANDOFF_LAYOUT=build/flow` gives its views. Every figure below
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
(Hand-off Views). Release 1.1: the specification's revision, the reference
model and bench for a `THRESHOLD` of zero, the ECO of the routed partition,
the whole sign-off of both levels with it (SIGNOFF PASS in run r07, with the
ECO's own goals), the project's scripts on the pipe with the ECO'd
partition, the enable check, and the hand-off views of release 1.1.

Open and weak, none failing a check of the sign-off or of the project:

- In both releases the sign-off's mutant check of the partition keeps two
  survivors, the map write gate held open (queue map, line 85) and the
  upper-bank read without a valid descriptor (heavy-hitter table, line 71).
  Neither changes an output; the enable check asserts both enables inside
  the partition and fails on each mutant.
- Release 1.0's configuration of the top keeps its survivor
  `rtl/eqi_migrate.sv:82` (`~pool[e]` stuck at 1 in `first_free` of port 7),
  since release 1.0's bench stays as it was; release 1.1's bench adds a
  pool-order test that catches it (30 of 30 in run r07).
- Release 1.1: the test of a `THRESHOLD` write of zero racing a migration
  that takes the last free queue accepts either outcome inside the window,
  so it does not tell the releases apart; the steps after a queue is freed
  do.
- Release 1.1: the time from which `IDLE_CYCLES` counts after a lower value
  is written is stated in the specification (section 4.5, review E8) rather
  than changed in the design.
- Release 1.1: the top's DEF is release 1.0's with one comment line naming
  the release, because the sign-off's frozen check refuses a start that is
  the final layout itself and its layout reader takes neither the router's
  database nor a DEF HISTORY statement.
- The sign-off's RTL check leaves four pool registers
  (`u_migrate.pool_free[1]` to `[4]`) undecided in its proof, in both
  releases, and passes them on its random runs; the equivalence check to
  the synthesis proves all 3,291.
- The enable check repeats the four-state bench's partition instance and
  clock set-up, since the benches of release 1.0 stay unedited. The two
  four-state benches share their report and descriptor code through the
  benches' common include.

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

CI passed 16 of 16 steps (and its package step) from a fresh clone of
commit ac409f3 with an empty HOME in 1,102 s (18.4 minutes) on the machine's
15 cores with nothing else running, against the aim of 20 minutes. The three
steps added for release 1.1 (the sign-off's source checks of both ECO
configurations and the enable check) run beside release 1.0's; the longest
step is the top's ECO configuration, 999 s. Without them, CI took 764 s
(commit 862a2d4).

## Using the repository

The test command, which CI runs, is:

    make check

It runs the project sign-off's lock, design, bench, mutant and coverage
checks at both levels, for release 1.0 and for the patched sources of
release 1.1, the flow of `eqi_port` through global placement with its own
checks, the equivalence check of that netlist against the RTL, the flow of
the top through placement (which routes the partition for its views), the
early sign-off of both levels, the floorplan checks, the enable check of the
patched partition, and the self-test cases that each of the project's own
checks must fail. Independent steps run side by side on `CI_CORES` cores
(all of the machine's unless set). Other targets:

- `make layout`: both levels of release 1.0 to GDS (`build/flow/LEVEL/final.gds`)
- `make eco`: release 1.1, the ECO on release 1.0's routed partition, its
  views and the top's GDS with it (`build/eco/LEVEL/final.gds`)
- `make handoff`: GDS, abstract LEF, timing views at SS, TT and FF, netlists,
  SPEF and stand-alone constraints of each mode and corner of both levels of
  release 1.1, in `build/handoff`, with their checks (`HANDOFF_LAYOUT=build/flow`
  for release 1.0's)
- `make signoff`: both levels of release 1.0 from a clean checkout to GDS,
  the whole sign-off of both, the project's own scripts (scan shift,
  four-state reset, flat timing, layout figures, SLVT share, correlation,
  stage gates, the self-test case on the routed levels, drop maps), then the
  ECO of release 1.1, the whole sign-off of both levels with it and the same
  scripts on its pipe, with the enable check and its self-test cases
- `make eco-picture`: the ECO's new cells and rerouted nets drawn on the partition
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
- `doc/eco.rst`: the ECO of release 1.1, its method, bounds and result
- `doc/correlation.rst`: correlation of the global-route estimate with extraction
- `doc/handoff.rst`: the hand-off views, each with its run and check
- `runs/runs.rst`: table of layout runs and their records
- `signoff/pending`: every open sign-off item with its figure
