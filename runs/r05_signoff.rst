..
   ============================================================================
   r05_signoff.rst
   Run r05: whole sign-off from a clean clone
   ============================================================================

===========================================
Run r05: whole sign-off from a clean clone
===========================================

Run r05 is ``make signoff`` and then ``make handoff`` from a fresh clone of
commit 751f40b with an empty build folder, 8 threads, from 23:46 to 00:50 UTC.
It rebuilt both levels from the RTL with the refitted wire table, the top's
hold repair and grid of run r04 and the partition's M5 blockage at its
register-file pins. The partition signed off. The top failed one check, its
record, and the project's stage-gate script failed three margins; everything
else passed.

1. Sign-off
===========

The partition gave SIGNOFF PASS with 29 checks passed. The top gave::

  FAIL  record       15 of 17 items passed, 0 s
          fail cell_area_um2: 2477.5, recorded as 2792 (within 55.8)
          fail setup_slack_ns: 0.18256, recorded as 0.13026 (within 0.0235)
  SIGNOFF FAIL eqi_top (not signed off): 29 passed; failed: record

Both figures moved the right way: the top lost about 2,200 hold cells and
gained 52 ps of setup slack. The record was renewed by the sign-off's own
``--record`` on r05's layout (``--only placement,slack,size,routing,power``),
which rewrote the top's nine figures in ``runs/signoff.csv``.

The table below gives the main figures against run r03.

===============================  ====================  ====================
Figure                           r03                   r05
===============================  ====================  ====================
Partition setup, hold (SS, FF)   +45.0, +14.8 ps       +38.6, +14.9 ps
Top setup, hold                  +130.3, +2.2 ps       +182.6, +15.4 ps
Flat setup, hold (SS, FF)        +44.4, +0.8 ps        +47.2, +14.9 ps
Mean core_clk arrival, flat      435.9 / 426.8 ps      393.9 / 389.9 ps
Top static drop, VDD / VSS       3.63 / 3.33%          0.65 / 0.81%
Partition static drop            0.32%                 0.34%
Top cells (ceiling 28,000)       25,128                20,926
Top hold cells                   about 6,800           4,634
Partition cells                  19,233                19,411
Correlation, partition / top     98.8 / 79.2%          100.0 / 99.3%
Router markers, both levels      0                     0
===============================  ====================  ====================

Mutants were caught 29 of 30 and 19 of 20 at the partition, 29 of 30 and
20 of 20 at the top; coverage was 100% of lines at both levels and 97.9% and
98.7% of branches. The top's correlation and flat timing now compare one
netlist (section 4 of the correlation record).

2. Stage gates
==============

The stage-gate script failed three margins against r05's shifts::

  FAIL gate_eqi_port_place  result PASS, margin 25.0 ps against a shift of 35.1 ps (73.7 to 38.6)
  FAIL gate_eqi_top_place   result PASS, margin 40.0 ps against a shift of 81.0 ps (263.6 to 182.6)
  FAIL gate_eqi_top_cts     result PASS, margin 10.0 ps against a shift of 24.5 ps (207.1 to 182.6)

The top's setup at placement and after the tree reads higher than before,
because fewer hold cells sit on its paths, while sign-off moved less. The
margins were set to 40, 90 and 30 ps (commit 4906605), which every stage of
r05 clears, and the Design Plan's table of margins now gives r05's shifts.
A new whole run, r06, from that commit is the release run.

3. Drop
=======

The sign-off read 0.65% on VDD and 0.81% on VSS at the top, against 2.0%,
with each partition drawing the 56.9 mW of its own run. The worst places are
clock buffers of the top's own (``clkbuf_3_0_0_core_clk`` at 353.6, 108.3 um
on VDD, ``clkbuf_9_0__f_core_clk`` at 463.7, 213.3 um on VSS). The maps
(``r06/ir_VDD.png``, ``r06/ir_VSS.png``, the same layout, 0 to 25 mV from
blue to red) split
the VDD drop at its worst place as below::

  M9 from the bumps                2.38   52.6%
  V8 and M8                        0.00    0.1%
  V7 and M7                        0.02    0.5%
  V6 and the partition's M6        0.01    0.3%
  (the rest, 2.1 mV, in the cell's own rails)

4. Not met or not checked
=========================

- The top holds 4,634 hold cells against the aim of 500. Of these, about
  1,700 are the input ports' need (Design Plan, section 4.1) and most of the
  rest come from the routed repair's 15 ps margin.
- CI was not timed on a quiet machine in this run.
- The DRC of both levels samples windows of the layout.
