..
   ============================================================================
   interface.rst
   Ports, formats, registers and ordering rules
   ============================================================================

============================================
Mudstone-EQI Interface Specification
============================================

1. Overview
===========

Mudstone-EQI sits between the traffic manager and the queue manager of one
eight-port pipe. Every core cycle each port may present one descriptor and
one dequeue event. Each descriptor leaves exactly 7 core cycles later with an
egress field that names the queue it must be written to: its class queue
(0 to 7) or a dedicated queue (8 and up). A flow whose byte count in the
current epoch reaches the programmed threshold is moved to a dedicated queue,
and that queue is held at the queue manager until every older descriptor of
the old class queue has been dequeued. This keeps every flow in order.

This document states what is seen at the pins and in the registers. The
internal pipeline is described in the Mudstone-EQI Design Plan.

2. Ports
========

2.1 Top level
-------------

Port p (0 to 7) uses bit slice p of each bus, for example
``desc_in_data[96*p+95:96*p]``. The table below lists the ports of
``eqi_top``. ``DQ`` is ``DEDICATED_QUEUES`` (24).

======================  ====  ===========  ==========  =====================================
Port                    Dir   Width        Clock       Description
======================  ====  ===========  ==========  =====================================
``core_clk``            in    1            -           Core clock, 1 GHz
``mgmt_clk``            in    1            -           Management clock, 500 MHz, asynchronous
``core_rst_n``          in    1            (async)     Core domain reset, active low
``mgmt_rst_n``          in    1            (async)     Management domain reset, active low
``desc_in_valid``       in    8            core_clk    Descriptor valid, one bit a port
``desc_in_data``        in    8 x 96       core_clk    Descriptor (section 3.1)
``deq_in_valid``        in    8            core_clk    Dequeue event valid
``deq_in_data``         in    8 x 20       core_clk    Dequeue event (section 3.3)
``desc_out_valid``      out   8            core_clk    Descriptor out valid
``desc_out_data``       out   8 x 104      core_clk    Descriptor with egress field (3.2)
``hold_mask``           out   8 x DQ       core_clk    Hold bit of each dedicated queue
``mgmt_in_valid``       in    1            mgmt_clk    Configuration request beat valid
``mgmt_in_data``        in    64           mgmt_clk    Configuration request beat
``mgmt_in_ready``       out   1            mgmt_clk    Request beat accepted when high
``mgmt_out_valid``      out   1            mgmt_clk    Response beat valid
``mgmt_out_data``       out   64           mgmt_clk    Response beat
``mgmt_out_ready``      in    1            mgmt_clk    Response beat taken when high
``scan_en``             in    1            both        Scan shift enable, 0 in function
``scan_in``             in    70           both        Scan chain inputs
``scan_out``            out   70           both        Scan chain outputs
======================  ====  ===========  ==========  =====================================

Descriptor and dequeue ports have no back-pressure. The management ports
follow the usual valid/ready rule: a beat moves in every cycle in which valid
and ready are both high, and valid and data must not change while valid is
high and ready is low.

Scan chains 0 to 63 belong to the partitions (chain 8p + k is chain k of port
p) and chains 64 to 69 to the top (64 to 68 on ``core_clk``, 69 on
``mgmt_clk``).

2.2 Partition
-------------

The partition ``eqi_port`` has the port names of the top with one port's
width, plus the internal ports in the table below.

==================  ====  =====  ================================================
Port                Dir   Width  Description
==================  ====  =====  ================================================
``core_rst_n``      in    1      Synchronous reset from the top, active low
``epoch_tick``      in    1      One-cycle epoch tick
``migrate_pulse``   out   1      One cycle for each allocation of a dedicated queue
``reclaim_pulse``   out   1      One cycle for each queue returned by reclaim
``ring_in_valid``   in    1      Register ring message in (west edge)
``ring_in_data``    in    51     Ring message (section 5.3)
``ring_out_valid``  out   1      Register ring message out (east edge)
``ring_out_data``   out   51     Ring message
``scan_in``         in    8      Scan chain inputs of the partition
``scan_out``        out   8      Scan chain outputs of the partition
==================  ====  =====  ================================================

3. Formats
==========

3.1 Descriptor in
-----------------

Only the fields below are interpreted. All other bits are passed through
unchanged.

==========  =====  =========================================================
Bits        Name   Description
==========  =====  =========================================================
[31:0]      hash   Flow hash. Bits [7:0] select the table set, bits [31:8]
                   are the stored signature.
[45:32]     len    Byte length of the packet
[48:46]     class  Class queue (0 to 7)
[95:49]     -      Opaque, passed through
==========  =====  =========================================================

A flow is identified by its hash and its class together. Two descriptors
with the same hash and different classes belong to different flows and are
counted in different entries.

3.2 Descriptor out
------------------

``desc_out_data[95:0]`` equals the input descriptor. Bits [103:96] carry the
egress field.

===========  ==========  ====================================================
Bits         Name        Description
===========  ==========  ====================================================
[100:96]     queue       Queue to write: 0 to 7 class queue, 8 + d dedicated
                         queue d (d from 0 to DQ - 1)
[101]        dedicated   1 when queue is a dedicated queue
[102]        migrate     1 on the descriptor that allocated its dedicated queue
[103]        untracked   1 when no table entry could be given to the flow
===========  ==========  ====================================================

``desc_out_valid`` is high exactly 7 core cycles after ``desc_in_valid`` on
the same port. While it is low, ``desc_out_data`` keeps the last descriptor
sent (its value before the first descriptor after a reset is undefined).

3.3 Dequeue event
-----------------

The fields of a dequeue event are listed below.

==========  ======  =========================================================
Bits        Name    Description
==========  ======  =========================================================
[4:0]       queue   Queue from which one descriptor was dequeued, or the
                    queue of a flush event
[18:5]      len     Byte length of the dequeued descriptor (not used)
[19]        flush   1 marks a flush event
==========  ======  =========================================================

A dequeue event for a queue whose depth is zero, or for a queue number of
8 + DQ or above, is dropped and counted in ``DEQ_DROPPED``. With DQ = 24 the
queue field holds no number of 8 + DQ or above.

An event with bit 19 set is a flush event. A flush event acts on nothing.
No depth counter, drain counter, hold bit, idle time or place in the least
recently used order changes, and ``DEQ_DROPPED`` is not incremented,
whatever the queue and its depth. The pins and registers behave cycle for
cycle as if ``deq_in_valid`` had been low in that cycle. Section 4.7 gives
the outcome of a flush event beside other requests. Elsewhere in this
document a dequeue event is one with bit 19 clear.

Every descriptor that the queue manager removes from a queue, by a flush
too, still gets its own dequeue event with bit 19 clear.

3.4 Hold mask
-------------

``hold_mask[d]`` high tells the queue manager not to serve dedicated queue d.
It rises in the same cycle as the first descriptor sent to d
(``desc_out_data[102]`` set) and falls in the cycle after the one in which
the last older descriptor of the old class queue has been dequeued (section
4.4). The queue manager may write to a held queue.

4. Operation
============

4.1 Counting
------------

Each port has a table of 256 sets of 4 ways. An entry holds a valid bit, the
24-bit signature, the class, a 28-bit byte count and the dedicated queue that
it owns, if any. For every descriptor the set is looked up by ``hash[7:0]``.
An entry hits when it is valid and its signature and class equal the
descriptor's. Every descriptor sees the table as if every earlier descriptor
of its port had been fully processed, in arrival order.

On a hit the length is added to the count, which stops at 2^28 - 1. On a miss
a new entry is written with a count equal to the length. The victim is chosen
in this order:

1. the lowest-numbered invalid way,
2. otherwise the way with the smallest count among the ways that are not busy
   owners (lowest-numbered way on a tie).

A busy owner is an entry that owns a dedicated queue which is not idle
(section 4.5). An entry that owns an idle queue is a victim like any other,
and its eviction returns the queue to the pool. When all four ways are busy
owners the descriptor is sent to its class queue with ``untracked`` set, the
table is not changed, and ``UNTRACKED`` is incremented.

4.2 Epochs
----------

The top sends an epoch tick to every port every ``EPOCH_CYCLES`` core cycles
(no tick when the register is 0). A tick sets every count of the table to zero
before the next descriptor is counted. Entries, signatures and owned queues
are kept. Which of the descriptors within 8 cycles of a tick are counted in
the old epoch is not specified, so a test that depends on it leaves 16 idle
cycles on each side of the tick. Writing ``EPOCH_CYCLES`` restarts the epoch
timer, and the first tick follows ``EPOCH_CYCLES`` cycles after the write
is performed at the top, which is after its data beat is accepted and
before its response header is loaded. A value of 1 gives a tick in every
cycle.

4.3 Migration
-------------

A descriptor migrates its flow when its entry's count after the add is at
least ``THRESHOLD`` and the entry does not own a dedicated queue. Migration
takes the lowest-numbered free dedicated queue d from the pool. The
descriptor is sent to queue 8 + d with ``dedicated`` and ``migrate`` set, and
every later descriptor of the flow is sent to 8 + d while the entry owns d.

At most one queue is allocated in any two consecutive cycles of a port. A
descriptor that cannot be given a queue, because the pool is empty or
because a queue was allocated in the cycle before, is sent to its class
queue, and the flow migrates at its next descriptor that finds a queue.

A port whose ``THRESHOLD`` is zero migrates no flow. Its
descriptors are sent to their class queue, or to the dedicated queue that
their entry already owns. Byte counting, eviction, drain counters, hold bits,
idle detection and reclaim work as with any other threshold, so an entry
that owns a dedicated queue keeps it until the queue is reclaimed or the
entry is evicted. The port's ``MIGRATIONS`` counter stays still and
``migrate_pulse`` stays low. A write of ``THRESHOLD`` from zero to a non-zero
value, or back, takes effect like any other register write (section 4.7).
Descriptors sampled before the write's data beat is accepted see the old
value, those sampled from then until 32 core cycles after its response header
is loaded may see either value, and later ones see the new value. A
descriptor takes one value for its whole test, whether migration is on
included. After that window a flow whose count reaches the new threshold
migrates at its next descriptor that finds a queue.

4.4 Drain and hold
------------------

When the migrating descriptor is sent, the depth of its class queue c is
copied into the drain counter of d, which is as wide as the depth counter.
This depth counts every older
descriptor sent to c that has not been dequeued, taking into account the
dequeue event that is applied in the same cycle (section 4.6). If the copy
is not zero, ``hold_mask[d]`` is set. Every later dequeue event of queue c
decrements the drain counter, and the hold bit falls when it reaches zero.

4.5 Depth, idle queues and reclaim
----------------------------------

Each port keeps a depth counter of 21 bits for each of its 8 + DQ queues.
Sending a descriptor to a queue increments it, a dequeue event of that queue
decrements it, and it stops at zero and at 2^21 - 1. The deepest queue is
therefore 2,097,151 descriptors (128 MiB at the 64-byte minimum), counted as
the port counts them: sent to the queue and not yet taken off by an applied
dequeue event, so descriptors on their way in either direction count too.
The queue manager must keep every queue within it. The width is the most
that the partition's outline, fixed at RTL freeze, holds at its starting
utilization. Depth and drain counters follow every queue within that depth
exactly.

A dedicated queue is idle when all of the following hold:

* its depth is zero and its hold bit is clear,
* it was last allocated or sent a descriptor in cycle S (t + 5 of section
  4.6, the allocating descriptor included), and the cycle is S +
  ``IDLE_CYCLES`` + 1 or later (``IDLE_CYCLES`` is never below 4),
* no descriptor that hit its owner entry was counted (t + 4) in the cycle
  before. A descriptor of the flow counted in the cycle of the decision goes
  to the class queue.

A queue's idle time is measured against the value of ``IDLE_CYCLES`` at its
last allocation or descriptor, so a write of ``IDLE_CYCLES`` applies to a
queue from its next allocation or descriptor on.

A reclaim is decided in a cycle that begins with the pool empty, so at the
earliest in the cycle after the allocation that took the last free queue.
It returns the least recently used idle queue to the pool. Allocation and sending a descriptor both count as use.
After reset the order is queue 0 least recently used to queue DQ - 1 most
recently used. The owner's entry keeps counting, but its flow goes back to
its class queue. A descriptor of that flow that has not yet left the port
when the reclaim is decided is sent to the class queue, so no descriptor is
ever sent to a queue that has been returned. ``reclaim_pulse`` is high for
one cycle when the queue is back in the pool.

A queue returned by eviction (section 4.1) is free for allocation from the
cycle after the eviction. A reclaim decided in cycle D takes the queue from
its owner in D, and its revert of the owner's map lane is written in the first
cycle after D in which no migration or eviction of an idle owner writes the
map. The queue is free from the cycle after the revert is written, so at the
earliest in D + 2. A migration or new entry that rewrites the owner's lane
first cancels the revert, and the queue is then free from the cycle after the
cancelling write. No new reclaim is decided while a revert waits, the
cycle in which it is written included, and
``reclaim_pulse`` is high in the first cycle in which the queue is free. A
queue never has two owners.

A reclaim decision, like the victim choice, is made in the UPD cycle (t + 4 of
section 4.6).

4.6 Timing seen at the pins
---------------------------

The table below gives, for an event on the pins in cycle t, the cycle in
which it acts on the state of a port. Tests that need an exact outcome can
place their events from it.

=================================================  ===========================
Event                                              Acts in cycle
=================================================  ===========================
Descriptor counted, migrated, victim chosen        t + 4
Descriptor sent: depth incremented, drain copied   t + 5
Descriptor on the output pins                      t + 7
Dequeue event applied to depth and drain counters  t + 3
Hold bit change seen on ``hold_mask``              t + 7 for a migration,
                                                   t + 5 after the dequeue
                                                   that clears it
=================================================  ===========================

A dequeue event applied in the same cycle as a descriptor's drain copy is
included in the copy. A dequeue event applied in the same cycle as a
descriptor is sent to the same queue sees the depth before that increment.

4.7 Where requests meet
-----------------------

The table below gives the outcome where two requests meet on one resource,
and that of a flush event (section 3.3) at the edges of the dequeue rules.

=============================================  ==============================================
Case                                           Outcome
=============================================  ==============================================
Descriptors back to back on one set            Each sees the previous one's update (4.1)
Migration and older descriptor of the flow     The older one goes to the class queue and is
in flight                                      counted in the drain copy
Migration and younger descriptors in flight    They go to the new dedicated queue
Reclaim and descriptors of the flow in         Every descriptor not yet sent goes to the class
flight                                         queue
Eviction of an idle owner while a descriptor   Not possible: the queue counts as busy (4.5)
of its flow is about to be sent
Eviction and reclaim of the same queue in      The queue is returned once and counted once
one cycle                                      in ``RECLAIMS``
Reclaim and a map update of a migration in     The migration wins; the reclaim of that entry
one cycle                                      is dropped and the queue is returned once
Dequeue and descriptor on one queue in one     Both act; a dequeue at depth zero is dropped
cycle                                          (4.6)
Two migrations in consecutive cycles           The second descriptor goes to its class queue
                                               and migrates at the flow's next descriptor
Register write and descriptors in flight       Either value may be used by descriptors within
                                               32 cycles of the response
A ``THRESHOLD`` write of zero and a migration   The migration may take place if its descriptor
that takes the last free queue                 is within 32 cycles of the response; the queue
                                               is then owned and used as any other (4.3)
Flush event and descriptor on one queue in     The descriptor increments the depth as usual.
one cycle                                      At depth zero too the flush is not counted in
                                               ``DEQ_DROPPED``
Flush event of a class queue applied in the    The copy is the whole depth, with no dequeue
cycle of a migration's drain copy of it        taken off, and the hold bit is set if it is
                                               not zero (4.4)
Flush event, then a dequeue event of the same  Only the dequeue event acts. The depth and
queue in the next cycle                        every drain counter of the queue fall by one,
                                               or the dequeue is dropped at depth zero
Flush event for a queue at depth zero          Nothing changes. Not counted in
                                               ``DEQ_DROPPED``
Flush event for a queue number of 8 + DQ or    Nothing changes. Not counted in
above                                          ``DEQ_DROPPED``
Flush event in the first cycle after a core    Ignored at E0 and E1 as every event is (6.1).
reset                                          From E2 on nothing changes, and
                                               ``DEQ_DROPPED`` stays at zero
=============================================  ==============================================

5. Configuration
================

5.1 Packets
-----------

Every request is one packet of one or two beats on ``mgmt_in``, and gets one
response packet of two beats on ``mgmt_out``. Requests are handled one at a
time, in order: the next request header is accepted only after the previous
response has been sent.

The request header beat has the fields below.

==========  ======  ==========================================================
Bits        Name    Description
==========  ======  ==========================================================
[63:56]     type    0xC5 for a configuration packet
[55:52]     op      1 read, 2 write
[51:48]     target  0 to 7 port registers, 8 top registers
[47:40]     tag     Returned in the response
[39:12]     -       Ignored
[11:0]      addr    Register address
==========  ======  ==========================================================

A write (type 0xC5, op 2) has a second beat whose bits [31:0] are the data;
bits [63:32] are ignored. This holds whatever its target and address, so a
write with a bad target or address is two beats long. Every other header,
malformed ones included, is a packet of one beat.

The response header has the type 0xC5, the op, target, tag and address of
the request in the same places, the status in bits [39:36] and zero in bits
[35:12]. The second beat holds the read data in bits [31:0] for a read with
status 0, and is zero in every other bit and case.

======  ===============  ======================================================
Code    Status           Cause
======  ===============  ======================================================
0       ok
1       bad type         type is not 0xC5; nothing else is looked at
2       bad op           op is neither 1 nor 2
3       bad target       target above 8
4       bad address      no register at addr, or a write to a read-only one
5       reset            the core domain was reset while the request was open
======  ===============  ======================================================

A request with status 1 to 4 has no effect. Status 1 is checked before 2,
and 2 before 3. The response data beat is zero for every write.

A request is open from the cycle in which its header beat is accepted until
its response header is loaded, which is the edge at which the header first
appears on ``mgmt_out``. A read returns the register's value in one core
cycle between the acceptance of its header beat and the loading of its
response header. A core reset seen in that window answers it
with status 5, even where a response is already on its way. A write whose data
beat follows the core reset still has that beat accepted, so the packet ends
as usual, and is answered with status 5 without being performed.

5.2 Registers
-------------

The port registers (targets 0 to 7) are listed below. Counters marked RC
stop at their maximum and are cleared by a write of any value. A clear and an
increment in the same cycle leave the counter at zero. Bits outside a
register's field read as zero and are ignored when written.

=========  ============  ====  ========  ==============================================
Address    Name          Type  Reset     Description
=========  ============  ====  ========  ==============================================
0x000      THRESHOLD     RW    0x10000   [27:0] migration threshold in bytes;
                                         0 turns migration off (4.3)
0x001      IDLE_CYCLES   RW    64        [15:0] idle time of a dedicated queue; a
                                         value below 4 is stored as 4
0x008      DEQ_DROPPED   RC    0         [31:0] dropped dequeue events
0x009      UNTRACKED     RC    0         [31:0] descriptors with no entry
0x00A      POOL_FREE     RO    DQ        [4:0] free dedicated queues
0x00B      HOLD          RO    0         [DQ-1:0] hold bits
0x020+q    DEPTH         RO    0         [20:0] depth of queue q, for q below 8 + DQ
=========  ============  ====  ========  ==============================================

A core reset returns ``THRESHOLD`` to 0x10000, so migration is on again
after the reset, whatever value was written before it.

The top registers (target 8) are listed below.

=========  ============  ====  ==========  ============================================
Address    Name          Type  Reset       Description
=========  ============  ====  ==========  ============================================
0x000      EPOCH_CYCLES  RW    850000      [31:0] core cycles between epoch ticks, 0
                                           for none
0x001      ID            RO    0x0E010818  [31:16] 0x0E01, [15:8] ports, [7:0] DQ
0x010+p    MIGRATIONS    RC    0           [31:0] allocations of port p
0x018+p    RECLAIMS      RC    0           [31:0] reclaims of port p
=========  ============  ====  ==========  ============================================

``MIGRATIONS`` and ``RECLAIMS`` count a port's ``migrate_pulse`` or
``reclaim_pulse`` two cycles after it, so an allocation from t + 7 (section
4.6).

5.3 Register ring
-----------------

The ring message is internal to the pipe. It is listed because the partition
has it on its pins.

==========  ======  ==========================================================
Bits        Name    Description
==========  ======  ==========================================================
[50]        write   1 for a write
[49]        done    Set by the port that served the message
[48]        error   Set with done when the address is not served
[47:44]     hop     Ports still to pass before the target
[43:32]     addr    Register address
[31:0]      data    Write data, or read data once done
==========  ======  ==========================================================

A port that receives a message with ``done`` clear and ``hop`` zero serves
it and sets ``done``. Otherwise it decrements ``hop`` while ``done`` is clear.
Every message passes all eight ports, one cycle each, and returns to the top.

A ring hop between neighbouring partitions has 965 ps between its two
registers at 1.000 ns, the period less 35 ps of setup uncertainty. It is
split as 380 ps in the sender, 140 ps across the channel and 445 ps in the
receiver, so the partition's constraints allow the time outside it given
below.

==================  ==============  ===========================================
Port                Outside (max)   Split
==================  ==============  ===========================================
``ring_in_*``       520 ps          Sender and channel, 380 + 140 ps
``ring_out_*``      585 ps          Channel and receiver, 140 + 445 ps
==================  ==============  ===========================================

Every minimum delay is zero, because each side keeps its own hold.

6. Resets
=========

Each reset input is synchronized by two flip-flops of its own clock. A domain
is in reset from the second rising edge of its clock that samples its reset
input low, and leaves reset as given below for each domain. Transfers that
complete on the pins before the domain is in reset complete normally.

6.1 Core domain
---------------

``core_rst_n`` must be held low for at least 160 core cycles with
``core_clk`` running, because each port clears its nine memories one row a
cycle. Counting E0 as the first ``core_clk`` rising edge that samples
``core_rst_n`` high, descriptors and dequeue events sampled at E0 and E1 are
ignored, and those sampled at E2 and later are processed.

The output registers are cleared at the first edge after the domain enters
reset, so ``desc_out_valid`` and ``hold_mask`` are low from that edge on.
While the core domain is in reset:

* descriptors and dequeue events are ignored, ``desc_out_valid`` and
  ``hold_mask`` are low,
* the tables, maps, depth and drain counters, pools and port registers return
  to their reset values, and so do the top registers and statistics,
* ``mgmt_in_ready`` is low, except to take the data beat of a write whose
  header was accepted. The management side sees the core reset through its
  synchronizer, so ``mgmt_in_ready`` falls at the latest at the fourth
  rising edge of ``mgmt_clk`` that samples ``core_rst_n`` low, and stays low
  until the core domain has left reset. A request accepted before then is
  answered by the rules of section 5.1,
* both sides of the two crossing FIFOs are reset.

The queue manager must be reset or flushed together with the core domain
(Integration Notes, section 2).

6.2 Management domain
---------------------

While the management domain is in reset the management side and the two
crossing FIFOs are reset, and ``mgmt_in_ready`` and ``mgmt_out_valid`` are
low from the edge at which the domain enters reset. A request whose
response has not been sent when the domain enters reset gets no response or
no further beat, and a response that the ring returns for it later is
discarded. A write whose response header was loaded has been performed, one
whose data beat was not accepted has not, and one in between may or may not
have been performed, so software reads back a register that it was writing
when the reset came. Descriptors, dequeue events, the tables and every register keep
working and keep their values. After the reset ``mgmt_in_ready`` stays low
until the core side holds no request from before the reset. The first request
beat accepted after a reset may be presented in the first cycle in which
``mgmt_in_ready`` is high.

7. Revisions
============

The releases of the design are listed below. A release keeps every rule of
the one before it except those named.

=======  ==================================================================
Release  Change
=======  ==================================================================
1.0      First release.
1.1      A ``THRESHOLD`` of zero turns migration off on its port (sections
         4.3 and 5.2). In release 1.0 it migrated every flow at its first
         descriptor that found a queue.
2.0      ``core_clk`` at 1 GHz (1.000 ns, was 850 MHz), so each port takes up
         to 1,000 Mdesc/s. The pins behave cycle for cycle as in release 1.1.
2.0.1    Timing closure only. The pins behave as in release 2.0.
2.1      Bit 19 of a dequeue event marks a flush event, which acts on nothing
         (sections 3.3 and 4.7). Release 2.0.1 and earlier acted on every
         dequeue event whatever bit 19 held. All other events behave cycle
         for cycle as in release 2.0.1.
2.2      A descriptor takes one ``THRESHOLD`` value for its whole test
         (section 4.3); in release 2.1 and earlier a write from zero could
         migrate one descriptor. Depth and drain counters are 21 bits wide,
         ``DEPTH`` reads [20:0] and the deepest queue is given (sections 4.5
         and 5.2); at 16 bits a class queue deeper than 65,535 descriptors
         released a hold early, and a dedicated queue that deep could be
         reclaimed while it held descriptors. Sections 3.3, 4.2, 4.5, 4.7,
         5.1, 5.2, 6.1 and 6.2 state more exactly what earlier releases
         already did, and change no pin.
=======  ==================================================================
