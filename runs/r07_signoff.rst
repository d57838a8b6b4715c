..
   ============================================================================
   r07_signoff.rst
   Run r07: release 1.1, the ECO and its sign-off
   ============================================================================

===============================================
Run r07: release 1.1, the ECO and its sign-off
===============================================

Run r07 is ``make signoff`` and then ``make handoff`` from a fresh clone of
commit ac409f3 with an empty build folder and an empty HOME, 8 threads, on
2026-12-23 from 08:53 UTC. ``make signoff`` took 117 minutes (to 10:50) and
``make handoff`` under one minute after it, as the views were already built.
It rebuilt release 1.0, signed it off again, applied the ECO of release 1.1
to the routed partition, and signed off both levels of release 1.1. The release 1.0 layouts came out the
same as run r06's, DEF for DEF (``eqi_port`` f001baab..., ``eqi_top``
18617393..., SHA-256), so run r06's figures stand for the rebuilt release.

1. The ECO
==========

The patched partition synthesized to 17,050 cells (release 1.0: 17,025). The
cone finder (Release 1.1 ECO, section 3.2) found 66 changed register inputs
and clock-gate enables, from the allocation through the pool, the owner table
and the map's write register. Their whole fan-in cone in the patched netlist
would have been 994 cells. One point of change served instead::

  cone: new signal _07082_ estimated at 487 ps; slack kept at the points: _07508_ 238 ps
  cone: 1 points of change take the new signal _07082_: _07508_ OR
  cone: 66 changed endpoints, 10 cells and 10 nets in the cone, 29 cut points, 0 routed cells swept, 39 nets touched (16384 patterns)

Net ``_07508_`` is a term of the pool's allocation logic, read by one gate
(two pins). The ECO gives that gate ``_07508_ OR ~migrate_on``, where
``~migrate_on`` is the zero test of the 28 ``THRESHOLD`` register outputs.
Nine AND gates form the zero test and one OR2 gate joins it, all SLVT of
drive 2. The ECO stage printed::

  eco: release 1.0, setup WNS 34.4 ps, hold WNS 15.5 ps, UPD loop 50.9 ps
  eco: 10 cells added, 0 removed, 2 pins moved
  eco: 39 nets routed again
  eco: release 1.1, setup WNS 34.4 ps, hold WNS 15.5 ps, UPD loop 50.9 ps

The UPD loop figure is the worst setup slack into the table's update, bypass
and history registers on the flow's own extraction. It did not move. The
worst path through the new cells runs from ``u_migrate.pool[1]`` through
``eco_point_0`` to ``u_migrate.pool[13]`` with +242.2 ps at SS. The new cells
and the nets routed again are drawn in ``r07/eqi_port_eco.png``. The router
left no marker.

The frozen check of the partition gave the figures below, against the
bounds that the cone set before the ECO ran.

=====================  ========  ======
Figure                 r07       Bound
=====================  ========  ======
Cells added            10        20
Cells removed          0         20
Cells resized          0         20
Cells moved            0         -
Nets routed again      39        78
=====================  ========  ======

The partition's frozen check kept ports, pins, pin order, outline, clock
tree and placement with 0 changes each. The top's frozen check passed all 25
of its items: 0 cells added, removed, resized or moved and 0 nets routed
again.

2. Sign-off
===========

The four configurations signed off::

  SIGNOFF PASS eqi_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS eqi_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS eqi_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS eqi_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lock check of the two release 1.0 configurations found no locked limits
to compare in the clone's place, so it was not applicable there. Before the
ECO configurations ran the locked limits were made reachable from the clone,
and their lock check passed. The same clone then ran the lock check alone on
the two release 1.0 configurations, each with its own output folder::

  PASS  lock         2 of 2 items passed, 0 s   (eqi_port)
  PASS  lock         2 of 2 items passed, 0 s   (eqi_top)

The ECO's goals at the partition::

  cells_added             10 (at most 20)
  cells_removed           0 (at most 20)
  cells_resized           0 (at most 20)
  nets_rerouted           39 (at most 78)
  setup_slack_func_SS_ns  0.038418 (at least 0.0286)

Its equivalence check proved 3,291 of 3,291 registers' next states, 183 of
183 outputs and 1,314 of 1,314 macro inputs of the ECO'd netlist equal to
the patched synthesis, and its RTL check passed against the patched RTL.

The table below gives setup and hold before the ECO (run r06, release 1.0)
and after it (run r07, release 1.1), from the sign-off runs.

===================================  ============  ============
Figure                               r06 (1.0)     r07 (1.1)
===================================  ============  ============
Partition setup at SS, 5% OCV       +38.6 ps      +38.4 ps
Partition hold at SS                +37.8 ps      +37.8 ps
Partition hold at FF                +14.9 ps      +14.9 ps
Top setup at SS, 5% OCV             +182.6 ps     +182.5 ps
Top hold at FF                      +15.4 ps      +15.4 ps
Flat setup at SS, the whole pipe    +47.2 ps      +47.2 ps
Flat hold at FF, the whole pipe     +14.9 ps      +14.9 ps
Partition cells, synthesized        17,025        17,050
Partition cells, placed             19,411        19,421
Partition cell area                 2,806.1 um2   2,807.7 um2
Partition power at the workload     56.92 mW      56.92 mW
Top power at the workload           462.19 mW     462.19 mW
Partition static drop               0.34%         0.34%
Top static drop, VSS                0.81%         0.81%
Partition mutants, all / control    29/30, 19/20  29/30, 19/20
Top mutants, all / control          29/30, 20/20  30/30, 20/20
Partition lines / branches          100% / 97.9%  100% / 97.9%
Top lines / branches                100% / 98.7%  100% / 98.7%
Partition correlation, 25 ps        100.0%        100.0%
===================================  ============  ============

3. The project's own scripts
============================

``make signoff`` ended with ``signoff: 24 passed, 0 failed``: the four
sign-offs, and the project's scripts on release 1.0 and on release 1.1. On
release 1.0 the scan shift (8 chains of the partition, 70 of the pipe,
29,326 flops), the four-state reset benches, flat timing (4 sessions), the
layout figures, the SLVT share (0.8% and 2.9%), correlation (100.0% and
99.3%), the stage gates, the floorplan checks and the drop maps passed, and
the routed self-test case was caught. On the pipe with the ECO'd partition:

- scan shift: 8 chains of the partition and 70 of the pipe, 3,291 and
  29,326 flops on chains, all shifted;
- four-state reset: both benches passed;
- flat timing with the ECO'd partition in all eight places: setup +47.2 ps
  at SS, hold +14.9 ps at FF, core_clk arrivals 393.9 ps at the top's
  registers and 389.8 ps at the partitions', 4.1 ps apart;
- layout figures: partition insertion delay 173.0 ps at SS, against the
  budget of 250 ps;
- SLVT share: 0.8% of 19,421 cells in the partition, 2.9% of 20,926 at the
  top, no SLVT flop;
- correlation of the ECO'd partition: 1,000 of 1,000 endpoints within 25 ps;
- enable check: passed, and both of its self-test cases were caught::

    caught enables_map_gate_open: ENABLES FAIL 5842 errors, first map_write_gate
    caught enables_read_without_valid: ENABLES FAIL 880 errors, first read_bank_upper

4. Hand-off
===========

``make handoff`` wrote the views of release 1.1: the ECO'd partition and the
top with it. All 22 rules of the read-back passed, and the 12 timing
sessions agreed within 1 ps (largest port difference 0.001 ps)::

  PASS eqi_port_func_ss   setup 30.727/30.727 ps, hold 39.741/39.741 ps, 744 port slacks
  PASS eqi_port_func_ff   setup 267.741/267.741 ps, hold 15.517/15.517 ps, 744 port slacks
  PASS eqi_top_func_ss    setup 185.296/185.296 ps, hold 47.175/47.175 ps, 4502 port slacks
  PASS eqi_top_func_ff    setup 423.801/423.801 ps, hold 16.586/16.586 ps, 4502 port slacks
  PASS hand-off timing, 12 sessions within 1.0 ps

The top's slacks in these sessions equal run r06's to the picosecond; the
partition's moved by at most 1.7 ps (setup at FF).

5. What failed on the way
=========================

The ECO was made in development runs on a copy of run r06's layout before
run r07. An earlier release run of commit f356945 stopped when its machine was
replaced, after three of its four sign-offs had passed; nothing of it is
used here. Each failure below is fixed in the committed scripts.

- The first cone finder walked back from every changed register and took
  994 cells of the patched netlist, the whole tail of the UPD decision. The
  design review (finding E2) asked for one point of change instead.
- Points of change taken in order of logic level put the zero test onto a
  net with 191 ps of slack, and the partition missed setup by 105.5 ps
  (``u_ring_node.threshold[23]`` to ``u_migrate.pool[13]``, through AND5x1
  gates on a 126 ps slew). The points are now tried in order of the slack
  that they keep, and the new gates are SLVT of drive 2: +34.4 ps.
- A patch of seven points found on random patterns alone passed the
  finder's own comparison and failed the sign-off's equivalence check: 159
  of 3,291 registers' next states differed (``u_hh_table.upd_way[0]`` and
  others), because a ``THRESHOLD`` of zero with the other conditions met
  was too rare in the patterns (review finding E1). Each point is now also
  checked with ``THRESHOLD`` held at zero, and taken only where the patched
  netlist computes the changed value itself: one point, equivalence PASS.
- The resimulation evaluated a gate once its first changed input arrived,
  so later inputs were missed. Gates are now evaluated in level order.
- A new cell and a new net both named ``eco_inverted_term`` stopped the
  sign-off's netlist reader. New nets are now named ``eco_net_*``.
- The top's frozen check refused a start that is the same file as the final
  layout ("frozen.start is the final layout itself"). Release 1.0's database
  could not serve as start, as the sign-off's layout reader is older than the
  router's (schema revision 0.139 against 0.129), and a DEF HISTORY statement
  stopped that reader. The top's DEF of release 1.1 is release 1.0's with one
  comment line naming the release, and the check compares all 25 items.
- The first tests of the new behaviour failed on a slot placement of the
  test and on a reclaim that the reference model expected after
  ``IDLE_CYCLES`` was lowered (review finding E8).

6. Not checked and weak
=======================

- The sign-off's mutant check of the partition still prints two survivors:
  ``rtl/eqi_queue_map.sv:85`` (the map write gate held open) and
  ``rtl/eqi_hh_table.sv:71`` (the upper-bank read without a valid
  descriptor). Neither changes an output, as the testbench's notes argue.
  The enable check (``make eco-enables``) asserts both enables inside the
  partition and fails on each mutant.
- The race of a ``THRESHOLD`` write of zero with a migration that takes the
  last free queue accepts either outcome inside the window, so it does not
  tell the releases apart; the steps after a queue is freed do.
- The point of change was chosen by the finder's slack estimate (238 ps)
  and checked by the routed timing (+242.2 ps); no other point was routed.
- The sign-off's RTL check left four registers of the pool undecided in
  its proof (``u_migrate.pool_free[1]`` to ``[4]``), in release 1.0 as in
  1.1, and passed them on its 64 random runs of 20,000 cycles with no
  difference. Against the patched synthesis all 3,291 registers were
  proved.
- The enable check repeats the four-state bench's partition instance and
  the clock set-up of the benches (about 40 lines), because the benches of
  release 1.0 stay unedited; a shared include is left for the next change
  of the benches.
