..
   ============================================================================
   plan.rst
   Design plan: function, pipeline, clocks, floorplan
   ============================================================================

===========================
Mudstone-EQI Design Plan
===========================

1. Design
=========

Mudstone-EQI is the egress elephant-queue isolator of one eight-port pipe of
a 51.2 Tb/s switch. For each port it counts bytes per flow in a 1,024-entry
heavy-hitter table, moves a flow whose count in the current epoch reaches a
threshold from its class queue to a dedicated queue taken from a pool, and
holds that queue at the queue manager until the older descriptors of the
class queue have left. Idle dedicated queues are returned to the pool in
least recently used order.

The design is built on the ASAP7 PDK as one top level, ``eqi_top``, and one
hardened partition, ``eqi_port``, which is placed eight times
(``u_port0`` to ``u_port7``). Each partition holds nine
``fakeregfile_128x64`` two-port macros, 72 in the pipe. Release 2.0 is the
1 GHz speed grade: the core clock runs at 1.000 ns, so each port takes one
descriptor and one dequeue event every cycle (1,000 Mdesc/s against 595 Mp/s
for minimum-size 400G traffic). The specification's limit of 1.176 ns
(850 MHz) is met with the same pipeline, cycle for cycle at the pins.

What is seen at the pins and in the registers is specified in the Mudstone-EQI
Interface Specification. This plan gives the internal organisation, the
clocks, the floorplan and the budgets from which both levels are built.

2. Partition
============

2.1 Units
---------

The partition contains the units below, one module per file.

==================  ====================  ============================================================
Unit                Module                Function
==================  ====================  ============================================================
Port registers      ``eqi_port``          Input and output registers, reset and memory clear
Heavy-hitter table  ``eqi_hh_table``      Four-way lookup, bypass, byte-count add, victim, write-back
Queue map           ``eqi_queue_map``     Entry-to-queue lanes, forwarding of later writes, egress
Migration           ``eqi_migrate``       Pool, owner table, drain counters, hold bits
Queue depth         ``eqi_depth``         8 + ``DEDICATED_QUEUES`` depth counters
Reclaim             ``eqi_reclaim``       Idle timers, LRU order, revert of the owner's lane
Ring node           ``eqi_ring_node``     Configuration and status registers of the port
Wrappers            ``eqi_sram_2p``       The two-port macro
                    ``eqi_clock_gate``    The kit clock gate
                    ``eqi_sync``          Two-flop synchronizer
==================  ====================  ============================================================

2.2 Memories
------------

The table has 256 sets of four ways. Way w of the sets whose bit 7 is b is
held in macro (w, b) at row ``set[6:0]``, so one lookup reads four macros, one
from each way. An entry is one 64-bit word laid out as below.

==========  =========  ==================================================
Bits        Field      Description
==========  =========  ==================================================
[0]         valid      Entry in use
[24:1]      signature  ``hash[31:8]`` of the flow
[27:25]     class      Class queue of the flow
[55:28]     count      Bytes in the current epoch, saturating
[56]        qvalid     The entry was given a dedicated queue
[61:57]     qindex     Index d of that queue
[63:62]     -          Written as zero
==========  =========  ==================================================

The queue pointer counts only while the owner table (flip-flops, one entry
index per dedicated queue) names the entry. The queue-map macro holds one
8-bit lane per entry. Row ``set[7:1]`` holds the lanes of two sets, with lane
``{set[0], way}``, so the map row of a set is read in the same cycle as the
table. The macros have no reset. While ``core_rst_n`` is low every partition
writes zero to one row of all nine macros in each cycle, so the reset must
last at least 128 cycles at the partition. With the synchronizer and the
distribution register ahead of it, 160 cycles at the pins leaves a margin of
29 cycles.

Epochs are held in a 256-bit register of per-set flags, cleared by the epoch
tick. A descriptor reads its set's flag at RD, together with a same-set
descriptor at RDQ, and the flag is set when the descriptor reaches RDQ. A
descriptor that finds the flag clear, or that is at RD in the cycle of a
tick, is marked first of its epoch. At UPD it takes all four counts as zero,
whatever the merge and the bypass give, and writes the count fields of all
four ways under the write mask (one write to each of the four macros).
Descriptors already at RDQ or UPD when the tick arrives are counted in the old
epoch, and the first descriptor of the new epoch in their set overwrites
their counts. This differs in form from the pipeline model, which sets the
flag at UPD and marks the descriptors between RD and UPD at a tick as first
(section 8.2).

2.3 Pipeline
------------

One descriptor and one dequeue event enter each port in every cycle, and
nothing stalls. The stages below are counted from the cycle in which the top
samples the descriptor.

=====  =========  ================  ==================================================
Cycle  Stage      Where             Work
=====  =========  ================  ==================================================
0      IN_T       top, south strip  Top input register
1      IN_P       partition         Input register, drives the read addresses
2      RD         macros            Four table macros and the map macro sample the set
3      RDQ        partition         Read data registered, older writes merged,
                                    threshold minus length and migration flag
                                    formed from one ``THRESHOLD`` value
4      UPD        partition         Sums and threshold tests beside the match, bypass,
                                    hit or victim, allocation, writes issued
5      MAP/OUT_P  partition         Lane select, map forwarding, egress field, depth,
                                    drain copy, hold next state, output register
6      OUT_T      top, north strip  Top output register
=====  =========  ================  ==================================================

A descriptor on the input pins in cycle 0 is on the output pins in cycle 7,
one cycle inside the limit of 8.

The macros sample a table write one cycle after UPD, and a read that meets a
write returns the old word. A descriptor one to three cycles behind an update
of its set must therefore be given that update. The two- and three-cycle
cases are merged into the read data at RDQ, so only the update of the
immediately preceding descriptor is bypassed inside UPD. This loop is the
critical path of the partition. For each way, after the bypass select, the
sum of count and length and the test of count against threshold minus length
are computed beside the signature and class match, and the match only selects
among results already computed. The minimum-count victim comparison runs
beside them as well.

Dequeue events pass the same input registers, are decoded once in a
registered stage in cycle 2, and act on the depth and drain counters in
cycle 3.

2.4 Queue-map forwarding
------------------------

Map writes come from UPD (migration and eviction) and from reclaim (revert to
the class queue). A descriptor is given every map write that its own read did
not see, including a write sampled by the macro in the same cycle as the read,
until it leaves MAP. A migration write is given only to its trigger and the
descriptors behind it, because older descriptors of the flow stay in the class
queue and are counted in the drain copy. A revert is given to every descriptor
that has not left MAP in the cycle in which reclaim decided, the one in MAP
included.

The map has one write port. A write from UPD has priority. The revert
register is loaded in the cycle in which reclaim decides, and the owner is
cleared in that cycle. The revert is forwarded like a map write until it is
written in the first later cycle in which UPD makes no map write, and no new
reclaim is decided while it waits. It is cancelled when UPD rewrites the same
lane, the decision cycle included, and its queue returns to the pool in the
cycle after the revert is written or cancelled. A reclaim and an eviction of
the same owner in one cycle both return the queue in the same cycle, so it is
returned once.

2.5 Victims, idle queues and reclaim
------------------------------------

An owner whose queue is idle is a victim by count like any other entry. The
descriptor in MAP has already been counted but has not yet incremented the
depth of its queue, so a queue whose owner entry was hit by the descriptor now
in MAP counts as busy. That hit is registered at UPD, so victim selection adds
only a compare within the set.

Reclaim runs whenever the pool is empty. It keeps a true LRU order of the
dedicated queues, in which allocation and sending a descriptor count as use,
and returns the least recently used idle queue.

3. Top
======

The top holds the port registers of the pipeline (IN_T in the south strip and
OUT_T in the north strip, about 1,900 flip-flops), the management decoder and
responder on ``mgmt_clk``, two Gray-coded asynchronous FIFOs between the
clocks, the register ring master, the epoch timer and the per-port migration
and reclaim counters. The ring runs on ``core_clk`` through the partitions in
the order 0 to 7 and back to the master. A ring message addresses a port by a
hop count, so every partition is identical. The top has no macros of its own.

4. Clocks, resets and test
==========================

4.1 Clocks
----------

The clocks are listed below. Both clocks are asynchronous to each other.

============  ==========  ======  ===============================================
Clock         Period      Mode    Domain
============  ==========  ======  ===============================================
``core_clk``  1.000 ns    func    Partitions, every macro port, core side of the top
``mgmt_clk``  2.0 ns      func    Management decoder, responder and FIFO sides
both          10 ns       shift   Scan shift, ``scan_en`` held at 1
============  ==========  ======  ===============================================

Every crossing goes through the two-flop synchronizer ``eqi_sync`` or through
a Gray-coded FIFO whose pointers cross through it.

The clock trees are built after placement from the clock-cell list, with
clock wires estimated on M5 and a skew limit of 40 ps. In the partition one
tree drives every register and the nine macros. At the top, one ``core_clk``
tree drives the port registers, the core side of the management logic and
the eight partition clock pins. The partition's timing views carry its
insertion delay as minimum and maximum clock-tree-path arcs on ``core_clk``
(131 and 163 ps at SS for a sharp clock edge at the pin, rising with the
edge's slew, in release 2.0), written from the routed partition, one corner a
session. The tree builder balances a sink by those arcs unless told to ignore
them, so the partition pins are driven early by the partition's own tree and
no figure is typed in. The figures are listed below (SS, estimated clock
wires; the flat arrivals are from the flat timing of the routed pipe).

=========================  ==============  ==========================================
Tree                       Sinks           Figures
=========================  ==============  ==========================================
Partition ``core_clk``     3,300           latency 178-191 ps, skew 13 ps
Top ``core_clk``, r06      2,700 and 8     partition pins at 269-276 ps, top
                                           registers at 447-465 ps
Top ``core_clk``, r08      2,700 and 8     input-port registers at 386-445 ps,
                                           other registers at 454-482 ps
Top ``core_clk``, r09g     2,750 and 8     285-484 ps (builder's reading, gates
                                           included), mean 447.5 ps at the
                                           registers (sign-off)
Top ``mgmt_clk``           240             latency 118-123 ps, skew 5 ps
Flat ``core_clk``, r03     29,100          mean 435.9 ps at the top's registers,
                                           426.8 ps at the partitions', 9.1 ps apart
=========================  ==============  ==========================================

The builder reports a skew of about 180 ps for the top's tree, but that span
is from the clock gates, which are reached early on purpose, to the last
register. In release 1.0 the registers lay within 20 ps of each other. In
release 1.2 the input-port registers lie about 60 ps ahead of the others at
SS (below). The input-port group spreads over some 60 ps, because the
builder gives the input registers of some ports (port 7's descriptor bits
above all) less of the offset than the others.

Hold at the top's input ports sets its count of hold cells. An input's
minimum delay of zero counts from the clock's mean arrival at the top's
registers, and the 5% derates act on the whole latency at both ends,
because the launch is timed from a reference register (the one nearest the
mean) and shares no clock path with the capturing register in the timer's
reading. With a balanced tree (about 390 ps at SS in release 1.0, 447 ps in
release 2.0), an input register needs its data path to exceed the hold time
(11 to 13 ps), the 8 ps of uncertainty and about 40 ps of derate spread
(45 ps in release 2.0). Its path from the pin is
about 28 ps, so each of the 944 input-port registers of ``core_clk`` needs
40 to 70 ps of delay at SS and 27 to 46 ps in SS terms at FF, one or two
delay cells each.

Since release 1.2 the tree reaches the input-port registers
(``g_port[*].u_in_regs``) ahead of the balanced tree at SS, built as skew by
the tree builder from a negative latency given on their clock pins. The
offset was 75 ps at 1.176 ns and is 45 ps at 1.000 ns, where the window is
50 ps (below). Their chains (64 and 65, section 4.3) hold no other register, so no
scan path runs from an early register to a balanced one except at a chain's
scan output. The offset is bounded by the port-register rule of the
sign-off: every register on a port path within 5% of the period (50 ps at
1.000 ns, 58.8 ps at 1.176 ns) of the port registers' mean, at every corner. With the input registers
early and the output registers balanced, both groups sit about half the
offset from that mean, so the offset can be at most twice the window less
the spread of each group (117.6 ps less the spread at 1.176 ns, 100 ps less
the spread at 1.000 ns). At 90 ps the input registers lay 70.6 ps from the
mean at SS and the rule failed, and at 75 ps the worst lay 49.4 ps from it
(flow's reading). On the layout of release 1.2 sign-off reads 58.1 ps at
SS, 43.4 ps at TT and 38.8 ps at FF, so at SS the offset has only 0.7 ps of
headroom (Run r08, section 5). At 1.000 ns that offset put the input
registers 59.8 ps from the mean, over the 50 ps of the rule, and an offset of
45 ps, with a trunk of strong buffers and leaf clusters within 60 um, keeps
them within about 40 ps (Run r09, section 3). The derates on the top's
latency, the cause of the input ports' hold delay, were not removed: a
stronger trunk moved the latency by 22 ps at most, and the partition's
insertion delay, to which the top's registers are balanced, rose when its
tree was built from the strong buffers alone. The offset shrinks at
FF with the cells' delays while the 8 ps of uncertainty does not, so at FF
most input registers still need a delay cell. Most of these are added by the
routed repair, because the clock-tree and global-route stages read both
corners in one session and see the input ends at FF up to 17 ps better than
sign-off does (see below).

The table below gives the top's arrivals at the registers in release 1.2
(flow's extraction of the routed top of run r08, mean of early and late
arrival).

=====================  ==========  ==========  ==========
Registers              Corner      Range (ps)  Mean (ps)
=====================  ==========  ==========  ==========
Input-port, early      SS          386-445     402
Others                 SS          454-482     463
Input-port, early      FF          242-300     258
Others                 FF          281-317     288
=====================  ==========  ==========  ==========

The mean that the port budgets count from lies between the two groups, and
the reference register is the one nearest it. In a session that loads both
corners the timer takes one reference register for both, while sign-off
takes one at each corner, so the top's routed repair reads one corner a
session (Layout flow, section 5.2).

The reference is defined once, in the Integration Notes, section 4: the
mean arrival at the top's own registers, those outside the partitions, at
each corner, with the register nearest it as the constraints' reference
pin. The partitions' registers are on no port path. In release 2.0 the flat
timing of the pipe averaged them too. Their mean lay 13.9 ps ahead of the
top's at SS, so the flat run's reference register was a partition register
11.3 ps early at FF, and the flat hold at the top's input ports read -8.0
ps where the top's sign-off read +2.6 ps (Run r11). Since release 2.0.1 the
flat run finds the top's register nearest the top's mean and reads the
constraints naming it. Every stage and script that extracts reads the
constraints again after the wires (Layout flow, section 5.2), so each takes
the register that sign-off takes.

4.2 Resets
----------

Each reset input is synchronized in its own domain and is synchronous inside
it, because the kit's scan flip-flops have no asynchronous reset. Each
partition takes ``core_rst_n`` from a register of the top, so that it leaves
reset in the cycle in which the first accepted descriptor reaches its input
register. A reset of one domain alone resets both sides of each crossing FIFO.
The behaviour at the pins is given in the Interface Specification, section 6.

4.3 Scan and clock gating
-------------------------

Every flip-flop is a scan flip-flop. Chains are stitched by location after
the first global placement, one clock domain a chain, with eight chains in
each partition and six chains of the top's own (five on ``core_clk`` and one
on ``mgmt_clk``). At the top the early input-port registers fill chains 64
and 65 alone, cut into two bands by height, and the other ``core_clk``
registers fill chains 66 to 68. Clock gates are kit cells behind ``eqi_clock_gate``, with
the test enable tied to ``scan_en``. They gate register groups of eight bits
or more that share an enable.

The spare flip-flops (section 5.5) are scan flip-flops like the others. Their
clock pins are on ``core_clk`` and their scan enables on ``scan_en``, and the
stitching puts them on the ``core_clk`` chains of their level (0 to 7 in the
partition, 66 to 68 at the top), so they are tested and a chain is never cut
when one is taken into use. Their data inputs are tied low.

5. Floorplan
============

5.1 Die
-------

The die is a 2:1 rectangle with the partitions in two rows of four and 10 um
channels. Column c (west to east) holds port c in the south row (orientation
R0) and port 7 - c in the north row (MY), so the ring runs east along the
south row and west along the north row. A strip along the south edge holds
the input registers, one along the north edge the output registers, and a
west strip the management logic.

For a partition w wide and h high, with 10 um channels, a 20 um west strip
and a 10 um east margin, the die is 4w + 60 wide. A 2:1 die then needs the
south and north strips to add up to 20 + 2(w - h). Where that would leave
either strip below 10 um, the west strip grows by 4(h - w) instead.

The partition at 24 dedicated queues is 100.44 x 102.6 um. Because it is
taller than wide, the south and north strips stay at their least, 10.032 and
10.512 um after rounding to the track and row grids, and the west strip grows
to 29.808 um. The east margin is 11.016 um, the column channels are 10.152 um
and the row channel 10.776 um, which puts every partition's origin on the
site, track and strap grids. The die is 473.04 x 236.52 um. The south strip
holds 960 input registers, the north strip 1,032 output registers and the
west strip the 240 management registers.

The channels are closed to placement by soft blockages, so that only repair
buffers stand in them and they stay free for the wires between the strips and
the partition pins. The strips are then the only free rows, and each port's
registers settle in their own column's stretch of the strip, beside their
pins, without a placement region. Regions were tried first (run r02) and
kept every other cell out of the strips, which drove the logic between the
registers into the east margin.

5.2 Partition
-------------

The partition is a rectangle at 53% starting utilization, fixed at RTL
freeze. It is sized from synthesis, with its height a multiple of 5.4 um, so
that the M6 supply pins of both rows lie under the top's M8 straps, and its
width 0.216 um over a multiple of 0.432 um, so that the M5 pins of a mirrored
copy stay on the top's M5 tracks. The table macros stand as two blocks of 2 x 2 at the west and east
edges (ways 0 and 1 west, ways 2 and 3 east), with a pin channel between the
columns of each block and every pin facing the centre. The map macro stands at
the north of the centre beside the MAP logic. The UPD logic sits in the
centre, the input logic in the south band and the output logic in the north
band. Descriptor and dequeue pins are on the south edge and output pins on the
north edge, in the order of the die's pins below or above them. The ring enters
on the west edge and leaves on the east edge.

The macros' M4 pins lie off the M5 track grid in the mirrored columns, and
their M4 supply rails end 24 nm from the pins. A routing blockage on M5 over
each macro, from its M4 obstruction to 13 nm short of the pin column, keeps
the router's vias off the inner half of every pin. Without it, the vias met
the rails and stood in pairs 48 nm apart (V4.S.1-2-3), and two of three
placement seeds left over 200 router markers on the pins of way 1.

5.3 Layers and power
--------------------

Partitions route on M1 to M6 with their power pins on M6. The top routes on
M1 to M7 and has its mesh on M8 and M9. The chip reserves one third of the M7
tracks over the whole block, so the top uses two of every three M7 tracks
(pitch 0.064 um, about 1,040 free tracks over a 100 um column). M6 and M8
both run horizontally, so vertical M7 straps over each partition, on the
top's share of M7 tracks, join the M8 mesh to the partitions' M6 pins. They
are charged to the M7 crossing budget, about a tenth of the free tracks. The
north row's inputs and the south row's outputs cross the other row on M7,
about 240 wires a column.

The partition's grid has M1 and M2 rails, M5 straps (0.12 um, each net every
2.7 um) that cross the macros and join their M4 rails, and M6 straps
(0.288 um, each net every 5.4 um) that are its supply pins. The top's grid is
given below.

==========  =========================================  ==========================================
Layer       Straps                                     Purpose
==========  =========================================  ==========================================
M7          one track (0.032 um), each net every       Via stacks from M8 to the partitions' M6
            1.92 um, on the top's share only           pins, V6 and V7 of three cuts and more
M8          1.7 um, each net every 5.4 um              Lateral mesh, each strap over a partition
                                                       supply pin of its own net
M9          2.0 um, each net every 6.24 um             Lateral mesh and the block's supply pins
Bumps       16 um pads, 50 um pitch                    VDD and VSS in a checkerboard
==========  =========================================  ==========================================

M8 and M9 are as wide as the deck allows with the 1.0 um spacing that wide
straps need (M8.S.8, M9.S.8, and M9.W.5 bars straps over 2.0 um). M9 is
phased against the bumps so that a strap of each net lies 1.56 um either
side of the first column's bump centre, and a pad covers three straps of its
own net. As 50 um is 8.01 strap pitches, the phase drifts by 0.08 um a bump
column, 0.64 um over the die, and the outer strap of some pads falls just
outside it. A
pad lands on every strap of its net under it along its whole 16 um, so the
drop analysis is fed at points 2 um apart along each of those straps.

5.4 Static drop
---------------

The static IR-drop limit of 2.5% of the supply is shared as 0.5% in the
partition and 2.0% at the top, whose share includes the M8 to M6 via stacks.
The shares were 1.0% and 1.5% until RTL freeze, when the partition's own drop
was measured at 0.32%. The top's drop analysis carries the current of the
eight partitions, each drawn at its M6 supply pins with the power of its own
signed-off run. At the workload that power is 56.9 mW a partition, of which
the nine register files take 42.4 mW, because their typical-only timing view
gives each about 4.7 mW of internal power against the 1.2 mW that the
specification states. The block draws about 460 mW, 0.66 A a rail from 23 or
22 bumps, so about 29 mA a bump. That load is kept, and the drop figures are
pessimistic by the difference.

The analysis draws a hard block's current at the middle of each of its supply
pin shapes. Written as whole straps, the partition's 18 pins of each net put
its whole load on one column through the middle of the partition, where it
climbed the single stacks under that column (run r03). The partition's
abstract therefore gives each M6 strap as segments of about 1.92 um, the
spacing of the top's M7 straps, so that the load enters along the strap as
the partition's own grid spreads it. The metal is the same.

The budget below gives the drop that each level of the grid may take at the
measured load and what the maps of the top's drop show at the worst place of
each rail. The maps are made by ``make ir-map`` from the sign-off's layout
and power.

=================================  ==========  ===============  ===============  ===============
Level                              Budget      Run r03          Pad feed only    Run r04a
=================================  ==========  ===============  ===============  ===============
M9 from the bumps                  7.0 mV      18.7 mV          -                2.2 mV
V8 and M8                          1.0 mV      0.2 mV           -                0.0 mV
V7 and M7                          1.5 mV      1.5 mV           -                0.0 mV
V6 and the partition's M6 pins     1.5 mV      5.0 mV           -                0.0 mV
Top cells' rails, M6 to M1         3.0 mV      -                -                2.9 mV
Worst, VDD                         14.0 mV     25.4 mV (3.63%)  19.8 mV (2.83%)  5.1 mV (0.73%)
Worst, VSS                         14.0 mV     23.3 mV (3.33%)  17.4 mV (2.49%)  5.5 mV (0.79%)
=================================  ==========  ===============  ===============  ===============

In run r03 the worst place of both rails lay on the middle column of a
partition, and three quarters of the drop was spreading in M9 from point
feeds. "Pad feed only" is the r03 layout fed along the pads as above, with
the pins still whole. In run r04a the worst place is a clock buffer of the
top's own in a channel. The M5, M6 and M7 straps run over the whole core, so
channel and strip cells are fed by the same stacks as the partitions, down
to their M1 and M2 rails, which take 2.9 of their 3.0 mV there. The budget
lines are a series path for a partition and a parallel one for the top's
cells, so their sum bounds both. A hand estimate of spreading from a 16 um
pad in a mesh of about 1.26 ohm a square for each net gives about 6 mV at
the far corner of a bump's area, twice the 2.2 to 2.9 mV that the analysis
shows on M9. The analysis was seen to carry the whole load (459 mW, and
81 mA through the V6 cuts of one partition), and the gap is not explained.
The partition's load is spread evenly along its pins, although its nine
register files at the west and east edges draw three quarters of it. The
sign-off's figure of the final run is given in the README.

5.5 Spare cells
---------------

Both levels carry spare cells for a metal-only change. They are placed in
islands by the floorplan, fixed, so that placement and legalization leave
them, and named ``spare_<island>_<n>``. Each island has one ``TIELOx1`` tie
cell (``spare_<island>_tie``) that holds the inputs of the island's spare
gates and the data inputs of its spare flip-flops on the net
``spare_<island>_low``. The gates' outputs are open. A spare flip-flop's
clock, scan enable, scan input and output are connected as section 4.3
gives. The gates and
tie cells are marked dont_touch, so that no repair sizes or removes them.
The flip-flops are not, because the clock tree builder must connect their
clock pins to its leaves and stops on a dont_touch register.

The island centres are found from the rows. The free rows, outside macros,
partitions and placement blockages, are sampled every 2 um, and centres are
chosen on the samples until every sample lies within the level's reach of
one. The centres are then evened out and any island that the others can
cover is dropped. The reach is 25 um in the partition. At the top the free
rows are strips about 10 um high, where a 25 um reach would need some 40
islands of four or five cells, too few for the mix. A reach of 50 um gives 20
islands that each hold the whole mix once.

The count is about 1% of each level's cells, divided by the islands that its
reach needs. The partition has about 19,000 cells without taps (18,607 after
placement and 19,560 after routing in the run without spares), so about 190
spares in 11 islands, 17 an island. The top has about 18,000 cells of its
own, so about 180 spares in 20 islands, 9 an island. The mix follows what a
logic fix usually takes: inverters and two-input NAND and NOR gates first,
then buffers, AOI and OAI gates, an XOR, a mux and a flip-flop. The kit has no
mux cell, so ``AO22x1`` stands in for one, with a spare inverter on the
select. Every spare is of the RVT flavour, as most of the logic is.

The islands and their contents are listed below.

======================  ====================  ====================
Item                    Partition             Top
======================  ====================  ====================
Reach                   25 um                 50 um
Islands                 11                    20
Farthest free row       22.4 um               44.4 um
``SDFHx1``              2                     1
``INVx1``               4                     1
``BUFx2``               2                     1
``NAND2x1``             2                     1
``NOR2x1``              2                     1
``AOI21x1``             1                     1
``OAI21x1``             1                     1
``XOR2x1``              1                     1
``AO22x1`` (mux)        2                     1
Cells an island         17                    9
Spares in all           187                   180
Tie cells               11                    20
Spare flip-flops        22                    20
======================  ====================  ====================

The top's islands stand six in the south strip, six in the north strip,
five in the west strip and three in the east margin. The spare flip-flops in
the west strip are on ``core_clk`` too. A fix in the management logic that
needs a ``mgmt_clk`` register must move a spare's clock pin to a
``mgmt_clk`` leaf and take the flip-flop out of its ``core_clk`` chain,
joining its chain neighbours, because a chain changes clock nowhere but at
its ends. Both are metal changes, but the leaf is then unbalanced by one
sink and the flip-flop is left out of scan.

6. Timing budgets
=================

Port budgets count from the mean clock arrival at the top's own registers
(section 4.1), so one balanced ``core_clk`` tree serves the top's registers,
with its port registers within 5% of the period of their mean. The
partitions' clock pins are driven early by the partition's own insertion
delay, budgeted at 250 ps at SS (sign-off reads a mean latency of 172 ps in
the partition of release 2.0), so that top and partition registers see
nearly one arrival. The partitions' registers do not move the reference.

The top's port budgets are listed below as the delay outside the block.

=====================  ========  ====================================
Interface              Budget    Register inside the top
=====================  ========  ====================================
``desc_in_*``          470 ps    IN_T in the south strip
``deq_in_*``           530 ps    IN_T in the south strip
``desc_out_*``         590 ps    OUT_T in the north strip
``hold_mask``          530 ps    OUT_T in the north strip
``mgmt_*``             1.1 ns    Management logic in the west strip
=====================  ========  ====================================

The partition is timed on its own, with budgets derived from the top's. A
path that crosses the partition edge has one period less the setup
uncertainty, 1,000 - 35 = 965 ps, between its two registers. The budget of
a partition input is the time spent outside it: the clock-to-output of the
sending register and the top's wiring up to the pin. The budget of an output
is the top's wiring from the pin and the setup of the receiving register.
The table below gives the split. Every minimum delay is zero, because each
side keeps its own hold.

=====================================  ==================================  =======  =======
Partition ports                        Far end                             Outside  Inside
=====================================  ==================================  =======  =======
``desc_in_*``, ``deq_in_*``            Top input register, south strip     500 ps   465 ps
``desc_out_*``, ``hold_mask``          Top output register, north strip    500 ps   465 ps
``ring_in_*``                          Neighbour's ring output             520 ps   445 ps
``ring_out_*``                         Neighbour's ring input              585 ps   380 ps
``core_rst_n``, ``epoch_tick``         Top register beside the partition   500 ps   465 ps
``migrate_pulse``, ``reclaim_pulse``   Statistics counters, west end       700 ps   265 ps
``scan_*`` in func                     Top pins                            500 ps   465 ps
Every port in shift                    Top pins, with 1.0 ns of wiring     4.0 ns   5.965 ns
=====================================  ==================================  =======  =======

The 500 ps outside covers the far row: the north row's inputs cross the south
row on M7 (about 115 um with repeaters and the register's clock-to-output,
some 200 ps), and the south row's outputs cross the north row alike. For the
ring, with S from the sender's register to its pin, W across the 10 um
channel and R from the receiver's pin to its register, S + W + R = 965 ps.
With S = 380 ps, W = 140 ps and R = 445 ps, the input budget is S + W = 520 ps
and the output budget W + R = 585 ps. At 1.176 ns the split was S = 450 ps
and R = 551 ps. The channel's 140 ps is kept, and the sender and the
receiver gave up 70 ps and 106 ps of the 176 ps. The statistics pulses travel up to the
die's width to the counters in the west strip, so the top keeps 700 ps for
them.

Crossings between ``core_clk`` and ``mgmt_clk`` are bounded by a maximum
delay of one core period without clock latency, and their hold checks are
removed. There are no clock groups. Each level has one constraint file for
both modes, selected by the mode name.

6.1 Stage margins
-----------------

Each of synthesis, placement, clock tree and global route must end with a
setup slack at SS of at least its margin, and the flow stops at a stage that
does not (``reports/gate_STAGE.txt``). A margin is at least the slack that
the level loses from that stage to sign-off. At 1.000 ns the shifts were
measured again on run r09g, the development build of release 2.0 with its
spare cells (sign-off's slack and clock checks: +25.2 ps in the partition,
+50.9 ps at the top). They are listed below with the margins. A negative
shift means that sign-off read more slack than the stage. Synthesis is
judged by the synthesis tool's estimate of the layout.

==========  =========  ===================  ===================  =========
Stage       Level      Stage slack (ps)     Shift to sign-off    Margin
==========  =========  ===================  ===================  =========
synthesis   partition  +2.8                 -22.4                0 ps
placement   partition  +62.5                +37.3                40 ps
clock tree  partition  +25.4                +0.2                 10 ps
global rt.  partition  +23.9                -1.3                 5 ps
synthesis   top        +1.3                 -49.6                0 ps
placement   top        +131.8               +80.9                90 ps
clock tree  top        +57.5                +6.6                 30 ps
global rt.  top        +41.6                -9.3                 5 ps
==========  =========  ===================  ===================  =========

Every margin of release 1.2 still covers its shift at 1.000 ns, so the
margins keep their values. The top's placement shift is large because its
placement repair works on estimated wires across the strips and the
partition rows, which the routed repair then shortens. In the trials
without spare cells the top's placement read +83.3 ps against +72.7 ps at
sign-off (Run r09, section 1). The project's own stage-gate script checks
every margin against the shifts of the latest sign-off.

The routed repair keeps hold above its own margin on its own extraction.
At 1.000 ns sign-off first read the top's input-port ends at FF up to 14 ps
below the repair's reading. The cause was the port budgets' reference
register, which the repair chose when it read the constraints, before
extraction, while sign-off chooses it on the extracted tree. The repair now
reads the constraints again after extraction. The margin must cover the
shift (repair's slack less sign-off's, positive where the repair reads
better) that remains, which was measured three times, as listed below.

==========================================  ======  =====  ======  ======  =======  ========
Layout, ends                                Corner  Ends   Mean    p99     Largest  Margin
==========================================  ======  =====  ======  ======  =======  ========
Release 2.0 (dev build), 1,000 worst        FF      941    0.2     4.8     6.4      7 ps
Run r10 layout, every end under 50 ps       FF      5,766  0.4     5.6     7.1      7 ps
Run r10 layout, every end under 50 ps       SS      301    -0.6    4.6     6.6      7 ps
Run r12 (release 2.0.1), under 50 ps        FF      5,765  0.4     5.6     7.1      8 ps
Run r12 (release 2.0.1), under 50 ps        SS      246    -0.1    4.8     6.6      8 ps
==========================================  ======  =====  ======  ======  =======  ========

The first measurement took sign-off's 1,000 worst ends at FF, of which 59
were not among the repair's 1,000 worst and were left out. Since release
2.0.1 the script ``make hold-shift`` takes every end that sign-off reads
under 50 ps of hold slack at FF and SS, and it fails where a level's largest
shift exceeds its margin. Ends above 50 ps are left out, because the margin
protects ends near zero and the management stream's ends, some hundreds of
ps above it, move by up to 18.6 ps with their own reference register. On
the layout of run r10 the largest shift was 7.1 ps (the clock gate of port
2's input register, at 39.8 ps of slack), over the margin of 7 ps, so the
top's margin is 8 ps since release 2.0.1. The release run r12 measured it
again on its own layout, 7.1 ps at FF and 6.6 ps at SS, and sign-off read
the top's hold at FF as +3.8 ps with 1,179 hold cells. The partition keeps its margin of
8 ps, set for the flat timing of the pipe, against a largest shift of 3.7
ps.

7. Sizes
========

The table below gives the planned sizes against those counted at the first
synthesis, at placement (run r01) and after routing (run r02). The number of
dedicated queues is 24, the top of its range from 12 to 24. The first
estimates of 23,000 cells a partition, 14,000 at the top and 198,000 for the
pipe were high for this function, and the planned sizes are corrected to the
measured ones below. Nothing was added to reach the first estimates and no
function was cut. The cell ceilings of the specification stay as they were.
Routed counts are the sign-off's placed cells, without taps, fill and decap
cells.

========================  =================  ===========  =================  =================
Item                      Planned            Synthesis    Placement          Routed
========================  =================  ===========  =================  =================
Partition cells           17,500 synth.,     17,541       18,546             19,233
                          19,200 routed
Partition registers       -                  3,291        3,291              3,291
Top's own cells           7,600 synth.       7,418        14,521             24,221
Pipe cells                180,000 routed     -            162,889            178,085
Partition outline (um)    100 x 100          -            100.44 x 102.6     100.44 x 102.6
Die (um)                  460 x 230          -            473.04 x 236.52    473.04 x 236.52
========================  =================  ===========  =================  =================

The top's routed count includes about 6,800 hold buffers and the buffers of
its long wires between the strips and the partition pins.

In release 2.2, with 21-bit depth and drain counters, a partition
synthesizes to 18,904 cells with 3,572 registers and routes to 21,856 cells,
the top's own logic to 7,676 cells and 19,313 routed, and the pipe to
194,161 cells (run r14).

7.1 Outlines at RTL freeze
--------------------------

The RTL is frozen at this revision, and with it the outlines below. After
freeze an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

Release 2.0 freezes its RTL again: the sources of release 1.1, with the
threshold change applied to them, and no change for 1 GHz, because every
path class of the partition met 1.000 ns after routing (Run r09, section 2).
The outlines are unchanged. The flow now takes the partition's outline as
given, where it had sized it from synthesis, which at 1 GHz grew it.

Release 2.2 changes the partition's RTL for two faults that bench cases
show (Design Review, section 9): the migration flag is registered with the
threshold test at RDQ, and the depth and drain counters are 21 bits wide.
The outlines are unchanged, and the partition's cells and macros take 54.7%
of its core at the start of placement.

=============  ======================  ===========  ==================================
Level          Outline                 Area         Utilization (run r02)
=============  ======================  ===========  ==================================
``eqi_port``   100.44 x 102.6 um       10,305 um2   54.5% of the core (cells, taps, macros)
``eqi_top``    473.04 x 236.52 um      111,883 um2  77.4% of the core (partitions included)
=============  ======================  ===========  ==================================

8. Verification
===============

8.1 Testbench
-------------

The self-checking testbench of the top is written from the Interface
Specification, tests every partition where it stands, and compares each
output descriptor, its egress field and the hold mask in every cycle with a
reference model of the specification. A queue-manager model serves the
queues, honours the hold mask and checks that every flow leaves in order. One
run is a sustained workload at one descriptor and one dequeue per port per
cycle, which measures the rate and latency and gives the activity for power.

8.2 Model checking
------------------

The migration, drain, hold and reclaim protocol and the table pipeline are
model-checked in two small Murphi models, run by ``make model`` outside CI.
The first model takes each descriptor in one step and checks the messages
between the port and a queue-manager model. The second model steps the
pipeline cycle by cycle, with the table and map macros, the merge at RDQ, the
bypass at UPD, map forwarding by kind of write and the epoch flags, and holds
every stage against a sequential reference. The results with the design as
specified are listed below.

==============  =========  ==========  =======================================
Model           States     Time        Properties
==============  =========  ==========  =======================================
``migrate``     837,714    29 s        Flow order at the queue manager, one
                                       owner per queue, pooled queue empty and
                                       unowned, drain within the class depth,
                                       hold released, no deadlock
``pipeline``    2,455,823  82 s        Merged and bypassed view equal to the
                                       sequential table at UPD, egress equal to
                                       the sequential map at MAP, flow order,
                                       owners and lanes in agreement
==============  =========  ==========  =======================================

``make model-cases`` turns off one rule at a time, and each run fails as
listed below. Each counterexample is also a testbench case.

=======================  ===================================================
Rule turned off          Counterexample
=======================  ===================================================
Class in the match       Two classes of one hash share an entry. The
                         migration drains the empty queue of the second class,
                         so the first class overtakes its own older packets.
Busy after a hit         A tick zeroes the counts while a descriptor of an idle
                         owner is in MAP. The owner loses the tie and is
                         evicted, and the descriptor lands in a pooled queue.
Same-cycle forwarding    A descriptor whose map read meets the migration write
                         goes to the class queue after the drain copy and
                         overtakes the trigger.
Migration only to        An older descriptor in MAP is given the migration
younger descriptors      write and reaches the queue before its owner and hold.
Allocation as use        With the pool empty, reclaim takes a queue in the
                         cycle after its allocation.
Tick zeroes in flight    The descriptor behind the tick takes the old epoch's
                         count through the bypass.
First-of-epoch marking   A descriptor between RD and UPD at the tick does not
                         set the flag, and the next one zeroes its count.
=======================  ===================================================

The pipeline model's epoch flag is set at UPD, and a tick marks every
descriptor between RD and UPD as first of the new epoch. The RTL sets the flag
at RDQ and leaves descriptors past RD at the tick in the old epoch, with the
new epoch's first descriptor in the set overwriting their counts. The RTL's
form is covered by the testbench (``test=epoch``, full rate across 20 ticks)
and not by a model. Setting the flag at RD while marking only later
descriptors, the form the model was first written in, loses the count of a
descriptor between RD and UPD at the tick.

Both models are cut to the smallest size at which requests collide. The
protocol model has one set of two ways, three flows (two of them sharing a
hash), two class queues, two dedicated queues, lengths of 1 and 2, a
threshold of 2 and 2-bit counts. It has no pipeline timing, no epoch ticks and
no resets, its idle timer is a flag that may rise at any time, and it holds at
most four descriptors in flight. The pipeline model has one set, one class
queue, lengths of 1, at most three descriptors in the pipeline and the queue
manager together, fixed queue-manager latency and no resets. Neither model
drops a dequeue event for an empty queue. Both treat it as an error.

A revert waits while UPD writes the map in every cycle. In the RTL only
migrations and evictions of idle owners write the map, because a new entry
whose victim owned no queue finds its lane already at the class queue. A
migration takes the port at most every other cycle, and every eviction of an
idle owner returns a queue to the pool, so a waiting revert never keeps the
pool empty while flows wait to migrate. The pipeline model writes the lane of
every new entry, which is stricter.
