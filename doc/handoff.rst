..
   ============================================================================
   handoff.rst
   Hand-off views of both levels and how each was checked
   ============================================================================

==============================
Mudstone-EQI Hand-off Views
==============================

1. Design
=========

Both levels are handed to the chip as hard blocks. ``eqi_port`` is the
partition placed eight times inside ``eqi_top``, and ``eqi_top`` is the block
that the chip places. ``make handoff`` builds both levels to GDS, writes the
partition's views, then writes the top's views and the constraints of both
levels into ``build/handoff/LEVEL/`` and checks them. ``files.sha256`` beside
the two folders holds a checksum of every file.

Every view is made from the routed database of its level, its netlist and
its extraction. The views are those of release 2.1, the design that ships:
the partition changed by the release 2.1 ECO (``build/eco/eqi_port``), and
the top's release 2.0.1 layout with that partition in its GDS
(``build/eco/eqi_top``). The constraint files give ``core_clk`` its period
of 1.000 ns. ``make handoff HANDOFF_LAYOUT=build/flow`` writes release
2.0.1's views instead. The views of releases 1.0 to 1.2 are made by ``make
handoff`` from their own commits.

Release 2.1 changes the partition's GDS, netlist, SPEF and timing views. The
flush pin ``deq_in_data[19]``, which drove nothing in release 2.0.1, now
loads 1.91 to 2.06 fF in the SS view (0.01 fF before) and has setup and
hold arcs. The abstracts, the top's netlist and its SPEF are those of
release 2.0.1.

The release run of release 2.1 has not been made. The figures below come
from ``make handoff`` on the development build of run r13 (Run r13: release
2.1 ECO sign-off on the development build), which built and checked the
views of both levels at 1.000 ns (12 timing sessions within 1.0 ps of the
project's constraints). Release 2.0.1's run r12, from commit e39d0b1, passed
the same checks on its own views; its figures differ only in the
partition's rows, which are given beside them.

The release fields are listed below.

=================  ==========================================================
Field              Value
=================  ==========================================================
Release            2.1, not yet released (2.0.1: run r12, commit e39d0b1; 2.0:
                   run r10, commit 10fc86d; 1.2: run r08, commit 16f6cf7;
                   1.1: run r07, commit ac409f3; 1.0: run r06, commit
                   4906605)
Release run        not made for release 2.1; development build run r13
``core_clk``       1.000 ns in func, 10 ns in shift
Figures            Run r13 (release 2.1 on the development build, 1.000
                   ns), hand-off checks PASS, views and timing (section 5)
=================  ==========================================================

2. Views
========

2.1 Partition
-------------

The partition's views are listed below. Views marked as estimates time the
register file by its typical-only model, with the 10% derate of the
partition's constraints on its delays.

=====================  =================================  ===========  ========================================
View                   File                               Corner       Checked with
=====================  =================================  ===========  ========================================
GDS                    ``eqi_port.gds``                   -            GDS merge, sign-off of the level
Abstract               ``eqi_port.lef``                   -            Read-back (section 5)
Timing view, estimate  ``eqi_port_ss.lib``                SS           Read-back, clock-tree arcs
Timing view, estimate  ``eqi_port_tt.lib``                TT           Read-back, clock-tree arcs
Timing view, estimate  ``eqi_port_ff.lib``                FF           Read-back, clock-tree arcs
Netlist                ``eqi_port.v``                     -            Timing comparison (section 3.3)
SPEF                   ``eqi_port.spef``                  SS, TT, FF   Timing comparison
Constraints            ``eqi_port_MODE_CORNER.sdc``       each         Timing comparison
=====================  =================================  ===========  ========================================

2.2 Top
-------

The top's views are listed below. The top's timing views carry the
partitions' own views inside them, so they are estimates as well.

=====================  =================================  ===========  ========================================
View                   File                               Corner       Checked with
=====================  =================================  ===========  ========================================
GDS, partitions in     ``eqi_top.gds``                    -            GDS merge, sign-off of the level
Abstract               ``eqi_top.lef``                    -            Read-back, chip tracks on M7
Timing view, estimate  ``eqi_top_ss.lib``                 SS           Read-back, clock-tree arcs
Timing view, estimate  ``eqi_top_tt.lib``                 TT           Read-back, clock-tree arcs
Timing view, estimate  ``eqi_top_ff.lib``                 FF           Read-back, clock-tree arcs
Netlist                ``eqi_top.v``, ``eqi_port.v``      -            Timing comparison
SPEF                   ``eqi_top.spef``                   SS, TT, FF   Timing comparison
Constraints            ``eqi_top_MODE_CORNER.sdc``        each         Timing comparison
=====================  =================================  ===========  ========================================

MODE is ``func`` or ``shift`` and CORNER is ``ss``, ``tt`` or ``ff``, which
gives six constraint files a level. The kit has one set of extraction rules,
so one SPEF serves all three corners, as it does at sign-off. The top's SPEF
covers its own nets, and each partition is timed by its own SPEF or its
timing view.

Note that the register-file cells (``fakeregfile_128x64``) are empty in both
GDS files, because the kit has no layout for them. The chip must merge the
memory's own layout there.

3. Constraints
==============

3.1 Port delays
---------------

The project's constraints give each port budget from the mean clock arrival
at the level's registers, which at the top are its own registers outside
the partitions (Integration Notes, section 4). Each budget is a delay with a
reference pin that the sign-off's helper chooses. The hand-off files give
the same delays as plain numbers on the clock, counted from the clock's edge
at its port, so that they need no helper. They are written from the
constraints as read on the routed layout. Each value is the budget plus the
reference register's clock arrival at that corner, in the form below.

==============  ======  ==============================================================
Delay           Side    Value
==============  ======  ==============================================================
Input           max     budget + late arrival
Input           min     budget + early arrival
Output          max     budget - early arrival - reconvergence credit
Output          min     budget - late arrival + reconvergence credit
==============  ======  ==============================================================

The reconvergence credit is the clock pessimism that the port's worst path
gets back for the clock path it shares with the reference register. It is
taken as the port's worst slack with the credit less the same slack without
it, which keeps the port's slack where several registers drive it. Input
paths get no credit. Everything else (clocks, uncertainty, derates, case
analysis, exceptions, drive and load) is copied as read.

Because the arrivals differ between corners, each corner has files of its
own. The reference registers of a corner are the same in both modes. They
are listed below with their arrivals in run r13 (release 2.1). They are the
registers of run r12 (release 2.0.1), and the partition's arrivals moved by
at most 0.003 ps.

=========  ======  ======================================================  ==========  ==========
Level      Corner  Reference register (clock pin)                          Early (ps)  Late (ps)
=========  ======  ======================================================  ==========  ==========
eqi_port   SS      ``u_ring_node.dropped_count[15]$_SDFFE_PP0P_``          158.525     189.448
eqi_port   TT      ``u_reclaim.g_timer[19].timer[7]$_SDFF_PP0_``           115.516     138.484
eqi_port   FF      ``u_reclaim.older[209]$_SDFFE_PP1P_``                   93.134      109.642
eqi_top    SS      ``g_port[1].u_out_regs.hold_mask[22]$_SDFF_PP0_``       408.904     468.502
eqi_top    SS      ``u_mgmt_rx.beat_data[23]$_DFF_P_``                     110.768     131.944
eqi_top    TT      ``g_port[4].u_in_regs.port_desc_data[61]$_DFF_P_``      316.834     367.998
eqi_top    TT      ``u_req_fifo.g_word[1].word_q[4]$_DFF_P_``              81.199      99.037
eqi_top    FF      ``u_stats.g_counter[14].value[28]$_SDFF_PP0_``          266.406     309.597
eqi_top    FF      ``u_mgmt_tx.read_data[13]$_DFF_P_``                     67.211      78.875
=========  ======  ======================================================  ==========  ==========

At the top the first register of each corner is on ``core_clk`` and the second
on ``mgmt_clk``. The largest reconvergence credit is 16.7 ps in the partition
and 59.6 ps at the top, both at SS. The head of each file repeats its own
figures. The top's input-port registers are clocked ahead of its other
registers (by 45 ps at SS since release 2.0, 75 ps in release 1.2), and the
register nearest the mean arrival can fall among the input-port registers,
the output-port registers or the others. In runs r12 and r13 the router took an
output register of port 1 at SS, an input register of port 4 at TT and a
statistics counter at FF. Sign-off chooses its own on its own extraction
(on ``core_clk`` in run r12 ``g_port[1].u_out_regs.hold_mask[5]`` at SS,
``g_port[4].u_in_regs.port_desc_data[19]`` at TT and
``u_epoch_timer.epoch_cycles[24]`` at FF).

3.2 Other contents
------------------

The reset inputs of the top, which count from the clock's source, the
crossing bounds and the false paths are unchanged. The crossing bounds
follow the core period, 1.000 ns since release 2.0. The partition's files
keep the 10% derate on the register file. The files name the driving cell
``BUFx4_ASAP7_75t_R`` and a load of 10 fF, as the project's constraints do.

3.3 Timing comparison
---------------------

Each level, mode and corner is timed twice with the hand-off netlist and
SPEF, once with ``constraints/LEVEL.sdc`` and once with the hand-off file,
each in a session of its own. The top is timed with the partitions as their
timing views. The hand-off session fails if its file sources anything or
defines the helper. The check compares the worst setup and hold slack, the
total negative slack and each port's worst setup and hold slack, and fails
on any difference over 1 ps or on any missing input. The results of run r13
(release 2.1, 1.000 ns) are listed below, with the worst slacks, which
were equal on both sides. The top's rows equal run r12's. The partition's
worst setup at SS is now the ECO's path into ``deq_valid`` (+11.986 ps,
against +23.117 ps in run r12), and in shift the same path sets the SS row
(+5,511.986 ps). The partition's other rows moved by at most 6.5 ps of setup
(shift at TT), and its hold rows not at all.

================  ======  ==========  =========  ===============
Level, mode       Corner  Setup (ps)  Hold (ps)  Port diff. (ps)
================  ======  ==========  =========  ===============
eqi_port, func    SS      +11.986     +42.614    0.000
eqi_port, func    TT      +128.301    +24.961    0.000
eqi_port, func    FF      +162.960    +13.777    0.000
eqi_port, shift   SS      +5511.986   +42.614    0.001
eqi_port, shift   TT      +5655.058   +24.961    0.001
eqi_port, shift   FF      +5723.057   +13.777    0.001
eqi_top, func     SS      +40.941     +23.661    0.000
eqi_top, func     TT      +179.399    +16.636    0.000
eqi_top, func     FF      +245.264    +8.114     0.000
eqi_top, shift    SS      +668.356    +23.661    0.001
eqi_top, shift    TT      +779.656    +16.636    0.001
eqi_top, shift    FF      +840.725    +8.114     0.001
================  ======  ==========  =========  ===============

No port slack differed by more than 0.001 ps, over 744 port slacks of the
partition and 4,502 of the top in each session. These slacks are timed on
the router's own extraction (``final.spef``), so they differ from those of
sign-off, which extracts the layout itself (+21.8 ps setup at SS in the
partition and +50.9 ps at the top in run r13).

4. Abstracts and timing views
=============================

4.1 Abstracts
-------------

The partition's abstract has its supply pins on M6 and is closed on M1 to M6
over its whole outline. Each M6 strap is written as segments of about
1.93 um, 918 shapes of VDD and 969 of VSS in runs r12 and r13, so that the top's drop
analysis draws the partition's current along the strap. The metal is that of
whole straps. The top's abstract has its supply pins on M9, 75 straps for
each of VDD and VSS, and is closed over the whole die on every layer it uses
except M7.

On M7 the top keeps two of every three tracks, and the chip routes on the
third, at x = 0.144 + 0.192k um from the block's origin. The M7 obstruction
covers only the top's own share. Each of the 2,463 chip tracks is left open
by the track's width and the layer's spacing either side. The chip must place
the block at an x that is a multiple of 0.192 um, so that its own M7 tracks
fall on these. In runs r12 and r13 none of the 45,253 M7 shapes of the routed top
(wires, vias, straps and via arrays) reached into the space left open for a
chip track, and the read-back found none of the 2,463 chip tracks blocked by
the abstract's 2,464 M7 obstruction boxes.

4.2 Timing views
----------------

The timing views are written one corner a session, from constraints without
a driving cell on the inputs, which would otherwise be counted into every
arc. The constraints of both levels leave out ``set_driving_cell`` when
``SDC_FOR_VIEWS`` is set, as it is in the sessions that write the views.
The views leave out exceptions given with ``-to`` or ``-through``, which
makes them tighter where such an exception applies (the func-mode false
path to ``scan_out``).

Each clock pin carries its insertion delay as a pair of clock-tree-path arcs,
early and late. The rising-edge delays at the smallest input slew in run r13
are listed below (run r12: the same, but 131.10 ps for the partition's
early arc at SS). The top's early arc is that of its early input-port
registers.

=========  ======  ============  ==========  ==========
Level      Corner  Clock         Early (ps)  Late (ps)
=========  ======  ============  ==========  ==========
eqi_port   SS      ``core_clk``  131.11      163.10
eqi_port   TT      ``core_clk``  100.41      124.50
eqi_port   FF      ``core_clk``  81.03       104.01
eqi_top    SS      ``core_clk``  381.35      460.87
eqi_top    SS      ``mgmt_clk``  102.52      115.46
eqi_top    TT      ``core_clk``  296.19      361.82
eqi_top    TT      ``mgmt_clk``  77.61       87.21
eqi_top    FF      ``core_clk``  247.65      308.93
eqi_top    FF      ``mgmt_clk``  63.39       72.36
=========  ======  ============  ==========  ==========

5. Checks
=========

``make handoff-check`` reads the views back in the router and then runs the
timing comparison of section 3.3. The read-back loads each abstract with the
technology LEF and each timing view by itself. It fails on a level whose
abstract is not a block, whose VDD and VSS pins are missing or lie on
another layer than M6 (partition) or M9 (top), whose timing view and
abstract list different pins, or whose clock pins lack either clock-tree-path
arc. At the top it also fails on any chip track that an M7 obstruction
reaches. ``make handoff-views handoff-check HANDOFF_LAYOUT=DIR
HANDOFF_DIR=DIR`` repeats both from a saved copy of the routed levels.

In run r13 all 22 rules of the read-back passed, and all 12 timing sessions
agreed within 1.0 ps, so ``make handoff`` ended with exit 0, as in run
r12.

Each check is seen to fail on a spoiled input in the self-test cases listed
below.

=========================  ===================================================  ====================================
Case                       Spoiled input                                        Failing rule
=========================  ===================================================  ====================================
``handoff_input_delay``    Partition's func SS constraints, the late input      ``eqi_port_func_ss``
                           delay of ``desc_in_valid`` set to 750 ps
``handoff_no_tree_arc``    Partition's SS timing view, the late clock-tree      ``clock_tree_eqi_port_ss_core_clk``
                           arc made early
``handoff_chip_track``     Top's abstract from its placed database, an M7       ``chip_tracks_eqi_top``
                           obstruction over the first chip track
=========================  ===================================================  ====================================

The first case changes no worst slack of the level, only that port's, which
is why the comparison covers every port.

6. Limits
=========

- The GDS files handed off are the ones that sign-off judged, unchanged.
- OpenROAD's timer reads an output delay with a reference pin from the
  register's late arrival for setup and its early arrival for hold, with no
  reconvergence credit, and it may choose another reference register. Timed
  there with the project's constraints at SS in func, the output ports of a
  trial layout before run r05 showed up to 22.0 ps (partition) and 48.4 ps
  (top) more slack than with the hand-off files, while the worst setup and
  hold slacks agreed within 0.4 ps. The hand-off files follow the router's
  reading, in which the receiving register is clocked early for setup. This
  comparison rests on that trial layout alone and was not repeated on runs
  r06 to r08 or on runs r12 and r13.
- On the same trial layout the func SS files of both levels were read by
  OpenROAD's timer without an error or a warning. The files of runs r06 to
  r08 and of runs r12 and r13 were read only by the router, and no file has been read
  by the chip's own tools.
- The top's timing views and constraints rest on the partition's timing views,
  and so on the register file's typical-only model.
