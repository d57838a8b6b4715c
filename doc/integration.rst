..
   ============================================================================
   integration.rst
   Notes for integrating the pipe into the chip
   ============================================================================

================================
Mudstone-EQI Integration Notes
================================

1. Placement in the chip
========================

``eqi_top`` is a 2:1 rectangle. Descriptors and dequeue events from the
traffic manager enter on the south edge, descriptors and hold masks toward the
queue manager leave on the north edge, and the management stream and both
resets use the west edge. Scan ports are on the east edge. Within each edge
the pins of port p lie in the column of the partition that serves it (port c
in the south row of column c, port 7 - c in the north row).

The block routes on M1 to M7 and uses two of every three M7 tracks. The
remaining third of the M7 tracks over the whole block is left free for the
chip's own buses. Power enters on M9 from bumps at a 50 um pitch, and the
block's mesh on M8 and M9 must be joined to the chip's grid there.

2. Resets
=========

``core_rst_n`` must be held low for at least 160 cycles of a running
``core_clk``, because each partition clears its memories one row a cycle
during reset. Descriptors and dequeue events are ignored while the core
domain is in reset and in the first two cycles after it (Interface
Specification, section 6.1). Depth and drain counters restart from zero, so
the queue manager must be reset or flushed together with ``core_rst_n``.
Dequeue events for descriptors counted before a core reset would otherwise
find their queues at zero. Such events are dropped and counted in
``DEQ_DROPPED``, and they never wrap a counter or hold a queue, but the depth
seen by reclaim is wrong until the queue manager is flushed.

``mgmt_rst_n`` resets only the management side. Descriptors and dequeue
events are not interrupted by it.

3. Hold mask
============

``hold_mask[d]`` of a port rises in the same cycle as the first descriptor for
dedicated queue d leaves the block, and falls when the last older descriptor
of the flow's class queue has been dequeued. The queue manager must write a
descriptor to a held queue and must not serve it until the bit falls. A held
queue does not delay other queues.

4. Timing
=========

The port budgets in the Design Plan, section 6, are the delays outside the
block, counted from the mean clock arrival at the block's port registers.
Both clocks are asynchronous to each other and to the chip's other clocks.
The management stream can be paused at any beat by either side.

5. Scan
=======

``scan_en`` must be held low in function and high through a shift. In
function the scan inputs are ignored and ``scan_out`` carries no function, so
the chip must not capture ``scan_out`` outside a shift. The block's function
constraints leave the setup of paths from ``scan_in`` and to ``scan_out``
untimed for this reason, and the shift constraints time them at 10 ns.
