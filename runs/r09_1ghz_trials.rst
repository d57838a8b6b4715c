..
   ============================================================================
   r09_1ghz_trials.rst
   Run r09: trials of the 1 GHz speed grade
   ============================================================================

========================================
Run r09: trials of the 1 GHz speed grade
========================================

Run r09 is a set of trials of release 2.0 at a ``core_clk`` period of
1.000 ns, made on 2026-12-23 from 20:30 UTC in build folders of their own.
Each trial built the partition and the top to GDS with the project's flow
(8 threads for the partition and for r09a, 4 or 3 threads for the other top
trials) and ran ``signoff run --only slack,clocks`` on the result. No whole
sign-off ran on a trial, and no trial had the spare cells except r09g. The
sources are those of commit 0ed9bb5 (release 1.1's function, 1.000 ns)
unless a change is named.

1. Start: release 1.2's flow at 1.000 ns
========================================

Trial r09a ran the flow of release 1.2 unchanged at 1.000 ns, with the
partition's outline held at 100.44 x 102.6 um. The partition met timing
without a change to its RTL or its flow. The top met setup but missed hold
at the input ports and the port-register window, as the sign-off's lines
show.

::

   eqi_port  figures: period_ns=1 setup_slack_ns=0.033472 hold_slack_ns=0.014523
   eqi_top   fail hold/func/FF: -0.012369 ns (at least 0), desc_in_data[675] to
             g_port[7].u_in_regs.port_desc_data[3]$_DFF_P_/D; 321 of 7359 endpoints miss
   eqi_top   fail port_skew/func/SS/core_clk: 0.059821 ns (at most 0.05),
             g_port[6].u_in_regs.port_desc_data[56]$_DFF_P_/CLK at 0.4284, mean 0.4883

The stage slacks of r09a at SS are listed below against sign-off's.

==========  =========  =========  =========  ==========  =========
Level       Synthesis  Placement  Tree       Global rt.  Sign-off
==========  =========  =========  =========  ==========  =========
eqi_port    +2.8       +56.1      +43.1      +31.8       +33.5
eqi_top     +1.3       +83.3      +56.4      +63.3       +72.7
==========  =========  =========  =========  ==========  =========

2. Path classes at 1.000 ns
===========================

The 1,000 worst setup ends of each level were classed by cause with
``make path-classes`` on the layouts of r09a. Cell and wire shares are of the
path's data delay. A wire's capacitance shows in its driver's delay, so the
cell share includes the load of the wires.

The partition after placement (estimated wires) is classed below.

==================  =====  ===========  ==========  ======  ======
Class               Ends   Worst (ps)   Mean (ps)   Cell    Wire
==================  =====  ===========  ==========  ======  ======
UPD loop            41     +56.1        +114.4      99.1%   0.9%
SRAM read to RDQ    0      -            -           -       -
Queue-map fwd.      4      +127.0       +146.7      97.3%   2.7%
Dequeue fan-out     153    +61.6        +127.0      98.1%   1.9%
Port paths          690    +63.2        +153.2      87.3%   12.7%
Ring, registers     112    +72.1        +128.8      95.2%   4.8%
==================  =====  ===========  ==========  ======  ======

The routed partition (its own extraction) is classed below.

==================  =====  ===========  ==========  ======  ======
Class               Ends   Worst (ps)   Mean (ps)   Cell    Wire
==================  =====  ===========  ==========  ======  ======
UPD loop            134    +28.2        +75.3       98.5%   1.5%
SRAM read to RDQ    0      -            -           -       -
Queue-map fwd.      96     +46.2        +103.2      97.9%   2.1%
Dequeue fan-out     133    +29.5        +95.2       98.8%   1.2%
Port paths          501    +46.7        +109.9      89.5%   10.5%
Ring, registers     136    +27.7        +81.5       96.2%   3.8%
==================  =====  ===========  ==========  ======  ======

In the partition, 498 of the 501 port-path ends start at ``core_rst_n``,
which fans out to the reclaim timers and the drain and depth counters. No
macro read reaches the 1,000 worst ends. Every class met 1.000 ns by 27 ps or
more after routing, and logic, not wire, sets the worst paths, so the RTL was
not changed: there is no restructured stage in release 2.0.

The top after placement is classed below. The class "other" holds register
paths of the top that no named class covers: 113 ends start in the
statistics counters (``u_stats``, the top's worst, +83.3 ps), 28 run from the
core reset synchronizer to the port registers and 14 lie in the epoch timer
and ring master. No ``mgmt_clk`` path and no path into a partition is among
the 1,000.

==================  =====  ===========  ==========  ======  ======
Class               Ends   Worst (ps)   Mean (ps)   Cell    Wire
==================  =====  ===========  ==========  ======  ======
Port paths          842    +147.7       +205.3      99.4%   0.6%
Partition outputs   3      +150.8       +172.7      89.9%   10.1%
Into partitions     0      -            -           -       -
Management          0      -            -           -       -
Other               155    +83.3        +166.2      97.0%   3.0%
==================  =====  ===========  ==========  ======  ======

3. The top's port registers and hold
====================================

At 1.000 ns every register on a port path must lie within 50 ps of the port
registers' mean arrival. Release 1.2 clocks the 944 input-port registers of
``core_clk`` 75 ps before the balanced tree, and at 1.000 ns that put them
59.8 ps from the mean at SS. The offset exists because an input's minimum
delay of zero counts from the mean arrival, taken at a reference register
that shares no clock path with the capturing register in the timer's
reading, so the 5% derates act on the whole latency at both ends: about
0.1 x 466 ps = 47 ps at SS, plus 8 ps of uncertainty and the hold time. The
top's latency follows the tree to the far partitions' clock pins (about
300 ps from the west edge) plus the partition's own insertion delay
(167 ps), to which the top's registers are balanced.

The trials are listed below, each with the sign-off's hold at FF, the worst
distance of a port register from the mean (the sign-off's port skew, worst
corner), the mean clock latency at the top's registers and the hold cells
that remain in the top's layout (``make hold-cells``).

=====  ===========================================  ========  ==========  =========  ======
Trial  Change from r09a                             Hold FF   Port skew   Latency    Hold
                                                    (ps)      (ps)        (ps)       cells
=====  ===========================================  ========  ==========  =========  ======
r09a   none, offset 75 ps                           -12.4     59.8        488        2,314
r09b   offset 45 ps                                 -12.3     40.9        479        1,856
r09c   offset 30 ps                                 +8.8      37.4        554        2,211
r09d   offset 45 ps, trunk of BUFx12f, BUFx16f and  +9.0      45.1        490        1,734
       BUFx24 from a BUFx24 root
r09e   as r09d, leaf clusters within 60 um          +8.9      41.8        466        1,467
r09f   as r09e, no hold repair at global route      +7.8      39.4        466        1,231
=====  ===========================================  ========  ==========  =========  ======

In r09a, 1,038 of the hold cells were on output ports, 805 of them inserted
at global route. The clock-tree and global-route stages load both corners in
one session, where one reference register serves both corners, while
sign-off takes one at each corner. Without the global-route repair (r09f) the
routed repair, one corner a session, added what sign-off needed, and the
output ports kept 1 cell.

The cause of the hold cells, the derates on the top's latency, was attacked
twice and not removed. A strong trunk (r09d, r09e) moved the latency by
-22 ps at most. The partition's tree built from the strong buffers alone
raised its insertion delay from 171-186 ps to 186-202 ps and cut its setup
slack after routing from +28.2 to +19.8 ps, so it was dropped (the top was not
built on it). The latency stays about 466 ps, and the offset of 45 ps keeps
the window with about 8 ps in hand.

4. The flow taken forward
=========================

Release 2.0 takes the tree of r09e and the global-route setting of r09f,
with an offset of 45 ps, and the spare cells (Design Plan, section 5.5). The
flow of commit 31af811 with the spare cells and without the global-route
hold repair was run as r09g on the development build at 8 threads. Its
stage slacks and hold cells are listed below.

==========  =========  =========  =========  ==========  ===========
Level       Synthesis  Placement  Tree       Global rt.  Hold cells
==========  =========  =========  =========  ==========  ===========
eqi_port    +2.8       +62.5      +25.4      +23.9       962
eqi_top     +1.3       +131.8     +57.5      +41.6       1,214
==========  =========  =========  =========  ==========  ===========

5. Not checked
==============

The trials ran only the slack and clock checks of the sign-off, and their
thread counts differ (results did repeat at 4 and 8 threads where a trial was
made at both). The partition's insertion delay was tried once, with one set
of buffers. Moving the core clock's pin off the west edge, and a top tree
whose registers are not balanced to the partitions' insertion delay, were
not tried.
