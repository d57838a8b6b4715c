..
   ============================================================================
   eco.rst
   Release 2.1 metal-only ECO of the partition
   ============================================================================

==========================================
Mudstone-EQI Release 2.1 ECO
==========================================

Release 2.1 makes every port ignore the flush events of the queue manager's
next revision. A dequeue event whose bit 19 is set acts on nothing (Interface
Specification, revision 2.1, sections 3.3 and 4.7). The change is made as a
metal-only ECO of release 2.0.1: the base layers, the placement and the clock
tree of both levels are release 2.0.1's, and the partition's logic change is
built from spare cells that release 2.0 placed for this purpose, with wires
on M1 to M4 and one via onto the flush pin.

Release 2.2 has this function in its sources and is laid out anew, so the
ECO's scripts, patches and configurations (``eco/``, ``signoff/eqi_port_eco.toml``
and ``signoff/eqi_top_eco.toml``) are outside ``make signoff``, ``make
handoff`` and CI. They run at commit ad700c6, where ``make eco`` and ``make
eco-checks`` build and check the change on release 2.0.1's layouts.

1. Change
=========

In the partition, the registered dequeue valid of IN_P (Design Plan, section
3.3) takes ``deq_in_valid & ~deq_in_data[19]``. A flush event therefore never
reaches the depth, drain, hold, idle or reclaim logic, and ``DEQ_DROPPED`` does
not count it. The top needs no change: its input register of each port holds
all 20 bits of the dequeue event, and its routed netlist drives every
partition's ``deq_in_data[19]`` pin from that register through buffers and
one inverter, which restores the register's value (``make eco-top`` checks
this for all eight partitions and fails on a mismatch).

The change is a patch in eco/patches to a copy of rtl/ and tb/, which
``make eco-tree`` builds in ``build/eco/tree``. The sources of release 2.0.1
are not edited, so ``make`` still rebuilds its databases.

Table 1 lists the patches.

==================================  ==================================================
Patch                               Change
==================================  ==================================================
01-rtl-flush-ignored.patch          ``DEQ_FLUSH`` in the package, the IN_P valid
02-model-flush-ignored.patch        The reference model skips flush events
03-bench-flush-ignored.patch        Flush events in the bench, flush cases in the
                                    ``core_reset`` run
==================================  ==================================================

The flush cases join the ``core_reset`` run, because the bench holds twelve
runs and one case needs a core reset in mid-traffic. They run on all eight
ports beside background traffic and random flushes on about 9% of cycles,
and cover the cases of section 4.7: a flush beside a descriptor to the same
queue, in the cycle of a migration's drain copy, followed by a dequeue of the
same queue, for a queue at depth zero, and in the first cycles after a core
reset. A queue number of 8 + DQ or above cannot be sent with DQ = 24, so that
row is tested with queue 31, which is never allocated in the run. The release
2.0.1 bench set bit 19 at random on real dequeue events, so the patched bench
sets it only on flush events. On the patched RTL all twelve runs pass. On
release 2.0.1's RTL the ``core_reset`` run fails (325 errors) and the other
eleven pass, and ``make eco-cases-release`` repeats that failure on every
sign-off run.

2. Method
=========

2.1 Point of change
-------------------

No tool computes a functional patch. The patched partition is synthesized by
release 2.0.1's script and settings, and ``eco/cone.py`` compares it with the
routed netlist by simulation of 16,384 patterns, with registers, macro
outputs and ports as free variables matched by name. Register inputs whose
patterns differ are the changed endpoints. The new signal is a net of the
patched netlist computed from registers and ports alone. A point of change is
a routed net X in the fan-in of the changed endpoints that, replaced by X AND
S or X OR S, puts every changed endpoint right and no other endpoint wrong,
on the random patterns and on a second set in which the new signal acts.

Points are tried in an order that keeps the layout and the timing. A net
whose wires reach M5, V5 or M6 comes last, since routing it again would move
those layers. Setup slack beyond 100 ps counts alike, and among such points
the one with most delay behind it comes first, so that the new signal, which
comes straight from a port, arrives with most hold slack. The first trial
took ``net1139``, the buffered ``deq_in_valid``, whose route from the south
edge used a via to M5. With the held-layer rule the point is ``_16996_``, the
output of the AND of valid and reset ahead of the hold buffer of the
dequeue valid register.

Table 2 gives the patch.

=========================  =========================================
Figure                     Value
=========================  =========================================
Changed endpoints          1 (``deq_valid``)
New signal                 ``deq_in_data[19]``, inverted
Point of change            ``_16996_`` AND NOT ``deq_in_data[19]``
Whole cone of the change   2 cells
Patch on spares            INV on the point, NOR2 with the new signal
Moved pins                 1 (``hold3103/A``)
=========================  =========================================

Spare cells hold only inverters, buffers and two-input gates, so X AND NOT S
is built as NOR2(NOT X, S), X OR NOT S as NAND2(NOT X, S), and the forms with
S itself as the two-input gate followed by an inverter. A new signal that
needs more than one gate is not mapped, and the script stops.

2.2 Spares
----------

A spare is found by query, never by name: a cell whose outputs are open and
whose inputs all sit on a net driven by a tie cell. The tie cell names its
island. Each gate of the patch takes the unused spare of its kind with the
least summed distance to the pins that it joins: the driver and loads of its
nets in the routed design, the pins that move onto its output, and the spares
already taken. An island whose tie net has wires on a held layer is passed
over, since the tie net is routed again once a spare leaves it.

An input port of the partition meets its logic through one buffer next to
the pin, as the flow's port buffering leaves it, and the sign-off's
electrical check of port buffers holds that rule. The flush pin drove nothing
in release 2.0.1, so it had no buffer. The script takes the spare BUFx2
nearest the pin as its port buffer, and the patch's gate reads the new
signal from that buffer.

The estimated hold slack of the new paths at SS and FF is then checked
against the routed repair's margin of 8 ps. Below it, spare BUFx2 cells are
put in front of the gate that reads the new signal, nearest that gate, until
the margin holds. This ECO needed none (estimate 27.2 ps).

2.3 Routing
-----------

The router would move neighbouring wires, the clock trunks among them, while
it routes the changed nets. So ``eco/def_nets.py`` writes a scratch copy of
the connected DEF in which every other net is a special net, with each of its
wire segments as a rectangle (extended by half its width at each end, or by
its own extension) and each via on a path of one point. The router sees them
as fixed metal and routes only the changed nets, on M2 to M4. Their routes
are spliced into the connected DEF, so every other wire is release 2.0.1's.

The new paths are then timed on extracted wires (``eco/eco_check.tcl``).
Where M2 to M4 are full around an island, the routes detour and the paths
can miss the routed repair's margins of 10 ps setup and 8 ps hold. The next
round then passes over the islands used and takes the next nearest. In this
ECO the first round took island ``spare_5``, the nearest to the point of
change, and met both margins.

Before the port buffer was added, the same first round on ``spare_5`` kept
6.1 ps of setup on the path into ``deq_valid`` and the second round took
island ``spare_3``. With the port buffer's two nets added, the first round
on ``spare_5`` met the margins (11.7 ps of setup). The router's choice of
routes differed between the two trials; the cause of the 5.6 ps was not
traced. The layout of the earlier trial is not the release's.

Table 3 gives the cells used, each with its island, place and the largest
distance to a pin that it joins.

================  ==============  ===========  ===============  ==========
Role              Spare           Cell         Place (um)       Reach (um)
================  ==============  ===========  ===============  ==========
Point inverter    ``spare_5_5``   INVx1        82.00, 49.55     19.9
Point gate        ``spare_5_11``  NOR2x1       82.03, 49.27     57.3
Port buffer       ``spare_2_7``   BUFx2        82.38, 12.29     37.3
================  ==============  ===========  ===============  ==========

The NOR2's reach is its distance to the port buffer, and the port buffer's
its distance to the NOR2, since the flush pin lies nearer it on the south
edge.

Seven nets are routed again, as the patch fixes them before the ECO runs:
the point of change ``_16996_``, the new signal ``deq_in_data[19]``, the
three new nets (the inverted point, the patched point and the port buffer's
output), and the tie nets of islands ``spare_5`` and ``spare_2``, which lose
three loads between them. Their wires take 216 um (M2 5 um, M3 168 um, M4 41
um), with 163 vias (65 V1, 58 V2, 39 V3, 1 V4), the V4 from M4 onto the flush
pin. The router's markers on the seven nets: none. Its other markers lie where
the scratch copy's rectangles of held nets meet pins and supply wires, and
the sign-off's design rule check of the final GDS judges the layout.

3. Layers
=========

The aim was a change on M1 to M4 and their vias, with M5 and M6 of the
partition unchanged. V5 and M6 are unchanged, and the sign-off holds them.
M5 changes by one via only: the partition's ``deq_in_data[19]`` pin is an M5
shape on the south edge, as every pin of that edge is, and the only way onto
it is a via from M4 whose M5 enclosure lies inside the pin's own shape. The
frozen check reports that via as an M5 change, so M5 is not in the frozen
table. No other M5 shape changes.

Table 4 lists the layers that the ECO changes.

=========  =====================================================
Layer      Change
=========  =====================================================
M1         Via enclosures on the pins of the three spares and the moved pin
V1 to V3   Vias of the seven nets
M2 to M4   Wires of the seven nets
V4, M5     One via onto the flush pin, inside the pin's shape
V5, M6     None (held by the sign-off)
=========  =====================================================

The top's layout is unchanged on every layer, and its sign-off holds all of
them with its netlist. Only its GDS changes, because it holds the ECO'd
partition.

4. Timing of the new paths
==========================

The paths into ``deq_valid`` and those from the flush pin were timed on the
router's extraction before and after the ECO, at SS for setup and at SS and
FF for hold. Before the ECO the flush pin drove nothing.

Table 5 gives the slacks in ps.

===============================  =========  =========  =========  =========
Path                             Release    Setup SS   Hold SS    Hold FF
===============================  =========  =========  =========  =========
Into ``deq_valid``               2.0.1      200.5      61.3       20.7
Into ``deq_valid``               2.1        11.7       108.0      45.2
From ``deq_in_data[19]``         2.1        207.9      108.0      45.2
===============================  =========  =========  =========  =========

The setup slack into ``deq_valid`` falls from 200.5 to 11.7 ps, 1.7 ps above
the routed margin of 10 ps: the point of change sits ahead of the register's
hold buffer, and the path now runs out to island ``spare_5`` and back. It is
the partition's worst setup path on the router's extraction (release 2.0.1:
+22.8 ps), so the ECO moves the partition's setup slack. The worst hold at FF
stays release 2.0.1's (+13.8 ps). The sign-off figures are in the release
record (Releases, section 6).

5. Sign-off
===========

Each level has a sign-off configuration of release 2.1 beside release
2.0.1's: ``eqi_port_eco`` and ``eqi_top_eco``. Each includes the same locked
limits and modes, reads the patched copy for its bench, mutant and coverage
checks, and has a frozen table whose start is release 2.0.1's routed DEF of
that level.

Table 6 lists what each frozen table keeps and the ECO's own targets.

==========  =====================================================  ==========================================
Level       Kept from release 2.0.1                                Targets
==========  =====================================================  ==========================================
eqi_port    ports, pins, pin order, outline, clock tree,           cells added, removed, resized, moved 0;
            placement, base layers, layers V5 and M6               nets rerouted at most 7
eqi_top     ports, netlist, pins, pin order, outline, clock        cells added, removed, resized, moved 0;
            tree, placement, base layers, every layer M1 to M9     nets rerouted 0
==========  =====================================================  ==========================================

The bound of 7 rerouted nets is the count that the patch sets before the
layout is touched (section 2.3). The top's DEF is release 2.0.1's with one
comment line, because the frozen check takes no final layout equal to its
start.

6. Release 1.1
==============

Release 1.1 was a functional ECO of release 1.0's routed partition, with new
cells. Since release 2.0 its change is part of the sources, and it is built
from the commits of releases 1.1 (ac409f3) and 1.2 (16f6cf7).
