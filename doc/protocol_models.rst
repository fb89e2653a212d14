======================
TXE Protocol Models
======================

1. Design
=========

The ordering rules of the split ring are checked in two Murphi models before the completion and
fetch RTL is final. The message model (``protocol/messages.m``) contains the driver, host memory
and the engine's units as agents that exchange messages in any order. The pipeline model
(``protocol/pipeline.m``) contains the completion unit and the run-state port cycle by cycle. A
third model, the slot model (``protocol/slots.m``), checks how the head stage and the walker
share the descriptor slots. All three are checked exhaustively by Rumur (Debian package
``rumur``, version 2025.02.02) at the smallest size at which requests collide.

``make model`` generates each verifier with
``rumur --threads 2 --value-type int32_t --deadlock-detection stuck``, compiles it with
``cc -O2 -mcx16`` and runs it under a limit of 300 s. It then builds each broken variant of
section 7 by setting its switch to ``true`` and expects the variant to fail the named property.
The target fails when a model finds an error, when a variant passes or fails another property,
and on a time-out, a crash or a build error. Output goes to ``build/model/``. The 32-bit value
type is needed because the 16-bit index arithmetic of the models overflows the 16-bit type that
Rumur would choose.

Indices are 16-bit values and each model starts one or two positions before the wrap at 65536,
so each run crosses it. Fields that hold no information are cleared when their entry is freed,
so that states that differ only in those fields are counted as one.

2. Message Model
================

2.1 Contents
------------

One queue with a ring of two entries is modelled. Each step of an agent is one rule, so all
interleavings are explored. Host memory holds the descriptor table, the avail ring, the used
ring, both indices, used_event and avail_event.

The driver publishes a packet by writing a descriptor with a free head, the ring entry and the
avail index. It then reads avail_event and rings a doorbell with the new index if
need_event(avail_event, new, new - 1) holds. It takes used entries in order and frees their
heads, and any free head can be chosen for the next packet. When it cannot publish, it writes
used_event with its last used index, reads the used index again and sleeps if nothing is new.
Only an MSI-X request wakes it.

The engine applies doorbells and read-backs with the 1..size rule, holds the queue when a
read-back moves K, claims runs, reads avail entries ahead of its claims up to K, resolves each
head to a descriptor slot with the hit rule and issues packets in order. The data of any avail
read may be dropped on arrival, as a read ahead that finds no free segment is, and the entries
are then read again. A slot records K when its read is issued, and a slot is invalidated when
the walker finishes the packet at K_slot - 1. A head-stage lookup that finds no slot within its
window reads the block into a slot that no packet uses, and a slot that is still filling is then
dropped. The packets that resolved to the dropped slot move to the new one, and the data of the
dropped read are discarded on arrival. The completion unit retires in order, writes used
elements and the used index through an in-order write queue, runs the event test on acknowledged
indices and writes avail_event on each idle notice. The acknowledge of that write starts the
avail-index read-back.

A message that its receiver does not expect is an error. This covers avail data for an entry
that is not being read, descriptor data for a slot that is neither being filled nor dropped,
and an acknowledge for a write that the host has not performed.

The sizes of the model are listed in the table below.

============== ====== =====================================================================
constant       value  meaning
============== ====== =====================================================================
SIZE           2      ring size and descriptor table size
TOTAL          3      packets the driver publishes (positions 65534, 65535 and 0)
RUN_LIMIT      2      packets a claim
FETCH_TAGS     2      fetch read tags
SLOTS          2      descriptor slots, each holding the whole table
CQ_ENTRIES     2      completion entries
WRITE_DEPTH    3      host writes queued or unacknowledged
DB_DEPTH       2      doorbell FIFO entries
============== ====== =====================================================================

2.2 What It Leaves Out
----------------------

Packets are single descriptors, so NEXT chains and the fetch that the walker makes on a miss are not
modelled. The slot model of section 4 checks that fetch. The avail segments are not modelled either.
Each ring entry stands for its segment, and any read may be dropped, whereas the RTL drops only
parts that no run has needed yet. There is one queue, so the pending map, the round robin and the
table of held queues are absent. HOLD_CYCLES is a step that can fire at any time while the queue is
held. Credits and beats are not modelled, and a read returns in one message. Enable, disable (rule
C3) and the resets are not modelled, and the queue always has an MSI-X vector. The host answers the
used_event read and the avail-index read in the step that consumes the answer. A later answer only
delays an MSI-X request or a read-back, which the receiver takes at any time anyway.

An earlier version of the model with TOTAL = 4 had explored 35 million states without an end
when it reached the limit of 300 s. The model was therefore cut to three packets, which still
reuse a ring slot and a head across the lap.

2.3 Properties
--------------

The properties of the message model are listed in the table below. The end state is the one in
which the engine has no work, no message is in flight and the driver sleeps.

============================================== ========== ========================================
property                                       kind       statement
============================================== ========== ========================================
no lost doorbell                               invariant  in the end state, every published entry
                                                          has been sent
no lost interrupt                              invariant  in the end state, the driver has taken
                                                          every used entry
stale descriptor or packet out of order        assertion  each packet carries the buffer that the
                                                          driver published for its position, in
                                                          avail order
stale avail entry                              assertion  each packet uses the head published at
                                                          its position
packet sent that the driver has not published  assertion  no packet beyond the published index
used entry out of order                        assertion  the driver finds used entries in avail
                                                          order
slot invalidated after its window              invariant  a valid slot still covers a position at
                                                          or above the walker (K_slot - 1 >=
                                                          walker position)
known index never passes the driver            invariant  avail_idx - K <= size and K - P <= size
deadlock                                       Rumur      no state without an enabled rule, except
                                                          the end state after the last packet
============================================== ========== ========================================

3. Pipeline Model
=================

3.1 Contents
------------

Each rule firing is one clk cycle. The inputs of the cycle are rule parameters: a walker
allocation for either queue, a transmit completion for any entry, the host write port taking a
write, an acknowledge, and the return of the used_event read with the driver's used_event armed
at the old index or not. Two queues share the completion queue and the run-state port.

Retirement takes the oldest done entries of one queue, up to BATCH_MAX, and issues USED_ADD on
the run-state port in the same cycle. The read data arrive two cycles later. A read issued in
the cycle of a write to its row returns the old row, so the increment follows a forwarding mux
that holds the results of the previous two cycles. The batch then queues an element write and a
used-index write. The host takes one write a cycle in order and acknowledges in order. An
acknowledged used-index write sets the queue's test-pending bit. An event test reads U through
the same port (READ), records the forwarded value in its tag and issues the used_event read. On
return, need_event(e, U_recorded, S) decides the MSI-X request and S takes U_recorded.

Only these stalls are modelled: retirement waits for room for its two writes, counting the
batches still in the run-state pipeline, and an event test waits for the port (retirement goes
first), a free tag and the conditions of rule C2. No other stall or bypass exists in the model.

The sizes of the model are listed in the table below.

============== ====== =====================================================================
constant       value  meaning
============== ====== =====================================================================
QUEUES         2      queues sharing the pipeline
PACKETS        3      packets of each queue
START          65535  used index at start
CQ_ENTRIES     3      completion entries
BATCH_MAX      2      elements a batch, for the 16 of a line
WRITE_DEPTH    4      host writes queued or unacknowledged
EVENT_TAGS     1      used_event read tags, so the two queues compete for it
============== ====== =====================================================================

3.2 What It Leaves Out
----------------------

A batch is one element write, so the cut into 32-byte lines and at the ring's last position is
not modelled. Avail_event writes and read-backs are left to the message model. The MSI-X output
has no back-pressure and the completion-queue memory has no latency.

3.3 Properties
--------------

The properties of the pipeline model are listed in the table below.

================================================ ========== =====================================
property                                         kind       statement
================================================ ========== =====================================
used index is not the count of retired elements  assertion  each USED_ADD result equals the
                                                            elements retired for the queue
MSI-X ahead of its used index                    assertion  an MSI-X request is raised only when
                                                            the index it signals is acknowledged
every acknowledged index is tested               invariant  at the end, S = last acknowledged
                                                            used index = retired count, for each
                                                            queue
no deadlock                                      liveness   the end state can be reached from
                                                            every state
================================================ ========== =====================================

4. Slot Model
=============

4.1 Contents
------------

The slot model checks the replacement rule of specification section 4.3. Three packets are
walked in order, each starting in one of four descriptor blocks and passing into a second one or
not, and each choice of blocks is a start state. Each step of the head stage, the walker and
the host is one rule.

The head stage looks up the first block of each packet ahead of the walker. It uses a slot that
holds the block, or reads the block into a slot that is not the spare, not filling and not
pinned, or passes the packet on without a read when no such slot is left. The walker takes each
block of its packet from a valid slot and waits while the slot fills. On a miss it reads the
block into a slot that is not filling and is either not pinned or one of its own, and otherwise
into the spare. The host ends a fill at any time.

A slot is pinned by the packets from the walker's position up to the head stage's whose lookup
read or found it. The walker's own slots are those that it read and that no head-stage lookup has
found since. A head-stage lookup that finds one takes it from the walker, and one that finds the
spare pins nothing. The head stage does not take a slot that the walker read for the packet that
it is walking, as the epoch of the walker's run prevents in the RTL.

A head-stage lookup that finds its block in a filling slot may also read the block into a slot
that it may take and drop the filling slot, as the RTL does when the lookup lies outside the
slot's window. The window is not modelled, so any such lookup may move the block. A dropped slot
holds no block and becomes empty when its read ends, and a pin on an empty slot holds nothing.

The sizes of the model are listed in the table below.

============== ====== =====================================================================
constant       value  meaning
============== ====== =====================================================================
PACKETS        3      packets walked
BLOCKS         4      descriptor blocks
CHAIN          2      blocks that a packet's chain passes through at most
SLOTS          3      descriptor slots
SPARE          2      the slot kept for walker misses
============== ====== =====================================================================

With two slots for the head stage, a later packet can hold one slot while the packet of the
walker holds the other, which is the case of the victim run.

4.2 What It Leaves Out
----------------------

A pin ends with its packet, not with an epoch of eight runs, and a slot holds one block without
K_slot, window or invalidation, which the message model covers. Lookups are not pipelined, so the
walker's lookups for younger packets, the two registered victims of each kind and the edge at
which a slot changes are absent. The job FIFO, the tags and the wait of 15 cycles before a
lookup is repeated are not modelled, and a walker that finds no slot has no rule to fire until a
fill ends.

4.3 Properties
--------------

The properties of the slot model are listed in the table below.

============================== ========== ==========================================================
property                       kind       statement
============================== ========== ==========================================================
prefetched block read again    assertion  the walker never misses on the first block of a packet
                                          whose head-stage lookup read or found a slot other than
                                          the spare
deadlock                       Rumur      no state without an enabled rule, except the end state
                                          after the last packet
============================== ========== ==========================================================

5. Results
==========

All three models pass. The figures in the table below were measured with ``make model`` (two
threads) on the project's build machine, with the reads ahead and dropped reads of section 2.1
in the message model. The messages and pipeline rows come from a run with eleven broken
variants and no slot model, which took 5 min 47 s. The slots row comes from a run with the
slot model before the reads ahead were added, which also took 5 min 47 s. Each variant failed
its property, and the traces in section 7 other than that of BUG_READ_PAST_KNOWN are those of
the run before the reads ahead were added.

``make model`` at commit 1d8488b ran the three models and all 13 broken variants in 6 min 37 s,
beside a placement run on 8 threads, and the message model reached 9,191,571 states. With the
dropped slots of sections 2.1 and 4.1, ``make model`` at a12a96b ran them in 8 min 17 s beside
a sign-off run. Each model reached the states and rules of the table below, and each variant failed its
property. The dropped slots more than double the states of the message model, which gives
9,191,571 again when a copy never drops a slot. Its 196 s leave about 100 s of the limit of
300 s.

========== ============ ============== ======== ========
model      states       rules fired    time     result
========== ============ ============== ======== ========
messages   20,073,203   117,459,684    196 s    no error
pipeline   288,763      4,437,692      44 s     no error
slots      2,826,312    4,244,960      12 s     no error
========== ============ ============== ======== ========

With rules R1, R2 and R3 and rules C1, C2, C4 and C6 in place, no property of the message model
fails at its size, across the 16-bit wrap, with reads ahead up to K, dropped avail reads and
dropped descriptor slots. A read ahead past K hands the walker a stale head (BUG_READ_PAST_KNOWN).
Rule C6 is present there, but only the pipeline model has a property that fails without it. In
the pipeline model no property fails with two-cycle forwarding of USED_ADD, the in-order write and
acknowledge path, the test-pending map with one more read for a bit set again, and the extended
rule C2 of section 6. In the slot model no prefetched block is read again and the walker always
finishes, with all choices of blocks and with blocks moved out of filling slots.

6. Findings and Decisions
=========================

The pipeline model found that rule C2 as written is not enough when the event test reads U
through the run-state port. A USED_ADD of the same queue that is still in the run-state pipeline
has not queued its used-index write, so the write CAM sees nothing, and forwarding hands the
READ the new U. The tag then records an unacknowledged index and the MSI-X request can overtake
its write (variant BUG_CAM_ONLY). The model therefore also waits until no USED_ADD of the queue
is in the run-state pipeline, and the specification must state this with rule C2.

The following decisions were taken to build the models and must hold in the RTL:

* The forwarding mux covers the results of the previous two cycles, because a read issued in the
  cycle of a write to the same row returns the old row. Two batches of one queue issued two
  cycles apart need the older result (variant BUG_ONE_FORWARD).
* Retirement reserves room for both writes of a batch when it issues USED_ADD, because the data
  stage of the run-state port cannot stall.
* Retirement has priority over an event test on the run-state port. The test can only wait
  while retirements continue, and no index is lost because the last one is tested.
* A slot read in flight counts as a hit for later positions within its window. A slot that is
  still filling is never read again in place, because the older read could land after the newer
  one. A lookup outside its window reads the block into another slot and drops the filling one.
  Two slots of one tag can be valid at once in the model, where a valid slot outside the window
  stays for the packets that use it and the RTL reads it again in place. The walker uses the
  slot that the head stage resolved, and the invalidation at K_slot - 1 applies to all slots of
  the queue with that K_slot.
* A batch formed before the run-state read returns U cannot find the ring's last position from U.
  The design therefore issues one USED_ADD of 1 for each retired entry and forms the batch after
  U returns, so the cut at the ring's last slot comes from the U of each entry. The pipeline model
  leaves this cut out (section 3.2).
* One slot is kept for walker misses and is not pinned. Without it, a walker miss can find
  all slots pinned by the packets behind it and wait for ever (variant BUG_NO_SPARE).

7. Broken Variants
==================

Each variant removes one rule and is kept in the model as a ``const`` switch. The table below
gives the property each fails under ``make model``, the counterexample of the run in section 5
with its length in steps, and the testbench run that must cover the same case. Two threads
search at once, so another run can give a different trace of the same kind.

.. list-table::
   :header-rows: 1
   :widths: 18 10 22 6 34 10

   * - switch
     - model
     - property failed
     - steps
     - counterexample
     - bench run
   * - BUG_NO_SIZE_RULE
     - messages
     - known index never passes the driver
     - 14
     - A read-back of 65535 is applied after a doorbell has moved K to 0 and a claim has moved P to 0, so K falls behind P.
     - readback
   * - BUG_NO_READBACK
     - messages
     - no lost doorbell
     - 32
     - The driver publishes an entry just before the engine's avail_event write lands, reads the old avail_event and does not ring, and nothing else tells the engine.
     - event
   * - BUG_NO_SLOT_INDEX
     - messages
     - stale descriptor or packet out of order
     - 23
     - The slot read for position 65534 is served before descriptor 1 is written, and position 65535 hits that slot on its tag.
     - reuse
   * - BUG_NO_INVALIDATE
     - messages
     - slot invalidated after its window
     - 11
     - The walker finishes position 65534 = K_slot - 1 and the slot stays valid, to hit again after the wrap.
     - sizes
   * - BUG_UNACKED_INDEX
     - messages
     - no lost interrupt
     - 67
     - The used_event read is chosen while the write of used index 0 is queued. The test passes on 0 and its MSI-X reaches the driver before it sleeps, the driver still reads the old used index and sleeps, and no later test fires.
     - event
   * - BUG_READ_PAST_KNOWN
     - messages
     - stale avail entry
     - 11
     - A read ahead takes the ring entry of position 65534 before the driver publishes it there, and the walker issues the packet with the old head.
     - every run (each avail read is checked against K)
   * - BUG_ONE_FORWARD
     - pipeline
     - used index is not the count of retired elements
     - 9
     - A second batch of one queue is issued in the cycle in which the first one writes, and its USED_ADD misses the first result.
     - sizes
   * - BUG_CAM_ONLY
     - pipeline
     - MSI-X ahead of its used index
     - 13
     - The event READ of a queue follows its USED_ADD by one cycle and records the forwarded index before that index is written.
     - event
   * - BUG_TEST_UNACKED
     - pipeline
     - MSI-X ahead of its used index
     - 11
     - As BUG_CAM_ONLY, with the write check removed as well.
     - event
   * - BUG_NO_RETEST
     - pipeline
     - every acknowledged index is tested
     - 20
     - A used index of one queue is acknowledged while its read is out, the return clears the bit, and that index is never tested.
     - event
   * - BUG_S_ON_MSIX
     - pipeline
     - every acknowledged index is tested
     - 19
     - The last test of a queue finds used_event not armed, raises no MSI-X request and leaves S at the older index.
     - event
   * - BUG_TAKE_QUIET
     - slots
     - prefetched block read again
     - 8
     - Packet 0 reads block 0 into slot 0 and packet 1 finds it there. The walker's miss on packet 0's second block takes slot 0, so packet 1 misses on block 0.
     - victim
   * - BUG_NO_SPARE
     - slots
     - deadlock
     - 6
     - Packets 0 and 1 pin slot 0 with block 0 and packet 2 pins slot 1 with block 2. Packet 0 passes into block 1 and finds no slot that the walker may take.
     - none

The two variants of the slot model come from the later run of section 5. No run of the bench
pins all slots but the spare, which BUG_NO_SPARE needs, and only a scenario outside the
bench has reached that case on the RTL.

For the testbench, the sizes run takes BUG_ONE_FORWARD at ring size 1, where each element ends
a batch, and batches of one queue follow each other in consecutive or alternate cycles. The
readback run takes BUG_NO_SIZE_RULE as a read-back that arrives after a newer doorbell.
