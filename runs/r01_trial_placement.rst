..
   ============================================================================
   r01_trial_placement.rst
   Trial netlist placed at both levels
   ============================================================================

=====================================
Run r01: trial netlist at placement
=====================================

1. What was run
===============

Both levels were taken from the full-size RTL through synthesis, floorplan,
power grid, global placement, repair and detailed placement with
``make place eqi_port-abstract`` (8 threads). Timing is at SS (0.63 V,
100 C) with 5% OCV derates, the specification's uncertainties, scan flops
swapped in and clock gates in the netlist, and ideal clocks. The register
file has only a typical timing view, so every figure that passes through it
is an estimate. No clock tree, routing or extraction was run.

2. Sizing
=========

The first synthesis counted the partition at each accepted number of
dedicated queues, as listed below.

====================  =======  =========
DEDICATED_QUEUES      Cells    Registers
====================  =======  =========
12                    13,025   2,277
16                    14,291   2,599
24                    17,541   3,291
====================  =======  =========

Twenty-four dedicated queues come nearest the planned 23,000 cells, and the
partition still meets the period at SS, so the package was set to 24. No
logic was added to reach a size. The top's own logic is 7,418 cells against
the estimate of 14,000.

3. Cause and fix
================

The first placement of the top at 24 dedicated queues stopped in global
placement:

.. code-block:: text

   [ERROR GPL-0326] hold_mask[128] toplevel port is not placed.

The top's pin placement held each bus slice width as a constant, with 16 hold
bits a port. It now takes the width of each slice from the number of bits of
the top's bus divided by the eight ports, and every pin is placed.

4. Results
==========

The figures before and after the change of the package are listed below.

=======================  ============  =============  =============  =============
Figure                   eqi_port, 16  eqi_port, 24   eqi_top, 16    eqi_top, 24
=======================  ============  =============  =============  =============
Placed cells (no taps)   14,840        18,546         13,813         14,323
Tap cells                2,210         2,280          8,792          9,212
Outline (um)             95.3 x 97.2   100.4 x 102.6  451.4 x 225.7  473.0 x 236.5
Utilization              53.5%         53.6%          76.0%          76.8%
SLVT share of instances  3.0%          5.2%           2.6%           2.7%
Setup WNS at SS          +61.8 ps      +62.2 ps       +147.5 ps      +135.0 ps
Setup TNS at SS          0             0              0              0
Hold WNS at FF (ideal)   +4.2 ps       +5.4 ps        +3.1 ps        +4.7 ps
Largest detailed move    -             2.5 um         5.5 um         8.8 um
=======================  ============  =============  =============  =============

The top's utilization counts the eight partitions as macros. The worst
partition paths after the change run from the registered read data through
the RDQ way match and from the depth counters into the reclaim and pool
registers:

.. code-block:: text

   rd_data[0]                  -> u_hh_table.rdq_way_match[3]   62.2 slack (MET)
   u_depth.g_queue[26].count[1] -> u_reclaim.revert_way[0]      69.3 slack (MET)
   u_hh_table.tw_count[3]      -> u_migrate.pool[4]             70.7 slack (MET)

The UPD loop is not among the ten worst paths. Both levels are inside the
5% target (WNS no worse than -59 ps) with margin.

5. Rerun on the final RTL
=========================

Both levels were placed again after the management path was fixed (a write to
a bad target framed as two beats, ready and valid gated by the synchronized
reset) and after the synthesis began writing its stages for the equivalence
check. The partition came out identical. The top's figures moved as listed
below.

=========================  =============  =============
Figure                     eqi_top, r01   eqi_top, rerun
=========================  =============  =============
Placed cells (no taps)     14,323         14,521
SLVT share of instances    2.7%           3.0%
Setup WNS at SS            +135.0 ps      +126.8 ps
Hold WNS at FF (ideal)     +4.7 ps        +3.0 ps
=========================  =============  =============

6. Not checked
==============

The clock tree, the 250 ps partition insertion budget, routing, extraction,
drop and every sign-off check that needs a layout were not run. Hold is
judged with ideal clocks only. The top places the partition by its
placement-stage abstract, whose timing will move once the partition has a
clock tree.

.. image:: r01/eqi_top_placed.png

.. image:: r01/eqi_port_placed.png
