..
   ============================================================================
   r14_release.rst
   Run r14: release 2.2, two partition faults mended and a new layout
   ============================================================================

==================================================================
Run r14: release 2.2, two partition faults mended and a new layout
==================================================================

Release 2.2 holds release 2.1's flush function in its sources and mends two
faults of the partition. Its RTL, testbench and flow changed in the
commits from 75522fb to 7ae125f, and both levels were laid out anew. Run r14
is the development build's sign-off runs of those layouts and then the
release run, ``make signoff`` and ``make handoff`` from a fresh clone of
commit 7ae125f with an empty build folder and an empty HOME, 8 threads, on
2026-12-25 from 07:33 UTC.

The release run took 4,730 s for ``make signoff`` and 43 s for ``make
handoff``. Both levels were signed off at 1.000 ns (``SIGNOFF PASS
eqi_port: 29 passed``, ``SIGNOFF PASS eqi_top: 30 passed``), with the lock
compared (3 of 3 items at each level) and every recorded figure within 2%
of ``runs/signoff.csv`` (``PASS record 16 of 16`` and ``17 of 17``), and
``make handoff`` passed (``PASS hand-off timing, 12 sessions within 1.0
ps``). The final DEFs equal those of the development build (``eqi_port``
1b8c74ea..., ``eqi_top`` 0875fca1..., SHA-256). Of the project's scripts
14 passed and 2 failed (``signoff: 16 passed, 2 failed`` with the two
sign-off runs), the hold shift and the stage gates (section 5), so release
2.2 is not signed off in full. The layout pictures are ``r14/eqi_top_routed.png``
and ``r14/eqi_port_routed.png``, and excerpts of the reports are in
``r14/``.

1. The faults and their cases
=============================

A ``THRESHOLD`` write from zero to a non-zero value migrated one
descriptor. The threshold test that UPD uses (the gap and the length flag)
is registered at RDQ, while the migration flag was taken in UPD from the
register's present value, so the descriptor in UPD in the cycle after the
write carried a test made against zero, which every count reaches, with
migration already on. The flag is now a register loaded with the test under
the same clock gate (commit 8128c0e). The bench case, at the end of
``test=threshold_edge``, writes zero to every port, sends a new flow of 0
or 64 bytes on every port in every cycle with dequeues and flushes, and
writes each port's ``THRESHOLD`` in turn to a random value above every
count.

A class queue deeper than 65,535 descriptors released a migrated flow's
hold early: the depth counters stopped at 0xFFFF and the drain counter
copied that. The bench case, at the end of ``test=epoch``, fills one class
queue of every port with 65,540 descriptors beside other classes' traffic,
migrates a flow of 65,535 bytes at its sixth descriptor (drain copy
65,545), reads ``DEPTH`` and drains the queue at about one descriptor a
cycle, with the flow's order checked at the queue-manager model. The
reference model keeps its own depth width, so that narrower counters fail.

The new testbench was built on both sources:

=========================  ==========================  ===========================  ==========
Run                        Sources before the mends    Mended sources               Time (s)
=========================  ==========================  ===========================  ==========
``test=threshold_edge``    FAIL, 142 errors            PASS                         1.7
``test=epoch``             FAIL, 2,113 errors          PASS                         25.8
other ten runs             PASS                        PASS                         13.0
=========================  ==========================  ===========================  ==========

The first errors on the sources before the mends:

.. code-block:: text

   test=threshold_edge  BENCH FAIL 142 errors, first desc_egress: cycle 10727 port 0:
                        serial 743 flow 604981373 len 64 egress q10 ded mig, expected q6
   test=epoch           BENCH FAIL 2113 errors, first reg_value: target 0 address 023:
                        read 0000ffff, expected 00010009

With the testbench before these cases, the epoch run took 1.9 s, so the deep
class queue case adds about 24 s to every repetition of the runs.

2. Counter width and the outline
================================

The first mend made the counters 32 bits wide. The partition then
synthesized to 23,158 cells and its cells took 3,463 um2 at the start of
placement, 60.7% of its frozen core with the macros, against the Design
Plan's 53% and the floorplan check's 2% either way. The same outline was
placed for four widths:

=========  =================  ===================  ===========
Width      Synthesized cells  Start utilization    Check
=========  =================  ===================  ===========
32 bits    23,158             60.7%                FAIL
24 bits    19,712             55.9%                FAIL
22 bits    -                  55.2%                FAIL
21 bits    18,895             54.7%                PASS
20 bits    18,561             54.2%                PASS
=========  =================  ===================  ===========

The counters are 21 bits wide (commit d209023), and the Interface
Specification, section 4.5, gives the deepest queue, 2,097,151
descriptors as the port counts them. Wider counters need a larger outline,
which is fixed at RTL freeze.

3. Layout changes
=================

Every layout change below came from a gate or check that failed on the
development build, and each was judged on the flow's gates and on the
sign-off's slack and clock checks before the whole runs.

- Ring read data (commit 8128c0e). With 32-bit depths the ring paths into
  ``ring_out_data`` met the clock-tree gate by 1.9 to 9.1 ps against its 10
  ps: the read data was a chain of ifs, and two hold buffers at the flop's
  input sat on both the read and the pass-through path. The read data is
  now an AND-OR of its exclusive selects, and the gate read +17.7 ps.
- Synthesis aim (commit 5213008). The synthesis gate wants an estimated
  slack of zero or more, and with the whole period as the aim the estimate
  landed at -0.3 to +1.5 ps after small RTL changes. Synthesis aims at 99%
  of the period.
- Placement repair (commit eba6de9). Resynthesized for the 21-bit counters,
  the top's placement read +86.1 ps against its gate of 90 ps, on the
  statistics counters, which the repair had sized down to its margin of 10
  ps and more. The repair now aims at the placement gate's margin. This is
  the cause of the stage-gate miss (section 5).
- Top's clock tree (commits 7befbd3 and d094098). With a skew bound of 40
  ps the early input-port registers spread over 60 ps across the ports, and
  sign-off read them 56.8 ps from the port registers' mean (36 of 1,976 over
  the 50 ps of the rule). The bounds below were tried, each with the
  flow's extraction at SS, sign-off's slack and clock checks, and the
  project's hold-shift and hold-cell scripts.

=====  ====================  =================  ============  ==========  =========================
Bound  Port registers' mean  Port registers     Sign-off      Hold cells  Largest hold shift (FF,
       late arrival at SS    from the mean      hold at FF    (top)       SS) against 8 ps
       (flow)
=====  ====================  =================  ============  ==========  =========================
40 ps  472.2 ps              56.8 ps, FAIL      +5.1 ps       1,036       7.0, 12.0 ps
35 ps  488.1 ps              48.4 ps            +5.0 ps       1,316       32.5, 6.8 ps
25 ps  502.3 ps              29.2 ps (flow)     -0.1 ps       -           30.5, 14.8 ps
=====  ====================  =================  ============  ==========  =========================

A bound of 30 ps built the same tree as 25 ps. At 25 ps a routed hold margin
of 12 ps gave +6.2 ps of hold but 1,597 hold cells, over the bound of
1,500. The top is built with 35 ps.

4. Development build
====================

The layouts of commit 71e49e8's parent were signed off on the development
build with every check but coverage, mutants and gatesim (and the top's
DRC), with ``--record``, whose figures are in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PARTIAL eqi_port (not signed off): 25 passed; not applicable: antenna, record;
     not run: coverage, mutants, gatesim, frozen, rebuilt, levels, faults
   figures: synth_cells=18895 cell_area_um2=3157.6 power_mw=65.001 setup_slack_ns=0.034521
     hold_slack_ns=0.014504
   SIGNOFF PARTIAL eqi_top (not signed off): 24 passed; not applicable: antenna, record;
     not run: coverage, mutants, gatesim, frozen, drc, rebuilt, levels, faults
   figures: synth_cells=7668 cell_area_um2=2455.8 power_mw=529.1 setup_slack_ns=0.081254
     hold_slack_ns=0.004977

Of the project's scripts on those layouts 14 passed and 2 failed, the hold
shift and the stage gates (section 5).

5. Misses
=========

The hold-shift script fails at the top. From the routed repair's reading to
sign-off's, the output ports of each partition column shift together, by
-19.6 to +27.5 ps a column (32.5 ps at most). That points at the
reconvergence credit against the port budgets' reference register, which
each reading chooses on its own extraction, and was not traced further.
Those ends keep +20.6 ps or more at sign-off. Register ends shift by 9.7 ps at
most, 2 of them over the margin of 8 ps, both with +26.1 ps or more.

.. code-block:: text

   FAIL shift_ff   largest shift 32.5 ps (mean 3.3, p99 29.3) over 5926 ends, at most the repair's margin of 8.0 ps
   PASS shift_ss   largest shift 6.8 ps (mean 0.5, p99 4.3) over 383 ends, at most the repair's margin of 8.0 ps

The stage-gate script fails at placement. The repair after global
placement aims at the gate's margin since commit eba6de9, and the later
stages give that slack back for area, so placement reads far more than
sign-off:

.. code-block:: text

   FAIL gate_eqi_port_place  result PASS, margin 40.0 ps against a shift of 53.5 ps (88.0 to 34.5)
   FAIL gate_eqi_top_place   result PASS, margin 90.0 ps against a shift of 126.3 ps (207.6 to 81.3)

Both stand in ``signoff/pending``. A fix of the second would go back to the
repair's margin of 10 ps and mend the top's statistics counters at
placement by another means, and needs a new layout and sign-off of both
levels, which was not made.

6. Release run
==============

The main figures of the release run are listed below beside those of run
r12 (release 2.0.1). Sign-off figures are at SS with 5% OCV for setup and at
FF for hold. Timing through the register file is an estimate.

==================================  ===================  ===================
Figure                              Run r12              Run r14
==================================  ===================  ===================
Setup, partition / top              +25.2 / +50.9 ps     +34.5 / +81.3 ps
Hold at FF, partition / top         +13.1 / +3.8 ps      +14.5 / +5.0 ps
Flat setup, SS / FF                 +38.1 / +241.5 ps    +37.3 / +242.7 ps
Flat hold, SS / FF                  +27.7 / +3.8 ps      +31.1 / +5.0 ps
Flat hold across a partition edge   +8.1 ps              +13.3 ps
Top hold cells                      1,179                1,316
Partition hold cells                961                  966
Port registers from mean, SS/TT/FF  39.8 / 34.5 / 31.6   48.4 / 40.5 / 35.3
Power, top / partition              527.3 / 64.8 mW      529.1 / 65.0 mW
Static drop, top / partition        0.92% / 0.38%        0.95% / 0.39%
Correlation, partition / top        100.0% / 97.4%       100.0% / 99.8%
SLVT share, partition / top         3.3% / 3.4%          0.9% / 2.1%
Mutants, partition                  28/30, 19/20         29/30, 18/20
Mutants, top                        30/30, 20/20         30/30, 20/20
Coverage, lines / branches, top     -                    100% / 98.6%
Scan shift                          70 chains, 29,522    70 chains, 31,770
==================================  ===================  ===================

The partition's mutant check keeps three survivors. Two are release
2.0.1's: queue map line 85 and heavy-hitter table line 72 (line 71 before
the migration flag's port was added), which change no output. The third,
mutant 96, holds bit 20 of the drain copy at 0 (``rtl/eqi_migrate.sv`` line
182); only a class queue of 1,048,576 descriptors or more at a migration
shows it, about 2.1 million cycles a run, against 146,347 for the bench's
longest. No test was added for it. Mutant 7, a survivor of run r12, was set
aside by the sign-off's rule in this run.

The flat timing took the same reference registers as sign-off
(``g_port[7].u_in_regs.port_desc_data[77]`` at SS and
``u_resp_fifo.g_word[0].word_q[10]`` at FF, within 0.5 ps early and late).

7. Not run or not checked
=========================

- The counters' stop at 2^21 - 1 and a dedicated queue deeper than 65,535
  descriptors are not tested.
- A placement repair at 10 ps that sizes no cell down was tried once on a
  copy (partition placement +31.6 ps against its gate of 40 ps) and is not
  the fix of the stage-gate miss.

8. Continuous integration
=========================

CI was timed on this machine with nothing else running, ``.ci/run`` with
an empty HOME in a fresh clone of commit b97cc2d under the same parent as
the release run. It took 1,409 s (23:29), against 41:13 for release 2.1,
which also ran release 2.0.1's design checks and the patched synthesis's
equivalence. All 14 steps passed. The step times are listed below (seconds,
with the start of each step).

=================  ============  =================  ============
Step               Time (from)   Step               Time (from)
=================  ============  =================  ============
signoff-port       1,226 (0)     early-port         143 (69)
signoff-top        1,345 (61)    layout-top         7 (212)
flow-port          47 (0)        early-top          187 (219)
flow-top           14 (47)       floorplan-port     3 (406)
layout-port        1 (61)        floorplan-top      2 (409)
equiv              7 (62)        selftest-sources   110 (0)
enables            26 (0)        selftest-layout    192 (411)
=================  ============  =================  ============

The two sign-off steps set CI's length, and the aim of 20 minutes is missed
by 3 min 29 s.
