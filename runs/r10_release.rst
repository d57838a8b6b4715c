..
   ============================================================================
   r10_release.rst
   Run r10: release 2.0, the 1 GHz speed grade
   ============================================================================

===========================================
Run r10: release 2.0, the 1 GHz speed grade
===========================================

Run r10 is ``make signoff`` and then ``make handoff`` from a fresh clone of
commit 10fc86d with an empty build folder and an empty HOME, 8 threads, on
2026-12-23 from 23:45 UTC. Both levels were signed off at 1.000 ns
(``SIGNOFF PASS eqi_port: 29 passed``, ``SIGNOFF PASS eqi_top: 30 passed``),
and ``make handoff`` passed (12 timing sessions within 1.0 ps). The final
DEFs equal those of the development build that wrote the sign-off record
(``eqi_port`` 0b022963..., ``eqi_top`` 2a550ddf..., SHA-256). Of the
project's scripts 15 passed and 2 failed (``signoff: 15 passed, 2 failed``).

1. Results
==========

The main figures of both levels are listed below (sign-off, SS with 5% OCV
for setup, FF for hold).

=============================  ===============  ===============
Figure                         ``eqi_port``     ``eqi_top``
=============================  ===============  ===============
Setup, SS                      +25.2 ps         +50.9 ps
Hold, SS / FF                  +41.0 / +13.1    +27.7 / +2.6 ps
Mean clock latency             171.8 ps         447.5 ps
Port registers from the mean   10.1 ps          39.8 ps (50 ps)
Hold cells                     961              1,158
Power at the workload          64.8 mW          527.3 mW
Static drop                    0.38%            0.92%
Placed cells                   19,794           19,005
Mutants                        29/30, 19/20     30/30, 20/20
=============================  ===============  ===============

The partition's hold cells went from 957 in release 1.2 (413 clock tree,
338 global route, 206 routed repair) to 961 (475, 328, 158): 409 behind
input ports, 390 on scan inputs, 87 between registers, 34 at block inputs
and 41 others. The top's 1,158 are 848 behind input ports, 253 on scan
inputs, 43 between registers and 14 others, 1,086 from the clock tree and 72
from the routed repair.

2. Path classes after
=====================

The 1,000 worst setup ends of the routed levels (``make path-classes``) are
listed below with the worst slack of each class. In the partition: UPD loop
85 ends, +33.8 ps; queue-map forwarding 100, +51.5 ps; dequeue fan-out 240,
+29.7 ps; port paths 452, +50.6 ps; ring 123, +22.5 ps; no SRAM read. At the
top: port paths 868, +43.1 ps; partition outputs 3, +112.7 ps; into the
partitions 1, +146.6 ps; other (statistics counters) 128, +40.9 ps.

3. Failures
===========

The flat timing of the pipe missed hold at FF by 8.0 ps on 156 ends, all
top input ports into ``g_port[*].u_in_regs`` (worst ``desc_in_data[205]`` to
``g_port[2].u_in_regs.port_desc_data[13]``), while the top alone reads
+2.6 ps. The flat analysis takes its reference register from the whole
pipe's mean arrival, and the cause was not examined. The item stands in
``signoff/pending``.

The correlation and the flat timing also failed their parasitics rows on
the spare cells' open outputs (1.21% and 1.15% of drivers counted, against
1%). Commit 159c6d9 counts them as the layout figures do, and both scripts
were run again on this run's build: the correlation passed (100.0% and
98.5% within 25 ps), and the flat timing's parasitics rows passed (0.35%)
with the hold miss above unchanged.

4. Not checked
==============

CI was not run on the quiet machine for this commit. The margin of the
top's routed repair rests on one measurement of the shift (Design Plan,
section 6.1).
