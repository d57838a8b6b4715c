..
   ============================================================================
   r03_signoff.rst
   Whole sign-off of both levels at RTL freeze
   ============================================================================

=========================================
Run r03: whole sign-off at RTL freeze
=========================================

1. What was run
===============

Both levels were built to GDS with ``make layout eqi_port-abstract`` on the
frozen RTL, and each was judged by a whole sign-off run from a checkout of
commit ``d7f0761`` (``signoff run signoff/LEVEL.toml -j 8 --record``, the
partition first, then the top). The project's own scripts then ran on the same
layouts and sign-off results (``make own-checks``, ``scan-shift-port``,
``scan-shift-top``, ``xcheck``). The register file has a typical-only timing
view, so paths through it are estimates.

2. Verdicts
===========

The partition signs off. The top passes 28 checks and leaves the static IR
drop open, which stands in ``signoff/pending``.

.. code-block:: text

   SIGNOFF PASS eqi_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   OPEN  ir     fail drop/VDD: 3.6296 % (at most 1.5), 25.4 mV at u_port5 (301.212, 174.294)
                fail drop/VSS: 3.3293 % (at most 1.5), 23.3 mV at u_port2 (301.212, 60.918)
   SIGNOFF OPEN eqi_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

3. Figures
==========

The sign-off figures of both levels are listed below (SS with 5% OCV for
setup, both corners for hold, power at TT on the workload run).

=============================  ===============  ===============
Figure                         eqi_port         eqi_top
=============================  ===============  ===============
Setup WNS                      +45.0 ps         +130.3 ps
Hold WNS                       +14.8 ps         +2.2 ps
Clock latency, skew            171 ps, 17 ps    436 ps, 47 ps
Placed cells (no taps, fill)   19,233           25,128
Utilization                    54.5%            77.5%
Wire length                    140,144 um       324,109 um
Power                          56.9 mW          462.6 mW
Static IR drop                 0.32%            3.63%
Mutants caught                 29 of 30         29 of 30
Mutants caught, control        19 of 20         20 of 20
Line and branch coverage       100%, 97.9%      100%, 98.7%
DRC markers (judged rules)     0                0
=============================  ===============  ===============

The project's own scripts gave the results below.

=================================  ==============================================
Script                             Result
=================================  ==============================================
Flat timing, whole pipe            pass: setup +44.4 ps (SS), hold +0.8 ps (FF)
Insertion delay, partition         171 ps mean at SS against 250 ps
Port registers at the top          worst 30.1 ps from their mean, limit 58.8 ps
SLVT share                         1.2% (partition), 1.3% (top), no SLVT flop
Correlation                        98.8% (partition), 79.2% (top): top fails
Stage gates                        pass at both levels
Scan shift                         pass: 8 chains (partition), 70 (top), 29,326 flops
Four-state reset                   pass at both levels, no unknown output
=================================  ==============================================

4. Open and not run
===================

The top's static drop is 3.63% (VDD) and 3.33% (VSS) against its share of
1.5%. It is highest in the middle of the partitions, whose 57 mW each are fed
from bumps on a 50 um pitch through the M9 and M8 mesh. The correlation of the
top misses its target. The DRC deck ran on 36 of 121 windows of the partition
and 231 of 1,152 of the top, so markers outside the sampled windows are not
known. The top's tree skew is still paid for with hold buffers, and the flat
hold slack of the pipe is 0.8 ps.
