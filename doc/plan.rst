==================
TXE Specification
==================

1. Design
=========

TXE is the transmit engine of a virtio-net device with 512 split-ring queues. It takes doorbells
from the host, reads avail entries and descriptors from host memory, walks each descriptor chain
into payload commands for the east side, and writes used elements, used indices and avail_event
back to host memory. It raises an MSI-X request where the event-index test asks for one. A register
ring node sets the queues up, and a 576-bit host-write bus of the neighbouring receive tile passes
through the block in two register stages.

VIRTIO_F_EVENT_IDX is negotiated and VIRTIO_F_INDIRECT_DESC is not. The ring layout and the event
index follow Virtual I/O Device (VIRTIO) Version 1.2, section 2.7 (Split Virtqueues). The ports,
registers and host memory formats are given in the TXE Interface specification, which is part of
this specification.

The block is one flat level in the ASAP7 PDK, clocked at 893 MHz (1.120 ns), with about 52,000
standard cells and 16 SRAM macros. It is signed off at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV, and for hold also at the fast corner.

The parameters and fixed sizes of the design are listed in the table below.

=================== ========= ===============================================================
name                value     meaning
=================== ========= ===============================================================
``READS_IN_FLIGHT`` 32        fetch read tags 0 to READS_IN_FLIGHT-1, accepted range 16 to 48
``BEAT_BUFFER``     4         read-data beats buffered, equal to the beat credits
``HOLD_CYCLES``     256       longest hold of a run after a read-back moved K (section 4.5)
``RUN_LIMIT``       16        packets a grant at reset, register-programmable 1 to 16
``NODE_ID``         8'h05     ring node address, a parameter of ``txe_ring_node`` only
queues              512       queue number 0 to 511
descriptor slots    64        16 descriptors each
avail segments      64        32 entries each
completion entries  512       in-order completion queue
write tracking      16        host writes queued or unacknowledged that the completion unit
                              tracks (used index and avail_event)
hold table          4         queues held after a read-back
event read tags     16        tags 48 to 55 for used_event, 56 to 63 for the avail index
=================== ========= ===============================================================

Each queue has four 16-bit indices in the run-state memories. The known avail index K is the
newest avail index that the engine has learnt from a doorbell or a read-back. The next avail
position P is the first position not yet claimed for fetch. The used index U counts retired
packets, and S is the used index that the last event test used. Positions and indices run free
over 16 bits, and position p names ring slot p mod size.

2. Performance
==============

The measured values in this section come from the testbench, run by
``signoff run signoff/txe.toml --only lock,design,bench``, in which every run passes, from the
long runs of ``make rate`` at 16, 32 and 48 tags (``runs/storm_and_slots.rst``), and
from the traces of ``runs/rate_avail.rst``. The interrupt delay, the buffer limits
and the cost of idle transitions are not measured.

2.1 Packet Rate
---------------

A 400 Gb/s port carries at most 595.2 Mpps of minimum-size frames. The target is one
single-descriptor packet every 1.5 cycles, and 595.2 Mpps x 1.5 = 892.8 MHz sets the clock at
893 MHz (1.120 ns). The target applies when each grant carries four or more packets. A grant then
retires as a batch of at least four used elements, which costs at most three host writes (two
element lines and the used index) in the six cycles of four packets.

The target assumes the traffic of the workload runs: several busy queues, the driver at least 128
entries ahead of the engine, heads that are used in order so that each block of 16 descriptors
serves 16 packets, and a host read latency of 750 ns x READS_IN_FLIGHT / 32.

The engine does not reach the target, which is an open miss. The table below gives the rate
that ``make rate`` measures over seeds 1 to 8 at the three accepted tag counts, with the host
read latency scaled as section 2.2 gives (``runs/storm_and_slots.rst``, section 8, at
29a7d14). The run ``rate`` sends from 16 queues of 1,024 entries with the driver 128 to 256 entries ahead, and takes the
figure over 30,000 packets after 6,000 of warm-up. The short workload run of the bench, 16 queues
of 512 entries with a window of about 1,750 packets, is given at 32 tags. Its seeds 7 and 8
exceed the run's own limit of 1.90 and fail.

=================== ========================= ================== ==========================
READS_IN_FLIGHT     run                       cycles a packet    mean
=================== ========================= ================== ==========================
16                  ``rate``                  1.578 to 1.610     1.591
32                  ``rate``                  1.650 to 1.675     1.665
48                  ``rate``                  1.932 to 1.957     1.950
32                  ``workload`` (bench)      1.570 to 2.025     1.764, and 1.836 with the
                                                                 bench's own seed
=================== ========================= ================== ==========================

The avail cache limits the rate. With 16 busy queues a read of 128 entries for each queue fills
the 64 segments with almost no margin. Reads ahead are then held back or dropped, which shortens
the avail reads of the steady state (section 2.8). In the slowest seeds of the short run a trace
showed the head stage once waiting about 540 cycles for avail entries that were read late, and
the walker, whose runs had drained meanwhile, then waiting a whole read latency for a descriptor
slot (``runs/rate_avail.rst``).

Over seeds 9 to 40 the run ``rate`` at b4a7210 gives 1.632 to 1.687 at 32 tags, and 1.918 to
1.966 at 48 tags on 31 seeds. Seed 13 at 48 tags fails, because element writes wait behind an
avail_event write whose read-back finds no free tag (section 4.6). In seed 7 of the short run,
head-stage re-reads of blocks that earlier runs still use (section 4.3) stall the walker in the
warm-up. In seed 8, earlier runs wait for the new read of blocks moved out of filling slots
(section 4.3). It gave 1.622 before the move, and its whole run now takes 21,586 cycles instead
of 23,590.

2.2 Reads in Flight
-------------------

Each packet costs one avail entry (2 bytes) and one descriptor (16 bytes). An avail read brings
up to 128 entries and a descriptor read brings one slot of 16 descriptors, so a packet needs
1/128 + 1/16 = 0.0703 reads and one read serves 14.2 packets on average. By Little's law,
750 ns of host read latency at 595.2 Mpps holds 446 packets in flight. The table below gives the
latency that the tag count covers at the full rate.

=================== ======================= ====================== ====================
READS_IN_FLIGHT     packets in flight       latency covered        bench read latency
=================== ======================= ====================== ====================
16                  228                     382 ns                 375 ns (335 cycles)
32                  455                     765 ns                 750 ns (670 cycles)
48                  683                     1,147 ns               1,125 ns (1,005 cycles)
=================== ======================= ====================== ====================

The workload runs scale their host read latency with the tag count in the same way (section 2.1).
The rate does not scale with it above 32 tags. At 48 tags and 1,005 cycles the avail cache
refuses most reads ahead, each run then reads its own avail entries, and the head stage waits a
read latency for them. Only about 38 of the 48 tags are then busy, and the rate falls to 1.93 to
1.96 cycles a packet (``runs/rate_tags.rst``, section 3, and ``runs/storm_and_slots.rst``). At 32 tags the margin is 14.6 ns for each tag. A
tag must therefore not be held more than 13 cycles beyond the host latency, counting its last beat,
the drain into the cache and the issue of the next read. Host read latency is counted from the edge
at which the request is sampled to the edge at which its first beat is sampled.

The completion unit's 2-byte reads use tags 48 to 63 and take nothing from the fetch tags. They
do share the request credits, and a waiting event or avail-index read goes before any fetch
read, so that the interrupt delay of section 2.6 does not grow with fetch traffic.

2.3 Buffer Sizes
----------------

The read data of the workload is 4 beats for each descriptor read and 4 for each avail read, which
gives 0.281 beats a packet or 0.1875 beats a cycle. The four beat credits carry that rate while the
credit loop (credit pulse, host reaction, beat register, drain) stays within 21 cycles.

The completion queue of 512 entries holds each packet between its first command and its
retirement. At 1.5 cycles a packet it covers 768 cycles (860 ns) of transmit completion latency
before the walker stalls on a full queue.

The write tracking holds the used-index and avail_event writes that are queued or unacknowledged,
and element lines are not tracked. With one packet a grant such a write leaves every two cycles, and
the 16 entries then keep the rate of section 2.4 while the host acknowledges each write within 32
cycles (35.8 ns). With four packets a grant the limit is 48 cycles (53.8 ns). A longer acknowledge
latency stalls retirement, and the batches then grow towards 16 elements.

The 64 descriptor slots hold the 455 packets in flight at 32 tags in about 29 slots, and the rest
serve the runs that the walker is working on. Section 2.8 gives the occupancy of the 64 avail
segments.

2.4 One Packet a Grant
----------------------

With RUN_LIMIT = 1 and several busy queues, consecutive completion entries belong to different
queues. Each batch is one element, and each packet then costs an element line and a used-index write
on a host-write port of one line a cycle. The rate is then 2 cycles a packet when no used element
crosses a 32-byte line, which is the case when used_addr mod 8 = 4. When used_addr mod 8 = 0, one
element in four straddles two lines and needs a second line write, and the rate is 2.25 cycles a
packet.

The long run ``rate_single`` of ``make rate``, eight queues of 1,024 entries with every used ring
at used_addr mod 8 = 4, measures 14.102, 14.114 and 14.125 cycles a packet at 16, 32 and 48 tags,
the same on every seed from 1 to 8 (``runs/rate_tags.rst``). The bench's shorter single run
measures 12.557 to 13.679 over those seeds at 32 tags, and 12.557 with its own seed. The figure
is an open miss against 2.0. The run storage sets the bound. The head stage
requests a descriptor slot when the first run that needs it enters the walk FIFO, and at most 40
runs stand between it and the walker (32 in the walk FIFO and 8 packets in the walker). At
one packet a run and 2 cycles a packet they cover 80 of the 680 cycles of a descriptor read,
which would need about 340 runs. With the heads of each queue in order, a queue needs a new slot
every 16 of its packets, and Q queues that advance together need theirs in the same round of 16Q
packets. Each round therefore waits at least one read latency less the 80 cycles covered, and the
rate is at least 2 + 600/(16Q) cycles a packet, which is 6.7 for the eight queues of the single
run.

The run measures about twice that bound. A trace shows two waits in each round of 128 packets,
one of a whole read latency and one of about 155 cycles for the slots requested during the first,
and the waits take 55% of the time. Between rounds the walk FIFO is refilled at the pace of the
avail stage, which spends about 10 cycles on a run when it looks past the run for reads ahead
(section 4.3) and 3 cycles when it does not, and gaps of 10 to 53 cycles between packets take
another 30%. A trial without the look past the run (LOW_WATER = 0) measures 11.9 cycles a
packet. The rate at used_addr mod 8 = 0 is not measured.

2.5 Hit Latency
---------------

A doorbell on an idle queue whose avail entries and descriptors are resident reaches its first
payload command within 12 cycles. The count runs from the edge at which the doorbell transfer
happens to the first edge at which ``tx_cmd_valid`` is sampled high for that packet. It holds
with the walker idle and ``tx_cmd_ready`` high. Section 3.1 gives the stages and section 4.5 the
only way in which a queue reaches that state. The latency run measures 11 cycles, which meets
the figure.

2.6 Interrupt Delay
-------------------

A queue gets a used_event read once all its used-index writes are acknowledged (rule C2 of
section 4.9). Eight tags serve the test-pending map in round-robin order. In the worst case all
512 queues are pending at once, which takes 64 rounds of reads. A queue whose bit is set again
while its read is out waits for that read first. The MSI-X request of a queue is therefore raised
at most 65 x (L + c) cycles after the last used-index write of the queue is acknowledged, where L
is the host read latency in cycles and c the engine's own cycles in each round.

c is at most 90 cycles. A read reaches ``host_rreq`` 6 cycles after it is chosen, its test ends 5
cycles after its first beat is sampled, and the map scan and candidate check take up to 4 cycles
before the tag is chosen again. That makes 15 cycles. The side pipeline is shared, and serves one
read every 6 cycles and one test every 3 cycles, so the requests of the other seven tags can add
up to 75 cycles. At L = 670 the bound is 49,400 cycles (55.3 us). Waits for request credits,
avail-index reads of other queues, which go before event reads, and back-pressure on
``tx_msix_ready`` add to it.

A queue that retires batches back to back always has a used-index write outstanding while the
host takes longer to acknowledge than the queue takes to retire the next batch. Its event test
then waits until its traffic pauses. No interrupt is lost, because the last used-index write of
each burst is tested.

2.7 Idle Transitions
--------------------

A queue becomes idle when a claim takes all the entries it knows (P = K). The engine then writes
avail_event = K, and once that write is acknowledged it reads the avail index back. Each idle
transition therefore costs one host-write line with two strobed bytes, one 2-byte host read with
one beat, and one request credit. It happens at most once a grant. With four or more packets a
grant the host-write port then carries at most four lines in six cycles, and the rate of section
2.1 holds. A queue that goes idle after each single packet costs up to four writes a packet.

When a read-back moves K and no doorbell follows, the new packets of that queue wait for
HOLD_CYCLES = 256 cycles (287 ns) before they are issued. Other queues are not delayed by the
first run of a held queue. When the read-back moves K by more than RUN_LIMIT, the second run of
the held queue waits at the walker input and stops it until the release (section 4.5).

2.8 Avail Cache Occupancy
-------------------------

The avail cache holds 2,048 entries in 64 segments of 32. A segment is taken when the data of a
read arrives, or earlier when a run needs one of its entries, and it is freed when the walker has
consumed its last entry (section 4.3). Each busy queue therefore holds the entries from its
walker up to the end of its newest read that has arrived. The table below gives the average share
of one queue with 16 busy queues at 1.5 cycles a packet, where each queue takes an entry every 24
cycles.

============================== ======= ====================================================
share                          entries origin
============================== ======= ====================================================
walker window                  30      heads that the head stage has read and the walker
                                       will read again, about two runs of each queue in
                                       the walk FIFO (27 to 32 measured)
consumed part of the walker's  16      a segment is freed only at its last entry
segment
read in hand                   64      a read of 128 entries arrives at once and is
                                       consumed over 3,072 cycles
arrival margin                 16      avail reads take 689 to 1,071 cycles from issue to
                                       the last beat drained
total                          126
============================== ======= ====================================================

Sixteen queues then need 2,016 of the 2,048 entries. Reads of 128 entries therefore leave almost
no margin for queues that drift apart or reads that arrive early. Reads of 96 entries need 110
entries a queue, 55 segments in all. When a segment was still taken at the issue of its read, a
queue also held the entries of one read latency of its advance (30 to 45 entries). Sixteen
queues then needed 2,500 to 2,700 entries, and the reads were cut to 74 entries on average.

A fetch tag is held for about 677 cycles: the host latency of 670 cycles, three more beats, the
drain and the issue of the next read. A packet costs one sixteenth of a descriptor read and 1/L
of an avail read of L entries. At 32 tags the rate is then at least 677/32 x (1/16 + 1/L) cycles
a packet. The table below gives this bound for the read lengths above.

================== ================
avail read entries cycles a packet
================== ================
128                1.49
96                 1.54
74                 1.61
================== ================

The reach of LOW_WATER = 96 entries lets a read ahead leave while the stage is still three segments
short of its first entry. A queue advances 28 to 40 entries in one read latency at the measured
rates, and the stage looks at a queue once a run. The data of a read ahead therefore usually arrives
before a run needs it and takes its segment on arrival. The allowance of eight segments for the
admission of a read ahead (section 4.3) is about half of what the walker frees in one read latency
at 1.5 cycles a packet (one segment every 48 cycles). Both values were chosen from trials of the
workload run (``runs/rate_avail.rst``).

In the steady window of the workload run with seeds 1 to 8, the avail reads average 103 entries,
59 to 62 segments are valid, 64 parts in all are dropped and read again, and 28.0 to 31.6 of the
32 fetch tags are busy.

3. Units and Pipeline
=====================

The RTL contains one module per file. The units and their estimated cell counts are listed in
the table below. The counts are checked at the first synthesis, and READS_IN_FLIGHT is then set
within 16 to 48 to come nearest to 52,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 22 28 40 10

   * - unit
     - modules
     - function
     - est. cells
   * - doorbell and scheduler
     - ``txe_doorbell``, ``txe_scheduler``
     - doorbell FIFO, 512-bit pending map, two-level round robin over 16 groups of 32, hold release
     - 6,000
   * - fetch
     - ``txe_fetch``
     - avail and descriptor read requests, tag table, beat buffer, steering into the caches
     - 10,000
   * - avail cache
     - ``txe_avail_cache``
     - 64 segments of 32 entries, per-queue segment lists
     - 4,000
   * - descriptor cache
     - ``txe_desc_cache``
     - 64 slots of 16 descriptors, tag compare on {queue, head[15:4]}, slot validity
     - 7,000
   * - walker
     - ``txe_walker``
     - chain walk, payload commands, completion-entry allocation, hold table
     - 4,000
   * - completion
     - ``txe_completion``
     - completion queue, used-line coalescing, event test, avail_event, MSI-X
     - 8,000
   * - run state
     - ``txe_run_state``
     - run-state read-modify-write with forwarding
     - 2,500
   * - queue context
     - ``txe_queue_context``
     - context memories, enable flops, ring registers, enable and disable
     - 1,500
   * - ring node
     - ``txe_ring_node``
     - decode, forward, crossing to ``clk``
     - 2,000
   * - pass-through
     - ``txe_passthrough``
     - 2 x 576 flip-flops without reset
     - 2,500
   * - buffers
     -
     - from synthesis and repair
     - 4,500

The front end (doorbell, scheduler, fetch, both caches and walker) sits behind the wrapper
``txe_front``. SRAMs, clock gates and synchronisers sit behind the wrappers ``txe_sram_1rw``,
``txe_sram_1r1w``, ``txe_clock_gate`` and ``txe_sync``.

Fetch is decoupled from the walker so that host latency is hidden. A claimed run {q, P, n}
passes three stages in order. The avail stage reads the entries that are not cached, the head
stage reads the heads and requests the descriptor slots that are neither cached nor in flight,
and the walker waits for each slot and issues the commands.

3.1 Hit Path
------------

The hit path is budgeted at 12 register stages, listed in the table below. The doorbell register
is loaded at the acceptance edge (edge 0). The output register is then loaded at edge 11, and
``tx_cmd_valid`` is first sampled high at edge 12, at the limit. Each FIFO on the path is bypassed
when it is empty. The latency run measures one cycle fewer than the table counts (section 2.5).
The stage that the run does not see has not been traced.

===== ========================= ====================================================
stage register loaded at edge   work
===== ========================= ====================================================
1     0                         doorbell register (skid buffer entry)
2     1                         pending-map set, or hold release
3     2                         scheduler, group select
4     3                         scheduler, queue select within the group
5     4                         active-queue lookup (run and segment of the queue)
6     5                         avail-cache read
7     6                         head register
8     7                         slot tag compare on {queue, head[15:4]}
9     8                         descriptor-cache read
10    9                         descriptor register (selected bank)
11    10                        command assembly
12    11                        output register (``tx_cmd_valid``)
===== ========================= ====================================================

The doorbell's UPDATE_KNOWN goes to the run state beside this path. Its two-cycle response is
not waited for, because any doorbell for a held queue releases it and the release is taken from
the doorbell register at stage 1. A run that is held at the walker input has already passed
stages 5 to 7 and enters at stage 8 once it is released. The table is therefore the longest
path that a hit can take.

4. Operation
============

4.1 Doorbells and the Known Index
---------------------------------

A doorbell {idx, q} passes the doorbell FIFO (a two-entry skid buffer and four entries) and is
dropped if queue q is disabled. Otherwise it goes to the run state as UPDATE_KNOWN, which moves
K only by rule C1 (section 4.9). A doorbell that moves K sets the pending bit of the queue. An
avail-index read-back is applied by the same operation under the same rule.

4.2 Scheduling and Claims
-------------------------

The scheduler picks one pending queue at a time by a two-level round robin (16 groups of 32)
and sends CLAIM to the run state, which returns n = min((u16)(K - P), RUN_LIMIT) and stores
P + n. The pending bit is cleared when n = 0 or P + n = K. A doorbell and a claim on one queue
meet at the run-state front port, which takes one operation a cycle and answers in order two
cycles later, and the pending map applies sets and clears in the order of those answers. A
doorbell that moves K after a claim has cleared the bit therefore sets it again. When P + n = K
the queue is idle and the scheduler sends an idle notice {q, K} to the completion unit.

4.3 Fetch and Caches
--------------------

The avail stage checks the entries of each run and then looks past it, up to the run's reach. The
reach is LOW_WATER = 96 entries beyond the end of the run, or K when that is nearer. A read starts
at the first entry up to the reach that is neither cached nor requested, with the address and length
of TXE Interface, section 5.1. It stops at K, at the end of the ring, at the end of the fourth
32-entry segment and before a segment that is cached or requested already. A read therefore holds no
entry that the driver has not published, and no entry is requested twice. A read that holds entries
of the run itself is a demand read, and any other is a read ahead. At most eight avail reads are in
flight.

The share of a read that falls in one segment is a part. A part is bound to a segment when a run
first needs one of its entries or when its data arrives, whichever comes first. The parts of a
demand read that hold entries of the run itself are therefore bound when the read is issued. An
arriving part takes only a free segment, that is, one that is neither valid nor being filled. When
none is free, the part is dropped with all later parts of its read, and the run that needs those
entries reads them again. A part that a run needs is never dropped. A run takes a free segment, or
else a stale one whose last run has left the walker, and waits when there is neither. A later part
of a demand read that finds no segment cuts the read before it, because waiting for the walker to
free one would stop all runs behind it, hits included. A read ahead is issued only when a read slot
is free and the free segments, with an allowance of eight for those that the walker frees while the
read is out, cover the parts in flight that are not yet bound and four more. Otherwise it is left to
the queue's next run. Section 2.8 derives these figures.

The head stage waits for a run's entries in order, reads the heads, and requests the slot
{q, h[15:4]} for each head whose slot is neither cached nor in flight. The walker and the head
stage share the descriptor cache's lookup port. A head-stage lookup that is refused in one cycle
goes first in the next. The walker therefore waits one cycle at most, and a walker that streams
hits does not hold off the prefetch. A descriptor read stops at the end of the table. Read
requests are built in four register stages after the queue-context read, and the builder holds
at most five requests including those waiting for a credit.

A run whose avail entries are all cached can take one cycle more in the head stage than stages 5
to 7 of section 3.1 give. A held run has passed those stages before its release, and the hit
path is not affected.

Each slot records K_slot, the known index returned by the claim of the run whose lookup started
the slot's read. The claim precedes the read, so every descriptor below K_slot was written before
the read was issued. A lookup for the packet at position p is within the slot's window only if
(u16)(K_slot - 1 - p) < size. For a slot allocated after the lookup's tag compare, the window is
taken from the K of the lookup that allocated it. At most one valid slot holds a tag
{q, h[15:4]}, because the tag compare takes the number and K_slot of the one slot that matches.
A slot that was invalidated while its read is in flight can share the tag with a valid slot.
When the walker finishes the packet at position K_slot - 1 of q, all slots of q with that K_slot
are invalidated. Segments in use by a run in
flight are not replaced, and an avail segment is freed once the walker has consumed its last
entry. The read-data buffer holds four beats and returns a beat credit for each beat that it
drains.

A descriptor slot is filled one row across the four banks a beat, and a walker read uses one
bank. A fill and a walker read can meet on one bank, and their order is free. A slot becomes
visible to lookups only after its last beat is written, and a walker lookup that hits a filling
slot waits for that beat and is then repeated, so the order changes no command.

A slot is pinned by the run of its last lookup while that run is in flight. Runs are counted in
epochs of eight by their claim sequence, and a pin holds while the run's epoch lies between the
epoch of the oldest run that the walker has not finished and that of the newest claim. A pin can
therefore outlast its run by up to seven runs. It ends once the epoch leaves that range and does
not return when the four-bit epoch number comes round again, because at 48 tags the range can
span 13 of the 16 epochs. Slot 63 is kept for walker misses, and the head stage
reads into the other 63. A lookup that misses, and a head-stage lookup that moves a block, takes a
slot as the table below gives, and a slot that is filling is never taken.

=========== =============================================== ======================================
lookup      slots that it may replace, in order             when none is available
=========== =============================================== ======================================
head stage  a slot other than 63 that is invalid or not     no read, and the walker reads the
            pinned                                          block when it misses
walker      a slot other than 63 that is invalid or not     the lookup is repeated after 15
            pinned, or one of the walker's own, and then    cycles
            slot 63
=========== =============================================== ======================================

The walker's own slots are those that a walker miss read and that no head-stage lookup has hit
since. The walker's run pins them, so the head stage does not take one before the walker has
used it. A head-stage hit pins its slot for the run that hit it and ends the walker's claim on
it. Slot 63 is the exception. Nothing pins it, and a run that hit it can find the block replaced
and then reads it again. Any other slot that a head-stage lookup read or hit for a run in flight
therefore keeps its block until the run is finished or a later lookup moves the block.

A lookup whose window fails reads the block again as the table below gives. K_slot is at most a
ring size ahead of a packet in flight, so the window of the new read covers every packet in
flight. An earlier run that uses the block finds its descriptors unchanged and waits for the new
read. A walker lookup's window fails only once the walker's position has passed K_slot, and all
later runs have passed it too. A head-stage lookup's window fails when a later run needs a block
that an earlier run has read, such as a held run whose heads share a block with the run claimed
before the read-back. Its block is then read before its doorbell.

=========== ============================= ==================================================
lookup      slot that it hit              read
=========== ============================= ==================================================
walker      any, once filled              into the slot that it hit
head stage  not filling, other than 63    into the slot that it hit, even while an earlier
                                          run pins it
head stage  filling                       into a free slot (the block is moved), and the slot
                                          that it hit is invalidated
head stage  63, not filling               none
=========== ============================= ==================================================

A filling slot is never read again in place, because the beats of two reads of one slot can
interleave and the older read could overwrite or end the newer one. A moved block's old slot stays
filling until its read ends, so it is not taken before then. The cache reports the slot to the
fetch unit one cycle after the move, and the fetch unit discards the remaining beats of its read,
so they neither write the banks nor stall the lookups. A read that had no tag yet at the report
fills the invalid slot, where no lookup reads it. The new slot is pinned by the later run, so
the lookups of the earlier run find the block there. When no slot is free, a head-stage lookup
that hits a filling slot counts as a hit, and the walker reads the block again after the fill.

The walker cannot wait indefinitely on a slot. The head stage does not read into slot 63, and slot
63 is therefore filling only after a walker miss. That fill ends because no read waits for the
walker (an avail read that finds no free segment stops instead). While the oldest packet's lookup
waits to be repeated, the walker issues no other lookup. Only the lookups issued before it can take
slot 63 first, and once their fills end the repeat finds slot 63 not filling. The block that the
repeat reads stays cached, because the head stage does not take slot 63. A head-stage lookup can
move the block while it fills, but the new slot is pinned by a run behind the oldest packet, and
the walker's next lookup finds the block there. The oldest packet therefore always moves on, and
the pins of the runs behind it end in turn.

4.4 Walker
----------

The walker takes runs in order, waits for each packet's slot, follows NEXT within cached slots
(requesting a missing slot and waiting for it), and issues one command per descriptor. It
allocates one completion entry per packet and stalls while the completion queue is full. A
chain ends at a descriptor without NEXT, at a NEXT index of size or more, or after size
descriptors.

4.5 Read-back and Hold
----------------------

After the avail_event write of an idle transition is acknowledged, the completion unit reads the
avail index (tags 56 to 63) and hands {q, value} to the doorbell unit as a read-back. This
catches entries that the driver published while the write was in flight, for which no doorbell
will come. The read-back is applied like a doorbell. If it moves K, the queue is held. Its run
is claimed and fetched, but the walker does not issue it until a doorbell for the queue is
accepted or HOLD_CYCLES pass, whichever comes first.

The hold covers only the entries that the read-back found, from the K before the read-back
upwards. A packet claimed before the read-back, such as the run whose claim made the queue idle,
is not held and may be issued before or after the read-back. The hold and the hit latency are
therefore timed from the first command at the position of the K before the read-back.

Any doorbell accepted for a held queue releases it, whatever its index. The release is taken
from the doorbell register at the port, ahead of the doorbell FIFO. A doorbell whose index
equals K then leaves K unchanged, and a doorbell that moves K also sets the pending bit. The
hold also ends when the queue is disabled, and when HOLD_CYCLES have passed since it was set.
A doorbell accepted from one to seven cycles after the edge at which the read-back beat is
sampled is applied to K but does not release the hold, and the held run then leaves after
HOLD_CYCLES. The window grows by each cycle that the read-back waits for the front port of the
run state. At most two doorbell updates wait ahead of it, and claims and completion accesses
take the port in turn with them, which adds up to nine cycles, and an enable write that zeroes a
queue meanwhile adds one more. A held run is therefore not issued without a doorbell within
HOLD_CYCLES of that beat.

The held queues are kept in the hold table beside the walker input. Each entry records P as the
read-back passed the run state. Every run claimed before the read-back starts below it and
passes, and every run claimed after it starts at or above it. A read-back that finds the table
full does not hold, and a read-back for a queue that is already held does not restart its timer.
The first run of a held queue that starts at or above the recorded P is set aside in its table
entry when it reaches the walker input, so that runs of other queues pass it. A later run of the same queue waits at the walker
input until the set-aside run has been taken, to keep avail order, and the runs behind it wait
too.

This is how a queue legally reaches the hit state of section 2.5. The driver publishes entries
around the time of the engine's avail_event write, and its doorbell for them arrives after the
read-back has seen them. The read-back moves K, and the entries and descriptors of the held run
are fetched while the doorbell is on its way. The doorbell then releases the run, and its first
command leaves within the hit latency of section 2.5. No other sequence leaves an idle queue with
entries resident, because avail reads do not pass K and a slot does not hit at or above its
K_slot.

4.6 Completion and Used Writes
------------------------------

The completion queue (512 entries) holds {queue, head} for each packet in flight, with a
512-bit done map in flip-flops. Transmit completions set done bits in any order. Retirement is
strictly in allocation order and frees the entry. The used element is written later, and its
write can wait behind an avail_event write whose read-back finds no free tag, since the write
tracking is popped in order. Consecutive retirements of one
queue are coalesced into aligned 32-byte used-ring line writes whose strobes cover only the
element bytes. A batch ends when the next entry belongs to another queue, when it is not done and
the line writer is free, at ring slot size-1, or at 16 elements. Batches therefore grow while the
host-write port is busy. After each batch the used index is written.

Each retired entry issues a separate USED_ADD with n = 1 on the completion port of the run state,
which returns U and stores U + 1. The batch is formed after U returns, and the cut at ring slot
size-1 is therefore taken from the U of each entry. Entries of one queue can retire in consecutive
cycles, with a 16-bit increment and a forwarding mux after the run-state read. The mux covers the
results of the previous two cycles, because a read in the cycle of a write to the same row returns
the old row. Because the data stage of the port cannot stall, room for the writes of the entry's
batch (element lines and used index) is reserved before the entry issues USED_ADD. The used-index
and avail_event writes that are queued or unacknowledged are held in the write tracking, and
retirement stalls while it is full. The host-write port sends writes in the order they are queued,
and the host acknowledges them in that order. The used index of a batch is therefore not visible
before its elements.

4.7 Event Test and MSI-X
------------------------

An acknowledged used-index write sets the queue's bit in a 512-bit test-pending map. A pending
queue gets a used_event read (tags 48 to 55) chosen when it has no used_event read in flight, no
USED_ADD in the run-state pipeline, no used-index write queued or unacknowledged, and a tag is
free. The test reads U through the run state's completion port, where retirement goes first,
and the tag entry records that U. A USED_ADD still in the pipeline has not yet queued its write,
and forwarding would hand the test its new U. The test must therefore wait for it as well as for
the writes. When the read returns e, the unit computes need_event(e, U_recorded, S), stores
S = U_recorded, and queues an MSI-X request if the test passed and the queue's vector is not
0x7FF. A bit set again between the choice of the read and its return causes one more read. A
used_event read takes its tag in the cycle in which it is chosen, and an avail-index read takes
the tag registered in the cycle before. Either read reaches ``host_rreq`` 6 cycles after it is
chosen, or later when no request credit is free, and later writes of the queue may come before
it.

Avail_event is written on each idle notice {q, K} as 2 bytes at used_addr + 4 + 8 x size. Its
acknowledge starts the read-back of section 4.5.

4.8 Enable and Disable
----------------------

An ENABLE write of 1 to a disabled queue zeroes its four indices, clears its pending bit, hold,
avail segments and descriptor slots (through a ``queue_clear`` pulse to the front end), then
sets the enable bit and responds. Enabling an enabled queue has no effect.

An ENABLE write of 0 clears the enable bit at once. From then on doorbells and read-backs of the
queue are dropped and it gets no new grant. Runs already claimed finish and their commands are
issued. The response waits until the queue is quiet, that is when all of the following hold:

* the front end has no run, read tag, slot fill or hold of the queue (``front_quiet``),
* every completion entry allocated before that point has retired,
* every host write queued before that point is acknowledged,
* no test-pending bit, used_event read, avail-index read or MSI-X request of the queue waits.

The ring node serves one access at a time, and a ring reset does not end the wait (section 10).
No COMMIT or ENABLE can therefore reach a queue that is still being disabled.

4.9 Design Rules
----------------

The rules in the table below settle the cases raised in TXE Design Review, section 2 (Second
Review). Each rule is stated where it applies, and that section lists the runs that test it.

====== ==================================================================== ===========
rule   statement                                                            section
====== ==================================================================== ===========
C1     K changes only when (u16)(new - K) is 1 to size, from a doorbell or  4.1
       a read-back, so a late doorbell never moves K backwards.
C2     A used_event read is chosen only when the queue has no USED_ADD in   4.7
       the run-state pipeline and no used-index write queued or
       unacknowledged, and its tag records that index.
C3     A disable is acknowledged only when the queue also has no queued or  4.8
       unacknowledged host write, no pending event test or avail-index
       read, and no waiting MSI-X request.
C4     A descriptor slot is invalidated once the walker finishes the        4.3
       packet at K_slot - 1, so it cannot hit again after the 16-bit
       index wraps.
C5     The 12-cycle hit state is reached only through the read-back hold.   4.5
C6     After every completed event test, S takes the tested used index,     4.7
       whether or not an MSI-X request was raised.
====== ==================================================================== ===========

5. Memories
===========

The design uses 16 macros of the ASAP7 platform, listed in the table below. Their Liberty views
are typical only (218 ps clock to output, 50 ps setup and hold). All figures that rest on them
are therefore estimates, and timing applies a 10% derate to them.

================== ==================== ===== =============== ==================================
function           macro                count size (um)       organisation
================== ==================== ===== =============== ==================================
queue context      fakeram7_256x256     2     33.25 x 84.0    bank = queue[0], row = queue[8:1]
run state          fakeregfile_128x64   4     8.36 x 33.6     bank = queue[1:0], row = queue[8:2]
descriptor cache   fakeram_256x128      4     16.72 x 84.0    bank = descriptor[1:0],
                                                              row = slot x 4 + descriptor[3:2]
avail-entry cache  fakeram7_256x32      4     8.36 x 42.0     two entries a word, bank =
                                                              word[1:0], row = segment x 4 +
                                                              word[3:2]
completion queue   fakeram_256x64       2     16.72 x 42.0    bank = entry[0], row = entry[8:1]
================== ==================== ===== =============== ==================================

The macros cover 15,136 um2. A queue-context word holds desc_addr [63:0], avail_addr [127:64],
used_addr [191:128], size [207:192] and vector [218:208]. A run-state word holds K [15:0],
P [31:16], U [47:32] and S [63:48], written through the bit mask of the 1R1W register file. In
the avail cache, entry 2w of a segment lies at [15:0] of word w, and word = entry[4:1].

The enable bits and the size_log2 of each queue are flip-flops in the queue-context unit, because
the doorbell, scheduler, fetch and completion units read them each cycle. A read of a run-state
row that is written in the same cycle returns the old data, and the run-state unit forwards the
new value.

6. Area and Outline
===================

The outline is sized from the area after the scan swap, without the synthesis buffers, which are
removed before the core is sized. The frozen RTL (section 15) gives the figures in the table below,
from its synthesis and floorplan.

===================================== ================
figure                                value
===================================== ================
cells after synthesis, with macros    127,136
flip-flops, swapped to SDFHx1         29,119
standard-cell area after the swap     18,908.1 um2
macro area (16 macros)                15,136.5 um2
area at the start                     34,044.6 um2
core at 54% utilization               63,044.0 um2
core, width x height                  318.816 x 197.640 um
core area                             63,010.8 um2
margin on each side                   2.160 um
die, width x height                   323.136 x 201.960 um
die aspect                            1.6000
die area                              65,260.5 um2
===================================== ================

The die is the outline that chip integration places, and the 1.6:1 ratio therefore applies to
the die. The core is the die less a margin of 2.160 um on each side, which is 8 rows, 40 sites
and 45 tracks of M4 and M5. Rows, sites and macro pins therefore stay on their grids. The core
area at 54% is the area at the start divided by 0.54. With the die width at 1.6 times its height,
that area gives a core height of 197.69 um, which is rounded down to the 0.270 um row height
(732 rows, 197.640 um). The core width is then 1.6 x (197.640 + 4.320) - 4.320 = 318.816 um,
a whole number of sites (5,904 of 0.054 um). The die is then 1.6000:1, and the starting
utilization is 54.03%. The die area stays under the specification's limit of 65,300 um2. The
first estimate of this specification, 267 x 167 um from 14,000 flip-flops and 38,000 other cells,
is superseded, because the RTL holds 2.1 times the flip-flops of that estimate.

7. Floorplan
============

7.1 Macro Band
--------------

The 16 macros stand in one band, 84.096 um tall, along the south edge of the core. Every column
starts at that edge. Each macro has all its signal pins on one long edge on M4 (the west edge in
the LEF's orientation), and the columns are therefore placed in mirrored pairs whose pin edges
face a shared channel. The order from west to east, with the widths, is given in the table below.

=========================== ============ ============================================
column or channel           width (um)   contents
=========================== ============ ============================================
west pass-through column    6.048        stage 1 of the pass-through, no macros
avail cache, pair           2 x 8.36     two stacks of two, pins into channel 1
channel 1                   13.672       308 macro pins
descriptor cache            4 x 16.72    two pairs, pins into channels 2 and 3
channels 2 and 3            18.704       538 macro pins each
queue context               2 x 33.25    either side of channel 4
channel 4                   28.958       1,050 macro pins, ring pins and the
                                         ``ring_clk`` tree
run state, pair             2 x 8.36     two stacks of two, pins into channel 5
channel 5                   24.472       848 macro pins
completion queue            16.72        one stack of two, pins facing east
east column                 23.888       the completion queue's pin channel (282
                                         macro pins), then stage 2 of the
                                         pass-through in its 6.048 um column
=========================== ============ ============================================

The 11 macro columns take 183.5 um of the 318.816 um core. Each of the five channels, and the
completion queue's pin channel, is 8 um wide plus a share of the spare width in proportion to the
macro signal pins that face it, rounded down to the 0.432 um macro grid (the widths above are
those that ``flow/scripts/floorplan.tcl`` printed for the outline of section 6). The floorplan
script fails if the core is narrower than the band with channels of 8 um.

The band fills the core's width, so that no logic stands beside the macros. Over the macros M1
to M4 are blocked, and the only east-west layer is M6. On the first routed pass the band left a
79 um logic column east of the macros, with channels of 9.5 um. The read buses of the queue
context and run state then crossed the run-state and completion-queue columns on M6 to reach the
completion logic in that column, and 2,124 global-route edges overflowed there (run G4,
``runs/first_pass.rst``). With the band across the core each macro wire leaves its channel
northward, where M3, M5 and M7 run north-south, over the macros too.

The banks of a stack stand 0.096 um apart. Each M4 obstruction of a macro is wider than 0.025 um,
and the kit counts obstructions at their own width. The technology's M4 spacing table therefore
requires 0.072 um between such an obstruction and any other M4 shape. The supply bar on the south
edge of a bank starts at the edge and the lowest signal pin 0.048 um above it, and the gap must
therefore be at least 0.072 um. Macro origins stay on the 0.048 um M4 track grid, which sets the gap
at two tracks. The stacks of two 42 um banks are then 84.096 um tall, and the run-state stacks
67.296 um, with the rows above them holding run-state logic.

The avail and descriptor caches lie under the fetch unit, the queue context either side of the
central channel with the ring node just north of it, and the run state and completion queue
under the completion unit. Soft placement blockages cover the mouths of the channels so that
their routing is not crowded by logic.

7.2 Logic Band
--------------

The logic band above the macros is 113.544 um tall, the core's 197.640 um less the macro band.
From west to east it holds the doorbell and scheduler, fetch with its read-data buffer, the
walker, and the completion unit. Signals route on M1 to M7, and M8 and M9 carry only power. The
blockages over the macros are given in section 7.1.

7.3 Pins
--------

The pins are placed by edge as the table below gives.

======= ============================================================ ======
edge    pins                                                         count
======= ============================================================ ======
north   ``host_db_*``, ``host_rreq_*`` and ``host_rdata_*`` over     629
        the west half
north   ``host_wr_*`` and ``host_wack_*`` over the east half          356
north   ``clk`` at the centre, ``rst_n`` beside it                    2
east    ``tx_*`` beside the completion unit and walker, above the     170
        macro band
east    ``pass_out[575:0]`` over the whole edge height, on M4         576
west    ``pass_in[575:0]`` over the whole edge height, on M4          576
west    ``scan_en``, ``scan_in[14:0]`` and ``scan_out[14:0]`` on M6   31
south   ``ring_in``, ``ring_out``, ``ring_clk``, ``ring_rst_n``,      76
        ``scan_in[15]`` and ``scan_out[15]`` at the mouth of
        channel 4
======= ============================================================ ======

The north edge needs a pitch of 0.27 um and the east edge 0.22 um, which is several routing tracks a
pin at the 0.048 um pitch of M4 and M5. The ports of the 15 core scan chains stand on the west edge,
each at the height of the band of flops that its chain is stitched from, on M6, which the
pass-through pins leave free. The ring chain's ports go with the ring pins.

7.4 Pass-through Columns
------------------------

Bit i of ``pass_in`` and bit i of ``pass_out`` are placed at the same height. The bus thus keeps
the bit order of the neighbour at both edges. Stage 1 stands in the west column and stage 2 in the
east column. 576 SDFHx1 need 155.5 um of rows at one cell a row, and the rest of each 6 um column
holds the port buffers and taps. The net from stage 1 to stage 2 runs about 313 um between the
two columns of the 318.8 um core with a full cycle (section 9.1).

8. Clocks
=========

The two clocks are listed in the table below.

============ ================ ============= ==========================================
clock        functional       scan shift    domain
============ ================ ============= ==========================================
``clk``      1.120 ns         10 ns         all logic except the ring side of the node
``ring_clk`` 4.000 ns         10 ns         ring side of ``txe_ring_node``
============ ================ ============= ==========================================

8.1 Tree of ``clk``
-------------------

``clk`` enters at the centre of the north edge and drives the 28,951 core flip-flops, the 302
clock gates and the 20 clock pins of the 16 macros through one tree. The flow builds the tree
itself, level by level from the clock pins up, and does not use the tool's tree builder. Each
level cuts its loads at their median across the longer side until every part fits the level's
fanout and span, and places one buffer at the mean place of each part. Every flip-flop is seven
cells from the port.

Clock gates are placed in the RTL through ``txe_clock_gate``, one for each register group with a
common enable. Before the tree is built, each gate is moved to the centre of the registers that
it drives. A gate then stands in for a region buffer and drives a single buffer beside it (the
gate buffer), which drives the leaves of the group. A gated flip-flop thus sees as many cells as
a free one. Because the ICGx1 cell reaches 86 ps of slew at the slow corner with 5.8 fF of load,
each gate drives only its gate buffer. A gate whose registers spread over several groups takes
its clock one level higher, where the wires are as long as its own, and builds the lower levels
inside its group. The macro clock pins hang on region buffers through one macro buffer for each
macro, one cell fewer than the flip-flops. Their clock therefore comes about one leaf delay
early, which eases hold at the macro inputs and gives setup to their read paths.

The levels are listed in the table below, with the cells of run T21 on placement P8. Spans are
half-perimeters of the loads of one buffer.

============== ======= ================ ========== ==========================================
level          cells   loads, at most   span (um)  loads
============== ======= ================ ========== ==========================================
root           1       4                -          trunk2 buffers and one spread gate
trunk2         3       4                -          trunk1 buffers and one spread gate
trunk1         9       12               -          branch buffers and 70 spread gates
branch         27      10               120        region buffers and 230 gates
region         16      8                110        group buffers and macro buffers
group          49      8                70         leaves
gate buffer    302     8                70         leaves, or the upper level of a spread gate
leaf           1,432   32               45         flip-flop clock pins, 21 on the median
macro buffer   16      2                -          the clock pins of one macro
============== ======= ================ ========== ==========================================

The root is a BUFx24 at the port. The trunk buffers are drawn from the centre of their loads
toward their parent, trunk2 halfway and trunk1 a quarter of the way, so that the wire is shared
between the two nets. A gate on the root or on trunk2 moves halfway toward it with its gate
buffer, so that its weak input does not end one of the longest wires. All buffers are BUFx8 to
BUFx24, in SLVT as built. Each buffer is sized for its estimated load and grown by one size while
a load pin sees over 45 ps of slew at the slow corner.

``ring_clk`` has its own tree in channel 4, a BUFx24 root at its port and 12 leaves.

8.2 Insertion and Skew
----------------------

The delay from the port to a free flip-flop at the slow corner is derived in the table below,
level by level, with all tree buffers in SLVT. The cell delays follow from the kit's tables at
the loads of section 8.1, about 26 to 34 ps, and the wire delays from M5 (19.3 ohm and 0.172 fF
per um) over the distances between the levels. The figures are the medians of run T21 with each
tree buffer set back to SLVT, with placement parasitics.

============== ========== ============ ========== =============================================
stage          cell (ps)  wire (ps)    sum (ps)   wire
============== ========== ============ ========== =============================================
port           6.8        -            6.8        port driver into the root
root           25.5       18.6         50.9       35 to 87 um to the trunk2 buffers
trunk2         27.5       15.9         94.3
trunk1         33.5       7.1          134.9
branch         29.6       18.0         182.5
region         26.1       3.7          212.3
group          27.0       2.0          241.3
leaf           26.3       1.9          269.5      to the flip-flop clock pins
============== ========== ============ ========== =============================================

Seven cells give 196 ps and the wire 67 ps, so a free flip-flop is expected at about 270 ps. A gate
and its gate buffer take 54 ps where a region and a group buffer with their wires take 75 ps, and a
gated flip-flop therefore comes about 20 ps earlier. The leaves spread around these values with
their wire and load. In run T21 before balance they end between 222 ps and 306 ps, with the median
at 260 ps and 99% by 298 ps. The latest leaves belong to the front response registers of the queue
context, 128 flip-flops behind one gate and spread over 177 x 181 um.

The spread is then taken up by slowing the early subtrees. From the top down, each buffer moves to
LVT (1.18 times the SLVT delay) or RVT (1.48 times), which keeps its footprint, as far as the latest
leaf below it stays at or before the latest leaf of the tree. The macro buffers aim 20 ps before
that leaf. The insertion is therefore the latest leaf before balance, about 306 ps. Six levels of
RVT can add about 80 ps to a subtree, and the smallest step, a leaf buffer to LVT, is about 5 ps.
What remains is the skew between subtrees that share an ancestor but not their latest leaf, and is
expected below 60 ps.

The table below gives the measured figures of run T21 at the slow corner, with placement
parasitics and all derates removed. Figures at the macros rest on their typical views and are
estimates. Functional and shift mode give the same figures.

==================== ======== ============= ========== =========== ===========
sink group           sinks    earliest (ps) median     latest      skew (ps)
==================== ======== ============= ========== =========== ===========
flip-flops           26,657   257.6         296.8      305.6       47.9
port registers       2,294    279.2         296.5      305.0       25.7
macro clock pins     20       267.3         277.7      280.9       13.6
all                  28,971   257.6         296.8      305.6       47.9
==================== ======== ============= ========== =========== ===========

The worst clock pin slew is 47.7 ps at the slow corner and 36.3 ps at the typical corner. The
clock gates see their clock at 52 to 201 ps, about 100 ps before their registers, which
shortens the time for their enables by as much.

With the parasitics of a global route of T21's database, the clock comes later and spreads
wider, with 330.1 ps of insertion and 63.3 ps of skew over all sinks at the slow corner. The global
route made some leaf nets about twice as long as their estimate, and the worst clock pin slew is
64.6 ps at the typical corner, on seven pins of one leaf in the fetch unit's entry FIFO. These
figures are estimates, and none has yet been taken with extracted parasitics.

8.3 Targets
-----------

The clock targets are listed in the table below. The insertion and skew limits apply at the slow
corner with extracted parasitics and the constraints' 5% OCV (late derate 1.05), for each sink
group and in each mode. The figures of section 8.2 were taken without derates and stand about 5%
lower.

=========================================== ============ ===================================
target                                      limit        scope
=========================================== ============ ===================================
insertion delay, ``clk``                    350 ps       flip-flops, port registers, macro
                                                         pins, and all together
skew, ``clk``                               80 ps        the same groups
clock pin slew                              60 ps        every register and macro clock pin
                                                         at the typical corner
port registers from the mean arrival        56 ps        5% of the ``clk`` period
port registers from the mean arrival        200 ps       5% of the ``ring_clk`` period
=========================================== ============ ===================================

A flip-flop to flip-flop path in ``clk`` keeps 1,120 - 34 - 80 = 1,006 ps after uncertainty and
skew. The launching flop's clock to output (about 85 ps at the slow corner), the capturing flop's
setup (about 40 ps) and 5% OCV on up to 280 ps of unshared clock path (28 ps) leave about 850 ps
for logic and wire, which is 12 to 14 levels of simple gates. Neighbouring flip-flops share the
tree down to their region or group, and their unshared path stays under 100 ps. The
port-register limit keeps the 1,152 pass-through flops, which span the full core width, within
both neighbours' budgets.

9. Timing Budgets
=================

9.1 Ports
---------

Port delays count from the mean clock arrival at the registers, and the minimum port delays are
zero. Hold at the ports is therefore closed inside the block. The internal budgets per interface are
given in the table below. Each budget covers the path from the pin to the flop's D pin including its
setup, or from the flop's clock pin to the pin including its clock to output.

============================ ============== ============== =========== ===================
interface                    clock          external delay uncertainty internal budget
============================ ============== ============== =========== ===================
north ``host_*``             ``clk``        560 ps         34 ps       526 ps
east ``tx_*``                ``clk``        450 ps         34 ps       636 ps
``pass_in``, ``pass_out``    ``clk``        500 ps         34 ps       586 ps
``ring_in``, ``ring_out``    ``ring_clk``   1,600 ps       120 ps      2,280 ps
every port in shift          both at 10 ns  4,000 ps       34, 120 ps  5,966 ps, 5,880 ps
============================ ============== ============== =========== ===================

On the north side 526 ps leave about 440 ps of wire and buffers after the clock to output, or
about 485 ps after setup. The two pass-through stages are 1,086 ps apart after uncertainty, which
leaves about 960 ps for the 313 um between them. The hold uncertainty is 8 ps everywhere.

``host_wr_ready`` and ``tx_cmd_ready`` reach the load enable of a wide output register through
one gate (TXE Interface, section 1). They have the same budget as the other inputs of their
edge, and the enable net is buffered as a tree inside it. ``tx_msix_ready`` reaches only the
``tx_msix_valid`` flop.

9.2 SRAM Paths
--------------

The SRAM paths are budgeted in the table below at the slow corner, with the macros' typical
values derated by 10%. These figures are estimates.

==================== ===================================================== ==========
path                 budget                                                remaining
==================== ===================================================== ==========
read                 1,120 - 34 uncertainty - 240 clock to output - 40     806 ps
                     setup of the capturing flop
write                1,120 - 34 uncertainty - 85 clock to output - 55      906 ps
                     macro setup - 40 early macro clock
hold at macro input  55 macro hold + 8 uncertainty + 40 flop before the    70 ps
                     macro - 33 fast-corner clock to output                added
==================== ===================================================== ==========

The added hold delay is about five BUFx2 at the fast corner on each of the 1,976 macro input
pins in the worst case, where a launching flop is clocked 40 ps before the macro. The macros'
early clock of section 8 reduces it.

9.3 Clock-domain Crossing
-------------------------

The ring node passes each access between ``ring_clk`` and ``clk`` by a request and acknowledge
through ``txe_sync``, with the address, data and write bit held stable from the request until the
acknowledge. The answer crosses back the same way. A crossing path therefore needs only a bound
on its delay of one ``clk`` period (1.120 ns), ignoring clock latency, because the request reaches
the destination at least one period after the data. Hold is not checked on those paths.

10. Resets
==========

Both resets are active low and may be asserted asynchronously. Each passes ``txe_sync`` (two
flops) in its own domain and acts synchronously. ``rst_n`` gives ``core_reset`` in ``clk`` and
``core_reset_ring`` in ``ring_clk``. ``ring_rst_n`` gives ``ring_reset`` in ``ring_clk`` and
``ring_reset_core`` in ``clk``. The synchronised resets clear control state only (valid bits,
pointers, counters, state machines, enables and credits). Data registers, the memories and the
pass-through have no reset.

A reset of one domain alone leaves the other domain running, and no port accepts a transfer while
the logic behind it is in reset.

* ``rst_n`` alone clears the whole core. Outstanding reads, writes, commands, acknowledges and
  credits are dropped, and the host interface and the east side must be reset by the same
  ``rst_n`` so that they drop theirs on the same edge. The engine gives its beat credits only
  after the reset ends. While ``core_reset_ring`` is high the ring node answers each access to
  this node with an error flit and forwards all other flits, and it abandons an access that was
  in progress with an error flit.
* ``ring_rst_n`` alone clears the ring side of the node and, through ``ring_reset_core``, the
  core side of the crossing. An access in progress gets no response. The core keeps running, and
  a disable that is waiting for its queue to become quiet goes on, with its response dropped. The
  core side takes the next access only after that wait ends. An access that the core had started
  before ``ring_reset_core`` reached it runs to its end and takes effect, with its response
  dropped, and one that it had not started never runs. The first access after a ring reset can
  therefore wait as long as a disable does, and other headers meanwhile get RESPONSE ERROR.
  QUEUE_SELECT and the other core registers keep their values.

The minimum lengths follow from the crossing. When ``rst_n`` falls, the ring side sees
``core_reset_ring`` within 3 ``ring_clk`` periods (12 ns) and clears its request, and that change
reaches the core through ``txe_sync`` within 3 ``clk`` periods (3.4 ns). The core must still be in
reset then, and ``rst_n`` must therefore stay low for at least 15.4 ns. In the other direction,
``ring_rst_n`` reaches the core within 3.4 ns, and the cleared acknowledge reaches the ring side
within 12 ns, which needs 15.4 ns too. The table below gives the minimum lengths, which also
cover the two synchroniser flops and one reset cycle in each domain.

================ =============================== ===========
reset            minimum length                  needed
================ =============================== ===========
``rst_n``        16 ``clk`` cycles (17.9 ns)     15.4 ns
``ring_rst_n``   4 ``ring_clk`` cycles (16 ns)   15.4 ns
================ =============================== ===========

Because the ring side leaves ``core_reset_ring`` 8 to 12 ns after ``rst_n`` rises and the core
leaves reset within 3.4 ns, no access reaches a core that is still in reset.

11. Scan and Clock Gating
=========================

Full scan uses the ASAP7 SDFHx1 flip-flop, which the flow swaps in for each DFFHQNx1 after
synthesis. The flops are stitched by location into 16 chains, 15 on ``clk`` and one on
``ring_clk``, so no chain crosses a clock domain and no lockup latch is needed. Each chain holds
at most 2,000 flops, which allows up to 30,000 flops on ``clk`` against about 29,000 in the RTL
(29,120 flip-flops at 54c56b1). No chain ends on the first flop of a synchroniser. Because
SDFHx1 has only an inverted output, each chain inverts, and the flow records the parity of each
chain.

The RTL declares ``scan_en``, ``scan_in`` and ``scan_out`` and ties ``scan_out`` low.
``scan_en`` drives the test enable of each ``txe_clock_gate`` (ICGx1), so all gated registers
are clocked in shift. In functional mode ``scan_en`` is held low. Shift runs both clocks at
10 ns.

12. Power Grid and IR Drop
==========================

The grid uses the platform's M1 and M2 rails, M5 and M6 stripes, M7 and M8 straps, and M9 straps
on top. The macros join it from their M4 pins through M5. The block is fed on M9 at feed points
on a 40 um grid for each rail, which stand for the chip grid above.

Static IR drop must stay within 3% per rail at the typical corner (21 mV at 0.70 V), measured
from the M9 feed points to the cells. The drop in the chip grid above the feed points is not in
this budget and is shared out at the chip level. The macro power used for the analysis is given
in the table below.

======================================== ======= ============ ========
macro                                    count   power each   total
======================================== ======= ============ ========
fakeram7_256x256                         2       3.0 mW       6.0 mW
fakeram_256x128                          4       3.0 mW       12.0 mW
fakeram7_256x32                          4       1.5 mW       6.0 mW
fakeram_256x64                           2       1.5 mW       3.0 mW
fakeregfile_128x64                       4       1.5 mW       6.0 mW
======================================== ======= ============ ========

The macros draw 33 mW. The cell power is taken from the activity of the workload run at sign-off,
which has not been run yet.

13. Cell Mix and Hold Buffers
=============================

SLVT cells are at most 28% of all cells. Hold buffers take less than 10% of the standard-cell area,
which is 890 um2 at the estimate of section 6. The worst case of section 9.2, five BUFx2 (0.073 um2)
on each of the 1,976 macro inputs, takes an estimated 720 um2 (8.1%). Flop-to-flop hold is expected
to add little, because flops joined by short paths sit on nearby leaves of the tree, where the skew
is far below 80 ps, and their fast-corner clock to output is about 35 ps.

14. Verification
================

A Python reference model (``model/txe_model.py``) holds the rules of sections 4.1 to 4.8 and
decides the expected outcomes. The self-checking testbench ``txe_tb`` is written from this
specification and runs once for each of the runs in the table below. The signoff bench runs all
of them but ``rate`` and ``rate_single``.

================ ==========================================================================
run              content
================ ==========================================================================
workload         sustained single-descriptor packets over several queues, runs of 16 a
                 grant, host read latency 750 ns x READS_IN_FLIGHT / 32, event index on
latency          the hit case, reached through the read-back hold, a held run on a
                 32,768-entry ring that crosses an avail row
event            used_event moved during a read, publishing during an avail_event write,
                 rules C2 and C6, rings that straddle 2^61 to 2^63, full batches,
                 disables in mid-run, disables of queues whose idle notice waits behind
                 those of other queues, then a doorbell in every cycle over eight queues
                 for 14,050 cycles, during which retirement, used_event reads and the
                 disable of a busy queue must go on
reuse            descriptor reuse within a block of 16 and across a ring lap
single           RUN_LIMIT = 1 with several busy queues
setup            enable after reset with random memory contents, disable and re-enable in
                 mid-traffic, doorbells to a disabled queue, doorbells beyond the published
                 index, a disable while the first avail read is outstanding, a disable
                 while the later beats of an avail read are held back, then one queue
                 disabled and enabled again 50 times, each while it has new entries and a
                 doorbell and six other queues stream doorbells, and once while the east
                 side stalls; the queue is silent after each OK response, and every other
                 queue's packets carry their published descriptors
sizes            ring sizes 1, 2, 256 and 32768, index wrap at 65536
chains           long chains across slots, descriptor numbering, last flag, then three
                 rounds over 48 queues behind a stopped east side, in which the last
                 packet of each claim chains into a block that only the walker reads,
                 each packet sent within 200 cycles a queue once the east side takes
                 commands again
backpressure     back-pressure and stalls on every interface at once
reset            each reset alone in mid-traffic and in each cycle of a ring transfer, both
                 together, at the minimum lengths, with an access in the first cycle after
                 each reset ends, a ring reset during a disable's wait
ring             every register, errors, forwarding, a second access while busy, a disable
                 while an MSI-X request waits, commits across one queue group
readback         late doorbells after a read-back (rule C1), the hold (rule C5), four holds
                 at once, then eight rounds of the read-back race behind a backlog of
                 another queue: the run claimed before the read-back leaves as the walker
                 reaches it, a third queue is not delayed, and the doorbell releases the
                 held run, then twelve rounds with the held heads in the descriptor
                 block of the run claimed before the read-back, and twelve more in which
                 that run's block read is answered 100 cycles late and the held run's
                 lookup finds the block still filling, each held run within the hit
                 latency of a doorbell sent once reads and commands are quiet
rate,            long runs of ``make rate`` outside the signoff bench (section 2.1):
rate_single      16 queues of 1,024 entries, and eight with RUN_LIMIT = 1, each over
                 30,000 packets after 6,000 of warm-up
================ ==========================================================================

The sizes run reaches the 16-bit index wrap only through traffic. Each enable sets the indices to 0,
K moves only to a published index at most size ahead, and all positions below K are transmitted. The
wrap queue therefore sends 65,536 packets. This takes about 140,000 cycles, or 8 s in Verilator.

The steady window of the workload run starts at packet 800 and ends at the last packet sent
while each queue still has at least 128 published entries ahead of its next command. The run
fails if the window holds fewer than 1,000 packets.

Each free-running stimulus draws from a separate random stream, seeded from ``+seed`` and the name
of the stream, so that a change of timing in the design does not move the other random choices.

The runs print the figures that the table below lists, and end with ``BENCH PASS``.

================================================ ============= ==================================
printed line                                     goal          run
================================================ ============= ==================================
``FIGURE cycles_per_packet X``                   1.5 or less   workload, over at least 1,000
                                                               packets in the steady state
``FIGURE doorbell_to_command_cycles N``          12 or less    latency
``FIGURE one_packet_grant_cycles_per_packet X``  2.0 or less   single, all used_addr mod 8 = 4
``FIGURE one_packet_grant_cycles_per_packet X``  2.25 or less  single, any used_addr
================================================ ============= ==================================

The ordering rules of the split ring are model-checked in Murphi before the completion and fetch
RTL, in three models described in TXE Protocol Models: one of the messages, one of the
completion and run-state pipeline, and one of the descriptor slots that the head stage and the
walker share.

15. RTL Freeze
==============

The RTL is frozen at commit 506c4c6. The outline of section 6 is derived from it. From then on an
RTL change needs a reason from a timing or sign-off report, a review finding or a failing test,
which its commit message and the run record in runs/ give.
