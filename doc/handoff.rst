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
its extraction. The figures in this document are from a trial on the layout
rebuilt after run r03, and stand until the release run replaces them.

The run and commit of the release are entered in the fields below.

=============  ==================================================
Field          Value
=============  ==================================================
Release run    *to be entered by the release run*
Commit         *to be entered by the release run*
Trial layout   commit 06ea02f with the layout changes after r03
=============  ==================================================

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
at the registers, as a delay with a reference pin that the sign-off's helper
chooses. The hand-off files give the same delays as plain numbers on the
clock, counted from the clock's edge at its port, so that they need no
helper. They are written from the constraints as read on the routed layout.
Each value is the budget plus the reference register's clock arrival at that
corner, in the form below.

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

Because the arrivals differ between corners, each corner has a file of its
own. The reference registers and their arrivals in the trial are listed below.

=========  ======  ====================================================  =============  =============
Level      Corner  Reference register (clock pin)                        Early (ps)     Late (ps)
=========  ======  ====================================================  =============  =============
eqi_port   SS      ``u_migrate.g_owner[0].set[7]$_DFF_P_``               157.508        188.925
eqi_port   TT      ``u_migrate.g_drain[5].drain_class[1]$_DFFE_PP_``     113.629        135.520
eqi_port   FF      ``u_hh_table.epoch_seen[91]$_SDFFE_PP0P_``            89.831         107.060
eqi_top    SS      ``u_ring_master.held_data[24]$_DFF_P_`` (core)        373.355        431.174
eqi_top    SS      ``u_mgmt_rx.beat_data[23]$_DFF_P_`` (mgmt)            96.568         115.845
eqi_top    TT      ``g_port[2].u_in_regs.port_deq_data[2]$_DFF_P_``      285.917        329.332
eqi_top    TT      ``u_mgmt_rx.hdr_addr[9]$_DFF_P_``                     68.782         82.774
eqi_top    FF      ``g_port[2].u_in_regs.port_deq_data[16]$_DFF_P_``     236.063        271.184
eqi_top    FF      ``u_mgmt_tx.read_data[29]$_DFF_P_``                   53.794         64.813
=========  ======  ====================================================  =============  =============

The largest reconvergence credit was 21.7 ps in the partition (TT) and
33.5 ps at the top (SS). The head of each file repeats its own figures.

3.2 Other contents
------------------

The reset inputs of the top, which count from the clock's source, the
crossing bounds and the false paths are unchanged. The partition's files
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
on any difference over 1 ps or on any missing input. The results of the
trial are listed below, with the worst slacks, which were equal on both
sides.

================  ======  ==========  =========  ===============
Level, mode       Corner  Setup (ps)  Hold (ps)  Port diff. (ps)
================  ======  ==========  =========  ===============
eqi_port, func    SS      +28.424     +36.179    0.000
eqi_port, func    TT      +188.639    +24.302    0.000
eqi_port, func    FF      +269.980    +13.792    0.000
eqi_port, shift   SS      +5409.011   +36.179    0.000
eqi_port, shift   TT      +5579.153   +24.302    0.001
eqi_port, shift   FF      +5670.335   +13.792    0.001
eqi_top, func     SS      +139.719    +41.075    0.000
eqi_top, func     TT      +322.123    +26.769    0.000
eqi_top, func     FF      +386.844    +17.755    0.000
eqi_top, shift    SS      +829.674    +41.075    0.001
eqi_top, shift    TT      +950.811    +26.769    0.001
eqi_top, shift    FF      +962.243    +17.755    0.001
================  ======  ==========  =========  ===============

No port slack differed by more than 0.001 ps, over 744 port slacks of the
partition and 4,502 of the top.

4. Abstracts and timing views
=============================

4.1 Abstracts
-------------

The partition's abstract has its supply pins on M6 and is closed on M1 to M6
over its whole outline. The top's abstract has its supply pins on M9, 75
straps for each of VDD and VSS, and is closed over the whole die on every
layer it uses except M7.

On M7 the top keeps two of every three tracks, and the chip routes on the
third, at x = 0.144 + 0.192k um from the block's origin. The M7 obstruction
covers only the top's own share. Each of the 2,463 chip tracks is left open
by the track's width and the layer's spacing either side. The chip must place
the block at an x that is a multiple of 0.192 um, so that its own M7 tracks
fall on these. Every M7 shape of the routed top (wires, vias, straps and via
arrays) was found inside the top's share, so no chip track is blocked.

4.2 Timing views
----------------

The timing views are written one corner a session, from constraints without
a driving cell on the inputs, which would otherwise be counted into every
arc. The top's constraints have no switch for this, so the top's views read
a copy without the ``set_driving_cell`` line. The views leave out exceptions
given with ``-to`` or ``-through``, which makes them tighter where such an
exception applies (the func-mode false path to ``scan_out``).

Each clock pin carries its insertion delay as a pair of clock-tree-path arcs,
early and late. The delays at the smallest input slew in the trial are listed
below.

=========  ======  ============  ==========  ==========
Level      Corner  Clock         Early (ps)  Late (ps)
=========  ======  ============  ==========  ==========
eqi_port   SS      ``core_clk``  128.12      159.39
eqi_port   TT      ``core_clk``  97.41       119.03
eqi_port   FF      ``core_clk``  79.60       98.18
eqi_top    SS      ``core_clk``  359.15      443.63
eqi_top    SS      ``mgmt_clk``  73.33       87.03
eqi_top    TT      ``core_clk``  275.61      353.60
eqi_top    TT      ``mgmt_clk``  53.16       65.33
eqi_top    FF      ``core_clk``  227.87      302.33
eqi_top    FF      ``mgmt_clk``  41.62       53.79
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

- OpenROAD's timer reads an output delay with a reference pin from the
  register's late arrival for setup and its early arrival for hold, with no
  reconvergence credit, and it may choose another reference register. Timed
  there with the project's constraints at SS in func, the output ports of the
  trial showed up to 22.0 ps (partition) and 48.4 ps (top) more slack than
  with the hand-off files. The worst setup and hold slacks still agreed
  within 0.4 ps. The hand-off files follow the router's reading, in which the
  receiving register is clocked early for setup.
- The func SS files of both levels were read by OpenROAD's timer without an
  error or a warning. No file has been read by the chip's own tools.
- The GDS files are those the flow writes, unchanged. The trial layout has
  not been through the whole sign-off, and the release run's sign-off judges
  these same files.
- The top's timing views and constraints rest on the partition's timing views,
  and so on the register file's typical-only model.
