# Mudstone-EQI

Mudstone-EQI is the egress elephant-queue isolator of one eight-port pipe of
a 51.2 Tb/s switch. For every port it counts bytes per flow in a 1,024-entry
heavy-hitter table, moves a flow that crosses a byte threshold from its class
queue to one of 24 dedicated queues, and holds that queue at the queue manager
until the flow's older descriptors have left, so the flow stays in order. It
is built on the ASAP7 PDK as the top level `eqi_top` with eight hardened
`eqi_port` partitions and 72 two-port SRAM macros, at 850 MHz.

![eqi_top of release 1.2 after routing, run r08](runs/r08/eqi_top_routed.png)

## Status

Release 1.2 is the current release. It keeps release 1.1's function and
partition, and rebuilds the top's placement, clock tree, hold repair and
routing to remove hold cells by cause: the routed repair pads only the ends
that miss its measured margin and reads one corner a session, and the clock
tree reaches the input-port registers 75 ps early, with scan chains of their
own (Run r08: release 1.2, the top's hold cells). Its figures come from run
r08, one `make signoff` and then `make handoff` from a fresh clone of design
commit `16f6cf7` with an empty build folder. The commits after it change CI
(`4fa20f1`), the documents, and the flow scripts' structure (`9268560`, with
every DEF the same as run r08's). Release 1.0's partition, the
ECO'd partition and the top of release 1.2 are signed off (SIGNOFF PASS, all
three), and every project script passed on the same run.

The table gives the targets of release 1.2 against the figures of run r08.

| Target | Specification or bound | Release 1.2 | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (partition 1.0, ECO'd partition, top) | r08 |
| Setup at SS, 5% OCV | WNS >= 0 | +38.4 ps (partition), +149.2 ps (top), +47.2 ps flat | r08 |
| Hold at SS and FF | WNS >= 0 | +14.9 ps (partition), +7.7 ps (top), +7.7 ps flat, at FF | r08 |
| Hold cells in the top's layout | at most 1,500 (aim 500) | 1,353 (release 1.1: 4,250), aim missed | r08 |
| Top's own cell area | no larger than 2,477.5 um2 (release 1.1) | 2,300.2 um2 | r08 |
| Power at the workload, top | no higher than 462.19 mW | 462.09 mW (partition 56.92 mW) | r08 |
| Flat setup at SS and hold at FF of the pipe | at least 0 | +47.2 / +7.7 ps (release 1.1: +47.2 / +14.9 ps) | r08 |
| Port registers within 5% of their mean | 58.8 ps | 58.1 ps at SS (0.7 ps to spare) | r08 |
| Router markers after detailed routing | 0 | 0 at both levels | r08 |
| Stage gates | pass | pass at both levels | r08 |
| Correlation | 95% within 25 ps | 100.0% (partition), 97.9% (top) | r08 |
| Static IR drop | 0.5% partition, 2.0% top | 0.34%, 1.08% | r08 |
| Partition cells | ceiling 46,000 | 17,050 synthesized, 19,421 routed | r08 |
| Pipe cells | about 180,000 routed | 173,506 | r08 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29/30, 19/20 (partition); 30/30, 20/20 (top) | r08 |
| Coverage | 90% of lines and branches | 100%, 97.9% (partition); 100%, 98.7% (top) | r08 |
| Bench runs | all pass | 12 of 12 | r08 |
| Scan shift | every chain | 70 chains, 29,326 flops | r08 |
| SLVT share | at most 25% | 0.8% (partition), 3.3% (top) | r08 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | built and checked, 12 sessions within 1 ps | r08 |

## Releases

Each release is listed below with the commits and the run behind its figures.

| Release | Design commit | README commit | Run | What changed |
|---|---|---|---|---|
| 1.0 | 4906605 | 263aaba | r06 | first release: both levels signed off |
| 1.1 | ac409f3 | 606c903 | r07 | `THRESHOLD` of zero turns migration off, ECO on the routed partition |
| 1.2 | 16f6cf7 | 28e16e8 | r08 | the top's hold cells removed by cause, partition of release 1.1 |

The full tables of releases 1.0 and 1.1 are in [Releases](doc/releases.rst),
and each release builds and signs off with `make signoff` from its own design
commit.

## Open items

None of these fails a check of the sign-off or of the project.

- The partition's mutant check keeps two survivors (queue map line 85, heavy-hitter table line 71), which change no output and fail the enable check.
- Release 1.0's top keeps the survivor `rtl/eqi_migrate.sv:82`, which release 1.1's pool-order test catches.
- The test of a zero `THRESHOLD` racing a migration for the last free queue accepts either outcome inside the window.
- The start of the `IDLE_CYCLES` count after a lower value is written is stated in the specification (section 4.5, review E8), not changed in the design.
- The sign-off's RTL check leaves `u_migrate.pool_free[1]` to `[4]` undecided, and the equivalence check proves all 3,291 registers.
- The enable check repeats the four-state bench's partition instance and clock set-up, because release 1.0's benches stay unedited.
- The top keeps 1,353 hold cells, under the release's bound of 1,500 but over the aim of 500; 1,196 of them serve the input-port registers at FF (Run r08, section 3).
- The port registers' spread at SS is 58.07 ps against the sign-off's limit of 58.8 ps, so the input registers' early offset has 0.7 ps of headroom.
- The top's mean clock latency rose from 393.8 to 450.3 ps, because the tree delays the other registers to make the input registers early.
- Sign-off's reference register lies between the early and the balanced registers, so a small change of the top's layout can move the input ends' hold by up to 18 ps (Run r08, section 4, trial 11).
- Four input ports keep a port buffer only because a hold cell stands there (`desc_in_data[492]`, `[493]`, `[505]`, `[668]`).
- The clock-tree and global-route stages read both corners in one session, so most input cells come from the routed repair (review H1).
- CI takes 22.5 minutes, over its aim of 20, because the top's sign-off checks wait for its power grid stage, which now needs the partition routed and its ECO applied (180 s).
- The partitions keep 957 hold cells each (413 clock tree, 338 global route, 206 routed repair), outside this release.
- The drop analysis spreads a partition's current evenly along its pins, and a hand estimate in M9 is about twice its figure (Design Plan, section 5.4).
- The sign-off's DRC samples windows, and the router's leftover markers stop only the sign-off's routing check (Design Plan, section 5.2).
- The testbench's open-window check cannot fail for a request that waits on the core.

## Building and testing

CI runs `.ci/run`, which checks the packages and then calls the test command
(with `CI_CORES` set to the machine's core count):

    make check

It runs the sign-off's lock, design, bench, mutant and coverage checks of
release 1.0's partition, the ECO'd partition and the top (on the sources of
release 1.1), the layout flow through placement (the top's flow routes the
partition and applies its ECO first), the equivalence check of the partition,
the early sign-off, the floorplan checks, the enable check and the self-test
cases of the project's own checks. Independent steps run side by side on
`CI_CORES` cores. On the quiet machine CI passed 15 of 15 steps (16 with
the packages) in 1,347 s for commit `4fa20f1`, over its aim of 20 minutes.
The other targets are these:

- `make layout` builds release 1.0's partition and the top of release 1.2 to GDS (`build/flow/LEVEL/final.gds`).
- `make eco` applies the ECO of release 1.1 to release 1.0's routed partition and writes its views (`build/eco/eqi_port`), from which the top is built.
- `make signoff` builds everything from a clean checkout and runs the whole sign-off of release 1.0's partition, the ECO'd partition and the top, then the project's own scripts.
- `make handoff` writes the hand-off views of release 1.2 (the ECO'd partition and the top) to `build/handoff` and checks them.
- `make hold-cells` counts each level's hold cells by stage and class of end.
- `make path-classes` sorts a level's 1,000 worst setup ends at SS by cause (`PATHS_LEVEL`, `PATHS_STAGE` placed or routed, `PATHS_DB`) and writes the table to `build/own/paths`.
- `make eco-picture` draws the ECO's new cells and rerouted nets on the partition.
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
- [Release 1.1 ECO](doc/eco.rst): the ECO's method, bounds and result
- [Wire Estimate Correlation](doc/correlation.rst): the global-route estimate against extraction
- [Hand-off Views](doc/handoff.rst): each view with its run and check
- [Releases](doc/releases.rst): the full tables, open items and runs of every release
- [Layout runs](runs/runs.rst): the table of layout runs, with the record of each run beside it
- `signoff/pending`: every open sign-off item with its figure
