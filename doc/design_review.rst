===================
TXE Design Review
===================

1. Review of the Plan
=====================

The plan was reviewed before any design work, from the requirements and the plan alone. Each
finding below was shown with a failing case, and the plan was changed as its fix says. None of
the tests and runs named here has been run yet, so all of them are marked planned. The findings
are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one used_event read per batch on eight tags, one busy queue retiring four packets a
       batch needs 148.8 M reads/s, each holding a tag for 750 ns, which is 112 tags. Eight tags
       cap the rate near 21 cycles a packet, and two reads of one queue can return out of order.
     - serious
     - Retirement never waits for a read. A 512-bit test-pending map allows one used_event read
       per queue in flight, the test uses the used index acknowledged before the read, and a bit
       set again causes one more read. The worst interrupt delay is specified.
     - ``+test=workload``, ``+test=event``, ``make model`` (protocol/messages.m,
       protocol/pipeline.m), all planned
   * - R2
     - The engine writes avail_event = 20 while the driver publishes entry 20 and reads the old
       avail_event of 12. need_event(12, 21, 20) is false, so no doorbell comes, and none ever
       will.
     - serious
     - After each avail_event write is acknowledged the avail index is read back and applied
       like a doorbell.
     - ``+test=event``, ``make model`` (protocol/messages.m), planned
   * - R3
     - A 16-descriptor read for position 0 also caches descriptors 1 to 15 before the driver
       writes them, and a later hit sends the old buffer. On the second lap of a ring the first
       lap's slot hits too.
     - serious
     - Each slot records the known avail index at which its read was issued, and a lookup for
       position p hits only if p lies within one ring size below it. Slots are cleared at enable.
     - ``+test=reuse``, ``make model`` (protocol/messages.m), planned
   * - R4
     - A round robin of one packet a grant makes each batch one element, so each packet costs
       two host writes in 1.5 cycles on a port of one write a cycle. Elements at offset 4 + 8i
       also cross 32-byte lines.
     - serious
     - A grant serves up to 16 packets of one queue, and used elements are written one aligned
       line at a time. The 1.5-cycle rate is claimed with four or more packets a grant, and the
       one-packet rate is specified.
     - ``+test=workload``, ``+test=single``, planned
   * - R5
     - A queue enabled after power-up keeps old indices, so its first doorbell makes 26,053
       entries look pending. A disable with 40 commands and two reads in flight lets old
       descriptors and used elements reach the new ring.
     - serious
     - Enable zeroes the four indices and clears pending state, segments and slots. A disable is
       answered only when the queue is quiet. Addresses and size are written only while the
       queue is disabled, the enables are cleared by ``rst_n``, and doorbells to a disabled
       queue are dropped.
     - ``+test=setup``, planned
   * - R6
     - A core reset alone breaks the host and east loops. The host spends beat credits while the
       buffer is in reset, old read and completion tags alias new ones, and an old acknowledge is
       counted for a new used-index write.
     - serious
     - ``rst_n`` also resets the host interface and the east side, which drop outstanding work
       and credits on the same edge. The engine returns beat credits only after reset.
     - ``+test=reset``, planned
   * - R7
     - A ring access during a core reset alone is held in the crossing for the whole reset, and a
       second flit to this node is lost.
     - moderate
     - ``rst_n`` is synchronised into ``ring_clk``, and while it is asserted the node refuses
       this node's accesses with an error flit and forwards the rest. ``ring_rst_n`` is
       synchronised into ``clk`` and clears the core side of the crossing.
     - ``+test=reset``, ``+test=ring``, planned
   * - R8
     - At ring size 1 a 256-byte descriptor read fetches 240 bytes that the driver did not give. At
       size 2 a coalesced used write runs into avail_event.
     - moderate
     - A descriptor read is min(256, 16 x size) bytes and stops at the table's end, a batch ends
       at the ring's last slot, and an avail read stops at the ring's end.
     - ``+test=sizes``, planned
   * - R9
     - With READS_IN_FLIGHT set below 32 to approach the cell count, the rate at a fixed 750 ns
       fails (16 tags give 2.95 cycles a packet).
     - serious
     - The workload runs at 750 ns x READS_IN_FLIGHT / 32, as the requirements let the latency
       scale with the count.
     - ``+test=workload`` at the chosen READS_IN_FLIGHT, planned
   * - R10
     - The macro band (183.5 um of macros, six 10 um channels and two 10 um pass-through
       columns, 263.5 um) is wider than a core sized from the first synthesis's DFFHQNx1 area
       (261.2 um), which also misses 54% after the scan swap.
     - serious
     - The outline is sized from the area after the scan swap (about 267 x 167 um), with
       pass-through columns of about 6 um and five channels of 8 to 10 um. The floorplan script
       fails if the band is wider than the core.
     - ``make floorplan-check``, first placed run, planned

2. Second Review
================

A second review worked cases through the revised plan. Its findings are now the design rules C1
to C6 of the specification, listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A read-back sets K = 30 and the engine claims up to P = 30. A doorbell with index 25, sent
       earlier, then arrives. Taking its index would set K = 25 below P, and the next claim would
       see (u16)(K - P) = 65531 entries and fetch positions that the driver never published.
     - serious
     - K changes only when (u16)(new - K) is 1 to size, for doorbells and read-backs alike.
     - ``+test=readback``, ``make model`` (protocol/messages.m), planned
   * - C2
     - A used_event read issued while a used-index write is still unacknowledged tests an index
       that the driver may not yet see, and the MSI-X can overtake the write it signals.
     - serious
     - A used_event read is issued only when the queue has no used-index write queued or
       unacknowledged, and its tag records that index.
     - ``+test=event``, ``make model`` (protocol/messages.m, protocol/pipeline.m), planned
   * - C3
     - A disable answered when only the read tags and completion entries are idle lets a used
       write, an event read or an MSI-X request of the old ring arrive after the driver has
       reused it.
     - serious
     - The disable also waits for all queued or unacknowledged host writes, pending event test,
       avail-index read and waiting MSI-X request of the queue.
     - ``+test=setup``, planned
   * - C4
     - A slot read at K_slot = 16 for positions 0 to 15 hits again when the 16-bit position 3
       comes round after 65,536 packets, and sends a descriptor from the previous wrap.
     - serious
     - The slot is invalidated once the walker finishes the packet at K_slot - 1.
     - ``+test=sizes``, ``+test=reuse``, ``make model`` (protocol/messages.m), planned
   * - C5
     - The plan required a 12-cycle hit on an idle queue with resident entries, but avail reads
       never pass K, so no idle queue can have its next entries resident.
     - moderate
     - A read-back that moves K holds the queue. Its run is fetched but not issued until a
       doorbell arrives or 256 cycles pass.
     - ``+test=latency``, ``+test=readback``, planned
   * - C6
     - S updated only when an MSI-X is raised leaves an old S after a failed test. A later test
       then spans the already tested range and raises an interrupt that the driver did not ask
       for, or misses one after the index wraps.
     - moderate
     - S takes the tested used index after every completed test.
     - ``+test=event``, ``+test=sizes``, ``make model`` (protocol/messages.m,
       protocol/pipeline.m), planned

3. Findings while Writing the Specification
===========================================

Working the specification through concrete cases gave the findings in the table below. Where a
fix is given, the specification states it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - With one packet a grant and a used ring at used_addr mod 8 = 0, one element in four
       straddles two 32-byte lines. Those packets need three writes, so the rate is 2.25 cycles
       a packet and not 2.
     - minor
     - None, since the host-write port takes one line a cycle. The rate is specified as 2 cycles
       for used_addr mod 8 = 4 and 2.25 otherwise.
     - ``+test=single``, planned
   * - S2
     - A held run that waits at an in-order walker input stops all queues. In the race of R2 no
       doorbell follows, so all queues stall for 256 cycles at each such read-back.
     - serious
     - A held run is set aside in the hold table, and runs of other queues pass it. Later runs of
       the held queue wait behind it.
     - ``+test=readback``, ``+test=workload``, planned
   * - S3
     - A release that waits for the doorbell's UPDATE_KNOWN response (two cycles) before the
       walker starts makes the hit path 13 cycles.
     - moderate
     - Any doorbell for a held queue releases it (S6), so the release is taken from the
       doorbell register without a compare, and the UPDATE_KNOWN runs beside the hit path.
     - ``+test=latency``, planned
   * - S4
     - A queue that retires batches back to back, with an acknowledge latency longer than the
       time between its batches, always has a used-index write outstanding. By rule C2 its event
       test waits until its traffic pauses.
     - moderate
     - None. The delay bound counts from the acknowledge of the queue's last used-index write,
       and no interrupt is lost because the last write of each burst is tested.
     - ``+test=event``, ``make model`` (protocol/pipeline.m), planned
   * - S5
     - A ring reset during a disable's wait drops the crossing. A COMMIT that follows could then
       change the used_addr of a queue whose packets are still retiring, and its used elements
       would go to the new ring.
     - serious
     - A ring reset drops only the disable's response. The wait goes on in the core, and the
       next access is served only after it ends.
     - ``+test=reset``, ``+test=setup``, planned
   * - S6
     - A doorbell with an index behind K, arriving for a queue that a read-back has just held,
       neither moves K nor equals it. If only an equal index released the hold, those packets
       would wait 256 cycles.
     - minor
     - Any doorbell accepted for a held queue releases it.
     - ``+test=readback``, planned
   * - S7
     - At 32 tags and 750 ns the tags cover 765 ns, a margin of 14.6 ns a tag. A fetch unit that
       holds each tag 30 cycles beyond the host latency reaches only 1.54 cycles a packet.
     - moderate
     - None in the structure. The specification limits what a tag may take beyond the host
       latency to 13 cycles.
     - ``+test=workload``, planned
   * - S8
     - A ``rst_n`` pulse shorter than 15.4 ns lets the core leave reset before the ring side's
       cleared request has crossed back, and the core then takes a stale request.
     - moderate
     - ``rst_n`` is at least 16 ``clk`` cycles and ``ring_rst_n`` at least 4 ``ring_clk``
       cycles.
     - ``+test=reset`` at the minimum lengths, planned
   * - S9
     - Outputs cannot be low for the whole time that ``rst_n`` is low, because the synchronous
       reset takes effect two edges after ``rst_n`` is sampled low. A transfer in those edges
       would be counted by a host that has already reset.
     - minor
     - The outputs are specified low from the third edge after ``rst_n`` is sampled low, and the
       host and east side, reset by the same ``rst_n``, drop transfers of the two edges before.
     - ``+test=reset``, planned

4. Findings of the Protocol Models
==================================

The Murphi models of the TXE Protocol Models document gave the findings in the table below. The
switch named with a finding is the broken variant that shows its failing case under
``make model``. The testbench runs named here are planned.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The event test reads U through the run-state port one cycle after a USED_ADD of the same
       queue. That USED_ADD has not yet queued its used-index write, so the check of rule C2
       finds no write, and forwarding hands the test the new U. The tag records an index that
       is not acknowledged, and the MSI-X request can overtake its write (BUG_CAM_ONLY).
     - serious
     - Rule C2 also waits until no USED_ADD of the queue is in the run-state pipeline.
     - ``make model`` (protocol/pipeline.m), ``+test=event``, planned
   * - P2
     - A second batch of one queue reads the run state in the cycle in which the first batch
       writes it. The memory returns the old row, and a forwarding mux over one cycle misses
       the first result, so the used index loses the first batch (BUG_ONE_FORWARD).
     - serious
     - The forwarding mux covers the results of the previous two cycles.
     - ``make model`` (protocol/pipeline.m), ``+test=sizes`` at ring size 1, planned
   * - P3
     - A USED_ADD issued while the write queue has no room returns its U two cycles later into
       a data stage that cannot stall, and the batch's writes are lost.
     - serious
     - Room for the writes of a batch is reserved before its USED_ADD is issued.
     - ``make model`` (protocol/pipeline.m), ``+test=backpressure``, planned
   * - P4
     - The batch is formed before the run-state read returns U, so the cut at ring slot
       size-1 cannot be found from U in time.
     - moderate
     - The completion entry carries the packet's avail position, which equals its used
       position because U and P both start at 0 at enable and retirement is in allocation
       order. The pipeline model does not model the cut.
     - ``+test=sizes``, planned
