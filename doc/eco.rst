..
   ============================================================================
   eco.rst
   Release 1.1 functional ECO of the partition
   ============================================================================

==========================================
Mudstone-EQI Release 1.1 ECO
==========================================

1. Change
=========

Release 1.1 lets software take one port out of flow isolation at run time,
without a reset. A ``THRESHOLD`` of zero turns migration off on its port
(Interface Specification, sections 4.3 and 5.2). Descriptors then go to their
class queue, or to the dedicated queue that their entry already owns, while
counting, eviction, drain, hold, idle detection and reclaim carry on. A core
reset returns ``THRESHOLD`` to 0x10000, so migration is on after it.

The change is made as an ECO on the routed partition of release 1.0. The
sources of release 1.0 (rtl/, constraints/, flow/ and tb/) are not edited, and
``make`` still rebuilds the release 1.0 databases of both levels.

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

Every change to RTL, reference model and testbench is a patch in eco/patches.
``make eco-tree`` copies rtl/ and tb/ to build/eco/tree and applies the patches
in name order. The patched partition is synthesized from that copy by the
synthesis script and settings of release 1.0.

3.2 Cone
--------

No tool computes a functional patch. The ECO script compares the patched
synthesis netlist with the routed netlist of release 1.0 by simulation of
random and biased patterns:

1. Registers, macros, ports and clock gates are matched by name.
2. Every register input, clock-gate enable, macro input and output port whose
   function differs between the two netlists is a changed endpoint.
3. From each changed endpoint the patched netlist is walked back. A net whose
   function is found in the routed netlist (with enough ones and zeros in its
   patterns to be trusted) is a cut point, and the walk stops there. Every
   other gate on the way is part of the cone.
4. The cone's gates are created in the routed database with the cut points
   as their inputs, and each changed endpoint is moved to the cone's output.
5. Gates of the routed netlist that drive nothing afterwards are swept.

The cone is written before the ECO runs, and its size sets the ECO's bounds:
at most twice the cone for cells added, removed and resized and for nets
routed again. The equivalence check of sign-off then proves the ECO'd netlist
against the patched synthesis, register by register.

3.3 Layout
----------

The ECO stage works on the routed, filled database of release 1.0. Every cell
of that database is locked, the fillers where the new cells land are
removed, and only the new cells are legalized. The wires of every net whose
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

Table 1 lists what each frozen table keeps.

=========  ===========================================================
Level      Kept from release 1.0
=========  ===========================================================
eqi_port   ports, pins, pin order, outline, clock tree, placement
eqi_top    ports, netlist, clock tree, placement, pins, pin order,
           outline, and every wire, via and fill shape
=========  ===========================================================

The release 1.0 configurations keep passing, so a rebuild of release 1.0
stays signed off.
