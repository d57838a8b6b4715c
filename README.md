# Mudstone-EQI

Mudstone-EQI is the egress elephant-queue isolator of one eight-port pipe of
a 51.2 Tb/s switch. For every port it counts bytes per flow in a 1,024-entry
heavy-hitter table, moves a flow that crosses a byte threshold from its class
queue to one of 24 dedicated queues, and holds that queue at the queue manager
until the flow's older descriptors have left, so the flow stays in order. It
is built on the ASAP7 PDK as the top level `eqi_top` with eight hardened
`eqi_port` partitions and 72 two-port SRAM macros, at 1 GHz (release 2.0).

![eqi_top of release 2.0 after routing, run r10](runs/r10/eqi_top_routed.png)

## Status

Release 2.0 is the current release: the 1 GHz speed grade. It is the pipe of
release 1.2, cycle for cycle at its pins, with release 1.1's function in the
sources, closed at a `core_clk` period of 1.000 ns at both levels, with
spare cells in both levels (Run r09: trials of the 1 GHz speed grade; Run
r10: release 2.0). Its figures come from run r10, one `make signoff` and then
`make handoff` from a fresh clone of commit `10fc86d` with an empty build
folder and HOME, 8 threads. Both levels are signed off (SIGNOFF PASS,
`eqi_port` and `eqi_top`), and the hand-off views were built and checked.
Of the project's own scripts on that run, 15 passed and 2 failed: the flat
timing of the pipe misses hold at FF by 8.0 ps, and the correlation and flat
timing stopped on the spare cells' open outputs, which they counted as
drivers without parasitics. Commit `159c6d9` fixes that count, and the
correlation then passed on the run's layouts. The flat hold miss is open
(`signoff/pending`), so release 2.0 is not signed off as a whole.

The table gives the targets of release 2.0 against the figures of run r10.

| Target | Specification or bound | Release 2.0 | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (partition, top) | r10 |
| `core_clk` period | at most 1.000 ns (specification 1.176 ns) | 1.000 ns at both levels | r10 |
| Setup at SS, 5% OCV | WNS >= 0 | +25.2 ps (partition), +50.9 ps (top), +38.1 ps flat | r10 |
| Hold at SS and FF | WNS >= 0 | +13.1 ps (partition), +2.6 ps (top) at FF; flat +21.4 ps at SS, **-8.0 ps at FF (156 ends), missed** | r10 |
| Throughput and latency | 1,000 Mdesc/s, at most 8 cycles | 1,000 Mdesc/s, 7 cycles | r10 |
| Port registers within 5% of their mean | 50 ps, 5 ps kept in hand | 39.8 ps worst corner (sign-off) | r10 |
| Hold cells in the top's layout | at most 1,500 | 1,158 (partition 961) | r10 |
| Spare cells | about 1% of each level | 187 a partition, 180 at the top | r10 |
| Static IR drop | 0.5% partition, 2.0% top | 0.38%, 0.92% | r10 |
| Power at the workload | reported | 527.3 mW top (partition 64.8 mW) | r10 |
| Router markers | 0 | 0 at both levels | r10 |
| Stage gates | pass | pass at both levels | r10 |
| Correlation | 95% within 25 ps | 100.0% (partition), 98.5% (top), after `159c6d9` | r10 |
| SLVT share | at most 25%, no SLVT sequential cells | 3.3% (partition), 3.4% (top), none | r10 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29/30, 19/20 (partition); 30/30, 20/20 (top) | r10 |
| Bench runs | all pass | 12 of 12 | r10 |
| Scan shift | every chain | 70 chains, 29,522 flops | r10 |
| Pipe cells | about 180,000 routed | 177,357 (19,794 a partition, 19,005 top) | r10 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | built and checked, 12 sessions within 1 ps | r10 |
| CI | at most 20 minutes | not measured on the quiet machine (35 min on 8 cores beside whole sign-off runs) | - |

## Releases

Each release is listed below with the commits and the run behind its figures.

| Release | Design commit | README commit | Run | What changed |
|---|---|---|---|---|
| 1.0 | 4906605 | 263aaba | r06 | first release: both levels signed off |
| 1.1 | ac409f3 | 606c903 | r07 | `THRESHOLD` of zero turns migration off, ECO on the routed partition |
| 1.2 | 16f6cf7 | 28e16e8 | r08 | the top's hold cells removed by cause, partition of release 1.1 |
| 2.0 | 10fc86d | 7163fb5 | r10 | 1 GHz speed grade, release 1.1's function in the sources, spare cells |

The full tables of every release are in [Releases](doc/releases.rst), and
each release builds with `make signoff` from its own design commit. Releases
1.0 to 1.2, signed off from their own commits, now meet release 2.0's
testbench in the sign-off's lock check, where three testbench files differ,
so their runs r06 to r08 stand as their records.

## Open items

- The flat timing of the pipe misses hold at FF by 8.0 ps on 156 of the top's input-port ends (for example `desc_in_data[205]` to `g_port[2].u_in_regs.port_desc_data[13]`), which the top's own sign-off passes at +2.6 ps. The cause was not examined (`signoff/pending`).
- The top's hold margin at FF keeps 2.6 ps at sign-off; the shift behind it was measured once, on the development build (Design Plan, section 6.1).
- The derates on the top's 447 ps clock latency, the cause of the input ports' hold cells, are not removed: a stronger trunk moved the latency by 22 ps at most, and the partition's tree from strong buffers raised its insertion delay (Run r09, section 3).
- A west-strip spare flip-flop used for a `mgmt_clk` fix must leave its `core_clk` chain (review G2).
- The clock-tree stage still reads both corners in one session (review H1 of release 1.2); the global route no longer repairs hold at the top.
- CI time on the quiet machine was not measured for this release; the last run took 2,118 s on 8 cores beside whole sign-off runs.
- The partition's mutant check keeps two survivors (queue map line 85, heavy-hitter table line 71), which change no output and fail the enable check.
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
both levels, the layout flow through placement (the top's flow routes the
partition first), the equivalence check of the partition, the early
sign-off, the floorplan checks, the enable check and the self-test cases of
the project's own checks. Independent steps run side by side on `CI_CORES`
cores. The other targets are these:

- `make layout` builds both levels to GDS (`build/flow/LEVEL/final.gds`).
- `make signoff` builds everything from a clean checkout and runs the whole sign-off of both levels, then the project's own scripts.
- `make handoff` writes the hand-off views of both levels to `build/handoff` and checks them.
- `make hold-cells` counts each level's hold cells by stage and class of end.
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
- [Release 1.1 ECO](doc/eco.rst): the ECO's method, bounds and result
- [Wire Estimate Correlation](doc/correlation.rst): the global-route estimate against extraction
- [Hand-off Views](doc/handoff.rst): each view with its run and check
- [Releases](doc/releases.rst): the full tables, open items and runs of every release
- [Layout runs](runs/runs.rst): the table of layout runs, with the record of each run beside it
- `signoff/pending`: every open sign-off item with its figure
