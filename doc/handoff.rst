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
its extraction. The views are those of release 2.2, whose layouts are new;
the pins and outlines of both levels are unchanged. The constraint files
give ``core_clk`` its period of 1.000 ns. The views of earlier releases are
made by ``make handoff`` from their own commits.

The figures below come from ``make handoff`` in run r14, the release run of
release 2.2 (Run r14: release 2.2), which built and checked the views of
both levels at 1.000 ns (12 timing sessions within 1.0 ps of the project's
constraints).

The release fields are listed below.

=================  ==========================================================
Field              Value
=================  ==========================================================
Release            2.2, commit 7ae125f (2.0.1: run r12, commit e39d0b1; 2.0:
                   run r10, commit 10fc86d; 1.2: run r08, commit 16f6cf7;
                   1.1: run r07, commit ac409f3; 1.0: run r06, commit
                   4906605; 2.1 was not released)
Release run        r14
``core_clk``       1.000 ns in func, 10 ns in shift
Figures            Run r14 (release 2.2, 1.000 ns), hand-off checks PASS,
                   views and timing (section 5)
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
are listed below with their arrivals in run r14 (release 2.2).

=========  ======  ======================================================  ==========  ==========
Level      Corner  Reference register (clock pin)                          Early (ps)  Late (ps)
=========  ======  ======================================================  ==========  ==========
eqi_port   SS      ``u_reclaim.g_timer[12].timer[3]$_SDFF_PP0_``           151.296     183.257
eqi_port   TT      ``u_reclaim.g_timer[9].timer[15]$_SDFF_PP0_``           109.833     133.825
eqi_port   FF      ``rdq_data[78]$_DFF_P_``                                89.622      105.131
eqi_top    SS      ``g_port[7].u_in_regs.port_desc_data[92]$_DFF_P_``      433.542     496.789
eqi_top    SS      ``u_mgmt_tx.read_data[15]$_DFF_P_``                     123.242     145.557
eqi_top    TT      ``g_port[7].u_in_regs.port_desc_data[16]$_DFF_P_``      338.806     387.493
eqi_top    TT      ``u_mgmt_tx.read_data[25]$_DFF_P_``                     92.285      108.424
eqi_top    FF      ``g_port[6].u_out_regs.desc_out_data[51]$_DFF_P_``      284.618     325.899
eqi_top    FF      ``u_mgmt_tx.read_data[23]$_DFF_P_``                     75.142      87.925
=========  ======  ======================================================  ==========  ==========

At the top the first register of each corner is on ``core_clk`` and the second
on ``mgmt_clk``. The largest reconvergence credit is 13.0 ps in the partition
(SS) and 41.3 ps at the top (FF). The head of each file repeats its own
figures. The top's input-port registers are clocked ahead of its other
registers (by 45 ps at SS since release 2.0, 75 ps in release 1.2), and the
register nearest the mean arrival can fall among the input-port registers,
the output-port registers or the others. In run r14 the router took input
registers of port 7 at SS and TT and an output register of port 6 at FF.
Sign-off chooses its own on its own extraction (on ``core_clk`` in run r14
``g_port[7].u_in_regs.port_desc_data[77]`` at SS and
``u_resp_fifo.g_word[0].word_q[10]`` at FF, as the flat timing reads them).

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
on any difference over 1 ps or on any missing input. The results of run r14
(release 2.2, 1.000 ns) are listed below, with the worst slacks, which
were equal on both sides.

================  ======  ==========  =========  ===============
Level, mode       Corner  Setup (ps)  Hold (ps)  Port diff. (ps)
================  ======  ==========  =========  ===============
eqi_port, func    SS      +29.203     +37.469    0.000
eqi_port, func    TT      +115.656    +25.250    0.000
eqi_port, func    FF      +159.719    +14.769    0.000
eqi_port, shift   SS      +5542.810   +37.469    0.001
eqi_port, shift   TT      +5667.011   +25.250    0.001
eqi_port, shift   FF      +5727.140   +14.769    0.000
eqi_top, func     SS      +88.634     +33.044    0.000
eqi_top, func     TT      +191.919    +18.411    0.000
eqi_top, func     FF      +247.320    +8.057     0.000
eqi_top, shift    SS      +684.976    +33.044    0.001
eqi_top, shift    TT      +791.929    +18.411    0.001
eqi_top, shift    FF      +849.928    +8.057     0.001
================  ======  ==========  =========  ===============

No port slack differed by more than 0.001 ps, over 744 port slacks of the
partition and 4,502 of the top in each session. These slacks are timed on
the router's own extraction (``final.spef``), so they differ from those of
sign-off, which extracts the layout itself (+34.5 ps setup at SS in the
partition and +81.3 ps at the top in run r14).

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
fall on these. In run r14 none of the 45,330 M7 shapes of the routed top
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
early and late. The rising-edge delays at the smallest input slew in run r14
are listed below. The top's early arc is that of its early input-port
registers.

=========  ======  ============  ==========  ==========
Level      Corner  Clock         Early (ps)  Late (ps)
=========  ======  ============  ==========  ==========
eqi_port   SS      ``core_clk``  124.34      164.09
eqi_port   TT      ``core_clk``  93.09       125.64
eqi_port   FF      ``core_clk``  75.79       105.27
eqi_top    SS      ``core_clk``  401.92      492.87
eqi_top    SS      ``mgmt_clk``  118.39      129.73
eqi_top    TT      ``core_clk``  312.92      386.47
eqi_top    TT      ``mgmt_clk``  89.12       98.09
eqi_top    FF      ``core_clk``  262.14      326.97
eqi_top    FF      ``mgmt_clk``  72.90       80.45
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

In run r14 all 22 rules of the read-back passed, and all 12 timing sessions
agreed within 1.0 ps, so ``make handoff`` ended with exit 0.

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
  r06 to r08 or on runs r12 to r14.
- On the same trial layout the func SS files of both levels were read by
  OpenROAD's timer without an error or a warning. The files of runs r06 to
  r08 and of runs r12 to r14 were read only by the router, and no file has been read
  by the chip's own tools.
- The top's timing views and constraints rest on the partition's timing views,
  and so on the register file's typical-only model.
