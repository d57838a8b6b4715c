..
   ============================================================================
   r06_signoff.rst
   Run r06: release sign-off of both levels
   ============================================================================

========================================
Run r06: release sign-off of both levels
========================================

Run r06 is ``make signoff`` and then ``make handoff`` from a fresh clone of
commit 4906605 with an empty build folder, 8 threads, from 00:50 UTC. That
commit differs from run r05's in the stage margins, the Design Plan's table
of them and the sign-off record (``runs/signoff.csv``), renewed on r05's
layout. The layouts of both levels came out the same as r05's, DEF for DEF,
so every figure of r05 stands for r06 (record ``r05_signoff.rst``).

1. Sign-off
===========

Both levels signed off::

  SIGNOFF PASS eqi_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS eqi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The table below gives the main figures.

===============================  ====================  ====================
Figure                           eqi_port              eqi_top
===============================  ====================  ====================
Setup at SS, 5% OCV              +38.6 ps              +182.6 ps
Hold at SS and FF                +14.9 ps              +15.4 ps
Static drop (limit)              0.34% (0.5%)          0.65% VDD, 0.81% VSS (2.0%)
Power at the workload            56.9 mW               462.2 mW
Placed cells                     19,411                20,926
Mutants caught, all / control    29 of 30, 19 of 20    29 of 30, 20 of 20
Coverage, lines / branches       100% / 97.9%          100% / 98.7%
Router markers                   0                     0
===============================  ====================  ====================

2. Project scripts
==================

Every project script passed on the same run (``signoff: 14 passed, 0
failed``). The lines below are from its log.

=====================================  ==================================================
Script                                 Result
=====================================  ==================================================
Floorplan and scan rules               pass at both levels
Scan shift                             8 chains of the partition, 70 of the top
                                       (29,326 flops), every chain shifted
Four-state reset                       no control output unknown after reset, both levels
Flat timing of the pipe                setup +47.2 ps at SS, hold +14.9 ps at FF;
                                       mean core_clk arrival 393.9 ps (top) and
                                       389.9 ps (partitions), 4.0 ps apart
Layout figures                         insertion 173.1 ps against 250; port registers
                                       within 22.9 ps of their mean against 58.8
SLVT share                             0.8% (partition), 2.9% (top), no SLVT flop
Correlation                            100.0% (partition), 99.3% (top) within 25 ps
Stage gates                            every margin at least its shift
Self-test on the routed levels         the arrival check caught a late partition clock
Drop maps                              0.65% VDD, 0.80% VSS; ``r06/ir_VDD.png``,
                                       ``r06/ir_VSS.png``
=====================================  ==================================================

3. Hand-off
===========

``make handoff`` built the views of both levels from the same build folder
and both of its checks passed: the read-back of LEF and Liberty (pins, the
M9 supply pins of the top, the 2,463 chip tracks of M7 left free, the
clock-tree arcs of every view) and the timing of the hand-off netlists with
the stand-alone constraints against the project's constraints::

  PASS eqi_port_func_ss  setup 30.732/30.732 ps, hold 39.741/39.741 ps, 744 port slacks, largest difference 0.000 ps
  PASS eqi_top_func_ss   setup 185.296/185.296 ps, hold 47.175/47.175 ps, 4502 port slacks, largest difference 0.000 ps
  PASS hand-off timing, 12 sessions within 1.0 ps

The insertion delays that the views carry at SS are 131 to 161 ps at the
partition's ``core_clk``, 352 to 412 ps at the top's ``core_clk`` and 92 to
105 ps at its ``mgmt_clk``.

4. Not checked
==============

- The DRC of both levels samples windows of the layout (36 of 121 in the
  partition, 231 of 1,152 at the top).
- The kit has no antenna rules and no LVS deck; LVS traces the GDS's metal
  to the cells' pins.
- The register file has a typical-only timing view and no layout, so every
  figure through it is an estimate.
