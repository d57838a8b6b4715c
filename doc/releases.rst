..
   ============================================================================
   releases.rst
   Releases of the block and their sign-off figures
   ============================================================================

=======================
Mudstone-EQI Releases
=======================

Each release of Mudstone-EQI is a design commit. Both levels, the
partition ``eqi_port`` and the top ``eqi_top``, are built and signed off with
``make signoff`` from that commit alone. Release 1.0 is the frozen base,
release 1.1 changes the partition by an ECO on its routed database, release
1.2 rebuilds the top level, release 2.0 is the same pipe at a
``core_clk`` period of 1.000 ns, release 2.0.1 closes its flat hold,
release 2.1 makes the partition ignore flush events by a metal-only ECO of
release 2.0.1, and release 2.2 holds that function in its sources, mends two
faults of the partition and is laid out anew.

The releases are listed below with their design commits and the runs that
signed them off. Releases 1.0 to 1.2 stay buildable from their own commits.

=======  =============  ====  ===================================================
Release  Design commit  Run   Change
=======  =============  ====  ===================================================
1.0      4906605        r06   First release, both levels signed off
1.1      ac409f3        r07   ``THRESHOLD`` of zero turns migration off, by an ECO
                              on the routed partition
1.2      16f6cf7        r08   The top's hold cells removed by cause, with the
                              partition of release 1.1
2.0      10fc86d        r10   ``core_clk`` at 1.000 ns, release 1.1's function
                              in the sources, spare cells (section 4)
2.0.1    e39d0b1        r12   One reference for the port budgets, flat hold
                              closed, top's hold margin 8 ps (section 5)
2.1      not released   r13   Flush events ignored, by a metal-only ECO of
                              release 2.0.1 (section 6)
2.2      7ae125f        r14   Release 2.1's function in the sources, the
                              ``THRESHOLD`` test and 21-bit depth counters
                              mended, new layout (section 7)
=======  =============  ====  ===================================================

A sign-off of releases 1.0 to 1.2 from their own commits now meets the
testbench of release 2.0 in the sign-off's lock check, from which three of
their testbench files differ (``eqi_ref_model.sv``, ``eqi_tb.sv`` and
``eqi_tests.svh``), so their runs r06, r07 and r08 stand as their records.

1. Release 1.0
==============

1.1 Commit and run
------------------

Release 1.0 is the design of commit 4906605. It was signed off
by run r06, which is one ``make signoff`` and then ``make handoff`` from a
fresh clone of that commit with an empty build folder (Run r06: release
sign-off of both levels). The RTL and the outlines are frozen.

Release 1.0 is the frozen base of release 1.1. In the tree of release 1.1,
``make`` still builds its databases and
``make handoff HANDOFF_LAYOUT=build/flow`` gives its views. Run r07 made the
databases again, DEF for DEF, and signed them off again.

1.2 Contents
------------

Release 1.0 contains the following:

- the Interface Specification, the Design Plan and the tables of the Design
  Review
- the RTL of both levels, frozen with the outlines of Table 1
- two Murphi models and the self-checking testbench
- both levels through clock tree, routing, routed repair, extraction and GDS
- the whole sign-off of both levels, with SIGNOFF PASS in run r06
- the project's own scripts for scan shift through all 70 chains, four-state
  reset, flat timing of the pipe with the clock arrival at both levels, layout
  figures, SLVT share, correlation, stage gates and the drop maps
- the hand-off views of both levels, with stand-alone constraints that time
  the hand-off netlists to within 1 ps of the project's constraints (Hand-off
  Views)

1.3 Targets
-----------

Every figure of release 1.0 comes from run r06. The Source column names the
test or the project's own script where the figure is not the sign-off's.
Figures through the register file rest on its typical-only timing view and
are estimates.

Table 1 lists the targets of release 1.0 against the figures of run r06.

=========================  ==============================  ================================  ======================
Target                     Specification                   Measured                          Source
=========================  ==============================  ================================  ======================
Sign-off verdict           SIGNOFF PASS                    PASS (partition), PASS (top)      r06
Clock                      850 MHz (1.176 ns)              met at both levels                r06
Setup at SS, 5% OCV        WNS >= 0                        +38.6 ps (partition), +182.6 ps   r06
                                                           (top), +47.2 ps flat
Hold at SS and FF          WNS >= 0                        +14.9 ps (partition), +15.4 ps    r06
                                                           (top), +14.9 ps flat at FF
Throughput                 850 Mdesc/s a port              850.3 Mdesc/s                     r06, ``test=workload``
Latency                    at most 8 core cycles           7                                 r06, ``test=workload``
Partition cells            about 17,500 synthesized,       17,025 synthesized, 19,411        r06
                           19,200 routed (ceiling 46,000)  routed
Top's own cells            about 7,600 synthesized         7,663 synthesized, 20,926 routed  r06
                           (ceiling 28,000)
Pipe cells                 about 180,000 routed            176,214 routed                    r06
Top's hold cells           below 500 (project aim)         4,634, missed                     r06
SLVT share                 at most 25%                     0.8% (partition), 2.9% (top)      r06, own script
Partition outline          53% starting utilization        100.44 x 102.6 um, 54.7% routed   r06
Die                        2:1, two rows of four           473.04 x 236.52 um                r06
Static IR drop             0.5% partition, 2.0% top        0.34% (partition), 0.65% VDD and  r06
                                                           0.81% VSS (top)
Mutants caught             85% of 30, 70% of 20 in         29/30 and 19/20 (partition),      r06
                           control                         29/30 and 20/20 (top)
Coverage                   90% of lines and branches       100% and 97.9% (partition), 100%  r06
                                                           and 98.7% (top)
Correlation                95% within 25 ps                100.0% (partition), 99.3% (top)   r06, own script
Stage gates                every gate passes               pass at both levels               r06, own script
Partition insertion delay  250 ps at SS                    173.1 ps                          r06, own script
Clock arrival, flat        one arrival at top and          393.9 ps and 389.9 ps, 4.0 ps     r06, own script
                           partition registers             apart
Scan shift                 every chain                     70 chains, 29,326 flops           r06, own script
Hand-off views             GDS, LEF, Liberty, netlist,     built and checked                 r06, ``make handoff``
                           SPEF, SDC of both levels
=========================  ==============================  ================================  ======================

The top of release 1.0 after routing in run r06 is shown below.

.. image:: ../runs/r06/eqi_top_routed.png
   :alt: eqi_top after routing, run r06

1.4 Open items
--------------

The items below are open or weak in release 1.0. None of them fails a check
of the sign-off or of the project.

- In both releases, the sign-off's mutant check of the partition keeps two
  survivors. They are the map write gate held open (queue map, line 85) and
  the upper-bank read without a valid descriptor (heavy-hitter table, line
  71). Neither changes an output. The enable check of release 1.1 asserts
  both enables inside the partition and fails on each mutant.
- Release 1.0's configuration of the top keeps its survivor
  ``rtl/eqi_migrate.sv:82`` (``~pool[e]`` stuck at 1 in ``first_free`` of
  port 7), because release 1.0's bench stays as it was. Release 1.1's bench
  adds a pool-order test that catches it (30 of 30 in run r07).
- The sign-off's RTL check leaves four pool registers
  (``u_migrate.pool_free[1]`` to ``[4]``) undecided in its proof, in both
  releases, and passes them on its random runs. The equivalence check against
  the synthesis proves all 3,291.
- The top holds 4,634 hold cells against an aim of 500 (4,250 as release
  1.2's hold-cell script counts them, Run r08, section 1). About 1,700 are what
  the 1,017 input-port registers need, because a port's minimum input delay
  of zero counts from the mean clock arrival and the 5% derates act on the
  whole 390 ps of latency (Design Plan, section 4.1). Most of the rest come
  from the routed repair's 15 ps margin at the top. Clocking the input
  registers early moved the misses onto scan paths in a trial and was
  dropped. A chain order that keeps those registers together was not tried.
- The drop analysis spreads a partition's current evenly along its supply
  pins. The pins are written as 1.92 um segments so that the analysis does
  not draw the whole partition at the middle of each strap. The register
  files at the partition's west and east edges draw three quarters of its
  power, and a per-segment current was not tried. A hand estimate of the
  spreading in M9 is about twice the analysis's figure, and the gap is not
  explained (Design Plan, section 5.4). The analysis takes the register
  file's own 4.7 mW a macro, above the 1.2 mW of the specification.
- The sign-off's DRC samples windows of each layout. The V4.S.1-2-3 markers
  of earlier layouts were traced to the router's vias on the inner half of
  the mirrored register files' pins, and an M5 blockage there prevents them
  (Design Plan, section 5.2). The router's leftover markers do not stop the
  flow, only the sign-off's routing check.
- The testbench's open-window check is caught failing on a decoder that
  answers a write cut by a core reset with status 0. It cannot fail for a
  request that waits on the core, because a correct responder answers inside
  the check's four-cycle margin.

2. Release 1.1
==============

2.1 Change
----------

Release 1.1 lets software take one port out of flow isolation at run time. A
``THRESHOLD`` of zero turns migration off on its port, while counting,
eviction, drain, hold and reclaim carry on (Interface Specification, sections
4.3, 5.2 and 7).

The change is made as an ECO on the routed partition of release 1.0, whose
sources and layout scripts are not edited. The RTL, model and testbench
changes are patches in ``eco/patches`` of that release's commit, and the ECO
is a stage of its own on release 1.0's routed database (Release 1.1 ECO,
section 3). The ECO added 10
cells, the zero test of ``THRESHOLD`` and one OR gate at one point of the
pool's allocation logic, outside the UPD loop. It removed, resized and moved
none, and routed 39 nets again. The top's own layout is release 1.0's, with
the ECO'd partition's views and GDS.

2.2 Commit and run
------------------

Release 1.1 is the design of commit ac409f3. Its figures come from run r07, which is one
``make signoff`` and then ``make handoff`` from a fresh clone of commit
ac409f3 with an empty build folder (Run r07: release 1.1, the ECO and its
sign-off). The commits after ac409f3, up to the README of commit 606c903,
change documents only. Run r07 rebuilt release 1.0 DEF for DEF as run r06
made it (SHA-256 ``f001baab...`` and ``18617393...``), signed it off again,
applied the ECO and signed off both levels of release 1.1.

Release 1.1 adds the following to release 1.0:

- the specification's revision, with the reference model and the bench for a
  ``THRESHOLD`` of zero
- the ECO of the routed partition
- the whole sign-off of both levels with it, under the ECO's own goals
  (SIGNOFF PASS in run r07)
- the project's scripts on the pipe with the ECO'd partition
- the enable check
- the hand-off views of release 1.1

2.3 Targets
-----------

Table 2 sets the figures of release 1.1 (run r07) beside those of release 1.0
(run r06), against the specification and the ECO's bounds.

=============================  ===========================  ===========================  ===========================
Target                         Specification or bound       Release 1.0 (r06)            Release 1.1 (r07)
=============================  ===========================  ===========================  ===========================
Sign-off verdict               SIGNOFF PASS                 PASS (partition), PASS       PASS (partition), PASS
                                                            (top)                        (top), with release 1.0
                                                                                         again PASS, PASS
Setup at SS, 5% OCV            WNS >= 0, partition no       +38.6 ps (partition),        +38.4 ps (partition),
                               worse than +28.6 ps (ECO     +182.6 ps (top), +47.2 ps    +182.5 ps (top), +47.2 ps
                               goal)                        flat                         flat
Hold at SS and FF              WNS >= 0                     +14.9 ps (partition),        +14.9 ps (partition),
                                                            +15.4 ps (top), +14.9 ps     +15.4 ps (top), +14.9 ps
                                                            flat at FF                   flat at FF
UPD loop, flow's extraction    not longer than release 1.0  +50.9 ps                     +50.9 ps
Cells added, removed, resized  at most 20 each (twice the   n/a                          10, 0, 0
                               cone, ECO goal)
Cells moved                    none (frozen placement)      n/a                          0
Nets routed again              at most 78 (ECO goal)        n/a                          39
Top's layout                   unchanged (frozen, 25        n/a                          0 cells added, removed,
                               items)                                                    resized or moved, 0 nets
Equivalence                    ECO'd netlist equal to the   n/a                          3,291 of 3,291 registers,
                               patched synthesis and RTL                                 183 outputs, 1,314 macro
                                                                                         inputs, RTL check PASS
Partition cells                ceiling 46,000               17,025 synthesized, 19,411   17,050 synthesized, 19,421
                                                            routed                       routed
Pipe cells                     about 180,000 routed         176,214                      176,294
Power at the workload          none                         56.92 mW (partition),        56.92 mW, 462.19 mW
                                                            462.19 mW (top)
Static IR drop                 0.5% partition, 2.0% top     0.34%, 0.81%                 0.34%, 0.81%
Mutants caught                 85% of 30, 70% of 20 in      29/30, 19/20 (partition),    29/30, 19/20 (partition),
                               control                      29/30, 20/20 (top)           30/30, 20/20 (top)
Coverage                       90% of lines and branches    100%, 97.9% (partition),     the same
                                                            100%, 98.7% (top)
Bench runs                     all pass                     10 runs                      12 runs (``threshold_off``,
                                                                                         ``threshold_edge`` added)
Enable check                   the two enables that no pin  n/a                          passes, and fails on each
                               shows                                                     of the two surviving
                                                                                         mutants
Scan shift                     every chain                  70 chains, 29,326 flops      70 chains, 29,326 flops
SLVT share                     at most 25%                  0.8%, 2.9%                   0.8%, 2.9%
Correlation                    95% within 25 ps             100.0% (partition)           100.0% (partition)
Hand-off views                 GDS, LEF, Liberty, netlist,  built and checked            built and checked, 12
                               SPEF, SDC of both levels                                  sessions within 1 ps
=============================  ===========================  ===========================  ===========================

The ECO's cells and rerouted nets in ``eqi_port`` from run r07 are shown
below.

.. image:: ../runs/r07/eqi_port_eco.png
   :alt: The ECO's cells and rerouted nets in eqi_port, run r07

2.4 Open items
--------------

The items below belong to release 1.1. None of them fails a check of the
sign-off or of the project. The items of section 1.4 hold for release 1.1 as
well, except the top's surviving mutant, which release 1.1's bench catches.

- The test of a ``THRESHOLD`` write of zero racing a migration that takes
  the last free queue accepts either outcome inside the window, so it does
  not tell the releases apart. The steps after a queue is freed do.
- The time from which ``IDLE_CYCLES`` counts after a lower value is written
  is stated in the specification (Interface Specification, section 4.5, and
  Design Review, finding E8) rather than changed in the design.
- The top's DEF is release 1.0's with one comment line naming the release.
  The sign-off's frozen check refuses a start that is the final layout
  itself, and its layout reader takes neither the router's database nor a
  DEF HISTORY statement.
- The enable check repeats the four-state bench's partition instance and
  clock set-up, because the benches of release 1.0 stay unedited. The two
  four-state benches share their report and descriptor code through the
  benches' common include.

2.5 Continuous integration
--------------------------

CI passed 16 of 16 steps, and its package step, from a fresh clone of commit
ac409f3 with an empty HOME in 1,102 s (18.4 minutes). It ran on the machine's
15 cores with nothing else running, against the aim of 20 minutes. The three
steps added for release 1.1 are the sign-off's source checks of both ECO
configurations and the enable check, and they run beside release 1.0's steps.
The longest step is the top's ECO configuration, at 999 s. Without the three
steps, CI took 764 s (commit 862a2d4).

3. Release 1.2
==============

Release 1.2 rebuilds the top level's placement, clock tree, hold repair and
routing to remove hold cells by cause, with release 1.1's function and
partition. It is the design of commit 16f6cf7, signed off by run r08 (Run
r08: release 1.2, the top's hold cells). The top keeps 1,353 hold cells
against 4,250 in release 1.1, its cell area falls from 2,477.5 to
2,300.2 um2 and its power at the workload from 462.19 to 462.09 mW, and all
three configurations give SIGNOFF PASS. Its targets and open items are given
in the README.

4. Release 2.0
==============

4.1 Change
----------

Release 2.0 is the 1 GHz speed grade. It is the pipe of release 1.2, cycle
for cycle at its pins, closed at a ``core_clk`` period of 1.000 ns (was
1.176 ns) at both levels. Its sign-off is run r10 (SIGNOFF PASS at both
levels), with the flat hold of the pipe at FF open (Run r10, section 3).

The changes from release 1.2 are the following:

- ``core_clk`` at 1.000 ns in the constraints, design descriptions and
  testbench of both levels, with the partition's ring budgets derived again
  (520 ps at ``ring_in_*`` and 585 ps at ``ring_out_*``) and its outline
  frozen at 100.44 x 102.6 um in the flow
- release 1.1's function in ``rtl/`` and ``tb/``, with the three patches of
  the ECO applied to the sources, so that one partition is built from
  ``rtl/`` and main no longer builds the ECO
- the top's clock tree with the input-port registers 45 ps early (was
  75 ps), a trunk of strong buffers from a ``BUFx24`` root and leaf clusters
  within 60 um, no hold repair at the top's global route, and a routed
  repair that reads the constraints again on the extracted tree, with a
  hold margin of 7 ps at the top (Layout Flow, sections 4.7 and 5)
- spare cells in both levels, 187 in the partition and 180 in the top
  (Design Plan, section 5.5)

The RTL is not restructured. In the trials of run r09 every path class of
the partition met 1.000 ns by 27 ps or more after routing, and logic rather
than wire set the worst paths (Run r09, section 2).

4.2 Targets
-----------

Table 3 lists the targets of release 2.0 beside those of release 1.2. The
targets not listed are those of release 1.2.

===============================  ==============================  ==============================
Target                           Release 2.0                     Release 1.2
===============================  ==============================  ==============================
``core_clk`` period              1.000 ns (1 GHz), met at SS     1.176 ns (850 MHz)
                                 with 5% OCV at both levels
Clock uncertainty                35 ps setup, 8 ps hold          the same
Throughput                       1,000 Mdesc/s a port            850 Mdesc/s a port
Latency                          7 core cycles                   7 core cycles
Port registers                   within 50 ps of their mean      within 58.8 ps of their mean
                                 (5% of the period)
Spare cells                      in both levels                  none
===============================  ==============================  ==============================


5. Release 2.0.1
================

5.1 Change
----------

Release 2.0.1 closes the flat hold miss of release 2.0 at its cause and
leaves the pipe as it was, but for hold cells at the top. Its sign-off is
run r12 (SIGNOFF PASS at both levels, with the correlation passing after a
script fix), and its diagnosis is Run r11.

The flat timing of the pipe read hold at FF -8.0 ps at 156 of the top's
input-port ends, where the top's own sign-off read +2.6 ps. The flat run
took the port budgets' reference register from the mean over every register
of the pipe, the partitions' included, whose mean arrival lies 13.9 ps ahead
of the top's at SS, so its reference launched 10.6 ps earlier at FF. The
changes from release 2.0 are the following:

- the reference of the port budgets is defined in the Integration Notes,
  section 4, as the mean arrival at the top's own registers, and the flat
  timing takes the top's register nearest that mean and fails where it
  launches more than 0.5 ps from the one the top's sign-off took
- every stage and script that extracts or reads parasitics reads the
  constraints again after the wires, in one procedure of the stage loader
- the top's routed hold margin is 8 ps (was 7 ps), the largest shift from
  the repair's reading to sign-off's over every end under 50 ps, measured
  by the new script ``make hold-shift``, which is a sign-off item
- CI places the top on views of the placed partition, so the top's sign-off
  checks need no routed partition, and the source self-test cases build
  their two benches side by side

The RTL, the partition's layout and the constraints' budgets are those of
release 2.0.

5.2 Commit and run
------------------

Release 2.0.1 is the design of commit e39d0b1. It was signed off by run
r12, one ``make signoff`` and then ``make handoff`` from a fresh clone of
that commit with an empty build folder and HOME (Run r12: release 2.0.1).
Both levels passed (SIGNOFF PASS), with the sign-off's lock check N/A on
that run and passing when run afterwards on the same clone. The
correlation script failed on the run and passed on its layouts after commit
bb10b57 (Run r12, section 3).

5.3 Targets
-----------

The targets of release 2.0.1 that differ from release 2.0's are listed
below.

===============================  ==============================  ==============================
Target                           Release 2.0.1 (run r12)         Release 2.0 (run r10)
===============================  ==============================  ==============================
Flat hold of the pipe at FF      +3.8 ps                         -8.0 ps at 156 ends
Flat hold of the pipe at SS      +27.7 ps                        +21.4 ps
Top's hold at FF                 +3.8 ps                         +2.6 ps
Top's routed hold margin         8 ps against a shift of 7.1 ps  7 ps against 6.4 ps (1,000 ends)
Top hold cells                   1,179                           1,158
Correlation, top                 97.4% (after bb10b57)           98.5%
Mutants, partition               28/30, 19/20                    29/30, 19/20
CI, quiet machine                39:14 (2,342 s of steps)        43:20 (2,594 s), at 22fffe7
===============================  ==============================  ==============================

5.4 Open items
--------------

The open items of release 2.0.1 are those of the README, section Open
items, at the README commit of this release.


6. Release 2.1
==============

6.1 Change
----------

Release 2.1 makes every port ignore the flush events of the queue manager's
next revision: a dequeue event with bit 19 set acts on nothing (Interface
Specification, revision 2.1, sections 3.3 and 4.7). It is a metal-only ECO
of release 2.0.1 (Release 2.1 ECO). ``make signoff`` rebuilds release 2.0.1
from its unchanged sources and scripts and signs it off, then applies the
ECO to the routed partition and signs off both levels again with
configurations whose frozen tables hold release 2.0.1's placement, clock
tree, base layers and the held metal layers.

The changes from release 2.0.1 are the following:

- three patches in ``eco/patches`` (RTL, reference model, testbench) that
  make applies to a copy of the sources; ``rtl/`` and ``tb/`` are unchanged
- in the routed partition, a spare INVx1 and NOR2x1 of island ``spare_5``
  gate the dequeue valid with the flush bit, and a spare BUFx2 of island
  ``spare_2`` buffers the flush pin; 7 nets are routed again on M2 to M4,
  with one via onto the flush pin's M5 shape
- the top is unchanged: it already drives each partition's flush pin from
  its input register; its GDS holds the changed partition
- sign-off configurations ``eqi_port_eco`` and ``eqi_top_eco``, and CI runs
  their bench, mutant and coverage checks in place of release 2.0.1's
  (README, Building and testing)

6.2 Commit and run
------------------

Release 2.1 was not released. Its release run was not made, and release 2.2
replaced it. The ECO's whole sign-off on the development build is run r13
(Run r13: release 2.1 ECO sign-off on the development build). The ECO's
scripts, patches and configurations stay in the tree, outside ``make
signoff``, ``make handoff`` and CI, and run at commit ad700c6.

6.3 Open items
--------------

The open items of release 2.1 are those of the README, section Open items,
at commit ad700c6.


7. Release 2.2
==============

7.1 Change
----------

Release 2.2 holds release 2.1's function in its sources and mends two
faults of the partition that releases 2.0.1 and 2.1 share (Interface
Specification, revision 2.2; Design Review, section 9). Both levels are laid
out anew on the frozen outlines. The changes from release 2.1 are the
following:

- the flush change of ``eco/patches`` in ``rtl/`` and ``tb/``, whose
  sources are no longer locked
- the migration flag registered with the threshold test at RDQ, so a
  descriptor takes one ``THRESHOLD`` value for its whole test
- depth and drain counters of 21 bits in place of 16, the widest that the
  partition's outline holds at its starting utilization, and ``DEPTH``
  [20:0]
- the ring node's read data as an AND-OR of its exclusive selects
- bench cases for both faults in ``test=threshold_edge`` and ``test=epoch``
- synthesis aiming at 99% of the period, the placement repair aiming at the
  placement gate's margin, and the top's clock tree built with a skew bound
  of 35 ps (Run r14, section 3)
- the release 2.1 ECO's scripts, patches and configurations outside
  ``make signoff``, ``make handoff`` and CI, and CI without release 2.0.1's
  configurations

7.2 Commit and run
------------------

Release 2.2 is the design of commit 7ae125f. Run r14 is ``make signoff``
and then ``make handoff`` from a fresh clone of that commit with an empty
build folder and HOME (Run r14: release 2.2). Both levels passed (SIGNOFF
PASS, 29 and 30 checks passed, the lock and the record compared), and the
hand-off views were built and checked. Of the project's scripts 14 passed
and 2 failed, the hold shift of the top and the stage gates at placement
(Run r14, section 5), so release 2.2 is not signed off in full. Both
misses stand in ``signoff/pending``.

7.3 Targets
-----------

The targets of release 2.2 that differ from release 2.0.1's are listed
below. Figures through the register file are estimates, as its timing view
is typical only.

===============================  ==============================  ==============================
Target                           Release 2.2 (run r14)           Release 2.0.1 (run r12)
===============================  ==============================  ==============================
Setup at SS, partition / top     +34.5 / +81.3 ps                +25.2 / +50.9 ps
Hold at FF, partition / top      +14.5 / +5.0 ps                 +13.1 / +3.8 ps
Flat setup / hold at SS          +37.3 / +31.1 ps                +38.1 / +27.7 ps
Flat hold at FF                  +5.0 ps                         +3.8 ps
Port registers from the mean     48.4 ps (SS)                    39.8 ps (SS)
Top hold cells                   1,316                           1,179
Top's routed hold margin         8 ps against 32.5 ps, missed    8 ps against 7.1 ps
Stage gates (placement)          missed (section 5 of run r14)   pass
Partition starting utilization   54.7%                           within 53% +- 2%
Synthesized partition cells      18,895                          17,207
Pipe cells (placed)              194,161                         177,378
Power, top / partition           529.1 / 65.0 mW                 527.3 / 64.8 mW
Static drop, top / partition     0.95% / 0.39%                   0.92% / 0.38%
Correlation, partition / top     100.0% / 99.8%                  100.0% / 97.4%
Bench time of the twelve runs    40.5 s                          19.9 s (release 2.1's bench)
CI, quiet machine                23:29 (1,409 s), at b97cc2d     39:14 (2,342 s of steps)
===============================  ==============================  ==============================

7.4 Open items
--------------

The open items of release 2.2 are those of the README, section Open items,
at the README commit of this release.
