===============
TXE Interface
===============

1. Ports
========

TXE is the top module ``txe``, with one parameter, ``READS_IN_FLIGHT`` (default 32, range 16 to
48). Every input port goes to a flip-flop through buffers only, and every output port comes from
a flip-flop. No path runs from an input port to an output port without a register.

The ready inputs ``host_wr_ready`` and ``tx_cmd_ready`` are an exception. Each drives the load
enable of its output register through one gate. A registered ready would reach the output
register one edge late, and the sink could take the same transfer twice. Avoiding that would
need a second register of the full output width behind each port. ``tx_msix_ready`` passes one
gate into the ``tx_msix_valid`` flop only, because the MSI-X output register is loaded only
while it is empty (section 6.3).

1.1 Clocks, Resets and Scan
---------------------------

The clock, reset and scan ports are listed in the table below.

============== ===== ===== ============ ==============================================================
port           width dir   clock        meaning
============== ===== ===== ============ ==============================================================
``clk``        1     in                 core clock, 1.120 ns
``rst_n``      1     in    async        core reset, active low, synchronised inside
``ring_clk``   1     in                 register-ring clock, 4.000 ns, asynchronous to ``clk``
``ring_rst_n`` 1     in    async        ring reset, active low, synchronised inside
``scan_en``    1     in    ``clk``      scan shift enable, held low in functional mode
``scan_in``    16    in    both         scan chain inputs, chain 15 on ``ring_clk``
``scan_out``   16    out   both         scan chain outputs, tied low in the RTL and driven by the
                                        stitched chains in the netlist
============== ===== ===== ============ ==============================================================

1.2 North: Host Interface
-------------------------

The host-side ports are listed in the table below.

===================== ===== ===== ============ ====================================================================
port                  width dir   clock        meaning
===================== ===== ===== ============ ====================================================================
``host_db_valid``     1     in    ``clk``      doorbell valid
``host_db_ready``     1     out   ``clk``      doorbell ready
``host_db_data``      25    in    ``clk``      {avail index [24:9], queue [8:0]}
``host_rreq_valid``   1     out   ``clk``      read request, one cycle, spends one request credit
``host_rreq_addr``    64    out   ``clk``      byte address
``host_rreq_len``     9     out   ``clk``      length in bytes, 1 to 256
``host_rreq_tag``     6     out   ``clk``      read tag
``host_rreq_credit``  1     in    ``clk``      one pulse gives the engine one request credit
``host_rdata_valid``  1     in    ``clk``      read-data beat, spends one beat credit
``host_rdata_tag``    6     in    ``clk``      tag of the beat's request
``host_rdata_last``   1     in    ``clk``      final beat of the request
``host_rdata_data``   512   in    ``clk``      64 bytes, byte i at [8i+7:8i]
``host_rdata_credit`` 1     out   ``clk``      one pulse returns one beat credit to the host
``host_wr_valid``     1     out   ``clk``      host write valid
``host_wr_ready``     1     in    ``clk``      host write ready
``host_wr_addr``      64    out   ``clk``      32-byte line address, bits [4:0] zero
``host_wr_data``      256   out   ``clk``      byte i of the line at [8i+7:8i]
``host_wr_strb``      32    out   ``clk``      byte enables, bit i for byte i
``host_wack_valid``   1     in    ``clk``      write acknowledge valid
``host_wack_ready``   1     out   ``clk``      write acknowledge ready
===================== ===== ===== ============ ====================================================================

1.3 East: Transmit Side
-----------------------

The east-side ports are listed in the table below.

===================== ===== ===== ============ ====================================================================
port                  width dir   clock        meaning
===================== ===== ===== ============ ====================================================================
``tx_cmd_valid``      1     out   ``clk``      payload command valid
``tx_cmd_ready``      1     in    ``clk``      payload command ready
``tx_cmd_data``       128   out   ``clk``      payload command (section 6.1)
``tx_cpl_valid``      1     in    ``clk``      transmit completion valid
``tx_cpl_ready``      1     out   ``clk``      transmit completion ready
``tx_cpl_data``       25    in    ``clk``      {completion tag [24:16], status [15:0]}
``tx_msix_valid``     1     out   ``clk``      MSI-X request valid
``tx_msix_ready``     1     in    ``clk``      MSI-X request ready
``tx_msix_vector``    11    out   ``clk``      MSI-X vector of the queue
===================== ===== ===== ============ ====================================================================

1.4 Pass-Through and Register Ring
----------------------------------

The pass-through and ring ports are listed in the table below.

===================== ===== ===== ============ =======================================================
port                  width dir   clock        meaning
===================== ===== ===== ============ =======================================================
``pass_in``           576   in    ``clk``      receive tile's host-write bus, west edge
``pass_out``          576   out   ``clk``      ``pass_in`` two cycles later, same bit order, east edge
``ring_in``           36    in    ``ring_clk`` ring flit from the previous node
``ring_out``          36    out   ``ring_clk`` ring flit to the next node
===================== ===== ===== ============ =======================================================

``pass_out`` at each ``clk`` edge n + 2 equals ``pass_in`` sampled at edge n, bit for bit. The
pass-through has no reset and follows this rule through both resets.

2. Handshakes and Credits
=========================

2.1 Valid and Ready
-------------------

A transfer happens at a ``clk`` edge at which valid and ready are both high. Once valid is high,
it stays high with its data unchanged until the transfer. Ready may rise and fall freely. The
engine drives ``host_db_ready``, ``host_wack_ready`` and ``tx_cpl_ready`` from flip-flops, each
with a two-entry skid buffer behind it. It accepts no transfer while the logic behind a port is
in reset.

2.2 Read Requests
-----------------

The engine holds zero request credits after reset. Each pulse of ``host_rreq_credit`` (one cycle
high) gives it one credit. It sends at most one request a cycle, only while it holds a credit,
and each request spends one. A request needs no ready. The host accepts any byte address and
any length from 1 to 256.

The engine counts its request credits in 8 bits. The host must not give more than 255 credits
that the engine has not spent.

2.3 Read Data
-------------

A request of L bytes returns ceil(L / 64) beats. Beat k carries the bytes from addr + 64k to
addr + 64k + 63, with byte i at [8i+7:8i], and the bytes past L are undefined.
``host_rdata_last`` marks the final beat of a request. Beats of one tag arrive in order, and beats
of different tags may interleave in any way.

The host sends a beat only while it holds a beat credit, and each beat spends one. The engine
buffers four beats. After reset it pulses ``host_rdata_credit`` in four consecutive cycles
(section 8), and then once for each beat that it drains from its buffer.

2.4 Host Writes and Acknowledges
--------------------------------

Each write is one aligned 32-byte line with byte strobes. The host performs the writes in the
order it receives them, and acknowledges each one, in the same order, once it is visible to the
driver. One ``host_wack_valid`` transfer acknowledges the oldest unacknowledged write.

3. Host Memory Formats
======================

The engine reads and writes split rings as Virtual I/O Device (VIRTIO) Version 1.2, section 2.7
defines them, in little-endian byte order. The ring sizes are powers of two from 1 to 32768.
Position p, a free-running 16-bit index, names ring slot p mod size.

The descriptor table lies at desc_addr, which is 16-byte aligned. Each entry is laid out as the
table below gives.

========== ======= ==============================================================
bits       field   use
========== ======= ==============================================================
[63:0]     addr    buffer address, ``tx_cmd_data[127:64]``
[95:64]    len     buffer length, ``tx_cmd_data[63:32]``
[111:96]   flags   NEXT = 1 is followed, WRITE = 2 and INDIRECT = 4 are ignored
[127:112]  next    index of the next descriptor when NEXT is set
========== ======= ==============================================================

The avail ring lies at avail_addr (2-byte aligned) and the used ring at used_addr (4-byte
aligned). Their fields are placed as the table below gives.

============ ========================== ====== ================================================
ring         offset                     size   access by the engine
============ ========================== ====== ================================================
avail        0 (flags)                  2      none
avail        2 (idx)                    2      read after an avail_event write (read-back)
avail        4 + 2i (ring[i])           2      read, head index for ring slot i
avail        4 + 2 x size (used_event)  2      read for the event test
used         0 (flags)                  2      none
used         2 (idx)                    2      written after each batch
used         4 + 8i (ring[i])           8      written, {id u32 = head index, len u32 = 0}
used         4 + 8 x size (avail_event) 2      written on each idle transition
============ ========================== ====== ================================================

The engine does not write the descriptor table or the avail ring. The event test uses
need_event(event, new, old) = (u16)(new - event - 1) < (u16)(new - old).

4. Doorbells and the Known Avail Index
======================================

Each queue has a known avail index K, which the engine sets to 0 when the queue is enabled. A
doorbell {idx, q} for a disabled queue is accepted and dropped. For an enabled queue, K becomes
idx only if (u16)(idx - K) is 1 to size. Any other doorbell (late, repeated or invalid) changes
nothing. The engine applies the avail index that it reads back after an avail_event write by the
same rule.

While a queue is enabled, the engine transmits every packet at a position below K once, in avail
order, and none at or above K.

5. Host Accesses Made by the Engine
===================================

5.1 Reads
---------

The engine makes the reads given in the table below. A 2-byte read returns its value in
``host_rdata_data[15:0]``.

============== =========================================== ======================================= ==================
read           address                                     length in bytes                         tags
============== =========================================== ======================================= ==================
avail entries  avail_addr + 4 + 2 x (p mod size)           2 x min(K - p, size - p mod size,       0 to
                                                           128 - p mod 32)                         READS_IN_FLIGHT-1
descriptors    desc_addr + 16 x (h & ~15)                  min(256, 16 x size)                     0 to
                                                                                                   READS_IN_FLIGHT-1
used_event     avail_addr + 4 + 2 x size                   2                                       48 to 55
avail index    avail_addr + 2                              2                                       56 to 63
============== =========================================== ======================================= ==================

An avail read starts at the first position p whose entry is neither cached nor requested,
searched from a claimed run up to 96 positions past its end. The engine therefore reads ahead of
its claims. An avail read does not cover a position at or above K, and it is cut short before a
later 32-entry segment of the queue that is cached or requested already, so it can be shorter
than the table gives. A descriptor read fetches the block of 16 descriptors that holds head h, or
the whole table when size is below 16.
A tag is not reused until the last beat of its request has arrived.

A head index h of size or more is taken as h mod size, for the descriptor read, for the
commands and for the id of the used element.

5.2 Writes
----------

The engine makes the writes given in the table below. Each write strobes only the bytes named in
the table, so the other bytes of the line are left as they were. The data of the bytes that are
not strobed is undefined.

============== ======================================= =========================================== ================
write          line address                            strobed bytes                               value
============== ======================================= =========================================== ================
used elements  (used_addr + 4 + 8 x slot) & ~31        the elements of one batch within this line  {head index, 0}
used index     (used_addr + 2) & ~31                   used_addr + 2 and + 3                       U after the batch
avail_event    (used_addr + 4 + 8 x size) & ~31        the two avail_event bytes                   K at the idle
                                                                                                   transition
============== ======================================= =========================================== ================

Used elements are written in the order of the packets' first commands on ``tx_cmd``, whatever
the order of their transmit completions. The elements of one queue are coalesced into batches.
A batch holds one or more consecutive positions of one queue. It ends at ring slot size-1, at 16
elements and before a packet of another queue, and it may end earlier while the next packet has
not completed. A batch is written as its lines in ascending address order, followed by one
used-index write whose value is the queue's used index after the batch. An element that
straddles two lines is written in two writes. Avail_event writes may come between any two
writes.

An idle transition happens when a claim takes all the entries that the queue knows. The engine
then writes avail_event = K, and once that write is acknowledged it reads the avail index back.

6. Payload Commands, Completions and MSI-X
==========================================

6.1 Payload Commands
--------------------

Each descriptor of a packet's chain gives one command, in chain order. Commands of different
packets do not interleave. The fields of ``tx_cmd_data`` are listed in the table below.

=========== ================ =================================================================
bits        field            meaning
=========== ================ =================================================================
[127:64]    address          descriptor addr
[63:32]     length           descriptor len
[31:23]     queue            queue number
[22:14]     completion tag   completion-queue entry of the packet (0 to 511), same for all its
                             commands
[13]        last             final descriptor of the packet
[12]        first            head descriptor of the packet
[11:0]      number           descriptor number within the chain, 0 for the head, saturating at
                             4095
=========== ================ =================================================================

A chain ends at the first descriptor without NEXT. It also ends at a descriptor whose NEXT index
is size or more, and after size descriptors, and that descriptor carries last = 1. Each command
carries the descriptor as the driver published it for that packet.

6.2 Transmit Completions
------------------------

The east side returns exactly one completion for each packet, after the packet's last command and
with the packet's completion tag. Completions may come in any order. A non-zero status increments
the TX_ERRORS register, which saturates. The packet is retired whatever its status, and its used
element is written as section 5.2 gives.

6.3 MSI-X Requests
------------------

The engine raises MSI-X requests through the event test. After a used-index write of queue q is
acknowledged, the engine chooses a used_event read of q once q has no packet in retirement and
no used-index write queued or unacknowledged. The read is made for the used index U that was
acknowledged last when the read was chosen, with S the U of the previous completed test (0 after
enable). It leaves when a request credit is free, and later writes of q may come before it. When
it returns e, the engine raises one MSI-X request with the queue's vector if need_event(e, U, S)
holds and the vector is not 0x7FF. In either case S then takes U. A queue has at most one
used_event read in flight, and an acknowledge that comes between the choice of a read and its
return causes one more read after it returns.

An MSI-X request therefore always follows the acknowledge of the used-index write that it
signals. Requests of one queue leave in the order of its tests, and the order across queues is
free. The MSI-X output register is loaded only
while it is empty, so ``tx_msix_valid`` is low for at least one cycle after each transfer, and
the port carries at most one request every two cycles.

7. Register Ring
================

7.1 Flits
---------

The ring carries one 36-bit flit each ``ring_clk`` cycle, laid out as the table below gives.

========== ===========================================================================
bits       field
========== ===========================================================================
[35]       valid
[34:32]    kind
[31:0]     payload
========== ===========================================================================

The kinds are listed in the table below.

===== ================ ==========================================================================
kind  name             payload
===== ================ ==========================================================================
1     WRITE header     [31:24] node id, [23:16] zero, [15:0] register address
2     READ header      [31:24] node id, [23:16] zero, [15:0] register address
3     DATA             write data, in the cycle after its WRITE header
4     RESPONSE OK      read data, or 0 for a write
5     RESPONSE ERROR   0
0,6,7 unused           forwarded like any flit not addressed to this node
===== ================ ==========================================================================

7.2 Node Behaviour
------------------

A valid WRITE or READ header whose node id equals ``NODE_ID`` (8'h05) is addressed to this node.
The node removes it from the ring, and for a WRITE also the flit of the next cycle, which it takes
as the DATA flit whatever its valid bit and kind. The master must therefore send a WRITE header's
DATA flit in the next cycle. Every other flit is forwarded unchanged. A flit sampled on
``ring_in`` at ``ring_clk`` edge t is sampled on ``ring_out`` at edge t + 2.

The node serves one access at a time and answers each access addressed to it with one response
flit. The response is placed in the first slot after the answer is ready whose incoming flit is
not valid and does not follow an addressed WRITE header, so it does not take the slot of a
removed flit. An access ends once its response has been placed and the crossing handshake of
the response has been released, at most two ``ring_clk`` cycles after the response slot. A header
sampled in those two cycles may be refused, and one sampled later is served. An
access that arrives while another is in progress, or while the core is in reset
(section 8), is refused. It has no effect, its DATA flit is removed as well, and it is answered
with RESPONSE ERROR in the next such free slot. Up to 15 of these error answers can wait for a
free slot, and a refused access that finds 15 waiting gets no answer. When error answers and the
response of the access in progress are both waiting, their order is free.

7.3 Registers
-------------

The register map is given in the table below. QUEUE_SELECT chooses the queue that COMMIT and
ENABLE act on. Except for RUN_LIMIT, bits above a field are ignored on write, and they read as
zero. A read of COMMIT, a write to ID or TX_ERRORS and any access to an address above 0x000D are
refused with RESPONSE ERROR.

======= ============== ====== ============ ================================================================
address name           access reset        content
======= ============== ====== ============ ================================================================
0x0000  ID             RO     32'h54584501 identifier
0x0001  QUEUE_SELECT   RW     0            [8:0] selected queue
0x0002  DESC_LO        RW     0            staging, descriptor table address [31:0]
0x0003  DESC_HI        RW     0            staging, descriptor table address [63:32]
0x0004  AVAIL_LO       RW     0            staging, avail ring address [31:0]
0x0005  AVAIL_HI       RW     0            staging, avail ring address [63:32]
0x0006  USED_LO        RW     0            staging, used ring address [31:0]
0x0007  USED_HI        RW     0            staging, used ring address [63:32]
0x0008  SIZE           RW     0            staging, [15:0] ring size
0x0009  VECTOR         RW     0            staging, [10:0] MSI-X vector, 0x7FF for none
0x000A  COMMIT         WO                  any write copies the staging registers into the selected queue's
                                           context
0x000B  ENABLE         RW     0            [0] enable bit of the selected queue
0x000C  RUN_LIMIT      RW     16           [4:0] packets a grant
0x000D  TX_ERRORS      RO     0            completions with non-zero status, saturating at 2^32 - 1
======= ============== ====== ============ ================================================================

A COMMIT is refused, and nothing is written, when the selected queue is enabled or SIZE is not a
power of two from 1 to 32768. A RUN_LIMIT write whose 32-bit data is not 1 to 16 is refused and
leaves the register unchanged.

An ENABLE write of 1 to a disabled queue sets its four indices to 0 and clears its pending state,
its hold, its avail segments and its descriptor slots, then sets the enable bit and responds. An
ENABLE write of 1 to an enabled queue responds at once and has no effect.

An ENABLE write of 0 clears the enable bit at once. Doorbells and read-backs of the queue are
dropped from then on, and it gets no new grant, but packets that it had already claimed are
transmitted and completed. The OK response is held until the queue is quiet: no run, read, slot
fill or hold of the queue remains in the front end, every packet of the queue has retired, every
host write queued for it is acknowledged, and no event test, avail-index read or MSI-X request of
the queue waits. These are carried out before the response. A passed test raises its MSI-X
request, and the value of the read-back is dropped. After that response the engine makes no command, host access or MSI-X request
for the queue. An ENABLE write of 0 to a disabled queue has no other effect. It waits for the
queue to be quiet in the same way and then responds with OK.

The addresses, size and vector of a queue have no reset and are valid only after the queue's
first COMMIT, so a queue must be committed before its first enable.

7.4 Programming
---------------

A queue is set up by writing QUEUE_SELECT, the staging registers and COMMIT, and then ENABLE = 1.
It is taken down by ENABLE = 0, whose response marks the point after which the driver may reuse
its rings.

8. Reset Behaviour at the Ports
===============================

Let A be the ``clk`` edge at which ``rst_n`` is first sampled low, and E the first ``clk`` edge at
which it is sampled high again. The reset passes the two synchroniser flops and is applied at
edge A + 2, so all valid, ready and credit outputs in ``clk`` are low at each edge from A + 3 up
to and including E + 2. Outputs sampled at edges A + 1 and A + 2 may still be high, and work
transferred at those edges counts as outstanding and is dropped. A ready or valid output can
first be sampled high at edge E + 3. ``host_rdata_credit`` is sampled high at each of the four
edges E + 3 to E + 6 and after that only for drained beats.

``rst_n`` resets the whole core, and the host interface and the east side must be reset by the
same ``rst_n``. All reads, writes, commands, acknowledges and credits that are outstanding when the
reset takes effect are dropped on both sides, and no acknowledge, beat or completion of work from
before the reset may be sent after it. The host gives request credits only after it has sampled
the first beat credit. All queues are disabled after ``rst_n``, RUN_LIMIT is 16 and TX_ERRORS is
0.

Let B be the ``ring_clk`` edge at which ``ring_rst_n`` is first sampled low, and F the first
``ring_clk`` edge at which it is sampled high again. By the same timing ``ring_out[35]`` is low
at each edge from B + 3 up to and including F + 2. Flits sampled on ``ring_in`` from B + 1 up to
F + 1 may be dropped, and a flit sampled at edge F + 2 or later is handled.

When only one of the resets is asserted, the block behaves as follows:

* While ``rst_n`` holds the core in reset and ``ring_rst_n`` is high, the ring node forwards each
  flit that is not addressed to it and refuses each access addressed to it with RESPONSE ERROR.
  An access that is in progress when ``rst_n`` falls, or whose header arrives within 3
  ``ring_clk`` cycles after that, is answered once, with OK if the core answered it before the
  reset reached the ring side and with ERROR otherwise. Any effect that it had is cleared by the
  reset, except a COMMIT, which may or may not have written the context. Accesses whose header
  arrives 3 ``ring_clk`` cycles or more after ``rst_n`` rises are served normally.
* While ``ring_rst_n`` is low and ``rst_n`` is high, the core keeps running. An access in
  progress when ``ring_rst_n`` falls gets no response and may or may not take effect. A disable
  that is waiting for its queue to become quiet goes on and its response is dropped. The next
  access to the node is served only after that wait ends.

The minimum reset lengths are 16 ``clk`` cycles for ``rst_n`` and 4 ``ring_clk`` cycles for
``ring_rst_n``, and both resets may be asserted together or in any order.

9. Where Requests Meet
======================

The table below gives, for each place where two requests can meet on one queue, address or
resource, the outcome or the fact that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - requests that meet
     - outcome
   * - doorbell and fetch on one queue
     - Both pass the run state's front port, one operation a cycle, in order. A claim sees the
       K that earlier doorbells set. A doorbell that moves K after a claim has taken all known
       entries makes the queue pending again, so its entries are fetched by a later claim. How the
       packets of a queue are divided into grants is free.
   * - doorbell and read-back on one queue
     - Both are applied by the rule of section 4, in the order they reach the run state. K ends at
       the newer of the two indices whatever the order, because the older one then fails the
       1-to-size test. A doorbell for a queue that the read-back put on hold releases it, whatever
       the doorbell's index.
   * - ring write and fetch or completion on one queue's context
     - A COMMIT to an enabled queue is refused, and the node serves one access at a time, so the
       context of a queue does not change between its enable and the response to its disable.
   * - ring write and fetch or completion on one queue's run state
     - The indices are set to zero only by an enable of a disabled queue whose disable has
       responded, when no unit holds work of the queue. Doorbells and read-backs accepted before
       the enable bit is set are dropped.
   * - RUN_LIMIT write and claims
     - Claims accepted after the write use the new limit. Which claims near the write use it is
       free, and runs already claimed keep their length.
   * - doorbell and enable or disable of its queue
     - A doorbell accepted after the ENABLE response has left the node is applied to an enable and
       dropped after a disable. A doorbell accepted between the header's arrival and the response
       may be applied or dropped.
   * - two completions on one queue
     - Completions may come in any order. Used elements are written in the order of the packets'
       first commands, and each used-index value covers exactly the elements written before it.
       Back-to-back batches of one queue add up without a gap in the used index.
   * - read data and a walker read on one descriptor bank
     - The order of a slot fill and a walker read on one bank is free and changes no command. A
       slot is looked up only after its last beat is written, and a slot in use is not filled.
       The same holds for the avail cache.
   * - disable and traffic in flight
     - Packets claimed before the enable bit cleared are transmitted, completed and written back
       before the OK response (section 7.3). No command, host access or MSI-X request of the
       queue follows that response.
   * - used-index write and event test on one queue
     - A used_event read is chosen only when the queue has no used-index write queued or
       unacknowledged, and tests the index acknowledged last at that time. A write acknowledged while the read is
       out causes one more read. S takes the tested index after each test.
   * - writes to one used-ring line
     - Element, used-index and avail_event writes strobe disjoint bytes, and the host performs
       them in order, so each byte holds the value of the last write that strobed it.
   * - fetch reads and event reads on the read-request port
     - They share the request credits and the port, with separate tags. A used_event or
       avail-index read that is waiting goes before any fetch read.
   * - ring access while another is in progress
     - The second access is refused with RESPONSE ERROR and has no effect. The order of its
       response and the response of the access in progress is free.

10. Driver and Environment Errors
=================================

A chain that is longer than the ring, or whose NEXT index is size or more, ends as section 6.1
gives, and a head index of size or more is taken modulo size (section 5.1). A completion with a
tag that has no packet outstanding, or a second completion for one packet, is an error of the
east side. A free completion entry does not retire, and its done bit is cleared when the entry is
next allocated, so such a completion affects at most the next packet that is given that tag.
That packet can be marked done before its completion arrives, and the used ring of its queue is not
specified from then on. The engine keeps serving the other queues.
