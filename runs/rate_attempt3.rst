Fetch Tag Turnaround (Rate Attempt 3)
=====================================

The workload run gives 1.564 cycles a packet against the specification's 1.5, after the frozen
design and the avail-cache rework of ``runs/rate_avail.rst``. This third attempt starts from the
tag bound of specification section 2.8, measures each of its terms in the workload run, and
changes the one term that the engine alone sets, the turnaround of a fetch tag after its last
beat. The change was built in ``txe_fetch`` in a copy of the RTL outside the project and is not
kept, since it leaves the rate where it was. The measurements show that no change within the
present interfaces, macros and workload reaches 1.5 with any margin.

1. Bound
--------

Each avail and descriptor read holds one of the 32 fetch tags from its issue until the cycle
after its last beat is registered. With a turnaround of H cycles a tag, B tags busy on average,
and r reads a packet, the rate is

.. code-block:: text

   cycles a packet = H x r / B,    r = r_desc + r_avail >= 1/16 + 1/L

for avail reads of L entries. The terms and what fixes each are given in the table below.

============================ ============================= ==========================================
term                         ideal value                   fixed by
============================ ============================= ==========================================
host latency in H            670 cycles                    the workload (750 ns x READS_IN_FLIGHT/32)
beats of a read in H         3 cycles after the first      256-byte reads of four 64-byte beats
turnaround in H              3 cycles (request register,   port registers on request and data, and
                             data register, busy bit)      the tag's busy bit
tags B                       32                            READS_IN_FLIGHT, which also sets the latency
r_desc                       1/16                          a descriptor read of min(256, 16 x size)
                                                           bytes, one slot of 16 descriptors
r_avail                      1/128                         an avail read of at most four segments,
                                                           and room in 64 avail segments
============================ ============================= ==========================================

The ideal turnaround is therefore 676 cycles. A request issued in cycle c is sampled by the host
at edge c + 2, the first beat at c + 672, the last beat at c + 675, and the busy bit clears at
c + 676, when the tag can be issued again. At that turnaround the descriptor reads alone cost
676/32 x 1/16 = 1.320 cycles a packet, and avail reads of 128 entries add 0.165. Even the
ideal engine therefore runs at 1.485 cycles a packet, 1.0% under the goal. Reaching 1.5 then needs
31.69 of the 32 tags busy on average, with all avail reads at 128 entries and no block read twice.

2. Measured Terms
-----------------

A probe bound into the bench for the diagnosis (not kept) counted the terms of the bound over
commands 800 to 3,800 of the workload run, with seeds 1 to 8 (``+seed=N +verilator+seed+N``) on the
RTL of this checkout before the change. The hold runs from the issue of a read to its last beat in
the data register, which makes the turnaround one cycle more. The last column gives H x r / B from
the measured terms. The row marked none is the sign-off seed, which sets only ``+verilator+seed+1``.

====== ============ ========== ========== ========= ========= ========= =========== ==========
seed   workload     probe      tags busy  all busy  r_desc    r_avail   hold        H x r / B
       figure       window     (of 32)
====== ============ ========== ========== ========= ========= ========= =========== ==========
1      1.574        1.551      31.59      78.2%     0.0627    0.0090    678.9       1.543
2      1.561        1.585      31.42      73.5%     0.0630    0.0107    678.0       1.593
3      1.654        1.628      31.47      79.0%     0.0640    0.0110    679.2       1.621
4      1.941        1.799      29.29      59.4%     0.0683    0.0123    681.1       1.877
5      1.609        1.667      29.89      57.8%     0.0623    0.0093    677.6       1.626
6      1.693        1.689      31.07      74.0%     0.0643    0.0113    677.5       1.651
7      1.909        1.797      29.58      57.3%     0.0687    0.0130    682.0       1.886
8      1.581        1.571      31.36      72.0%     0.0627    0.0093    680.0       1.564
none   1.564        1.576      31.23      73.8%     0.0627    0.0090    677.2       1.557
====== ============ ========== ========== ========= ========= ========= =========== ==========

The shortest hold that the probe saw, 672 cycles for an avail read of one beat, agrees with the
count of section 1. The product follows the probe window within 5%, and closely for the good seeds.
The tags are therefore the limit in all seeds. The runs carry exactly 16 packets each. Against the
ideal of section 1 the losses of seed 1, the best seed, are 0.6% in the hold (beats of reads that
return together interleave, and avail beats return their credits only after the drain), 1.3% in idle
tags and 2.0% in reads above 1/16 + 1/128. Seeds 4 and 7 read 9% to 10% more descriptor blocks than
the packets need and keep fewer than 30 tags busy, which fits the late avail reads and the walker
misses that ``runs/rate_avail.rst`` traced in them.

When a tag was free but no request was ready, the head stage was mostly still working on the run
that it had taken when the walk FIFO last had room (8% to 21% of the window), or the request was in
the four builder stages (4% to 10%). Because the head stage enters a run only when the walk FIFO has
room, the lookahead of the descriptor reads is the 32 runs of that FIFO.

The avail reads fall short of 128 entries mainly because parts dropped on arrival are read again. In
the whole run of seed 1, 71 avail reads brought 5,920 entries for 5,120 packets. Of these, 800
entries were read twice, and 336 descriptor reads served the 320 blocks that the packets used. One
queue read 448 entries for its 320 packets in reads of 3, 125, 32, 128, 32, 64 and 64 entries, of
which the third, fifth and sixth read again parts that had found no free segment.

3. Change
---------

The turnaround is the only term in the table of section 1 that the engine sets by itself. A tag
whose last beat stands in the data register is now issued again in that same cycle when no other tag
is free, rather than waiting a cycle for its busy bit to clear. The ideal turnaround falls from 676
to 675 cycles, and the expected rate is therefore 1/680 lower than before at the measured mean
turnaround, about 0.002 cycles a packet. That is well inside the variation from seed to seed, and
the bound at the ideal terms moves from 1.485 to 1.483. The diff of ``rtl/txe_fetch.sv`` is given in
the table below. No other file of the RTL, model, bench or tests changed.

============================================== ==================================================
line                                           change
============================================== ==================================================
``tag_returning``                              new, a fetch tag's last beat in the data register
                                               (``data_fetch && data_last``)
``issue_tag_found``, ``issue_tag``             new, the free tag of the priority pick if there is
                                               one, else the returning tag ``data_tag``
``issue_fetch``                                takes ``issue_tag_found`` in place of
                                               ``free_tag_found``
``host_rreq_tag``                              loaded from ``issue_tag`` in place of ``free_tag``
``tag_busy``, ``tag_beat``, tag clock gates    set, cleared and enabled by ``issue_tag``. The
                                               issue already took priority over the clear of the
                                               same tag, and a returning tag therefore stays busy
============================================== ==================================================

The host frees a tag when it sends the last beat, and the new request reaches it two edges after
that beat is sampled. No tag is reused while outstanding. The kind, queue and reference of
the returning tag are read in the cycle of its last beat and loaded with the new request at the end
of it. The reference model has no tag numbers, and the expected files of ``tests/cases/`` are
unchanged. The tag hold of specification sections 2.2 and 2.8 stays as written, since the project's
RTL keeps the one-cycle wait.

4. Results
----------

The table below gives the workload figure by seed, with the same build and options for both.
The last row is the sign-off seed, which sets only ``+verilator+seed+1``.

====== ============= =============
seed   before        with change
====== ============= =============
1      1.574         1.574
2      1.561         1.558
3      1.654         1.651
4      1.941         1.949
5      1.609         1.622
6      1.693         1.693
7      1.909         1.909
8      1.581         1.559
mean   1.690         1.689
none   1.564         1.563
====== ============= =============

Seeds 4 and 7 fail the limit of 1.90 in the bench in both builds, as before. With the change the
tags were all busy in 83.6% of the window of seed 1 against 78.2%, and on average 31.66 against
31.59 were busy. The figure of the sign-off seed and the checks of ``make bench CORES=2`` are
given in section 6.

5. Binding Term
---------------

The descriptor reads bind. At the ideal turnaround they take 1.320 of the 1.5 cycles, and that
share is set by the read length of 256 bytes, the 32 tags and the latency that scales with
them, none of which the design may change. The remaining 0.180 cycles must cover the avail
reads, idle tags and the beats' interleaving together. The table below gives what each
remaining term must reach for 1.5 when the others are ideal or at their measured values.

============================================================== =======================
condition                                                      requirement for 1.5
============================================================== =======================
ideal turnaround (676), 32 tags busy, no block read twice      avail reads of at least
                                                               118 entries on average
measured turnaround (680), 32 tags busy                        at least 124 entries
avail reads of 128 entries, turnaround 676                     31.69 tags busy
avail reads of 128 entries, turnaround 680                     31.88 tags busy
measured terms of seed 1                                       1.543 (miss by 2.9%)
measured terms of the sign-off seed                            1.557 (miss by 3.8%)
============================================================== =======================

With 64 avail segments the reads do not reach those lengths. Specification section 2.8 gives
62 + L/2 entries a queue, which is 1,984 of the 2,048 entries for 16 queues at L = 124. Of that, the
walker window (30 entries a queue) is held because the walker reads each head from the cache
again, and the consumed part of the walker's segment (16) because a segment is freed whole. In the
measured windows there is one avail read for every 93 packets on average over seeds 1 to 8, and for
every 111 in seed 1, because parts read twice cost extra reads. A design that reads 110
entries on average with all tags busy and all turnarounds ideal would run at 1.512 cycles a
packet.

6. Checks
---------

``make bench CORES=2`` on the changed RTL passed lock, design, bench, coverage and mutants:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 238 s
   PASS  bench        16 of 16 items passed, 243 s
   PASS  mutants      2 of 2 items passed, 1174 s
   figures: bench_cycles_per_packet=1.563 bench_doorbell_to_command_cycles=11 bench_one_packet_grant_cycles_per_packet=13.586

The table below compares it with ``signoff run signoff/txe.toml --only lock,design,bench`` on
the RTL before the change.

===================================== ============== ==============
figure                                before         with change
===================================== ============== ==============
workload, cycles a packet             1.564          1.563
doorbell to command, cycles           11             11
one packet a grant, cycles a packet   13.586         13.586
line and branch coverage              not run        99.75%, 98.92%
mutants, all and control              not run        28 of 30, 18 of 20
===================================== ============== ==============

The survivors are 21 and 29, and 91 and 99 in control, none of them in the changed lines.
Mutant 90 in control inverts ``free_tag_found`` in ``issue_tag_found`` and is caught by the
latency run. ``python3 -m pytest -q model`` passes 63 tests.

7. Trials Not Kept
------------------

A deeper walk FIFO lets the head stage issue descriptor reads further ahead, which attacks the
idle tags of section 2, and a deeper entry FIFO gives the avail reads more time. Both were tried
with seeds 1 to 8 and were not better. The table below gives the depths in runs. The first four
rows ran on the RTL before the change and the others with it.

=========== ============ ============= ==============
walk FIFO   entry FIFO   seeds 1 to 8  sign-off seed
=========== ============ ============= ==============
32          32           1.690         1.564
34          32           1.706         not run
36          32           1.692         not run
40          32           1.728         not run
36          28           1.728         1.624
40          24           1.858         1.808
48          16           2.666         1.991
32          40           1.722         1.601
32          48           1.689         1.579
=========== ============ ============= ==============

With a shallower entry FIFO the head stage waits for avail entries that arrive late (19% of the
window of seed 1 at 40 and 24 runs, against 3% at 32 and 32), and a deeper walk FIFO holds more
avail entries in the walker window and more descriptor slots. The present depths are the best
of those tried.

8. Not Checked
--------------

* Timing. ``issue_fetch`` now also depends on the returning tag's busy bit through the 32-way
  select of ``data_fetch``, and drives the request FIFO, the credit count and the 32 tag clock
  gates. No placement of the change was made.
* Cell count in the flow. A synthesis of ``txe_fetch`` alone with Yosys and the RVT SS
  libraries, outside the flow, gave 15,737 cells before the change and 15,666 with it, with
  7,467 flip-flops in both. The difference lies within what technology mapping varies from one
  netlist to the next, and ``make synth`` was not run.
* ``make model`` was not run, since the change does not touch the protocol of either model.
* Seeds above 8 were not run, and the probe figures of section 2 were not taken on the changed
  RTL apart from the share of busy tags.
