..
   ============================================================================
   integration.rst
   Notes for integrating the pipe into the chip
   ============================================================================

================================
Mudstone-EQI Integration Notes
================================

1. Placement in the chip
========================

``eqi_top`` is a hard block of 473.04 x 236.52 um, a 2:1 rectangle with the
eight ``eqi_port`` partitions in two rows of four. Descriptors and dequeue
events from the traffic manager enter on the south edge, and descriptors and
hold masks toward the queue manager leave on the north edge. The management
stream, both clocks and both resets use the west edge, and the scan ports the
east edge.

The signal pins are listed below by edge. Positions are those of run r14
(release 2.2), counted from the block's origin.

=====  =====  =====  ===============================================  ==================
Edge   Layer  Pins   Ports                                            Span (um)
=====  =====  =====  ===============================================  ==================
South  M5     944    ``desc_in_valid``, ``desc_in_data``,             x = 40.2 to 451.7
                     ``deq_in_valid``, ``deq_in_data``
North  M5     1,032  ``desc_out_valid``, ``desc_out_data``,           x = 40.1 to 451.8
                     ``hold_mask``
West   M4     136    Management stream, ``core_clk``, ``mgmt_clk``,   y = 28.6 to 207.4
                     ``core_rst_n``, ``mgmt_rst_n``
East   M4     141    ``scan_en``, ``scan_in``, ``scan_out``           y = 12.8 to 223.3
=====  =====  =====  ===============================================  ==================

Every signal pin is 0.024 x 0.084 um. On the south and north edges the pins of
port p stand beside the partition pins that they connect to, at least 0.096 um
apart. Each column's stretch of edge therefore carries two ports, port c of
the south row and port 7 - c of the north row, and the wires of the far row
cross the near row on M7. On the west edge the management inputs lie below the
row channel, the clocks and resets in it (``core_rst_n`` at y = 115.0,
``core_clk`` at 117.0, ``mgmt_clk`` at 119.0 and ``mgmt_rst_n`` at 121.0 um)
and the management outputs above it. On the east edge the chains of the south
row lie below the row channel, those of the north row above it, and the top's
own chains and ``scan_en`` (y = 113.5 um) in it.

The block routes its signals on M2 to M7, and its power mesh takes M8 and M9.
One third of the M7 tracks over the whole block is reserved for the chip's
own buses. These are the vertical tracks at x = 0.144 + 0.192k um from the
block's origin. The block's M7 track grid leaves them out, so it keeps two of
every three tracks for itself. ``make handoff`` checks every layout for a
wire, strap or via of the block on a chip track. In run r14 none of the
block's 45,330 M7 shapes reached one, and all 2,463 chip tracks are open in
its abstract (Hand-off Views, section 4.1).

2. Resets
=========

Both resets are asynchronous inputs, active low, and each is synchronized by
two flip-flops in every domain that it resets. The effect of a reset of one
domain alone is given in the Interface Specification, section 6, and is
summarized below.

================  ==============================  ==================================================
Reset             Held low                        Effect
================  ==============================  ==================================================
``core_rst_n``    At least 160 cycles of a        Descriptors and dequeue events ignored, outputs
                  running ``core_clk``            cleared, tables, counters, pools and all registers
                                                  reset, both crossing FIFOs reset, an open request
                                                  answered with status 5 (section 6.1)
``mgmt_rst_n``    Two rising edges of             Management side and both crossing FIFOs reset, an
                  ``mgmt_clk``                    open request left without a response, descriptors,
                                                  dequeue events and every register unaffected
                                                  (section 6.2)
================  ==============================  ==================================================

After a core reset, descriptors and dequeue events sampled at the first two
rising edges of ``core_clk`` that see ``core_rst_n`` high are ignored, and
those from the third edge on are processed. After a management reset,
``mgmt_in_ready`` stays low until the core side holds no request from before
the reset, so the first request beat is presented when ``mgmt_in_ready``
rises. Software that may reset the management domain alone must time out an
open request, because that request gets no response.

The queue manager must be reset or flushed together with ``core_rst_n``.
Depth and drain counters restart from zero, and ``hold_mask`` is low
throughout the reset, so it protects no queue that was held when the reset
began. Dequeue events for descriptors counted before the reset find their
queues at zero. Such events are dropped and counted in ``DEQ_DROPPED``, and
they never wrap a counter or hold a queue, but the depth that reclaim sees is
wrong until the queue manager is flushed.

3. Queue manager
================

Each port takes at most one descriptor and one dequeue event in every cycle
and sends at most one descriptor, with no back-pressure in either direction
(Interface Specification, section 2.1). The queue manager writes every
descriptor to the queue named by its egress field, dedicated queues included,
and sends one dequeue event for every descriptor that it takes from a queue,
a flush included (Interface Specification, section 3.3).

``hold_mask[d]`` of a port rises in the same cycle as the first descriptor
for dedicated queue d leaves the block, and falls after the last older
descriptor of the flow's class queue has been dequeued (Interface
Specification, sections 3.4 and 4.6). The queue manager may write to a held
queue but must not serve it until the bit falls. A held queue does not delay
other queues.

A dequeue event with bit 19 set is a flush event and acts on nothing
(Interface Specification, sections 3.3 and 4.7), so the queue manager can
report a flushed queue without moving a depth, a drain count or a hold bit.
With bit 19 always low, every event acts as a dequeue. Releases 2.0.1
and earlier act on every dequeue event whatever bit 19 holds, so a queue
manager that sets bit 19 must not be paired with them.

The deepest queue is 2,097,151 descriptors as a port counts them, with the
descriptors on their way in either direction (Interface Specification,
section 4.5), and the queue manager must keep every queue within it. Releases
2.1 and earlier count at most 65,535 descriptors in a queue.

4. Clocks and timing
====================

The clocks are listed below with the uncertainty that the block's
constraints assume. The chip's clocks must stay within it at the block's
pins. Both clocks are asynchronous to each other and to the chip's other
clocks. Timing uses a derate of 5% (0.95 early, 1.05 late) on cell and net
delays.

============  =========  ==========  =================  ================
Clock         Function   Shift       Setup uncertainty  Hold uncertainty
============  =========  ==========  =================  ================
``core_clk``  1.000 ns   10 ns       35 ps              8 ps
``mgmt_clk``  2.0 ns     10 ns       60 ps              8 ps
============  =========  ==========  =================  ================

At 1.000 ns the pipe runs at 1 GHz and each port takes up to 1,000
Mdesc/s.

The port budgets count from the reference arrival of each clock. It is the
mean arrival of the clock's rising edge, midway between its early and late
arrival, at the top's own registers on that clock, which are the registers
of ``eqi_top`` outside its eight partitions, at one corner at a time. The
partitions' registers lie on no function port path (the scan ports reach
their chains and are timed in shift) and are not counted. In the block's
constraints the reference is the register whose arrival lies nearest that
mean. The top's sign-off, its routed repair, the flat timing of the pipe
and the hand-off constraints all take it so. The reference arrival is
listed below as an insertion delay from each clock pin, with the early and
late arrival of the reference register, which the block was timed from.
They were read from the top's sign-off netlist and parasitics of run r14
(release 2.2) with the block's constraints, one corner a session, and
the means agree with the sign-off's own figures within 0.1 ps.

============  ======  ==========  =========  =========
Clock pin     Corner  Early (ps)  Mean (ps)  Late (ps)
============  ======  ==========  =========  =========
``core_clk``  SS      443.1       475.2      507.4
``core_clk``  TT      348.9       372.3      397.6
``core_clk``  FF      292.5       313.1      335.5
``mgmt_clk``  SS      122.6       134.2      145.8
``mgmt_clk``  TT      91.6        100.1      108.7
``mgmt_clk``  FF      74.2        81.3       88.4
============  ======  ==========  =========  =========

The chip's registers that face the block must be balanced to that arrival.
Every minimum delay is zero, so an input may change from the reference
arrival on and an output changes no earlier than it. The budgets are the
same in ns as in release 1.2. The block's sign-off launches an input from
the reference register's late arrival for setup and its early arrival for
hold, and captures an output at the early arrival for setup and the late
arrival for hold, with the common-path credit that the launching register
shares with the reference register. The derates on the chip's own clock
paths that the block's clock pin does not share must be covered by the
chip. The hand-off constraints give each port delay as a number on the
clock pin (section 7). An input delay is the budget plus the late (maximum)
or early (minimum) arrival, and an output delay is the budget less the
early (maximum) or late (minimum) arrival, less the credit.

The hand-off constraints take the reference by the same rule, but on the
router's extraction, which is the handed-off SPEF. Its clock arrivals at the
top lie earlier than sign-off's, and at TT and FF it takes another
``core_clk`` register than sign-off (Hand-off Views, section 3.1), so the
reference register's arrivals in the hand-off files of run r14 are 7.8 to
10.7 ps earlier on ``core_clk`` (SS 433.5 and 496.8 ps, TT 338.8 and
387.5 ps, FF 284.6 and 325.9 ps, early and late) and within 1.0 ps on
``mgmt_clk``. The files agree with the
handed-off SPEF within 1 ps (Hand-off Views, section 3.3), and the chip
should time the block with the two together.

The top's input-port registers are clocked ahead of its other registers to
spare hold cells (Design Plan, section 4.1), by an offset of 45 ps at SS.
The port registers must lie within 5% of the period of their mean, 50 ps on
``core_clk`` and 100 ps on ``mgmt_clk``. The input-port registers lie ahead
of the mean and the output-port registers behind it. The partition's clock
pin is driven early by its own insertion delay, which its timing views
carry, so the partitions' registers lie close to the top's. Their mean
arrival is not part of the reference. The figures of run r14 are listed
below.

============================================  ==========  ==========  ==========
Figure                                        SS          TT          FF
============================================  ==========  ==========  ==========
``core_clk`` port registers, worst from mean  48.4 ps     40.5 ps     35.3 ps
``mgmt_clk`` port registers, worst from mean  2.5 ps      2.2 ps      1.9 ps
Mean at the top's 2,742 registers             475.2 ps    372.3 ps    313.1 ps
Mean at the partitions' 28,824 registers      471.3 ps    -           306.3 ps
============================================  ==========  ==========  ==========

The port-register figures are those of the sign-off's clock check and the
partitions' mean that of the flat timing of the pipe, which was not read at
TT.

The management stream can be paused at any beat by either side.

5. Power
========

The block's supply pins are vertical M9 straps of VDD and VSS, 2 um wide over
the whole height of the block. They alternate 3.12 um apart, so each net
repeats every 6.24 um, with 75 straps of each net in run r14. The block's
grid as built is listed below. The partitions' M6 straps are their supply
pins, and the top's M7 straps join them to M8 by via stacks.

======  =======  ====================  ============================================
Layer   Width    Each net every        Role
        (um)
======  =======  ====================  ============================================
M1, M2  0.018    0.54 um               Rails of every row
M5      0.12     5.4 um (top),         Straps, crossing the register files in the
                 2.7 um (partition)    partition
M6      0.288    5.4 um                Straps, the partitions' supply pins
M7      0.032    1.92 um               One track of the top's share, joining M8
                                       to M6
M8      1.7      5.4 um                Mesh, each strap over a partition pin of its
                                       own net
M9      2.0      6.24 um               Mesh, the block's supply pins
======  =======  ====================  ============================================

The drop analysis assumes bumps on a 50 um pitch with 16 um pads, VDD and VSS
in a checkerboard. The bump centres are at (25 + 50i, 25 + 50j) um from the
block's origin, 9 x 5 bumps over the block, with VDD where i + j is even
(23 VDD, 22 VSS). Each pad lands on the two or three M9 straps of its own net
below it, and the analysis feeds each of them every 2 um along the pad (552
points on VDD and 408 on VSS in run r14). The chip's bump map must match
this, or the drop must be analysed again on the chip's own map.

The block's power and static drop are listed below. Every figure is that of
the whole sign-off of run r14 (release 2.2 at 1.000 ns). The power is taken at
TT (0.70 V) on the sustained workload, with each partition drawing the power
of its own sign-off at its M6 pins.

==========================  ================  ==================================
Figure                      Value             Limit
==========================  ================  ==================================
Power, whole block          529.1 mW          -
Current, whole block        756 mA            -
Power, one partition        65.0 mW           -
Static drop, top, VDD       0.95% (6.64 mV)   2.0%, the top's share
Static drop, top, VSS       0.87% (6.09 mV)   2.0%, the top's share
Static drop, partition      0.39% (2.73 mV)   0.5%, the partition's share
==========================  ================  ==================================

The worst places of the top in run r14 lie under clock buffers, at
(353, 149) um on VDD and (417, 234) um on VSS. The drop maps of the same run
(``make ir-map``, by its own analysis, 0.95% and 0.80%) put the VDD drop's
worst 10 um bin at that same place, with 2.79 mV of its 6.64 mV in M9
between the bumps and that place, 0.19 mV from M9 down to the M5 straps
and 3.63 mV from the M5 straps to the M2 rails of the top's cells.

6. Scan
=======

The block has 70 scan chains. Chains 0 to 63 run through the partitions
(chain 8p + k is chain k of port p) and chains 64 to 69 through the top's
own flip-flops. Each chain holds flip-flops of one clock only. In shift both
clocks run at 10 ns with ``scan_en`` held high, and the constraints allow
3.0 ns outside the block on every scan input and output. The clock gates take
``scan_en`` as their test enable, so every gated register shifts.

The chains are listed below. Each flip-flop's scan output is QN, so a chain
inverts once for each flip-flop and for each inverter on it. The polarity
is that of the scan shift simulation of run r14 and can change with each
layout, so test patterns must take it from the hand-off netlist.

======================  ============  =====  =========  ================
Chains                  Clock         Flops  Polarity   Partition chains
======================  ============  =====  =========  ================
8p + 0 to 2             ``core_clk``  449    inverting  k = 0 to 2
8p + 3                  ``core_clk``  450    true       k = 3
8p + 4 to 6             ``core_clk``  449    inverting  k = 4 to 6
8p + 7                  ``core_clk``  450    true       k = 7
64, 65                  ``core_clk``  472    true       -
66, 67                  ``core_clk``  599    inverting  -
68                      ``core_clk``  600    true       -
69                      ``mgmt_clk``  276    true       -
======================  ============  =====  =========  ================

Chains 64 and 65 hold the top's input-port registers alone, which the clock
tree reaches early. A load or unload of the longest chain takes 600 shift
cycles, and the 70 chains hold 31,770 flip-flops (3,594 in each partition
and 3,018 in the top), spare flip-flops included.

``scan_en`` must be held low in function. The scan inputs are then ignored
and ``scan_out`` carries no function, so the chip must not capture
``scan_out`` outside a shift. The block's function constraints leave the
setup of paths from ``scan_in`` and to ``scan_out`` untimed for this
reason.

7. Hand-off views
=================

``make handoff`` gathers the views below in ``build/handoff``.

=============  =========================================================================
Level          Views
=============  =========================================================================
``eqi_port``   GDS, abstract LEF, timing view at SS, TT and FF, netlist, SPEF, constraints
``eqi_top``    GDS, abstract LEF, timing view at SS, TT and FF, netlist, SPEF, constraints
=============  =========================================================================

The register file ``fakeregfile_128x64`` has no layout in the kit. It is an
empty cell in both GDS files, and the chip must place its own layout of the
register file there. The hand-off constraint files give every port delay
as a number on the clock for each mode and corner, so they need no helper
(Hand-off Views, section 3.1).

8. Known limits
===============

The limits below are known at this revision.

* The register file has a typical timing view only. Its delays are derated by
  10%, and every figure through it is an estimate.
* In release 2.2 the worst hold slack at the top is +5.0 ps at FF (run
  r14). It rests on every input changing no earlier than the reference
  arrival (section 4), whose register lies between the early input-port
  registers and the others and can change with a small change of the
  layout. The flat timing of the pipe gives +5.0 ps at FF and +13.3 ps across
  a partition edge.
* The top's hold in release 2.2 is met with 1,316 hold cells (run r14),
  884 of them before its input-port registers.
* The sign-off DRC samples windows of the die (36 of 121 in the partition and
  231 of 1,152 in the top in run r14). The sampled windows hold no
  V4.S.1, V4.S.2 or V4.S.3 marker, which earlier layouts showed beside the
  partition's register files. The other windows are unchecked.
* The kit has no antenna rules and no LVS deck, so antennas are unchecked and
  the layout is checked by tracing its metal to the cells' pins only.
* The epoch boundary is not exact for descriptors within 8 cycles of a tick
  (Interface Specification, section 4.2), and a register write may apply to
  descriptors within 32 cycles of its response (section 4.7).
* Management requests are handled one at a time (Interface Specification,
  section 5.1).
