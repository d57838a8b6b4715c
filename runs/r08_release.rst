..
   ============================================================================
   r08_release.rst
   Run r08: release 1.2, the top's hold cells
   ============================================================================

==========================================
Run r08: release 1.2, the top's hold cells
==========================================

Run r08 is ``make signoff`` and then ``make handoff`` from a fresh clone of
commit 16f6cf7 with an empty build folder and an empty HOME, 8 threads, on
2026-12-23 from 16:29 UTC. ``make signoff`` took 102 minutes (to 18:11)
and ``make handoff`` half a minute after it. A CI run of an earlier commit
shared the machine for its first 40 minutes. It rebuilt release 1.0's
partition, applied the ECO of release 1.1 to it, built the top of release 1.2
with the ECO'd partition's views, and signed off the three configurations.
The partition's layouts came out the same as run r07's, DEF for DEF
(``eqi_port`` f001baab..., ECO'd ``eqi_port`` c1381b27..., SHA-256), and so
did the top's floorplan and power grid stages (``1_floorplan.def``
8745c4c6..., ``2_pdn.def`` ddf6bd0f...). Only the top's placement, clock
tree, hold repair and routing are new.

1. Hold cells of release 1.1 by cause
=====================================

The cells counted are those that a repair inserted for hold and that remain
in the final layout: the repair names each one ``hold<N>``, and the stage
that inserted it is the first saved stage whose DEF holds it
(``scripts/hold_cells.py``, ``make hold-cells``). Each cell is classed by the
ends that it reaches through buffers: an input-port register is a register
whose data input is driven from an input port, and a scan input is a
register's SI pin. Counted so, the top of run r07 holds 4,250 hold cells, as
the table below gives. The README's earlier figure of 4,634 was counted
another way, which was not kept; the stages' own totals (1,730, 160 and
2,360) add up to 4,250.

=================================  ========  ========  ========  ========
Class of end (r07)                 Tree      Global    Routed    Total
=================================  ========  ========  ========  ========
Input-port registers               1,572     35        1,039     2,646
Partition scan_in pins             0         0         2         2
Partition outputs into registers   0         0         42        42
Register to register               9         1         19        29
Scan inputs (SI)                   139       44        654       837
Clock-gate enables                 7         2         3         12
Output ports                       0         78        601       679
Other ends                         3         0         0         3
Total                              1,730     160       2,360     4,250
=================================  ========  ========  ========  ========

The classes have the causes below.

- Input-port registers. An input's minimum delay of zero counts from the
  mean clock arrival at the top's registers through a reference register,
  and the 5% derates act on both full clock paths with no common-path
  credit. At the clock tree of r07 the worst end read::

    370.3  u_stats.g_counter[7].value[1]$_SDFF_PP0_/CLK   (reference, early)
    400.8  g_port[2].u_in_regs.port_desc_data[48]$_DFF_P_/D (arrival, 30.5 ps from the pin)
    429.3  ... port_desc_data[48]$_DFF_P_/CLK               (capture, late)
      8.0  clock uncertainty,  9.3  library hold time
    -45.8  slack (VIOLATED)

  Of the 59 ps between the two clock pins about 40 ps is derate spread on
  some 400 ps of latency and about 19 ps is tree skew. Each of the 944
  registers needs 40 to 70 ps at SS (Design Plan, section 4.1).
- Routed repair (2,360 cells). The repair found 182 ends under its 15 ps
  margin but by default it also keeps slack in hand at ends that meet the
  margin, and it inserted 2,360 cells, 601 of them before output ports
  whose least slack was +22.2 ps before it ran. The 15 ps margin was set in
  run r02 for paths into a partition and never measured.
- Scan inputs. Chains were stitched by location across both groups of
  registers. A typical end, ``u_stats.g_counter[7].value[6]`` to
  ``g_port[7].u_in_regs.port_desc_data[55]/SI`` at FF, launches at 219.0 ps
  behind a clock gate and captures at 257.7 ps (reconvergence credit
  12.5 ps, hold time 8.4 ps): the skew between branches sets it, and most of
  the 654 routed cells are the padding above.
- Paths into partition pins took 2 cells. The hold check at a pin includes
  the view's hold arc (31.7 ps at SS for ``u_port7/desc_in_data[5]``) and
  21.7 ps of reconvergence credit, and the worst such end read +49.2 ps at FF
  before the routed repair, so the views' clock-tree-path arcs set no cells.
  Whether the 30 ps between the arcs is real at FF was not examined.

The partition's own hold cells, outside this release, are 957 in each of
release 1.0's and 1.1's partitions: 413 at the clock tree, 338 at global
route and 206 at the routed repair (430 before input-port registers, 347 on
scan inputs, 109 register to register, 71 other).

2. Fixes
========

Each fix is at its class's cause. Their settings are in
``flow/eqi_top/settings.tcl``.

- The routed repair pads only the ends that miss its margin
  (``-hold_missed_only``), and reads one corner a session, SS and then FF,
  as sign-off does. Its margin is 11 ps, the largest shift between its
  reading and sign-off's over the 1,000 worst hold ends at FF (Layout flow,
  section 5.2).
- The tree reaches the 944 input-port registers of ``core_clk`` 75 ps ahead
  of the balanced tree at SS, built as skew from a latency of -75 ps on their
  clock pins, and these registers fill chains 64 and 65 alone (Design Plan,
  sections 4.1 and 4.3).

3. Result
=========

The table below gives the top's hold cells of run r08 by class and stage.

=================================  ========  ========  ========  ========
Class of end (r08)                 Tree      Global    Routed    Total
=================================  ========  ========  ========  ========
Input-port registers               210       275       711       1,196
Register to register               0         2         13        15
Scan inputs (SI)                   41        80        18        139
Clock-gate enables                 0         0         2         2
Other ends                         0         1         0         1
Total                              251       358       744       1,353
=================================  ========  ========  ========  ========

Most of the input-port cells are added at FF. The offset built at SS
(about 60 ps between the groups' means) shrinks to about 30 ps at FF, while
the 8 ps of uncertainty does not, and the tree left port 7's descriptor
registers no earlier than the others (270 to 299 ps at FF against 281 to
316 ps for the balanced group). The clock-tree and global-route stages
read both corners in one session and see the input ends at FF up to 17 ps
better than sign-off, so the routed repair adds 711 of them (Design Review, section 5, H1).

The three sign-offs ended as below::

  SIGNOFF PASS eqi_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS eqi_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS eqi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and among the top's checks::

  PASS  slack        36 of 36 items passed, 41 s
  PASS  clocks       16 of 16 items passed, 268 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s

``make signoff`` ended with ``signoff: 22 passed, 0 failed``, and ``make
handoff`` passed its 22 read-back rules and 12 timing sessions within 1 ps.
The release figures are listed below against run r07.

=====================================  =====================  =====================  =====================
Figure                                 Bound                  Release 1.1 (r07)      Release 1.2 (r08)
=====================================  =====================  =====================  =====================
Sign-off, ``eqi_port`` (1.0, 1.1)      SIGNOFF PASS           PASS, PASS             PASS, PASS
Sign-off, top                          SIGNOFF PASS           PASS                   PASS (30 checks)
Hold cells in the top                  at most 1,500          4,250                  1,353
Top's cell area                        at most 2,477.5 um2    2,477.5 um2            2,300.2 um2
Top's placed cells                     ceiling 28,000         20,926                 18,138
Power at the workload, top             at most 462.19 mW      462.19 mW              462.09 mW
Top setup at SS                        at least 0             +182.5 ps              +149.2 ps
Top hold at SS, FF                     at least 0             +47.8, +15.4 ps        +34.2, +7.7 ps
Flat setup SS, hold FF, pipe           at least 0             +47.2, +14.9 ps        +47.2, +7.7 ps
Flat hold SS, pipe                     at least 0             not recorded           +34.4 ps
Mean clock latency, top registers      none                   393.8 ps               450.3 ps
Port registers' spread SS, TT, FF      at most 58.8 ps        23.4, 25.8, 31.3 ps    58.1, 43.4, 38.8 ps
Flat mean arrival, top less partition  at most 30 ps apart    +4.0 ps                -22.8 ps
Static drop, top (VDD, VSS)            at most 2.0%           0.65%, 0.81%           0.70%, 1.08%
Correlation, top                       95% within 25 ps       99.3%                  97.9%
Stage gates                            pass                   pass                   pass
Router markers after routing           0                      0                      0
Mutants, top                           85%, 70%               30/30, 20/20           30/30, 20/20
SLVT share, top                        at most 25%            2.9%                   3.3%
=====================================  =====================  =====================  =====================

The top's setup fell by 33 ps and stays far above the port budgets' needs.
The worst flat hold at FF is now the top's input ends (+7.7 ps), where it
was a path inside the partition (+14.9 ps, unchanged). The drop's worst
place moved to the south-east corner of the die (460 to 470 um, 30 to
40 um), where 4.1 mV of VSS's 7.6 mV lies in the cells' own rails; its cause
was not examined.

4. Trials
=========

Each trial ran the top from its placement to the routed repair on the dev
build and counted its hold cells; the marked ones were also signed off for
setup, hold, electrical rules and clocks. The table below lists them in the
order run.

=====  ===============================================  ==========  ===============================================
Trial  Change from release 1.1                          Hold cells  Outcome
=====  ===============================================  ==========  ===============================================
1      Routed margin 10 ps, default padding             3,755       47 ends under the margin, 1,865 cells
2      Routed margin 5 ps, default padding              2,663       No end under the margin, 773 cells
3      Routed margin 10 ps, missed ends only            1,904       14 cells at the routed repair
4      As 3, input registers' chains, no offset         1,782       Input-port cells at the tree stage remain
5      As 3, release 1.1's placement and chains         1,721       The same
6      As 5, hold list HB3 and HB4 only                 1,688       Still 1.5 cells an input register
7      As 4, offset 60 ps                               1,944       775 input cells at global route
8      As 4, offset 90 ps (signed off)                  352         Port skew 70.6 ps at SS (limit 58.8), hold
                                                                    -6.2 ps at FF on 90 ends, 4 ports unbuffered
9      As 4, offset 75 ps (signed off)                  780         Hold -2.7 ps at FF on 101 ends: the repair's
                                                                    two-corner reading
10     As 9, routed repair one corner a session         1,343       PASS, hold +7.2 ps (released with 11 ps)
       (signed off)
11     As 10, tree skew limit 60 or 80 ps (signed off)  862         Hold -5.5 ps at FF on 210 ends: sign-off's
                                                                    reference register moved
12     As 10, leaf clusters of 16                       2,305       Tree realised less of the offset
13     As 11, offset 70 ps                              1,925       The same
=====  ===============================================  ==========  ===============================================

Trial 11 failed because the reference register that sign-off picks at FF,
``g_port[4].u_in_regs.port_desc_valid``, lies between the two groups, and a
small change of the layout moves the register nearest the mean from one
group to the other. The repair's reading then differed from sign-off's by up
to 18.2 ps on the input ends. Trial 8's four ports without a buffer are
ports whose placement-stage buffer the setup repair removed; in the release
layout a hold cell stands there (``desc_in_data[492]`` to ``hold16276``).

5. Not met or not checked
=========================

- The aim of 500 hold cells is missed: 1,353 remain, 1,196 of them before
  input-port registers at FF.
- The port registers' spread at SS is 58.07 ps against the limit of
  58.8 ps, so the early offset has 0.7 ps of headroom in this layout.
- The mean clock latency at the top's registers rose from 393.8 to 450.3 ps
  (sign-off's figure), because the tree delays the balanced group to make the
  input registers early.
- Four input ports (``desc_in_data[492]``, ``[493]``, ``[505]``, ``[668]``)
  keep a port buffer only because a hold cell stands there.
- The clock-tree and global-route stages still read both corners in one
  session (Design Review, section 5, H1).
- The hand-off files' reference register at FF is an output register
  (``g_port[3].u_out_regs.desc_out_data[49]``, mean 280.9 ps), while
  sign-off takes ``g_port[4].u_in_regs.port_desc_valid`` (282.8 ps); the
  files follow the router's reading, as before.
- CI was not timed on a quiet machine for this commit; the run of the CI
  commit after it is given in the README.
