..
   ============================================================================
   r13_eco_signoff.rst
   Run r13: release 2.1 ECO sign-off on the development build
   ============================================================================

==========================================================
Run r13: release 2.1 ECO sign-off on the development build
==========================================================

Run r13 is the whole sign-off of the release 2.1 ECO at both levels on the
development build, made on 2026-12-24 before the release run, with 8
threads: ``signoff run signoff/eqi_port_eco.toml -j 8 --record`` (4,036 s)
and then ``signoff run signoff/eqi_top_eco.toml -j 8 --record`` (5,068 s),
one after the other, and the CI timings of section 5. It is not the release run of release 2.1, which has
not been made. The figures of the two ECO configurations in
``runs/signoff.csv`` come from it.

The build's release 2.0.1 layouts equal run r12's (``eqi_port`` DEF
0b022963..., ``eqi_top`` DEF c3b5f001..., SHA-256). The ECO's partition DEF
is 96c16e35..., made by the scripts of commit d9ed001 and made again,
identical, at commit 00cfc60 (which adds the hold-loop margin setting to the
ECO script). The ECO's top DEF is release 2.0.1's with one comment line
(119e94ef...). The GDS files carry their time of writing, so their hashes
change on every build; the DEFs are compared instead.

Both configurations passed:

.. code-block:: text

   SIGNOFF PASS eqi_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eqi_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check reads N/A on both, as the runs wrote the figures
(``--record``) and so compared none. The lines of both runs are in
``runs/r13/signoff_eqi_port_eco.txt`` and ``runs/r13/signoff_eqi_top_eco.txt``.

1. The change
=============

The ECO's cells and rerouted nets are shown below, on the partition with its
macros and every spare cell (``make eco-picture``). The route runs from the
AND of the dequeue valid and the reset (left) round the foot of the
``u_hh_table.u_way2_bank0`` memory to island ``spare_5``, back to the hold
buffer of ``deq_valid``, and from island ``spare_5`` down to the port buffer
of island ``spare_2`` and the flush pin on the south edge.

.. image:: r13/eqi_port_eco.png
   :width: 400

.. image:: r13/eqi_port_eco_window.png
   :width: 300

Table 1 lists the cells used. Each is a spare of release 2.0, found by query
(Release 2.1 ECO, section 2.2); the reach is the largest distance to a pin
that it joins.

================  ==============  ===========  ===============  ==========  ==========
Role              Spare           Cell         Place (um)       Island      Reach (um)
================  ==============  ===========  ===============  ==========  ==========
Point inverter    ``spare_5_5``   INVx1        82.00, 49.55     spare_5     19.9
Point gate        ``spare_5_11``  NOR2x1       82.03, 49.27     spare_5     57.3
Port buffer       ``spare_2_7``   BUFx2        82.38, 12.29     spare_2     37.3
================  ==============  ===========  ===============  ==========  ==========

Table 2 gives the frozen checks and the ECO's goals.

======================  =====================================  =====================================
Figure                  ``eqi_port_eco``                       ``eqi_top_eco``
======================  =====================================  =====================================
Cells added, removed    0, 0, 0, 0                             0, 0, 0, 0
resized, moved
Nets rerouted           7 (bound 7)                            0 (bound 0)
Layers held             V5, M6 (0 changes each)                M1 to M9, V1 to V8 (0 changes each)
Kept                    ports, pins, pin order, outline,       the same and the netlist (0 changes
                        clock tree, placement, base layers     each)
                        (0 changes each)
======================  =====================================  =====================================

The 7 nets are routed on M2 to M4 (216 um: M2 5, M3 168, M4 41) with 163
vias, of which one V4 lands on the flush pin's M5 shape. M5 and V4 are
therefore not held; the aim of leaving M5 unchanged is missed by that one
via (Release 2.1 ECO, section 3).

2. Results
==========

The main figures are listed below beside those of release 2.0.1 (run r12).
Sign-off figures are at SS with 5% OCV for setup and at FF for hold.

==================================  ===================  ===================
Figure                              Run r12 (2.0.1)      Run r13 (2.1 ECO)
==================================  ===================  ===================
Setup, partition / top              +25.2 / +50.9 ps     +21.8 / +50.9 ps
Hold at FF, partition / top         +13.1 / +3.8 ps      +13.1 / +3.8 ps
Hold at SS and TT, top              +27.7 / +13.9 ps     +27.7 / +13.9 ps
Power, top / partition              527.3 / 64.8 mW      527.3 / 64.8 mW
Static drop, top / partition        0.92% / 0.38%        0.92% / 0.38%
Mutants, partition                  28/30, 19/20         28/30, 19/20
Mutants, top                        30/30, 20/20         30/30, 20/20
Coverage, partition lines/branches  100% / 97.9%         100% / 97.9%
Coverage, top lines/branches        100% / 98.7%         100% / 98.7%
Bench runs                          12 of 12             12 of 12 (flush cases in
                                                         ``core_reset``)
DRC markers judged                  0 / 0                0 / 0
==================================  ===================  ===================

The partition's worst setup path is now the ECO's: from ``core_rst_n``
through the AND ``_30781_``, the spare inverter and NOR2 and the hold buffer
``hold3103`` into ``deq_valid`` (``runs/r13/eqi_port_eco_setup_ss.rpt``).
The NOR2 drives 9.1 fF back to the hold buffer with a slew of 146 ps, and
the path keeps +21.8 ps against +200.5 ps before the ECO on the router's
extraction. The next path is release 2.0.1's worst, +25.0 ps into
``u_ring_node.ring_out_data[12]``.

The flush paths at the top, from each port's input register
``g_port[N].u_in_regs.port_deq_data[19]`` to the partition's pin, keep at
least +89.3 ps of hold at FF (``u_port0``) and +209.9 ps at SS, and
+380.3 ps of setup at SS, in the top's sign-off with the changed partition's
views.

The mutant survivors of the partition are those of release 2.0.1: 7 (a clock
gate's test enable inverted at SE), 15 (queue map line 85) and 108
(heavy-hitter table line 71). No new survivor came from the patched RTL.

3. Project scripts on the changed layouts
=========================================

``make eco-checks`` ran the project's scripts on the changed layouts of the
same build after both sign-offs (``ECO checks: 11 passed, 0 failed``, 1,169
s at 8 threads). Release 2.0.1's own scripts were not run again; their
results are run r12's on the same base DEFs.

==========================  ===========================================================
Check                       Result
==========================  ===========================================================
``eco-cases-release``       caught: release 2.0.1's RTL fails the flush cases
                            (``BENCH FAIL 325 errors``)
``eco-scan-shift``          SCAN PASS: the partition's 8 chains (3,313 flops), and the
                            top's 70 chains (29,522 flops) with the changed netlist
                            in every partition
``eco-xcheck``              XCHECK PASS at both levels, 0 unknown samples
``eco-flat-timing``         no negative slack in 4 sessions: setup +38.1 (SS) /
                            +241.5 (FF) ps, hold +27.7 (SS) / +3.8 (FF) ps, edge hold
                            +8.1 ps, reference within 0.08 ps of sign-off's
``eco-hold-shift``          partition FF 3.7 ps (4,814 ends), SS 2.2 ps; top FF 7.1
                            ps (5,764 ends), SS 6.6 ps; margin 8 ps
``eco-layout-figures``      partition 19,794 cells, 961 hold cells, insertion 171.8
                            ps; top 1,179 hold cells (bound 1,500), port registers
                            0 of 1,976 beyond 50 ps of their mean (worst 34.7 ps)
``eco-slvt-share``          3.3% (partition), 3.4% (top), no SLVT sequential cell
``eco-correlation``         986 of 1,000 ends (98.6%) within 25 ps, the changed
                            partition routed globally afresh against its extraction
``eco-ir-map``              worst drop 0.75% (VDD) and 0.92% (VSS) of 0.7 V
``eco-enables``             ENABLES PASS on the patched partition
``eco-hold-loop``           the ECO script with a 40 ps hold margin takes 2 spare
                            buffers (27.2, 37.8, 58.3 ps) and ends
==========================  ===========================================================

The sign-off's port window of the top is that of run r12: 39.8 (SS), 34.5
(TT) and 31.6 ps (FF) on ``core_clk``, against 50 ps.

Before this run, ``eco-correlation`` had not run: the global route of the
changed partition, read from its routed database, passed over every routed
net and left no global routes (``EST-0005``). Commit 54df182 removes the
signal nets' detailed wires first; the check then ran and passed.

4. Hand-off views
=================

``make handoff`` on the same build wrote the views of the changed design
(the ECO'd partition, and the top's release 2.0.1 layout with it in its
GDS) and checked them: ``PASS hand-off timing, 12 sessions within 1.0 ps``.
The partition's hand-off session at SS reads +12.0 ps of setup on the
router's extraction, the ECO's path.

5. Continuous integration
=========================

CI runs the lock, design, bench, mutant and coverage checks of the two ECO
configurations in place of release 2.0.1's bench, mutant and coverage
checks, keeps release 2.0.1's lock and design checks (step
``design-base``), and proves the patched synthesis equal to the patched RTL
(step ``equiv-eco``). The two new steps run in the layout lane, which ends
well before the sign-offs.

5.1 Step times
--------------

The CI run on the landing of commit d9ed001 failed one step,
``design-base``, in 2 s: its ``--only lock,design`` argument stood inside a
make call, whose comma split it, so the step ran ``tee`` with ``-j``.
Commit 1cc62a5 holds the list in a variable; the step then passed on the
development build.

CI was then timed twice on this machine with nothing else running, each
from a fresh clone with an empty HOME (``.ci/run``, 15 cores): at commit
9cdad17 and, after the fix of section 5.3, at commit e6634fe. The step
times are listed below (seconds, with the start of each step), beside
release 2.0.1's timing on the same machine (Run r12, section 4).

=================  ===============  ===============  ===============  ===============
Step               r12 (bb10b57)    9cdad17          e6634fe          964a51d
=================  ===============  ===============  ===============  ===============
signoff-port       2,100 from 0     2,069 from 0     2,043 from 0     2,135 from 0
signoff-top        2,202 from 140   2,386 from 102   2,322 from 141   2,325 from 142
flow-port          108 from 0       81 from 0        112 from 0       112 from 0
flow-top           32 from 108      21 from 81       29 from 112      30 from 112
layout-port        3 from 140       2 from 102       2 from 141       2 from 142
equiv              13 from 143      11 from 104      13 from 143      13 from 144
early-port         294 from 156     263 from 115     278 from 156     243 from 157
layout-top         20 from 450      17 from 378      15 from 434      15 from 400
early-top          440 from 470     338 from 395     357 from 449     349 from 415
floorplan-port     5 from 910       5 from 733       7 from 806       5 from 765
floorplan-top      6 from 915       5 from 738       5 from 813       5 from 770
selftest-sources   1,589 from 0     197 from 0       231 from 0       240 from 0
selftest-layout    442 from 921     386 from 743     384 from 818     410 from 775
enables            67 from 0        45 from 0        61 from 0        62 from 0
design-base        -                59 from 1,129    69 from 1,202    72 from 1,185
equiv-eco          -                71 from 1,188    95 from 1,271    95 from 1,257
All steps          2,342            2,488            2,463            2,467
Whole job          2,354 (39:14)    2,494 (41:34)    2,473 (41:13)    2,475 (41:15)
CPU time           20,446           18,343           17,354           17,790
=================  ===============  ===============  ===============  ===============

The first timing passed every step but took 41:34, 2 min 20 s longer than
release 2.0.1's 39:14; the top's sign-off ended last. Its models'
conversions, read from their files' times, took 137 to 194 s longer each
than in release 2.0.1's timing (the top's bench model 827 s against 633 s),
while their compiles took about as long or less. The cause was the release 2.1
bench patch: it ran the flush cases as a fifth suite in the case statement
of ``run_on_all_ports``, which the simulator inlines at each of its twelve
calls, so the flush cases' code, with the tasks that it calls inlined
again, was copied into every call.

With the patch changed (commit e6634fe) the models' conversions came back
to release 2.0.1's (the top's bench model 632 s against 633 s), but CI
still took 41:13, 1 min 59 s longer than release 2.0.1's. The top's bench
model's one long C++ file, which holds the main test coroutine, now
compiles last: 1,534 s against 1,398 s in release 2.0.1's timing (706 s
alone). The file holds the flush test of the patched bench and has 163,036
lines against 158,304 (3.0% more), and the compiler's time grows faster
than the size of one function; the share of that growth in the 136 s was
not measured apart from the load of the other builds. A third timing
(commit 964a51d) ran every step but the top's flow steps and sign-off at
nice 10, so that the top's compile would take a core first: 41:15, no gain,
and the change was reverted.

So CI of release 2.1 takes 41:13 on this machine with nothing else
running, against release 2.0.1's 39:14: the requirement that CI not get
longer is missed by 1 min 59 s. The simulator's builds of the whole pipe's
testbench set CI's length, and what shortens them lies inside the locked
testbench (section 5.4).

5.2 Where the time goes
-----------------------

The simulator's build commands were taken from the sign-off's folders of a
CI run (``bench/build.log.cmd`` and ``compile.log.cmd``) and repeated with
the simulator's statistics (``--stats --stats-vars``), per-file compile
times and the compiler's time report, on four cores of a machine that ran
other builds at the same time, so the figures may be a few percent high.

- Each sign-off builds three models of the whole pipe's testbench (bench,
  coverage, mutants), so CI builds six. The two coverage models are
  byte-identical, and the two bench models differ only in the probe's bind
  lines. Only the sign-off can share a model between configurations.
- Conversion of the bench model took 493 s on one thread, of which the
  gate stage took 457 s. ``eqi_top`` with its eight partitions and no
  testbench converts in 24.5 s, and the bench with only the workload test
  reachable in 29.4 s (gate stage 0.8 s). The gate stage made about the
  same number of substitutions in each case (7,899 against 6,768 and
  7,910), so its time follows the size of the testbench code that it walks,
  not the RTL.
- The testbench's tasks are inlined call by call: ``mgmt_access`` 379
  times, ``present`` 762, the random generator's ``next`` 2,294, ``put``
  595. The linked testbench grows from about 25,000 nodes to about 620,000.
  The main test procedure becomes one coroutine of 158,104 lines (11.3 MB)
  in one C++ file, which the simulator's function splitting cannot divide.
- That file is the whole compile's long pole: 706 s and 2.8 GB at the
  sign-off's ``-O1`` (760 s for the coverage model), 814 s at ``-Os``, 83 s
  at ``-O0``. Every other file of the model ends within its first 390 s.
- The RTL is not a cause. The partitions share one class of 10.2 MB that
  compiles in about 50 CPU seconds.

5.3 What was changed, outside the RTL and the testbench
-------------------------------------------------------

- The two bench builds of the source self-test cases build without the
  simulator's gate stage and unoptimized (``-fno-gate``, ``OPT_FAST=-O0``),
  passed on the sub-make's command line, each in its own case folder. The
  generated testbench code is the same with or without the gate stage, and
  the scan-fault case ends in the same verdict line. One such build takes
  about 140 s and 260 CPU seconds, against about 1,560 s before. The
  sign-offs' own builds are the sign-off's and were not changed.
- The release 2.1 bench patch starts the flush cases of the eight ports
  from one fork loop of its own in the flush test, as ``run_on_all_ports``
  does for the other suites, and no longer adds them to that task's case
  statement (commit e6634fe). The cases and their schedule are unchanged,
  and the twelve runs pass. The top's bench conversion with the sign-off's
  command took 575 s with it, while the previous patch's conversion, run
  beside it, had not ended after 13 minutes.
- The release 2.1 steps were placed so that the critical path stays the
  top's sign-off: the base lock and design checks and the patched
  equivalence run in the layout lane.

5.4 What lies inside the locked testbench, for a later release
---------------------------------------------------------------

=============================================  ==========================  ==========================  =====================================
Item                                           Today, a model              Measured bound              Expected effect
=============================================  ==========================  ==========================  =====================================
Test procedures inlined into one coroutine     gate stage 457 s,           0.8 s and 29.4 s with one   about 450 s off each build's chain,
                                               conversion 493 s            test reachable              about 2,700 CPU s a CI run
Main coroutine as one C++ file                 706 s compile (-O1), 2.8    41 s for the whole          about 650 s off each compile chain
                                               GB                          one-test model
Fork bodies of the all-ports runner            290 s in two files          not measured apart          part of the line above
Coverage of the testbench's own lines          coroutine 12.2 MB, 760 s    not measured                follows the first two lines
=============================================  ==========================  ==========================  =====================================

The management access should exist once, for example as one driver process
serving a queue of requests, and the tests should loop over tables of
requests instead of unrolled calls. The simulator's own escape does not
serve this testbench: ``no_inline_task`` on the access tasks fails with
``IMPURE`` (a non-inlined task that references an outside variable), and
the control-file form is not supported by the installed simulator (5.046).
Both were tried on a copy of the testbench. With the inlining gone, the
mutant check's runs and proofs (500 to 850 s) would set each sign-off's
length; a CI of about 20 minutes is then plausible, but not measured.

6. Not checked
==============

Run r13 is not the release run: ``make signoff`` from a fresh clone, which
also signs off release 2.0.1 again and runs every project script on the same
build, has not been made for release 2.1. The base configurations were not
run again in run r13; their verdicts are run r12's on the same DEFs.

The whole ECO sign-offs of run r13 ran their bench, coverage, mutant and
gate-simulation checks on the bench patch of commit 9cdad17. Commit e6634fe
changes where that patch starts the flush cases (section 5.3), without
changing a case or its schedule; on it only the patched bench's twelve runs
(all pass, on a build without the simulator's gate stage) and the flush
cases on release 2.0.1's RTL (caught, 325 errors) were run, besides CI.
