===================
TXE Design Review
===================

1. Review of the Plan
=====================

The findings of this section were raised against the plan before any design work, from the
requirements and the plan alone. Each finding below was shown with a failing case, and the plan
was changed as its fix says.

The outcomes of sections 1 to 4 come from three runs. The testbench at commit d5d7845 passed all
twelve runs under ``signoff run signoff/txe.toml --only lock,design,bench``, with 16 of 16 bench
items. ``make model`` passed both protocol models, and each of its ten broken variants failed the
property that it must fail. ``make floorplan-check`` on the placed run P2 of ``runs/runs.rst``
passed 15 of its 16 items, and the scan chain length is pending. A passing run shows only what
its checks test, and a model result holds for the model, not for the RTL. The findings are
listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - runs and outcome
   * - R1
     - With one used_event read per batch on eight tags, one busy queue retiring four packets a
       batch needs 148.8 M reads/s, each holding a tag for 750 ns, which is 112 tags. Eight tags
       cap the rate near 21 cycles a packet, and two reads of one queue can return out of order.
     - serious
     - Retirement does not wait for a read. A 512-bit test-pending map allows one used_event read
       per queue in flight, the test uses the used index acknowledged before the read, and a bit
       set again causes one more read. The worst interrupt delay is specified.
     - ``+test=workload`` and ``+test=event`` pass. Under ``make model`` BUG_UNACKED_INDEX and
       BUG_NO_RETEST fail as expected. The workload figure is an open miss (R9).
   * - R2
     - The engine writes avail_event = 20 while the driver publishes entry 20 and reads the old
       avail_event of 12. need_event(12, 21, 20) is false, so no doorbell comes, then or
       later.
     - serious
     - After each avail_event write is acknowledged the avail index is read back and applied
       like a doorbell.
     - ``+test=event`` passes. BUG_NO_READBACK fails as expected under ``make model``.
   * - R3
     - A 16-descriptor read for position 0 also caches descriptors 1 to 15 before the driver
       writes them, and a later hit sends the old buffer. On the second lap of a ring the first
       lap's slot hits too.
     - serious
     - Each slot records the known avail index at which its read was issued, and a lookup for
       position p hits only if p lies within one ring size below it. Slots are cleared at enable.
     - ``+test=reuse`` passes. BUG_NO_SLOT_INDEX fails as expected under ``make model``.
   * - R4
     - A round robin of one packet a grant makes each batch one element, so each packet costs
       two host writes in 1.5 cycles on a port of one write a cycle. Elements at offset 4 + 8i
       also cross 32-byte lines.
     - serious
     - A grant serves up to 16 packets of one queue, and used elements are written one aligned
       line at a time. The 1.5-cycle rate is claimed with four or more packets a grant, and the
       one-packet rate is specified.
     - ``+test=workload`` and ``+test=single`` pass their checks. Both figures are open misses. The
       workload figure and its cause are given with R9. The single run gives 12.557 against 2.0
       (14.114 in the long run of ``make rate``),
       because the 40 runs between the head stage and the walker cover 80 of the 680 cycles of a
       descriptor read at one packet a grant (specification section 2.4).
   * - R5
     - A queue enabled after power-up keeps old indices, so its first doorbell makes 26,053
       entries look pending. A disable with 40 commands and two reads in flight lets old
       descriptors and used elements reach the new ring.
     - serious
     - Enable zeroes the four indices and clears pending state, segments and slots. A disable is
       answered only when the queue is quiet. Addresses and size are written only while the
       queue is disabled, the enables are cleared by ``rst_n``, and doorbells to a disabled
       queue are dropped.
     - ``+test=setup`` passes.
   * - R6
     - A core reset alone breaks the host and east loops. The host spends beat credits while the
       buffer is in reset, old read and completion tags alias new ones, and an old acknowledge is
       counted for a new used-index write.
     - serious
     - ``rst_n`` also resets the host interface and the east side, which drop outstanding work
       and credits on the same edge. The engine returns beat credits only after reset.
     - ``+test=reset`` passes.
   * - R7
     - A ring access during a core reset alone is held in the crossing for the whole reset, and a
       second flit to this node is lost.
     - moderate
     - ``rst_n`` is synchronised into ``ring_clk``, and while it is asserted the node refuses
       this node's accesses with an error flit and forwards the rest. ``ring_rst_n`` is
       synchronised into ``clk`` and clears the core side of the crossing.
     - ``+test=reset`` and ``+test=ring`` pass.
   * - R8
     - At ring size 1 a 256-byte descriptor read fetches 240 bytes that the driver did not give. At
       size 2 a coalesced used write runs into avail_event.
     - moderate
     - A descriptor read is min(256, 16 x size) bytes and stops at the table's end, a batch ends
       at the ring's last slot, and an avail read stops at the ring's end.
     - ``+test=sizes`` passes with ring sizes 1, 2, 256 and 32768.
   * - R9
     - With READS_IN_FLIGHT set below 32 to approach the cell count, the rate at a fixed 750 ns
       fails (16 tags give 2.95 cycles a packet).
     - serious
     - The workload runs at 750 ns x READS_IN_FLIGHT / 32, as the requirements let the latency
       scale with the count.
     - ``+test=workload`` at READS_IN_FLIGHT = 32 passes its checks with the bench's seed, and
       the rate is an open miss against 1.5 (1.650 to 1.675 over seeds 1 to 8 in the long run of
       ``make rate``). At 48 tags it falls to 1.932 to 1.957, so the latency that the rate holds
       through does not scale with the count (``runs/rate_tags.rst``, ``runs/storm_and_slots.rst``). The reads had left in bursts far below the
       tag limit (2.65 cycles a packet), because a read that found no free avail segment for a
       later part waited for the walker, and the walker held the descriptor cache's lookup port
       against the prefetch. Both are fixed (specification section 4.3). The 64 avail segments
       then cut reads to 74 entries on average (1.79 cycles a packet). The avail cache now takes
       a segment when the data arrives and reads ahead from a low-water mark, and its reads
       average 103 entries (specification section 2.8).
   * - R10
     - The macro band (183.5 um of macros, six 10 um channels and two 10 um pass-through
       columns, 263.5 um) is wider than a core sized from the first synthesis's DFFHQNx1 area
       (261.2 um), which also misses 54% after the scan swap.
     - serious
     - The outline is sized from the area after the scan swap (about 267 x 167 um), with
       pass-through columns of about 6 um and five channels of 8 to 10 um. The floorplan script
       fails if the band is wider than the core.
     - ``make floorplan-check`` on P2 passes 15 of 16 items, among them the utilization
       (54.06%) and the macro band within a core of 317.0 x 197.9 um. The scan chain length is
       pending.

2. Second Review
================

Working cases through the revised plan gave the findings in the table below. They are now the
design rules C1 to C6 of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - runs and outcome
   * - C1
     - A read-back sets K = 30 and the engine claims up to P = 30. A doorbell with index 25, sent
       earlier, then arrives. Taking its index would set K = 25 below P, and the next claim would
       see (u16)(K - P) = 65531 entries and fetch positions that the driver had not published.
     - serious
     - K changes only when (u16)(new - K) is 1 to size, for doorbells and read-backs alike.
     - ``+test=readback`` passes. BUG_NO_SIZE_RULE fails as expected under ``make model``.
   * - C2
     - A used_event read issued while a used-index write is still unacknowledged tests an index
       that the driver may not yet see, and the MSI-X can overtake the write it signals.
     - serious
     - A used_event read is chosen only when the queue has no used-index write queued or
       unacknowledged, and its tag records that index.
     - ``+test=event`` passes. BUG_UNACKED_INDEX and BUG_TEST_UNACKED fail as expected under
       ``make model``.
   * - C3
     - A disable answered when only the read tags and completion entries are idle lets a used
       write, an event read or an MSI-X request of the old ring arrive after the driver has
       reused it.
     - serious
     - The disable also waits for all queued or unacknowledged host writes, pending event test,
       avail-index read and waiting MSI-X request of the queue. A claim of the queue that waits
       for credits when the disable starts is cancelled and never reaches the run state.
     - ``+test=setup`` passes. Its disables under traffic fail on the RTL of 291aa5b, where a
       cancelled claim was still executed when an update waited beside it.
   * - C4
     - A slot read at K_slot = 16 for positions 0 to 15 hits again when the 16-bit position 3
       comes round after 65,536 packets, and sends a descriptor from the previous wrap.
     - serious
     - The slot is invalidated once the walker finishes the packet at K_slot - 1.
     - ``+test=sizes``, which carries one queue across the 16-bit wrap, and ``+test=reuse``
       pass. BUG_NO_INVALIDATE fails as expected under ``make model``.
   * - C5
     - The plan required a 12-cycle hit on an idle queue with resident entries, but avail reads
       do not pass K, so no idle queue can have its next entries resident.
     - moderate
     - A read-back that moves K holds the queue. Its run is fetched but not issued until a
       doorbell arrives or 256 cycles pass.
     - ``+test=latency`` passes with 10 cycles from doorbell to command (11 since the change of
       row I3), and ``+test=readback`` passes.
   * - C6
     - S updated only when an MSI-X is raised leaves an old S after a failed test. A later test
       then spans the already tested range and raises an interrupt that the driver did not ask
       for, or misses one after the index wraps.
     - moderate
     - S takes the tested used index after every completed test.
     - ``+test=event`` and ``+test=sizes`` pass. BUG_S_ON_MSIX fails as expected under
       ``make model``.

3. Findings while Writing the Specification
===========================================

Working the specification through concrete cases gave the findings in the table below. Where a
fix is given, the specification states it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix or reason for none
     - runs and outcome
   * - S1
     - With one packet a grant and a used ring at used_addr mod 8 = 0, one element in four
       straddles two 32-byte lines. Those packets need three writes, so the rate is 2.25 cycles
       a packet and not 2.
     - minor
     - None, since the host-write port takes one line a cycle. The rate is specified as 2 cycles
       for used_addr mod 8 = 4 and 2.25 otherwise.
     - ``+test=single`` passes its checks. Its figure at used_addr mod 8 = 4 is an open miss
       against 2.0 (R4). The rate at used_addr mod 8 = 0 is not measured.
   * - S2
     - A held run that waits at an in-order walker input stops all queues. In the race of R2 no
       doorbell follows, so all queues stall for 256 cycles at each such read-back.
     - serious
     - A held run is set aside in the hold table, and runs of other queues pass it. Later runs of
       the held queue wait behind it. Only a run from P at the read-back upwards is held, so the
       run claimed before the read-back passes the walker input.
     - ``+test=readback`` and ``+test=workload`` pass. The read-back race of ``+test=readback``
       fails on the RTL of 291aa5b, where the run claimed before the read-back was held for
       HOLD_CYCLES and stopped the walker.
   * - S3
     - A release that waits for the doorbell's UPDATE_KNOWN response (two cycles) before the
       walker starts makes the hit path 13 cycles.
     - moderate
     - Any doorbell for a held queue releases it (S6), so the release is taken from the
       doorbell register without a compare, and the UPDATE_KNOWN runs beside the hit path.
     - ``+test=latency`` passes with 10 cycles (11 since the change of row I3).
   * - S4
     - A queue that retires batches back to back, with an acknowledge latency longer than the
       time between its batches, always has a used-index write outstanding. By rule C2 its event
       test waits until its traffic pauses.
     - moderate
     - None. The delay bound counts from the acknowledge of the queue's last used-index write,
       and no interrupt is lost because the last write of each burst is tested.
     - ``+test=event`` passes, and ``make model`` passes protocol/pipeline.m.
   * - S5
     - A ring reset during a disable's wait drops the crossing. A COMMIT that follows could then
       change the used_addr of a queue whose packets are still retiring, and its used elements
       would go to the new ring.
     - serious
     - A ring reset drops only the disable's response. The wait goes on in the core, and the
       next access is served only after it ends.
     - ``+test=reset`` and ``+test=setup`` pass.
   * - S6
     - A doorbell with an index behind K, arriving for a queue that a read-back has just held,
       neither moves K nor equals it. If only an equal index released the hold, those packets
       would wait 256 cycles.
     - minor
     - Any doorbell accepted for a held queue releases it.
     - ``+test=readback`` passes.
   * - S7
     - At 32 tags and 750 ns the tags cover 765 ns, a margin of 14.6 ns a tag. A fetch unit that
       holds each tag 30 cycles beyond the host latency reaches only 1.54 cycles a packet.
     - moderate
     - None in the structure. The specification limits what a tag may take beyond the host
       latency to 13 cycles.
     - ``+test=workload`` passes its checks, and its figure is an open miss (R9). The time
       that a tag is held beyond the host latency is not checked.
   * - S8
     - A ``rst_n`` pulse shorter than 15.4 ns lets the core leave reset before the ring side's
       cleared request has crossed back, and the core then takes a stale request.
     - moderate
     - ``rst_n`` is at least 16 ``clk`` cycles and ``ring_rst_n`` at least 4 ``ring_clk``
       cycles.
     - ``+test=reset`` passes at the minimum lengths.
   * - S9
     - Outputs cannot be low for the whole time that ``rst_n`` is low, because the synchronous
       reset takes effect two edges after ``rst_n`` is sampled low. A transfer in those edges
       would be counted by a host that has already reset.
     - minor
     - The outputs are specified low from the third edge after ``rst_n`` is sampled low, and the
       host and east side, reset by the same ``rst_n``, drop transfers of the two edges before.
     - ``+test=reset`` passes.

4. Findings of the Protocol Models
==================================

The Murphi models of the TXE Protocol Models document gave the findings in the table below. The
switch named with a finding is the broken variant that shows its failing case under
``make model``. The outcomes are those of the runs of section 1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - runs and outcome
   * - P1
     - The event test reads U through the run-state port one cycle after a USED_ADD of the same
       queue. That USED_ADD has not yet queued its used-index write, so the check of rule C2
       finds no write, and forwarding hands the test the new U. The tag records an index that
       is not acknowledged, and the MSI-X request can overtake its write (BUG_CAM_ONLY).
     - serious
     - Rule C2 also waits until no USED_ADD of the queue is in the run-state pipeline.
     - BUG_CAM_ONLY fails as expected under ``make model``, and ``+test=event`` passes.
   * - P2
     - A second batch of one queue reads the run state in the cycle in which the first batch
       writes it. The memory returns the old row, and a forwarding mux over one cycle misses
       the first result, so the used index loses the first batch (BUG_ONE_FORWARD).
     - serious
     - The forwarding mux covers the results of the previous two cycles.
     - BUG_ONE_FORWARD fails as expected under ``make model``, and ``+test=sizes`` passes at
       ring size 1.
   * - P3
     - A USED_ADD issued while the write queue has no room returns its U two cycles later into
       a data stage that cannot stall, and the batch's writes are lost.
     - serious
     - Room for the writes of a batch is reserved before its USED_ADD is issued.
     - ``make model`` passes protocol/pipeline.m with the reservation, which no variant
       removes. ``+test=backpressure`` passes.
   * - P4
     - The batch is formed before the run-state read returns U, so the cut at ring slot
       size-1 cannot be found from U in time.
     - moderate
     - Each entry issues a separate USED_ADD with n = 1, and the batch is formed after U returns,
       so the cut is taken from the U of each entry. The pipeline model does not model the cut.
     - ``+test=sizes`` passes.

5. Findings of the Implementation
=================================

Sign-off runs and the layout flow gave the findings in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - runs and outcome
   * - I1
     - The odd-offset tap of avail word 0 selected ``rotate[5'(2*word + 31)*16 +: 16]``. The
       cast keeps the sign of ``int``, so the index was -16. Verilator wrapped it to entry 31,
       while synthesis read an X and folded the select to entry 0. The netlist took the
       neighbouring avail entry at every fourth position of an odd-offset fill.
     - serious
     - The index wraps with ``% 32`` (commit 056c1cd).
     - Before the fix, ``+test=workload`` failed at cycle 9877 on the RTL as Yosys reads it and
       on a trial netlist. After it, all bench runs pass on the RTL as Yosys reads it
       (``signoff run --only mutants``, with no mutant on). The gate-level runs pass on the final
       netlist of E26, which holds the fixed RTL (12 of 12 runs, run F7).
   * - I2
     - A ring reset cleared the access state machine of the ring crossing, and with it the
       wait of a disable for its queue to become quiet. A COMMIT or ENABLE could then reach a
       queue that was still draining, against section 10 of the TXE Specification.
     - serious
     - The state machine is reset by ``core_reset`` alone. The handshake registers follow
       ``ring_reset_core``, and an access cut off by a ring reset raises no acknowledge
       (commit 506c4c6).
     - ``+test=reset`` holds a ring reset during a disable's wait, followed at once by an
       ENABLE. It passes on this RTL and fails on the RTL before the fix (the ENABLE was answered
       42 cycles after it was issued, with 14 packets still to retire).
   * - I3
     - The walker decided on the descriptor-cache read data in the cycle of the SRAM read, and
       the bank mux and its wire missed placed timing by 110 ps (run P3).
     - moderate
     - The selected descriptor is registered at the cache output. The hit path is one cycle
       longer (commit 056c1cd).
     - ``+test=latency`` measures 11 cycles against 12. Placed timing of this RTL is -26.2 ps at
       SS (run P14), and setup with extracted parasitics is met with +9.8 ps (run F7 on E26).
   * - I4
     - The band of R10 left a 79 um logic column east of the macros. The read buses of the queue
       context and run state crossed the run-state and completion-queue columns on M6, the only
       east-west layer over the macros, to reach the completion logic in that column, and 2,124
       global-route edges overflowed there (run G4).
     - serious
     - The band fills the width of the core. Each channel is 8 um plus a share of the spare width in
       proportion to the macro pins that face it (13.7 to 28.5 um), and the completion queue faces a
       separate pin channel in the east column (specification section 7.1). This changes the channel
       widths of R10, 8 to 10 um, which came from a core of 267 um.
     - The floorplan check in CI (channels of 8 to 40 um) and the global route of the new
       placement, recorded in ``runs/``.
   * - I5
     - On a miss with no free slot, ``txe_desc_cache`` let the walker take any slot that was not
       filling, which could be a slot pinned by a run in flight, against specification section 4.3.
       In the victim run, queue 71's run waits with four blocks prefetched while queue 70's walker
       misses through a 140-block chain, and those four blocks were read 13 times.
     - moderate
     - A walker miss takes a free slot or one of the walker's own, then slot 63, which the head
       stage does not read into or pin, and otherwise repeats its lookup. Slots are pinned in
       epochs of eight runs instead of sixteen, so that the head stage does not run out of
       slots without slot 63. Specification section 4.3 gives the rule and the reason that the
       walker cannot wait indefinitely.
     - The victim run passes, and fails on the RTL before the fix with 14 fetch reads of queue
       71 where the model expects 5. The twelve runs pass (``runs/slot_replacement.rst``).
       ``make model`` passes the slot model, whose variants BUG_TAKE_QUIET and BUG_NO_SPARE
       fail as expected. Setup with extracted parasitics on this RTL is met with +9.8 ps (run F7
       on E26).
   * - I6
     - The FSM pass of synthesis recoded the reset-less state registers ``u_completion.side_kind``
       and ``u_run_state.s1_kind`` one-hot under the same names. The rtl check paired the RTL's
       binary ``side_kind[0]`` with the netlist's one-hot bit of that name. 86 registers then
       differed, and 2,247 registers and 370 macro inputs behind them were not matched (run F1).
       gatesim passed all bench runs on the same netlist.
     - moderate
     - Synthesis keeps the RTL's state encodings (``-nofsm`` in ``flow/config.mk``).
     - The check repeats F1's result on the former synthesis (V1) and passes on the new one (V2,
       ``runs/rtl_check.rst``). No bench case fails on the old netlist, since the fix changes
       only its register encoding. E26 is a layout of the new synthesis, and the rtl check passes
       on its final netlist in run F7 (7 of 7 items).
