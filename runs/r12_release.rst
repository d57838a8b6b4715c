..
   ============================================================================
   r12_release.rst
   Run r12: release 2.0.1, the flat hold closed
   ============================================================================

============================================
Run r12: release 2.0.1, the flat hold closed
============================================

Run r12 is ``make signoff`` and then ``make handoff`` from a fresh clone of
commit e39d0b1 with an empty build folder and an empty HOME, 8 threads, on
2026-12-24 from 03:18 UTC (``make signoff`` 9,230 s, ``make handoff`` 100
s). Both levels were signed off at 1.000 ns (``SIGNOFF PASS eqi_port: 28
passed``, ``SIGNOFF PASS eqi_top: 29 passed``), and ``make handoff`` passed
(``PASS hand-off timing, 12 sessions within 1.0 ps``). The final DEFs equal
those of the development build (``eqi_port`` 0b022963..., that of run r10,
and ``eqi_top`` c3b5f001..., SHA-256). Of the project's scripts 17 passed
and 1 failed (``signoff: 17 passed, 1 failed``, the correlation, section 3).

The sign-off's lock check read N/A at both levels, because the clone's
parent folder held no copy of the locked files when the run started, so
nothing was compared. The lock was
then compared on the same clone: ``signoff lock`` gave ``LOCK PASS`` (0 of 12
locked files missing or changed), and ``--only lock`` passed at both levels.

1. Results
==========

The main figures are listed below beside those of run r10 (release 2.0).
Sign-off figures are at SS with 5% OCV for setup and at FF for hold.

==================================  ===================  ===================
Figure                              Run r10              Run r12
==================================  ===================  ===================
Setup, partition / top              +25.2 / +50.9 ps     +25.2 / +50.9 ps
Hold at FF, partition / top         +13.1 / +2.6 ps      +13.1 / +3.8 ps
Hold at SS and TT, top              +27.7 / +13.9 ps     +27.7 / +13.9 ps
Flat setup, SS / FF                 +38.1 / +238.4 ps    +38.1 / +241.5 ps
Flat hold, SS / FF                  +21.4 / -8.0 ps      +27.7 / +3.8 ps
Flat hold across a partition edge   +8.1 ps              +8.1 ps
Top hold cells                      1,158                1,179
Partition hold cells                961                  961
Port registers from mean, SS/TT/FF  39.8 / 34.5 / 31.6   39.8 / 34.5 / 31.6
Clock latency, top / partition      447.5 / 171.8 ps     447.5 / 171.8 ps
Power, top / partition              527.3 / 64.8 mW      527.3 / 64.8 mW
Static drop, top / partition        0.92% / 0.38%        0.92% / 0.38%
Correlation, partition / top        100.0% / 98.5%       100.0% / 97.4%
SLVT share, partition / top         3.3% / 3.4%          3.3% / 3.4%
Mutants, partition                  29/30, 19/20         28/30, 19/20
Mutants, top                        30/30, 20/20         30/30, 20/20
==================================  ===================  ===================

The flat timing (``make flat-timing``) now takes the top's reference
register at each corner, the same as sign-off's at SS and one launching
0.06 ps (early) and 0.08 ps (late) from sign-off's at FF:

.. code-block:: text

   func   SS           38.1          0.0       27.7          0.0      106.4       55.6     12
   func   FF          241.5          0.0        3.8          0.0      515.9        8.1     10
   shift  SS          673.9          0.0       27.7          0.0     5280.6       55.6     10
   shift  FF          843.1          0.0        3.8          0.0     6180.0        8.1      9
   PASS reference_func_FF        u_epoch_timer.epoch_cycles[12]$_SDFF_PP1_/CLK against sign-off's
                                 u_epoch_timer.epoch_cycles[24]$_SDFF_PP0_/CLK: early +0.06 ps, late +0.08 ps
   PASS flat timing, no negative slack in 4 sessions

The partitions' registers still lie 13.9 ps ahead of the top's at SS (433.7
against 447.6 ps) and 12.5 ps at FF. The reference arrival, listed in the
Integration Notes (section 4), is that of run r10 to 0.1 ps at SS and FF (TT was not compared).

The top's 1,179 hold cells are 861 behind input ports, 259 on scan inputs,
43 between registers, 10 behind partition outputs, 2 at clock-gate enables,
1 at an output port and 3 others, 1,086 from the clock tree and 93 from the
routed repair (72 in run r10). The 21 more are the cost of the 8 ps margin.

The partition's mutant figure reads 28 of 30 (93.3%) against 29 of 30 in
run r10, with the same RTL and testbench, above the bar of 26. The new
survivor is mutant 7, the test enable of a clock gate inverted at the pin SE
of ``u_hh_table.u_upd_gate`` (``rtl/eqi_clock_gate.sv`` line 13), which shows
only when the gate's test pin rises. The sign-off sets such a mutant aside
when its analysis finishes, and on this machine it did not (the CI run of
commit 22fffe7 on the same machine kept the same survivor). No test was
added for it in this release (open item).

2. Hold margin
==============

The shift between the routed repair's reading and sign-off's
(``make hold-shift``, every end under 50 ps) was measured again on this
run's layouts. It is the second measurement of release 2.0.1 (Design Plan,
section 6.1).

=========  ======  =====  =========  ========  ===========  ======
Level      Corner  Ends   Mean (ps)  p99 (ps)  Largest      Margin
=========  ======  =====  =========  ========  ===========  ======
eqi_port   FF      4,814  0.6        2.4       3.7          8 ps
eqi_port   SS      28     0.8        2.2       2.2          8 ps
eqi_top    FF      5,765  0.4        5.6       7.1          8 ps
eqi_top    SS      246    -0.1       4.8       6.6          8 ps
=========  ======  =====  =========  ========  ===========  ======

3. Failures
===========

The correlation failed at the top: ``FAIL correlation 694 of 1000 endpoints
(69.4%) within 25 ps, at least 95%``. Since this release the extracted side
of the script reads the constraints again after extraction, so it took its
reference register on the extracted tree, while the global-route side still
took its register before the wire estimate. The port paths then differed by
the two registers' arrivals. Commit bb10b57 makes the global-route side read
the constraints again after its estimate too, and the script was run again
on this run's build: 100.0% in the partition and 97.4% at the top (run r10,
both sides before the wires: 98.5%). The flow's own clock-tree and
global-route stages still choose the register before their estimate
(open item).

4. Continuous integration
=========================

CI was timed on this machine with nothing else running (15 cores, ``.ci/run``
with an empty HOME, a fresh clone under the same parent as the release
run), before the change at commit 22fffe7 and after it at commit bb10b57,
the last commit before the documents. Both runs passed every step. The
step times are listed below (seconds, with the start of each step).

=================  =================  =================
Step               Before (22fffe7)   After (bb10b57)
=================  =================  =================
signoff-port       1,757 from 1       2,100 from 0
signoff-top        1,875 from 222     2,202 from 140
flow-port          76 from 1          108 from 0
flow-top           145 from 77        32 from 108
layout-port        5 from 222         3 from 140
equiv              13 from 227        13 from 143
early-port         248 from 240       294 from 156
layout-top         5 from 488         20 from 450
early-top          156 from 493       440 from 470
floorplan-port     4 from 649         5 from 910
floorplan-top      9 from 653         6 from 915
selftest-sources   2,593 from 1       1,589 from 0
selftest-layout    355 from 662       442 from 921
enables            44 from 1          67 from 0
All steps          2,594              2,342
Whole job          2,600 (43:20)      2,354 (39:14)
CPU time           17,321             20,446
=================  =================  =================

The job went from 43 to 39 minutes and misses the aim of 20. Before the
change the source self-test cases set the end (two bench builds, one after
the other, on one core), and after it the top's sign-off does. The top's
flow step now ends 140 s into the job instead of 222 s, as it no longer
routes the partition, and the self-test cases end at 1,589 s instead of
2,593 s. Each sign-off's bench, coverage and mutant checks build the whole
pipe's testbench with the simulator, which took about 490 s of
single-threaded conversion a model and some 10 minutes of compilation in
run r12, and the two levels build six such models side by side. The
sign-offs took 340 s longer after the change, as more of them overlapped
with the self-test builds (CPU time 20,446 s against 17,321 s, the early
sign-off of the top now routing the partition in the layout lane). On 15
cores even a perfect packing of 20,446 CPU seconds would take 23 minutes,
so 20 minutes is out of reach on this machine without dropping a check
that the requirements give CI, which was not done. The CI landing of
release 2.0 took 1,259 s on the CI machine, which was not timed for this
release.

5. Not checked
==============

The hand-off views were read only by the router. No chip-level timing with
the hand-off files was made.
