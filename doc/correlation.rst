..
   ============================================================================
   correlation.rst
   Wire estimate correlation and the fitted wire table
   ============================================================================

=========================================
Mudstone-EQI Wire Estimate Correlation
=========================================

1. Comparison
=============

The specification asks that, on each level, at least 95% of the 1,000 worst
setup endpoints have a slack after global routing within 25 ps of their slack
with extracted parasitics. The check is ``scripts/correlation.tcl``, run on
both levels by ``make correlation`` and as one of the project's own scripts in
``make signoff``.

The check compares one netlist at two points of the flow. The first is the
database that leaves the global-route stage (``7_grt.odb``), timed with the
global-route estimate and the wire table of the technology set-up. The
second is the same netlist after detailed routing (``8_drt.odb``), timed with
the router's extraction and the kit's extraction rules
(``rcx_patterns.rules``), which sign-off's extraction also reads. Routed
repair works on the database after detailed routing, so it cannot move the
comparison. Both sides are timed at the SS corner alone, in the func mode,
with the level's constraints and the clocks propagated through the built
tree.

The two sides are listed below.

==========  ==============  =====================  ==============================================
Side        Database        Parasitics             Values
==========  ==============  =====================  ==============================================
Estimate    ``7_grt.odb``   Global-route estimate  Layer and via values of the set-up (section 4)
Extracted   ``8_drt.odb``   Extraction             Kit's rules, ``rcx_patterns.rules``
==========  ==============  =====================  ==============================================

The endpoints are taken on the estimate side. Each endpoint counts once, with
its worst path over all path groups, and the 1,000 with the least slack are
kept. On the extracted side each of these endpoints is timed again with its
own worst path.

1.1 Rules
---------

The script passes only when every rule below passes. A missing input, a
database without global routes or a failed extraction also ends it with a
failure.

===================  ================================================================
Rule                 Passes when
===================  ================================================================
``same_netlist``     Both databases hold the same instances, masters and signal nets
                     with the same pins. Cells without signal pins (fill, decap,
                     taps) are left out, because the detailed-route stage adds fill.
``parasitics``       At most 1% of the net drivers lack extracted parasitics
``endpoints_found``  Every endpoint of the list is found on the extracted side
``correlation``      At least 95% of the endpoints lie within 25 ps
===================  ================================================================

Two self-test cases show that the check fails on a bad input. In
``corr_heavy_wires`` the estimate is made with four times the layer
capacitances, which fails ``correlation`` (0 of 1,000 within 25 ps). In
``corr_other_netlist`` one buffer of the detailed-routed database is resized,
which fails ``same_netlist``.

2. Difference and its parts
===========================

The difference of an endpoint is its extracted slack less its estimated
slack, so a positive difference means that the estimate was pessimistic. It
is split into the four parts below, which add up to it.

=========  ====================================================================
Part       Change from the estimate to the extraction
=========  ====================================================================
Clock      Required time and setup margin together, less the launch clock
           arrival. It holds both clock arrivals and the clock reconvergence
           pessimism.
Data wire  Summed net delays of the data path
Data cell  The rest of the data path, which is the cell delays with the
           clock-to-output delay and the setup time
Path       Where the worst extracted path starts at another startpoint, its
           slack less that of the estimated path timed with extraction. The
           other parts then come from the estimated path.
=========  ====================================================================

The arrival of an input port counts as launch clock, because the port budgets
count from the mean clock arrival of the tree.

A miss (more than 25 ps) is put down to the largest of the path, clock and
data parts, and a data miss to wire or cell by the larger of the two. The
script prints the distribution of the differences, the misses by cause and
the ten largest differences. It writes one line per endpoint to
``endpoints.tsv`` in its folder (``build/own/correlation/LEVEL``), with the
columns below.

=======================  ===================================================
Column                   Content
=======================  ===================================================
``endpoint``             Endpoint pin or port
``startpoint_grt``       Startpoint of the worst estimated path
``startpoint_routed``    Startpoint of the worst extracted path
``slack_grt_ps``         Estimated slack
``slack_routed_ps``      Extracted slack
``difference_ps``        Extracted less estimated slack
``clock_ps``             Clock part
``data_wire_ps``         Data wire part
``data_cell_ps``         Data cell part
``path_ps``              Path part
``cause``                ``within``, ``clock``, ``data_wire``, ``data_cell`` or ``path``
=======================  ===================================================

3. Results
==========

The figures of record come from the release run below, the first run made
with the table of section 4.

==========  ===============================
Run         r06
Commit      4906605
==========  ===============================

3.1 Run r06
-----------

Both levels pass every rule of section 1.1 in run r06. The distribution of
the differences is listed below.

======================  ==============  ==============
Figure                  Partition       Top
======================  ==============  ==============
Within 25 ps            1,000 (100.0%)  993 (99.3%)
Below -50 ps            0               0
-50 to -25 ps           0               0
-25 to -10 ps           100             120
-10 to 0 ps             609             694
0 to 10 ps              210             127
10 to 25 ps             81              52
25 to 50 ps             0               5
Above 50 ps             0               2
Mean, median (ps)       -2.6, -4.1      -4.1, -5.3
Range (ps)              -20.6 to +19.5  -21.7 to +54.9
Clock misses            0               0
Data cell misses        0               7
Data wire, path misses  0               0
Drivers without         80 of 19,965    18 of 21,181
parasitics              (0.40%)         (0.08%)
======================  ==============  ==============

The top's seven misses all read slower on the estimate than extracted (+25.2
to +54.9 ps), so the estimate was pessimistic on each of them. They lie on
long nets across the die: the reclaim pulses of ports 2 and 3 to ``u_stats``
(+31.2 and +54.9 ps), the epoch tick to the port controls of ports 4 and 6
(+40.4 and +51.9 ps) and three ring bits from port 3 to port 4 across the row
channel (+25.2 to +26.5 ps). As on the trial layouts, most of each difference
shows as cell delay on the buffers of these nets (14.5 to 43.2 ps).

3.2 Trial figures
-----------------

The trial figures below come from the layouts of run r04b. They compare the
wire table made before, which was fitted to sign-off parasitics of an earlier
top layout, with the table of section 4, both on the same databases.

======================  ==============  ==============  ==============  ==============
Figure                  Partition,      Partition,      Top, before     Top, after
                        before          after
======================  ==============  ==============  ==============  ==============
Within 25 ps            995 (99.5%)     995 (99.5%)     988 (98.8%)     992 (99.2%)
Below -50 ps            0               0               1               1
-50 to -25 ps           5               5               4               1
-25 to -10 ps           101             109             212             96
-10 to 0 ps             699             673             648             838
0 to 10 ps              168             192             98              46
10 to 25 ps             27              21              30              12
25 to 50 ps             0               0               3               2
Above 50 ps             0               0               4               4
Mean, median (ps)       -3.7, -3.9      -3.8, -3.5      -5.1, -5.0      -5.0, -4.8
Range (ps)              -30.7 to +17.8  -31.1 to +16.3  -69.9 to +71.9  -63.8 to +64.6
Clock misses            0               0               2               0
Data cell misses        5               5               10              8
Data wire, path misses  0               0               0               0
======================  ==============  ==============  ==============  ==============

The partition's misses are five endpoints of ``u_queue_map.upd_lane``, whose
paths from ``rdq_data[7]`` are 27 to 31 ps slower extracted, mostly in cell
delay. The top's misses lie on long buffer chains across the strips. These
are the reset from ``u_core_rst_sync`` to the input registers of ports 3 to 5,
the epoch tick to the port controls of ports 3 and 4, and the statistics
pulses from the partitions to ``u_stats``. Their wires have few neighbours,
so their extracted capacitance per micron lies well under the layer value
(a 42 um M4 net of such a chain has 5.2 fF extracted against 6.1 fF
estimated), and most of the difference shows as cell delay on the chain's
buffers. The two clock misses of the table made before are input paths to
``g_port[4].u_in_regs``, whose capture clock the estimate puts 63 ps late
against 40 ps for the reference of their input budget.

3.3 Other layouts
-----------------

Layout r04c, made after r04b, gives the shares below on its own databases.

=========  ===========  ==========
Level      Before       After
=========  ===========  ==========
Partition  99.8%        99.7%
Top        93.9%        95.7%
=========  ===========  ==========

The top's 43 misses with the table of section 4 are all data cell misses, 31
of them on the reset chain from ``u_core_rst_sync``.

The top was also laid out again from global placement with further
placement seeds, with the table made before, the table of section 4 and a
fit over the data nets of the worst paths alone, which keeps the kit's M7
resistance. Every layout was then measured with each table and with a fit
over all nets. The shares are listed below.

=====================  ========  ==========  ==============  ==========
Layout (table, seed)   Before    Section 4   Data nets only  All nets
=====================  ========  ==========  ==============  ==========
r04b (before, 1)       98.8%     99.2%       98.9%           98.4%
Before, 2              98.9%     98.6%       99.3%           99.1%
Before, 3              98.4%     98.6%       98.1%           97.5%
Section 4, 1           94.2%     94.1%       94.4%           94.5%
Section 4, 2           95.9%     98.9%       94.5%           92.8%
Section 4, 3           99.3%     99.4%       98.9%           98.5%
Data nets only, 2      78.8%     85.1%       80.9%           76.8%
Data nets only, 3      97.2%     97.4%       97.6%           96.8%
Mean                   95.2%     96.4%       95.3%           94.3%
=====================  ========  ==========  ==============  ==========

The table of section 4 has the best mean and is best or within 0.7 points of
the best on every layout. Two layouts fail with every table. On the first the
reset chain from ``u_core_rst_sync`` to the hold masks of ports 3 and 4 reads
about 30 ps slow. On the second the same chain reads slow, and the output
paths to ``desc_out_data`` gain about 22 ps from their clocks in extraction.
Neither can be followed by one value per layer, so the share at the top
depends on how the layout places these chains and clock branches. The
partition laid out again with the table of section 4 reaches 99.9%.

4. Wire table
=============

4.1 How the estimates use it
----------------------------

The global-route estimate prices each routed segment with the resistance and
capacitance per micron of its layer, and each via with the resistance of its
cut layer. It does so for clock and signal nets alike, and the router takes no
separate clock values there. The placement estimate prices signal wires with
one value per micron (``set_wire_rc -signal``). Clock wires have their own
value (``set_wire_rc -clock``), but the router used here prices the clock
trunks at placement by the values of the layers they will be routed on, and
the leaf nets by the signal value. The clock fit therefore reaches neither
estimate of the current flow. It is kept for the clock value of the set-up and
for the record, and the layer values are fitted to serve the clock nets too.

4.2 Fit
-------

``make rc-fit`` copies ``7_grt.odb`` and ``8_drt.odb`` of both levels and
runs two sessions on each with the kit's values. The first estimates the
global routes with each layer alone, and then with the vias alone, saves the
placement estimate, and lists the clock nets and the nets of the 1,000 worst
setup paths, picked as in section 1. The second extracts the detailed routes
with the kit's rules. With ``RC_FIT_PARASITICS=signoff`` it reads sign-off's
SPEF instead, which belongs to ``final.odb`` and so needs a sign-off of that
layout.

The factors are fitted by least squares of each net's extracted capacitance
and resistance on its per-layer estimates, with a pull of 2% of each factor
towards 1. The layer values are fitted over the data nets of the worst paths
and all clock nets of both levels (6,785 nets, 637 of them clock nets). A
layer with less than 1% of the estimate takes the factor fitted over all
nets. The clock nets are also fitted alone, and the clock value of the set-up
is the mean of those layer values, weighted by each layer's share of the
routed clock wire. The signal value of placement is scaled by the ratio of
the extracted to the estimated sums over the data nets.

Fits over all nets and over the data nets alone were turned down, with mean
shares of 94.3% and 95.3% over the layouts of section 3.3. A fit that leaves
the clock nets out lets the data nets set the values of the clock layers. Over
all signal nets this gave 92.1% at the top of r04b. Over the data nets, with
the M7 resistance fitted over all signal nets (factor 1.47), the clock trunks
on M7 read late and the top of r04b fell to 95.3%, with 31 clock misses.

``fit_rc.py`` stops on a factor outside 0.33 to 3.0, on fewer than 95% of the
estimated nets found in the extraction, where the single-layer estimates add
up to the whole only beyond 1%, on fewer than 20 clock nets or clock nets
found in one database only, and on no data net of the worst paths. The
self-test case ``rc_fit_no_wires`` strips the wires off the routed database,
which the fit must refuse.

4.3 Factors
-----------

The factors of ``flow/tech/rc_fit.json`` are listed below, relative to the
platform's values for M2 to M7. M1 and the layers above M7 keep the values of
the set-up. The values that result are given in the Layout Flow, section 3.1.

=====  ==========  ========  ==========  ========  ========  ========
Layer  Kit R       R factor  Kit C       C factor  Clock R   Clock C
       (ohm/um)              (fF/um)               factor    factor
=====  ==========  ========  ==========  ========  ========  ========
M2     46.23       0.446     0.1845      0.861     0.412     0.957
M3     36.33       0.638     0.1540      0.944     0.616     0.839
M4     20.31       0.788     0.1894      0.719     0.764     0.692
M5     19.30       0.925     0.1716      0.842     0.741     0.812
M6     11.86       1.241     0.1761      0.848     1.139     0.787
M7     12.53       1.020     0.1470      0.985     0.938     0.951
=====  ==========  ========  ==========  ========  ========  ========

Via resistances are scaled by 1.145. The signal value of placement takes
factors of 1.073 (resistance) and 0.887 (capacitance) on the platform's
32.32 ohm/um and 0.1733 fF/um. The clock value weights the clock factors by
the routed clock wire shares of 16.7% (M2), 21.8% (M3), 26.9% (M4), 13.3%
(M5), 11.1% (M6) and 10.2% (M7).

4.4 Fit errors
--------------

The error of a group is the root mean square of the difference between each
net's estimate and its extraction, relative to that of the extraction. The
errors before and after the fit are listed below.

===============================  =====  ============  =============  ============  =============
Nets                             Count  Extr./est. C  C error (%)    Extr./est. R  R error (%)
===============================  =====  ============  =============  ============  =============
Layer fit, partition             2,680  0.887         17.6 to 9.7    0.898         15.0 to 9.0
Layer fit, top                   4,105  0.864         25.9 to 14.3   0.818         39.9 to 17.8
Layer fit, both                  6,785  0.873         23.7 to 13.3   0.851         30.1 to 14.6
Clock nets alone, both           637    0.840         27.8 to 9.5    0.843         26.7 to 9.7
Clock nets, layer values         637    0.996         10.8           0.979         11.0
===============================  =====  ============  =============  ============  =============

The last line is the clock nets under the layer values, which is how the
global-route estimate prices them.

5. Limits
=========

The points below were not checked or remain open.

- The extracted side is the router's extraction with the kit's rules. Run
  r06 has a sign-off SPEF of the same layouts, but neither the correlation
  nor the fit was compared with it.
- The table was fitted on r04b alone. The shares at the top vary by several
  points from one layout to the next (section 3.3), and two of eight trial
  layouts fail with every table. Runs r05 and r06, whose layouts are the
  same, are the only ones made with the table that have been through
  sign-off.
- The clock fit is not used by the estimates of the current flow (section
  4.1). Whether the clock tree builder reads the clock value was not checked.
- Detailed routing left 268 violations in the partition of r04b, on which
  the table was fitted, mostly end-of-line spacing to the supply straps on
  M4, and the extraction of its ``8_drt.odb`` reports 45 nets whose metal
  touches that of another net. Both levels of run r06 route without a
  violation.
