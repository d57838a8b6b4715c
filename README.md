# Mudstone-EQI

Mudstone-EQI is the egress elephant-queue isolator of one eight-port pipe of
a 51.2 Tb/s switch. For every port it counts bytes per flow in a 1,024-entry
heavy-hitter table, moves a flow that crosses a byte threshold from its class
queue to one of 24 dedicated queues, and holds that queue at the queue manager
until the flow's older descriptors have left, so the flow stays in order. It
is built on the ASAP7 PDK as the top level `eqi_top` with eight hardened
`eqi_port` partitions and 72 two-port SRAM macros, at 1 GHz (release 2.0.1,
and release 2.1 in preparation).

![eqi_top of release 2.0.1 after routing, run r12](runs/r12/eqi_top_routed.png)

## Status

Release 2.1 is in preparation and not yet released. It makes every port
ignore the flush events of the queue manager's next revision (a dequeue
event with bit 19 set acts on nothing; Interface Specification, revision
2.1) by a metal-only ECO of release 2.0.1 on the spare cells of release 2.0
(Release 2.1 ECO). In the partition a spare INVx1 and NOR2x1 gate the
dequeue valid and a spare BUFx2 buffers the flush pin; 7 nets are routed
again on M2 to M4, with one via onto the flush pin's M5 shape; no cell is
added, removed, resized or moved. The top needs no change, as it already
drives each partition's flush pin from its input register. On the
development build (run r13, commit `1cc62a5` and the ECO layout that
commit `00cfc60` rebuilds identically) both ECO configurations give SIGNOFF
PASS (`eqi_port_eco`: 29 passed, `eqi_top_eco`: 30 passed), the project's
scripts on the changed layouts pass (11 of 11 ECO checks), and `make handoff`
passes. The release run (`make signoff` from a fresh clone, rebuilding and
signing off release 2.0.1 as well) has not been made, so release 2.1 is not
signed off.

Release 2.0.1 is the current release. It is release 2.0, the 1 GHz speed
grade, with the flat hold miss of the pipe closed at its cause: the flat
timing took the port budgets' reference from the mean over the partitions'
registers as well, which lie 13.9 ps ahead of the top's, so its reference
launched 10.6 ps early at FF (Run r11). The reference is now defined once,
as the mean arrival at the top's own registers (Integration Notes, section
4), and every analysis takes it. Its figures come from run r12, one `make
signoff` and then `make handoff` from a fresh clone of commit `e39d0b1` with
an empty build folder and HOME, 8 threads. Both levels are signed off
(SIGNOFF PASS, `eqi_port` and `eqi_top`), the flat timing of the pipe passes
at SS and FF, and the hand-off views were built and checked. Of the
project's own scripts on that run 17 passed and 1 failed: the correlation,
whose two sides took their reference registers at different points. Commit
`bb10b57` fixes it, and it then passed on the run's layouts (Run r12,
section 3). The sign-off's lock check read N/A on that run, as the clone's
parent held no locked files, and passed when run afterwards on the same
clone. So release 2.0.1 is signed off at both levels, with the correlation
passing only after a script fix.

The table gives the targets of release 2.0.1 against the figures of run r12,
and release 2.1's ECO on the development build (run r13).

| Target | Specification or bound | Figure | Run |
|---|---|---|---|
| Release 2.1: flush events | act on nothing (Interface Specification, section 4.7) | 12 of 12 bench runs pass on the patched RTL; the flush cases fail on release 2.0.1's RTL (325 errors) | r13 |
| Release 2.1: ECO sign-off | SIGNOFF PASS of both ECO configurations | PASS (`eqi_port_eco`, `eqi_top_eco`), development build; release run not made | r13 |
| Release 2.1: frozen layout | no cell added, removed, resized or moved; M5 and M6 of the partition and every layer of the top unchanged | 0 cells changed; 7 nets rerouted (bound 7); V5, M6 and every top layer held; M5 and V4 changed by one via onto the flush pin (aim missed) | r13 |
| Release 2.1: CI | not longer than release 2.0.1's 39:14 on this machine | **41:13, missed by 1 min 59 s** (all steps pass) | r13 |
| Release 2.1: new paths | setup at SS, hold at SS and FF with the routed margins (10 and 8 ps) | +11.7 ps setup at SS, +108.0 and +45.2 ps hold (router's extraction); sign-off +21.8 ps setup, the partition's worst | r13 |
| Sign-off verdict | SIGNOFF PASS | PASS (partition, top) | r12 |
| `core_clk` period | at most 1.000 ns (specification 1.176 ns) | 1.000 ns at both levels | r12 |
| Setup at SS, 5% OCV | WNS >= 0 | +25.2 ps (partition), +50.9 ps (top), +38.1 ps flat | r12 |
| Hold at SS and FF | WNS >= 0 | +13.1 ps (partition), +3.8 ps (top) at FF; flat +27.7 ps at SS, +3.8 ps at FF | r12 |
| Top's hold margin | at least the repair-to-sign-off shift | 8 ps against 7.1 ps (FF) and 6.6 ps (SS) | r12 |
| Throughput and latency | 1,000 Mdesc/s, at most 8 cycles | 1,000 Mdesc/s, 7 cycles | r12 |
| Port registers within 5% of their mean | 50 ps, 5 ps kept in hand | 39.8 ps (SS), 34.5 ps (TT), 31.6 ps (FF) | r12 |
| Hold cells in the top's layout | at most 1,500 | 1,179 (partition 961) | r12 |
| Spare cells | about 1% of each level | 187 a partition, 180 at the top | r12 |
| Static IR drop | 0.5% partition, 2.0% top | 0.38%, 0.92% | r12 |
| Power at the workload | reported | 527.3 mW top (partition 64.8 mW) | r12 |
| Router markers | 0 | 0 at both levels | r12 |
| Stage gates | pass | pass at both levels | r12 |
| Correlation | 95% within 25 ps | 100.0% (partition), 97.4% (top), after `bb10b57` | r12 |
| SLVT share | at most 25%, no SLVT sequential cells | 3.3% (partition), 3.4% (top), none | r12 |
| Mutants caught | 85% of 30, 70% of 20 in control | 28/30, 19/20 (partition); 30/30, 20/20 (top) | r12 |
| Bench runs | all pass | 12 of 12 | r12 |
| Scan shift | every chain | 70 chains, 29,522 flops | r12 |
| Pipe cells | about 180,000 routed | 177,378 (19,794 a partition, 19,026 top) | r12 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | built and checked, 12 sessions within 1 ps | r12 |
| CI | at most 20 minutes | **39 min 14 s on the quiet machine, missed** (43 min 20 s before; the sign-off's simulator builds set the floor) | r12 |

## Releases

Each release is listed below with the commits and the run behind its figures.

| Release | Design commit | README commit | Run | What changed |
|---|---|---|---|---|
| 1.0 | 4906605 | 263aaba | r06 | first release: both levels signed off |
| 1.1 | ac409f3 | 606c903 | r07 | `THRESHOLD` of zero turns migration off, ECO on the routed partition |
| 1.2 | 16f6cf7 | 28e16e8 | r08 | the top's hold cells removed by cause, partition of release 1.1 |
| 2.0 | 10fc86d | 7163fb5 | r10 | 1 GHz speed grade, release 1.1's function in the sources, spare cells |
| 2.0.1 | e39d0b1 | 268080e | r12 | flat hold closed by one reference for the port budgets, top's hold margin 8 ps, CI 43 to 39 min |
| 2.1 | not released | - | r13 (development build) | flush events ignored, by a metal-only ECO of release 2.0.1's partition on spare cells; release run not made |

The full tables of every release are in [Releases](doc/releases.rst), and
each release builds with `make signoff` from its own design commit. Releases
1.0 to 1.2, signed off from their own commits, now meet release 2.0's
testbench in the sign-off's lock check, where three testbench files differ,
so their runs r06 to r08 stand as their records.

## Open items

- Release 2.1 is not signed off: its release run (`make signoff` from a fresh clone, all four configurations and every project script on one build, then `make handoff`) has not been made. Its figures come from the development build (run r13).
- Release 2.1's ECO misses the aim of an unchanged M5 in the partition by one via: the flush pin is an M5 shape, and the only way onto it is a V4 whose M5 enclosure lies inside the pin. M5 and V4 are therefore not in the frozen table (Release 2.1 ECO, section 3).
- Release 2.1's new path into `deq_valid` is the partition's worst setup path: +21.8 ps at sign-off, and 1.7 ps above the routed margin of 10 ps on the router's extraction (+11.7 ps), because its route runs round a memory to island `spare_5` and back.
- The flush case for a queue number of 8 + DQ or above sends queue 31, since the 5-bit field cannot carry 32 with DQ = 24; the flush cases check idle time and least-recently-used order only through the depth and register reads that the bench makes.
- The sign-off's routing check holds nets with a non-default rule to the LEF's spacing, so the clock trunks' double spacing beside the ECO's nets is covered only by the ECO script's own router markers (review K3).
- Release 2.1's CI takes 41:13 on this machine with nothing else running (commit e6634fe), against release 2.0.1's 39:14, so the requirement that CI not get longer is missed by 1 min 59 s. The release 2.1 bench patch first made every simulator conversion 137 to 194 s longer, by adding its flush cases to a task that is inlined at twelve calls; that is fixed. The rest is the top's bench model's one long C++ file (the main test coroutine, 3% larger with the flush test), which compiles last; what would shorten it lies inside the locked testbench (Run r13, section 5).
- GDS files carry their time of writing, so their hashes differ between builds of the same layout; builds are compared by their DEFs.

- The top's hold at FF keeps +3.8 ps at sign-off and in the flat timing. It rests on the routed repair's margin of 8 ps against a largest shift of 7.1 ps to sign-off, measured twice (Design Plan, section 6.1).
- The clock-tree and global-route stages choose the port budgets' reference register before their wire estimate, so their port-path slacks differ from sign-off's choice; the stages that extract, and the correlation, read the constraints again after the wires.
- The partitions' registers lie 13.9 ps ahead of the top's at SS (flat bound 30 ps). This no longer moves the port reference, but paths from the top into a partition have that much less than the split of the Design Plan, section 6, assumes (review J5).
- The hand-off constraints take the reference on the router's extraction, whose `core_clk` arrivals at the top lie 6.9 to 9.4 ps earlier than sign-off's; they agree with the handed-off SPEF, not with the sign-off figures of the Integration Notes, section 4 (review J7).
- The block was timed from the reference register's early and late arrivals, and the chip's derates on its own clock paths that the block's pin does not share are the chip's to cover (Integration Notes, section 4; review J2).
- CI takes 39 minutes on this machine with nothing else running, against the aim of 20: each sign-off's bench, coverage and mutant checks build the whole pipe's testbench (about 490 s of single-threaded conversion a model), and 20,446 CPU seconds cannot fit in 20 minutes on 15 cores (Run r12, section 4). The CI machine was not timed for this release.
- The derates on the top's 447 ps clock latency, the cause of the input ports' hold cells, are not removed (Run r09, section 3).
- A west-strip spare flip-flop used for a `mgmt_clk` fix must leave its `core_clk` chain (review G2).
- The clock-tree stage still reads both corners in one session (review H1 of release 1.2); the global route no longer repairs hold at the top.
- The partition's mutant check keeps three survivors on this machine: queue map line 85 and heavy-hitter table line 71, which change no output and fail the enable check, and a clock gate's test enable inverted (line 13 of the clock-gate wrapper), which the sign-off sets aside only when its analysis finishes in time (Run r12, section 1). No test covers the last.
- The test of a zero `THRESHOLD` racing a migration for the last free queue accepts either outcome inside the window.
- The sign-off's RTL check leaves `u_migrate.pool_free[1]` to `[4]` undecided, and the equivalence check proves all registers.
- The drop analysis spreads a partition's current evenly along its pins (Design Plan, section 5.4).
- The sign-off's DRC samples windows, and the router's leftover markers stop only the sign-off's routing check.
- The testbench's open-window check cannot fail for a request that waits on the core.

## Building and testing

CI runs `.ci/run`, which checks the packages and then calls the test command
(with `CI_CORES` set to the machine's core count):

    make check

It runs the sign-off's lock, design, bench, mutant and coverage checks of
both levels' release 2.1 configurations (`eqi_port_eco`, `eqi_top_eco`),
the lock and design checks of release 2.0.1's configurations, the layout
flow through placement (the top is placed on views of the placed partition,
so the top's sign-off checks need no routed partition), the equivalence
check of the partition and of the patched synthesis against the patched
RTL, the early sign-off, the floorplan checks, the enable check and the
self-test cases of the project's own checks. CI runs the bench, mutant and
coverage checks of the release 2.1 configurations in place of release
2.0.1's, because release 2.1 is the design that ships and each of those
checks builds the whole pipe's testbench with the simulator, which sets
CI's length; running both would add four such builds. Independent steps run side by side on `CI_CORES`
cores. The other targets are these:

- `make layout` builds both levels to GDS (`build/flow/LEVEL/final.gds`).
- `make signoff` builds everything from a clean checkout and runs the whole sign-off of both levels for release 2.0.1 and for the release 2.1 ECO, one configuration at a time, then the project's own scripts on both.
- `make handoff` writes the hand-off views of both levels to `build/handoff` and checks them (release 2.1's changed design; `HANDOFF_LAYOUT=build/flow` gives release 2.0.1's).
- `make eco` applies the release 2.1 ECO to the routed release 2.0.1 database (`build/eco`), `make eco-checks` runs the project's scripts on the changed layouts, and `make eco-picture` draws the change.
- `make hold-cells` counts each level's hold cells by stage and class of end.
- `make hold-shift` compares each level's routed-repair hold slack with sign-off's, end by end, against the repair's margin.
- `make path-classes` sorts a level's 1,000 worst setup ends at SS by cause (`PATHS_LEVEL`, `PATHS_STAGE` placed or routed, `PATHS_DB`) and writes the table to `build/own/paths`.
- `make ir-map` draws the top's drop by layer from its sign-off.
- `make rc-fit` fits the wire estimates to extraction.
- `make model` checks the Murphi models, outside CI.

The project needs the machine's `signoff` command, which is the project's
sign-off. Only its SIGNOFF PASS signs a level off. The synthesis, layout,
simulation and equivalence tools, with their versions and the steps each runs,
are listed in `tools/README.rst`. OpenROAD, KLayout, Verilator, Rumur and the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) are needed as well. `build/` holds
every result and is rebuilt from committed files.

## Documents

- [Design Plan](doc/plan.rst): pipeline, memories, clocks, floorplan, budgets, stage margins and frozen outlines
- [Interface Specification](doc/interface.rst): what is seen at the ports and registers
- [Integration Notes](doc/integration.rst): placing the pipe in the chip
- [Design Review](doc/design_review.rst): review findings and what covers them
- [Layout Flow](doc/flow.rst): technology set-up, cell lists, wire table, stage margins and stages
- [Release 2.1 ECO](doc/eco.rst): the metal-only ECO's method, spares, nets, layers and timing
- [Wire Estimate Correlation](doc/correlation.rst): the global-route estimate against extraction
- [Hand-off Views](doc/handoff.rst): each view with its run and check
- [Releases](doc/releases.rst): the full tables, open items and runs of every release
- [Layout runs](runs/runs.rst): the table of layout runs, with the record of each run beside it
- `signoff/pending`: every open sign-off item with its figure
