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
one after the other. It is not the release run of release 2.1, which has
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

CI_PLACEHOLDER

6. Not checked
==============

Run r13 is not the release run: ``make signoff`` from a fresh clone, which
also signs off release 2.0.1 again and runs every project script on the same
build, has not been made for release 2.1. The base configurations were not
run again in run r13; their verdicts are run r12's on the same DEFs.
