..
   ============================================================================
   eco.rst
   Release 1.1 functional ECO of the partition
   ============================================================================

==========================================
Mudstone-EQI Release 1.1 ECO
==========================================

Since release 2.0 the change of this ECO is part of the sources and main no
longer builds the ECO, which is built from the commits of releases 1.1
(ac409f3) and 1.2 (16f6cf7).

1. Change
=========

Release 1.1 lets software take one port out of flow isolation at run time,
without a reset. A ``THRESHOLD`` of zero turns migration off on its port
(Interface Specification, sections 4.3 and 5.2). Descriptors then go to their
class queue, or to the dedicated queue that their entry already owns, while
counting, eviction, drain, hold, idle detection and reclaim carry on. A core
reset returns ``THRESHOLD`` to 0x10000, so migration is on after it.

The change is made as an ECO on the routed partition of release 1.0. In the
commits of releases 1.1 and 1.2 the sources of release 1.0 (rtl/,
constraints/, flow/ and tb/) are not edited, and ``make`` there still
rebuilds the release 1.0 databases of both levels.

2. Logic
========

Migration is decided in UPD (Design Plan, section 3.3), the partition's
critical loop. The new condition must not add a gate to that loop. The patch
forms ``migrate_on`` as the OR of the 28 ``THRESHOLD`` bits and ANDs it into
``can_alloc``, which already gates every allocation:

.. code-block:: systemverilog

   assign can_alloc = |pool & ~upd_migrate & migrate_on;

All three terms come straight from registers (the pool flags, the previous
cycle's allocation and the threshold register), so ``can_alloc`` settles early
in the UPD cycle and the match, sum and victim paths of the loop are not
touched. No register is added, so the scan chains and the clock tree stay as
they are.

A ``THRESHOLD`` write reaches the partition through the register ring and is
used from the cycle after it is stored. The window of 32 cycles in which
descriptors may see either value (Interface Specification, section 4.7) is
the one that every register write already has.

3. Method
=========

3.1 Patched sources
-------------------

Every change to RTL, reference model and testbench is a patch in eco/patches
of the release's commit. There, ``make eco-tree`` copies rtl/ and tb/ to
build/eco/tree and applies the patches in name order. The patched partition
is synthesized from that copy by the synthesis script and settings of
release 1.0.

3.2 Cone
--------

No tool computes a functional patch. The cone finder compares the patched
synthesis netlist with the routed netlist of release 1.0 by simulation of
16,384 patterns:

1. Registers, macros, ports and clock gates are matched by name and are the
   free variables. The bits of one register share a bias in each word of 64
   patterns, chosen from 0.03 to 0.97, so whole registers are often all zero
   or all one (``THRESHOLD`` is zero in about 5% of the patterns).
2. Every register input (with ``scan_en`` held at zero), clock-gate enable,
   macro input and output port whose patterns differ is a changed endpoint.
   Scan inputs are never endpoints.
3. The new signal is a net of the patched netlist that is computed from
   registers and ports alone and read by old logic. For this change it is
   ``~migrate_on``, the zero test of ``THRESHOLD``.
4. A point of change is a routed net X whose loads can all take X AND S or
   X OR S, for the new signal S, where the patched netlist itself computes
   that value. Points are tried in order of the setup slack that they would
   keep, estimated from the routed database's timing, and one is kept when it
   puts right at least one changed endpoint and puts wrong none. Each point is
   checked on the random patterns and on a second set in which the
   registers behind S hold the value that makes S act.
5. Where no set of points serves, the fan-in cone of every changed endpoint
   is taken from the patched netlist instead, cut at nets whose patterns the
   routed netlist also has.

Simulation only proposes the patch. The sign-off's equivalence check proves
the ECO'd netlist against the patched synthesis, register by register, and its
RTL check against the patched RTL.

For this change the finder found 66 changed endpoints and one point of
change, so the patch is the zero test of ``THRESHOLD`` (nine gates) and one
OR gate, 10 cells. The whole cone of the changed endpoints would have been
994 cells. The new gates are SLVT cells of drive 2, because the zero test
reaches the point later than the logic that it joins.

Table 1 gives the cone and the bounds that it sets.

=====================  =======  ======
Figure                 Cone     Bound
=====================  =======  ======
Cells added            10       20
Cells removed          0        20
Cells resized          0        20
Nets routed again      39       78
=====================  =======  ======

The nets routed again are the cone's own nets, its cut points and the nets
of the moved pins.

3.3 Layout
----------

The ECO stage works on the routed, filled database of release 1.0. The
fillers are removed, every other cell is locked, and only the new cells are
legalized, each starting at the mean place of the cells on its nets. The wires of every net whose
pins changed are removed, the router routes those nets again in incremental
mode, and the gaps are filled. Extraction, netlist, GDS and the partition's
views (one session a corner) follow as in release 1.0.

The partition's pins, outline, clock tree, scan chains and power grid are
not touched. The top's own layout is release 1.0's, and its GDS is merged
again with the ECO'd partition.

4. Sign-off
===========

Each level has a sign-off configuration for the ECO. It includes the same
limits as release 1.0, a frozen table whose start is the release 1.0 routed
database, and the ECO's own goals. The goals are the cone bounds of section
3.2 and the partition's setup slack at SS, no worse than release 1.0's
+38.6 ps by more than 10 ps.

Table 2 lists what each frozen table keeps.

=========  ===========================================================
Level      Kept from release 1.0
=========  ===========================================================
eqi_port   ports, pins, pin order, outline, clock tree, placement
eqi_top    ports, netlist, clock tree, placement, pins, pin order,
           outline, and every wire, via and fill shape
=========  ===========================================================

The release 1.0 configurations keep passing, so a rebuild of release 1.0
stays signed off.

5. Result
=========

The ECO of run r07 is listed below against release 1.0's run r06. Setup is
the sign-off's worst slack at SS with 5% OCV, and hold its worst at FF.

=================================  ============  ============  ==================
Figure                             r06 (1.0)     r07 (1.1)     Goal or limit
=================================  ============  ============  ==================
Partition setup at SS              +38.6 ps      +38.4 ps      at least +28.6 ps
Partition hold at FF               +14.9 ps      +14.9 ps      at least 0
Top setup at SS                    +182.6 ps     +182.5 ps     at least 0
Top hold at FF                     +15.4 ps      +15.4 ps      at least 0
Cells added                        -             10            at most 20
Cells removed                      -             0             at most 20
Cells resized                      -             0             at most 20
Cells moved                        -             0             none (frozen)
Nets routed again                  -             39            at most 78
Top cells added, removed, nets     -             0, 0, 0       0 (frozen)
Partition cells, placed            19,411        19,421        -
Partition power at the workload    56.92 mW      56.92 mW      -
Registers proved equal             3,291         3,291         all
=================================  ============  ============  ==================

The last row is the sign-off's equivalence check of the routed netlist
against the synthesis of its own release.

The worst path through the new cells runs from ``u_migrate.pool[1]`` through
the new OR gate to ``u_migrate.pool[13]``, with +242.2 ps at SS on the
flow's own extraction. The worst setup slack into the UPD loop's registers
(the table's update, bypass and history registers) is +50.9 ps before and
after the ECO on the same extraction, so the loop did not lengthen. Run r07's
record gives the sign-off lines and what failed on the way.
