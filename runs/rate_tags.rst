Packet Rate at 16, 32 and 48 Fetch Tags
=======================================

The sustained rate and the rate with one packet a grant were measured on the RTL of af17d99 with
the engine built at READS_IN_FLIGHT = 16, 32 and 48, each with the host read latency scaled as
TXE Specification section 2.2 gives it, over seeds 1 to 8. At 16 tags the sustained rate is 1.581
to 1.604 cycles a packet and at 32 tags 1.630 to 1.681. At 48 tags with 1,005 cycles of latency it
falls to 1.933 to 1.952, so the latency that the rate holds through does not scale with the tag
count above 32. The one-packet-a-grant rate is 14.10 to 14.13 at every tag count. At 48 tags the
avail reads ahead are mostly refused, each run then reads its own avail entries, and the head
stage waits for them (section 3).

1. Runs
-------

Two long runs were added to the testbench for these figures. They are not part of the signoff
bench, and ``make rate`` runs them. The run ``rate`` sends from 16 queues and ``rate_single``
from eight queues with RUN_LIMIT = 1 and every used ring at used_addr mod 8 = 4. Both take the
figure over packets 6,000 to 36,000 after a warm-up of 6,000 packets. The traffic is given in the
table below.

============================= ==================================================================
item                          value
============================= ==================================================================
queues                        1,024 entries, single descriptors, heads used in order
driver                        publishes 128 entries and rings a doorbell whenever its lead over
                              the next command has fallen to 128, so it stays 128 to 256 ahead
used_event                    ``rate``: every packet on even queues, three quarters of the
                              outstanding packets on odd queues. ``rate_single``: three quarters
read latency                  ceil(750 ns x READS_IN_FLIGHT / 32 / 1.12 ns): 335, 670 and 1,005
                              cycles, no jitter
read data                     beats in the order the reads were issued, request credits 16,
                              returned 2 cycles after each request
acknowledges, completions     8 to 24 cycles, 64 to 128 cycles, no error status
other                         every ready high, no foreign ring flits and no stray doorbells
============================= ==================================================================

The bench rounds 1,004.5 cycles up, so the latency at 48 tags is one cycle more than the 1,004 of
section 2.2. A probe (below) counted no cycle in which a request waited for a request credit.

2. Results
----------

The table below gives the figure of each run in cycles a packet. The ``workload`` and ``single``
runs are those of the signoff bench, at 32 tags.

====== ============ ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
tags   run          seed 1  seed 2  seed 3  seed 4  seed 5  seed 6  seed 7  seed 8  min     mean
====== ============ ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
16     rate         1.583   1.593   1.582   1.581   1.585   1.585   1.593   1.604   1.581   1.588
32     rate         1.642   1.665   1.655   1.630   1.662   1.675   1.681   1.665   1.630   1.659
48     rate         1.952   1.952   1.949   1.942   1.945   1.945   1.950   1.933   1.933   1.946
16     rate_single  14.102  14.102  14.102  14.102  14.102  14.102  14.102  14.102  14.102  14.102
32     rate_single  14.114  14.114  14.114  14.114  14.114  14.114  14.114  14.114  14.114  14.114
48     rate_single  14.125  14.125  14.125  14.125  14.125  14.125  14.125  14.125  14.125  14.125
32     workload     1.830   1.570   1.764   1.908   1.606   1.635   1.732   1.669   1.570   1.714
32     single       13.586  12.570  13.344  12.568  13.594  13.677  12.568  13.349  12.568  13.157
====== ============ ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

The maxima are 1.604, 1.681 and 1.952 for ``rate`` at 16, 32 and 48 tags, 1.908 for
``workload`` and 13.677 for ``single``. The rate at 48 tags is 17% slower than at 32 on the
mean, and the figure from seed to seed varies far less in the long runs than in the short
``workload`` run. ``rate_single`` gives the same figure on every seed, so the random delays of its
acknowledges and completions do not reach its commands. Seed 4 of ``workload`` exceeds the run's own limit
of 1.90 and fails:

.. code-block:: text

   FIGURE cycles_per_packet 1.908
   [cycle 21254] CHECK FAILED: workload: 1.908 cycles a packet, worse than the recorded rate (limit 1.90)

The signoff bench at this commit (``+verilator+seed+1`` alone) gives 1.813 for ``workload`` and
13.587 for ``single``, not the 1.564 and 13.586 of the RTL of 291aa5b. The change comes from the
hold of af17d99 alone. The run of one queue that was claimed before its read-back now passes the
walker instead of waiting 780 ns in the hold, and the short window of ``workload`` interleaves
differently from then on.

The same testbench with the RTL of 291aa5b, before the fixes, and of 0c62026 gives the figures
of the table for ``rate`` with seeds 1 and 2 at 32 and 48 tags (1.642, 1.665, 1.952 and 1.952),
so the fixes leave the long run unchanged. Seed 4 of ``workload`` also fails on 291aa5b, with
1.941.

3. Forty-eight Tags
-------------------

A probe bound into a copy of the RTL and testbench (not kept) counted the events below over the
measured window of ``rate`` with seed 1. Seed 4 gave the same picture within a few percent.

============================================= ========= ========= =========
figure                                        16 tags   32 tags   48 tags
============================================= ========= ========= =========
cycles a packet                               1.583     1.642     1.952
fetch tags busy on average                    15.92     30.49     38.50
cycles with a free tag and no request         2.5%      28.5%     58.1%
head stage waiting for avail entries          3.8%      16.2%     40.4%
avail reads issued for the run itself         63        180       273
avail reads issued ahead                      282       166       54
reads ahead refused for room                  564       547       757
reads ahead refused for a read slot           0         126       70
all 8 avail read slots busy                   0.3%      23.8%     44.2%
cycles a run's read waited for a read slot    0         5,150     17,727
avail segments valid, of 64                   59.4      58.9      56.7
descriptor slots free on average, of 64       42.5      27.5      20.2
head-stage prefetches lost, walker misses     0, 0      0, 0      0, 0
============================================= ========= ========= =========

The descriptor reads (about 1,870 for 30,000 packets at every tag count) and the avail reads (92
entries on average at 48 tags) give a tag bound of about 1.55 cycles a packet at 48 tags (TXE
Specification section 2.8),
but only 38.5 tags are busy, and the rate follows that count. The descriptor slots are not the
cause. About 20 stay free, and no prefetch is lost. The head stage runs short of work instead,
because the avail entries of its next run have not arrived. At 48 tags 273 of the 327 avail reads
were issued by the run that needed them, against 63 of 345 at 16 tags. Such a read holds up its
run for a whole read latency, and the entry FIFO of 48 runs covers little more than one latency at
the full rate. The avail stage also stops when all eight read slots are busy, with every run
behind it, for 30% of the window at 48 tags. The first stops of seed 1 show it:

.. code-block:: text

   cycle 21443 packet 6000 queue 375 run read waits for a read slot, 8 reads in flight, 57 segments valid
   cycle 21951 queue 375 read slot found after 508 cycles
   cycle 21978 packet 6415 queue 412 run read waits for a read slot, 8 reads in flight, 48 segments valid

The 64 segments and the eight read slots of the avail cache are fixed, while the latency and the
run FIFOs grow with the tag count, and at 1,005 cycles the admission rule of TXE Specification
section 4.3 refuses most reads ahead. The trials below, made at 48 tags with seed 1 in the copy, point the same way.

=================================================== ================
trial                                               cycles a packet
=================================================== ================
read latency 670 cycles                             1.404
read latency 840 cycles                             1.614
read latency 1,005 cycles (as measured)             1.952
ALLOWANCE 16 in place of 8                          1.903
LOW_WATER 144 in place of 96                        1.942
ALLOWANCE 16 and LOW_WATER 144                      1.938
=================================================== ================

With 48 tags and the latency of 32 tags the engine runs at 1.404, so the tags and the deeper run
FIFOs are not the limit. A larger allowance issues more reads ahead (141 in place of 54), but the
eight read slots then refuse them (223 times), and the rate improves by 2.5% only. A table of more
read slots was not tried.

4. Commands
-----------

The runs were made on af17d99 with the testbench and ``mk/rate.mk`` of this record, on four cores.
``make rate`` builds the bench with Verilator for each tag count in ``build/rate/TAGS`` with the
options of the signoff bench and ``-DTXE_READS_IN_FLIGHT=TAGS``, runs each run and seed from the
project root, and writes ``build/rate/rate.txt``. It fails when a run fails or prints no figure,
so at this commit it fails on seed 4 of ``workload``. A build of 32 tags gives the same figures
as the signoff bench.

.. code-block:: text

   taskset -c 8-11 make rate
   build/rate/48/obj/bench +verilator+seed+1 +seed=1 +test=rate +period_ns=1.12
   taskset -c 8-11 signoff run signoff/txe.toml --only design,bench -j 4 --out build/signoff/bench

``make rate`` in an empty ``build/rate`` took 5 min 13 s, three builds included. ``make rate`` at
d077aab, with the RTL of 0c62026 and the checks of pass 10 in runs ``setup`` and ``readback``,
gives every figure of section 2 again, to the last digit, and fails on seed 4 of ``workload``
in the same way. A ``rate`` run
takes 4 to 7 s and a ``rate_single`` run 20 to 30 s, the longer ones at 48 tags. ``signoff run ...
--only design,bench`` passes design (14 of 14) and bench (16 of 16) with the changed testbench.

5. Not Checked
--------------

* Seeds above 8, and ``rate_single`` with used_addr mod 8 = 0.
* The cause of section 3 rests on the probe counts and the trials above. No change to the avail
  cache was made, and a larger read table, which would need wider read indices through the fetch
  unit, was not built.
* Coverage and mutants were not run on the changed testbench. The new runs are not in the signoff
  bench.
