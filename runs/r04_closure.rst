..
   ============================================================================
   r04_closure.rst
   Run r04: top hold buffers, drop and partition routing
   ============================================================================

==============================================
Run r04: top hold buffers, drop and routing
==============================================

Run r04 is four layout passes of both levels (r04a to r04d) on the frozen RTL,
made between commits 06ea02f and 8659c42, with the drop of the top judged by
the drop maps (``make ir-map``) on the sign-off's own layout and power, and
one sign-off run of the power and drop checks alone. No whole sign-off was
run; the final run is r05.

1. Hold buffers of the top
==========================

The top of run r03 held about 6,800 hold buffers. Its clock tree was read
first, because the partitions' pins were thought to be clocked as ordinary
sinks. They are not: the partition's timing views carry clock-tree-path arcs
(128 and 158 ps at SS), and the tree builder balanced the pins by them. The
flat timing of r03 shows the two arrivals 9.1 ps apart::

  PASS arrival_func_SS  mean core_clk arrival 435.9 ps at the top's 2722
       registers, 426.8 ps at the partitions' 26400, -9.1 ps apart

The hold misses before repair were on the input ports (937 of 1,085 ends
under 15 ps at FF after the tree), each 40 to 70 ps short at SS::

  -59.7 slack (VIOLATED)  desc_in_data[600] -> g_port[6].u_in_regs.port_desc_data[24]

The cause is the hold arithmetic of a port timed from a reference register,
given in the Design Plan, section 4.1. Hold repair made it worse: it never
freed the HB delay cells of the hold list, so each input took three to five
BUFx2, and it stopped at its buffer limit (RSZ-0508). It also padded every
end that met narrowly up to its margin at each stage.

Fixes, in ``flow/load.tcl`` and the settings of the top: the delay cells are
freed for hold repair, and the repair before routing fixes only what fails
(a margin of -1 ps, which stops the padding). A trial that clocked the input
registers 60 ps early (``-latency_as_skew``) moved the misses onto scan paths
and left 768 input ends under 5 ps, so it was dropped.

The partition keeps BUFx2 and its 10 ps margin. With the delay cells and
the -1 ps margin (r04b, r04c), with the delay cells alone or with the margin
alone (two trials from the same placement), the
buffers gathered at the M4 pins of the way 1 register files and detailed
routing left 204 to 268 markers on that pin edge (M4 spacing, end of line,
shorts). A placement blockage along the pin edges did not help (r04c). The
committed flow of r03 routed the same placement clean.

The table below gives the hold cells at each stage of the top.

==============  ============  ============  ============  ============  ============
Stage           r03           r04a          r04b          r04d          Note
==============  ============  ============  ============  ============  ============
Clock tree      4,435         1,843         1,769         1,725         delay cells from r04a
Global route    3,755         2,554         933           910           -1 ps margin from r04b
Routed repair   1,328         692           2,444         3,115         15 ps margin
In the layout   about 6,800   5,473         5,447         6,134
==============  ============  ============  ============  ============  ============

The routed repair keeps its 15 ps margin, set in run r02 for paths into the
partitions, and most of r04d's hold cells come from it (3,115 at that stage).
The path ``scan_in[35]`` to ``u_port4/scan_in[3]``, the worst at FF in the
sign-off of r03 (+2.2 ps, with a hold time of 57.2 ps from the partition's
fast view), reads +24.7 ps in the router's timer on r04d; the two figures come
from different layouts, so whether the margin can be lowered was not decided.
The flat timing of r04d (the router's extraction) gives hold +3.2 ps at FF on
that path, under the aim of +5 ps.

2. Static drop of the top
=========================

The maps of the r03 layout put three quarters of the drop in M9 near the
middle column of each partition (``ir_r03_VDD.png``, 0 to 25 mV from blue
to red). The drop analysis draws a block's current at the middle of each
supply pin shape, so the partition's 57 mW entered the top's grid on 18
points a net along one column; and each bump fed two M9 straps at one 2 um
point. The split at the worst place, from ``make ir-map``::

  VDD: worst 25.36 mV (3.62% of 0.7 V) in the bin 300-310 x 130-140 um
    M9 from the bumps               18.66   73.6%
    V8 and M8                        0.19    0.7%
    V7 and M7                        1.49    5.9%
    V6 and the partition's M6        5.03   19.8%

Fixes (commit 8659c42): each pad feeds every M9 strap of its net under it
every 2 um along its 16 um; M9 is phased so that a pad covers three straps
of its net; M8 is 1.7 um; the partition's abstract gives its M6 supply pins as
1.92 um segments. The table below gives the drop maps' figures.

=========================================  ==========  ==========
Layout and feed                            VDD         VSS
=========================================  ==========  ==========
r03, point feeds, whole pins               3.62%       3.32%
r03, fed along the pads, whole pins        2.83%       2.49%
r04a, all fixes                            0.73%       0.78%
r04d, all fixes                            0.59%       0.77%
=========================================  ==========  ==========

In r04d the worst places are cells of the top's own at the die's edges
(``ir_r04d_VDD.png``, same scale). A sign-off run of the power and drop
checks alone on r04d (``--only power,ir``) could not serve: without the
partition's own sign-off beside it, it drew no partition power (6.5 mW in
all) and read 0.44%. It also reported that nothing failed under the pending
drop row, which was then removed.

3. Not checked
==============

No whole sign-off ran on r04. The drop figures above are from the maps, not
from sign-off; the sign-off's own figure is that of run r05. The refitted wire
table (commit 157b879) was made on r04b and is used from r05 on.
