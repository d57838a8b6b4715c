..
   ============================================================================
   r02_first_route.rst
   First routed pass of both levels to GDS
   ============================================================================

=======================================
Run r02: first routed pass to GDS
=======================================

1. What was run
===============

Both levels were carried from the trial netlist through clock tree, global
route, detailed route, routed repair, extraction and GDS merge with
``make layout eqi_port-abstract`` (8 threads), and each GDS was judged by a
whole sign-off run (``signoff run signoff/LEVEL.toml -j 8``). The layout was
rebuilt several times on the way. Each rebuild below was caused by a report
line, and the figures in section 4 are those of the last layout of the run.
The register file has a typical-only timing view, so every path through it
is an estimate.

2. Findings and fixes
=====================

**Top global route overflowed.** The first top route stopped with 1,095 nets
crossing the channel between ``u_port7`` and ``u_port6`` against 824 tracks.
The guides in that channel belonged to port registers, their scan chain nets
and buffers that placement had put into the channels. The channels were
closed to placement by soft blockages.

**Top registers spread over the die.** With the channels closed, the placed
setup slack fell to -308 ps on ``desc_out_data``. The path from
``g_port[7].u_out_regs`` ran east along the north strip to the east margin,
down to the south-east corner and back. The strip regions (first one a strip,
then one a column) kept every cell that was not a member out of the strips,
so the logic between the registers could only stand in the east margin.
Without regions each port's registers settled in its own column, and the
placed slack became +189 ps.

**Management inputs into clock gates.** After the top's tree was built, the
request decoder missed by up to 140 ps. It ran from ``mgmt_in_data`` (1.1 ns
budget) into the request FIFO's gate enables, whose clocks arrive some 170 ps
before the registers. Each accepted beat is now registered before it is
decoded, and ``mgmt_out_ready`` no longer reaches a gate enable.

**V1.S.2 at the sign-off DRC.** 52 markers, later 94, all on ``FAx1``
cells, whose own V1 stands 18 nm from a router via on their pins. ``FAx1`` is
barred in every flavour. The partition's DRC then found 4 markers of
V4.S.1-2-3 (two V4 of one net 48 nm apart beside the west macros). A
technology LEF copy with the spacing stated outright changed nothing and was
dropped. The last layout's sampled windows show no V4 marker, but the deck
samples 36 of 121 windows, so the class stays listed.

**Two drivers on the scan outputs.** Stitching left the tie and buffers that
had driven each ``scan_out`` port. Their net kept the port's name, so the
netlist had two drivers. Stitching now removes them.

**Correlation.** With the kit's wire values only 58.2% of the partition's
1,000 worst endpoints were within 25 ps of sign-off. The per-layer fit
(``make rc-fit``) raised that to 99.6% on the same routes.

**Scan enable slew.** Sign-off found 15 scan-enable pins at 325 ps against
320 ps at SS, as ``scan_en`` is held by case analysis and repair left its net
unbuffered. The repair stages now free it while repair_design runs.

3. Clock trees
==============

The partition's tree reaches 3,300 sinks at 178 to 191 ps (13 ps skew by the
builder, 33 ps clock slew at most). The top's ``core_clk`` tree reaches
2,700 registers and the eight partition pins at 254 to 436 ps, 182 ps of
skew, which the repair pays for with some 6,800 hold buffers. Balancing the
top's tree is the main open item of its implementation.

4. Results
==========

The table below gives the figures of the last layout of the run. Slacks are
at SS with 5% OCV, hold at FF.

=============================  ===============  ===============
Figure                         eqi_port         eqi_top
=============================  ===============  ===============
Setup WNS, SS                  +45.0 ps         +129.8 ps
Hold WNS                       +14.8 ps         +1.3 ps
Clock latency, skew            171 ps, 17 ps    436 ps, 44 ps
Placed cells (no taps, fill)   19,233           24,221
Utilization                    54.5%            77.4%
Wire length                    140,144 um       323,162 um
Power (TT, workload)           56.9 mW          462.0 mW
Static IR drop                 0.32%            6.5% (3.6% after)
Sign-off DRC markers (judged)  0                0
Verdict                        OPEN (mutants)   FAIL (ir)
=============================  ===============  ===============

Run on commit ``827164b``, from a checkout of that commit. The partition
passed 26 checks and left the mutant score open. The top failed only the
static drop, with mutants and levels open behind the partition. Widening the
top's M9 straps (commit ``30c164b``) brought the drop to 3.63% (VDD) and
3.33% (VSS) in a run of the power and IR checks alone. Flat timing of the
whole pipe then read a hold miss of 1.2 ps at FF on an input clock gate of
the top, and the top's routed hold margin was raised to 15 ps.

5. Not run or unmet
===================

The run used the testbench as committed before its mutant tests, so the
mutant score stayed open at both levels (23 of 30 in the partition). The DRC
deck runs on a sample of windows, so the V4.S.1-2-3 markers seen in earlier
layouts may be present outside the sampled windows. The top's tree skew,
paid for with hold buffers, was not worked on.
