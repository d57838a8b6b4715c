# Mudstone-EQI

Mudstone-EQI is the egress elephant-queue isolator of one eight-port pipe of
a 51.2 Tb/s switch. For every port it counts bytes per flow in a 1,024-entry
heavy-hitter table, moves a flow that crosses a byte threshold from its class
queue to one of 24 dedicated queues, and holds that queue at the queue manager
until the flow's older descriptors have left, so the flow stays in order. It
is built on the ASAP7 PDK as the top level `eqi_top` with eight hardened
`eqi_port` partitions and 72 two-port SRAM macros, at 1 GHz (release 2.2).

![eqi_top of release 2.2 after routing, run r14](runs/r14/eqi_top_routed.png)

## Status

Release 2.2 is the current design. It holds release 2.1's function in its
sources (a dequeue event with bit 19 set is a flush event and acts on
nothing) and mends two faults of the partition that releases 2.0.1 and 2.1
share: a `THRESHOLD` write from zero could migrate one descriptor, because
the migration flag and the threshold test came from two values of the
register, and a class queue deeper than 65,535 descriptors released a
migrated flow's hold early, because the depth and drain counters were 16
bits wide. The flag is now registered with the test, and the counters are
21 bits wide, the widest that the frozen partition outline holds, so the
deepest queue is 2,097,151 descriptors (Interface Specification, section
4.5). The design is laid out anew; release 2.1's metal-only ECO of release
2.0.1 is no longer built, and its scripts and patches stay in `eco/`,
outside the build and CI, and run at commit `ad700c6`.

Its figures come from run r14, one `make signoff` and then `make handoff`
from a fresh clone of commit `7ae125f` with an empty build folder and HOME,
8 threads (4,730 s and 43 s). Both levels give SIGNOFF PASS (`eqi_port`: 29
passed, `eqi_top`: 30 passed), with the lock compared and every recorded
figure within 2% of the development build's, whose final DEFs the run
rebuilt identically, and the hand-off views were built and checked. Of the
project's own scripts 14 passed and 2 failed, the hold-shift script and the
stage-gate script (Open items). Both levels pass the sign-off, but with two
of the project's scripts failed release 2.2 is not signed off; the two
misses stand in `signoff/pending`.

The table gives the targets against the figures of run r14. Figures of
timing paths through the register file `fakeregfile_128x64` are estimates,
because the kit gives it a typical timing view only, which the constraints
derate by 10% at every corner (marked *estimate*).

| Target | Specification or bound | Figure | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (partition, 29 passed; top, 30 passed) | r14 |
| Flush events, `THRESHOLD` from zero, deep class queue | Interface Specification, sections 3.3, 4.3 and 4.5 | 12 of 12 bench runs pass; `test=threshold_edge` and `test=epoch` fail on release 2.1's RTL (142 and 2,113 errors) | r14 |
| `core_clk` period | at most 1.000 ns (specification 1.176 ns) | 1.000 ns at both levels; *estimate* on register-file paths | r14 |
| Setup at SS, 5% OCV | WNS >= 0 | +34.5 ps (partition), +81.3 ps (top), +37.3 ps flat; *estimate* on register-file paths | r14 |
| Hold at SS and FF | WNS >= 0 | +14.5 ps (partition), +5.0 ps (top) at FF; flat +31.1 ps at SS, +5.0 ps at FF; *estimate* on register-file paths | r14 |
| Top's hold margin | at least the repair-to-sign-off shift | 8 ps against 9.7 ps at register ends and 32.5 ps at output ports (FF), **missed** | r14 |
| Stage gates | each margin at least its stage's shift to sign-off | placement 40 ps against 53.5 ps (partition), 90 ps against 126.3 ps (top), **missed**; every gate of the flow passes | r14 |
| Throughput and latency | 1,000 Mdesc/s, at most 8 cycles | 1,000 Mdesc/s, 7 cycles | r14 |
| Port registers within 5% of their mean | 50 ps, 5 ps kept in hand | 48.4 ps (SS), 40.5 ps (TT), 35.3 ps (FF) at the top, **1.6 ps in hand at SS**; 13.2 ps in the partition | r14 |
| Hold cells in the top's layout | at most 1,500 | 1,316 (partition 966) | r14 |
| Starting utilization of the partition | 53% +- 2% | 54.7% | r14 |
| Static IR drop | 0.5% partition, 2.0% top | 0.39%, 0.95% | r14 |
| Power at the workload | reported | 529.1 mW top (partition 65.0 mW) | r14 |
| Correlation | 95% within 25 ps | 100.0% (partition), 99.8% (top) | r14 |
| SLVT share | at most 25%, no SLVT sequential cells | 0.9% (partition), 2.1% (top), none | r14 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29/30, 18/20 (partition); 30/30, 20/20 (top) | r14 |
| Coverage | 90% of lines and branches | lines 100%, branches 97.7% (partition) and 98.6% (top) | r14 |
| Scan shift | every chain | 70 chains, 31,770 flops | r14 |
| Pipe cells | about 198,000 placed | 194,161 (21,856 a partition, 19,313 top) | r14 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | built and checked, 12 sessions within 1 ps | r14 |
| CI | at most 20 minutes | **23:29 on the quiet machine, missed** (release 2.1: 41:13); all 14 steps pass | r14 |

## Releases

Each release is listed below with the commits and the run behind its figures.

| Release | Design commit | README commit | Run | What changed |
|---|---|---|---|---|
| 1.0 | 4906605 | 263aaba | r06 | first release: both levels signed off |
| 1.1 | ac409f3 | 606c903 | r07 | `THRESHOLD` of zero turns migration off, ECO on the routed partition |
| 1.2 | 16f6cf7 | 28e16e8 | r08 | the top's hold cells removed by cause, partition of release 1.1 |
| 2.0 | 10fc86d | 7163fb5 | r10 | 1 GHz speed grade, release 1.1's function in the sources, spare cells |
| 2.0.1 | e39d0b1 | 268080e | r12 | flat hold closed by one reference for the port budgets, top's hold margin 8 ps, CI 43 to 39 min |
| 2.1 | not released | - | r13 (development build) | flush events ignored, by a metal-only ECO of release 2.0.1 (scripts run at `ad700c6`) |
| 2.2 | 7ae125f | 4e6c7c4 | r14 | release 2.1's function in the sources, `THRESHOLD` test and 21-bit depth counters mended, new layout |

The full tables of every release are in [Releases](doc/releases.rst), and
each release builds with `make signoff` from its own design commit. Releases
1.0 to 1.2, signed off from their own commits, now meet release 2.0's
testbench in the sign-off's lock check, where three testbench files differ,
so their runs r06 to r08 stand as their records.

## Open items

- The project's hold-shift script fails at the top: its routed repair keeps 8 ps of hold in hand, but from the repair's reading to sign-off's the output ports shift by up to 32.5 ps at FF, all ports of a partition column together (-19.6 to +27.5 ps a column), which points at the reconvergence credit against the port budgets' reference register that each reading chooses on its own extraction; this was not traced further. Two register ends shift by 9.7 ps. Those ends keep +20.6 ps and +26.1 ps or more at sign-off, and the top's hold is +5.0 ps. Skew bounds of 25, 35 and 40 ps for the top's tree were tried (30 ps built the 25 ps tree), and each failed the script on some class of end (`signoff/pending`).
- The project's stage-gate script fails at placement: the repair after global placement aims at the placement gate's margin, which the top needed after its synthesis for the 21-bit counters (+86.1 ps against 90 ps), and the later stages give that slack back for area, so placement reads 53.5 ps (partition) and 126.3 ps (top) above sign-off, over the margins of 40 and 90 ps (`signoff/pending`).
- The top's port registers lie 48.4 ps from their mean at SS, inside the 50 ps of the rule but with 1.6 ps of the 5 ps kept in hand.
- The deepest queue (2,097,151 descriptors, 128 MiB at the 64-byte minimum) is a requirement on the queue manager, set by the partition's frozen outline; the requirements give no figure for the queue manager's queues. The counters' maximum cannot be reached in simulation, so their stop at the maximum is not tested.
- The epoch run takes 25.8 s instead of 1.9 s with the deep class queue case, so the twelve runs take 40.5 s together on this machine (38.5 s of CPU), at the sign-off's advice of 40 s.
- The bench's deep-queue case drains a class queue of 65,545 descriptors; a dedicated queue deeper than 65,535 descriptors, which the 16-bit counters could find idle and reclaim while it held descriptors, is not tested.
- The reference model applies a port register write at its response, and accepts either value only from the response on, so a test of a `THRESHOLD` write keeps every count below both values, as the new case of `test=threshold_edge` does.
- Global routing ends with 2 (partition) and 3 (top) tracks of overflow, which detailed routing clears with no marker left.
- The flush case for a queue number of 8 + DQ or above sends queue 31, since the 5-bit field cannot carry 32 with DQ = 24; the flush cases check idle time and least-recently-used order only through the depth and register reads that the bench makes.
- The sign-off's routing check holds nets with a non-default rule to the LEF's spacing, not to that rule's.
- GDS files carry their time of writing, so their hashes differ between builds of the same layout; builds are compared by their DEFs.
- The clock-tree and global-route stages choose the port budgets' reference register before their wire estimate, so their port-path slacks differ from sign-off's choice; the stages that extract, and the correlation, read the constraints again after the wires.
- The hand-off constraints take the reference on the router's extraction, not on sign-off's; they agree with the handed-off SPEF, not with the sign-off figures of the Integration Notes, section 4 (review J7).
- The block was timed from the reference register's early and late arrivals, and the chip's derates on its own clock paths that the block's pin does not share are the chip's to cover (Integration Notes, section 4; review J2).
- CI takes 23:29 on this machine with nothing else running (commit b97cc2d, all 14 steps pass), against the aim of 20 minutes: each level's sign-off step builds the whole pipe's testbench for its bench, coverage and mutant checks and takes 1,226 s (partition) and 1,345 s (top) (Run r14, section 8). Release 2.1's CI took 41:13 with its two extra steps.
- The derates on the top's clock latency, the cause of the input ports' hold cells, are not removed (Run r09, section 3).
- A west-strip spare flip-flop used for a `mgmt_clk` fix must leave its `core_clk` chain (review G2).
- The clock-tree stage still reads both corners in one session (review H1 of release 1.2); the global route no longer repairs hold at the top.
- The partition's mutant check keeps three survivors: queue map line 85 and heavy-hitter table line 72, which change no output and fail the enable check (as in release 2.0.1), and bit 20 of the drain copy stuck at 0 (migrate line 182), which only a class queue of 1,048,576 descriptors or more shows, about 2.1 million cycles a run against the bench's 146,347 for its longest. No test covers the last.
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
both levels, the layout flow through placement (the top is placed on views
of the placed partition, so the top's sign-off checks need no routed
partition), the equivalence check of the partition, the early sign-off, the
floorplan checks, the enable check and the self-test cases of the project's
own checks. Independent steps run side by side on `CI_CORES` cores. The
other targets are these:

- `make layout` builds both levels to GDS (`build/flow/LEVEL/final.gds`).
- `make signoff` builds everything from a clean checkout and runs the whole sign-off of both levels, one at a time, then the project's own scripts.
- `make handoff` writes the hand-off views of both levels to `build/handoff` and checks them.
- `make hold-cells` counts each level's hold cells by stage and class of end.
- `make hold-shift` compares each level's routed-repair hold slack with sign-off's, end by end, against the repair's margin.
- `make path-classes` sorts a level's 1,000 worst setup ends at SS by cause (`PATHS_LEVEL`, `PATHS_STAGE` placed or routed, `PATHS_DB`) and writes the table to `build/own/paths`.
- `make ir-map` draws the top's drop by layer from its sign-off.
- `make rc-fit` fits the wire estimates to extraction.
- `make model` checks the Murphi models, outside CI.

The release 2.1 ECO (`eco/`, `signoff/eqi_port_eco.toml`, `signoff/eqi_top_eco.toml`)
is outside the build and CI; at commit `ad700c6`, `make eco` and `make
eco-checks` build and check it on release 2.0.1's layouts.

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
