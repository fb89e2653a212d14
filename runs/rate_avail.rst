Avail Cache Read Ahead
======================

The workload run gave 1.792 cycles a packet against 1.5 at 54c56b1, with the avail reads cut to
74 entries on average because the 64 avail segments could not hold a read ahead for 16 busy
queues. The figures marked 54c56b1 below were measured again on the RTL of this checkout before
the change, and the sign-off figures match those recorded at 54c56b1. The avail cache of
``rtl/txe_avail_cache.sv`` now takes a segment when the data of a read arrives rather than when
the read is issued, and reads ahead from a low-water mark. No other RTL file changed. Lock,
design, bench, coverage and mutants pass on the new RTL, and the figure is still an open miss.

1. Cause
--------

A segment was taken when its read was issued. Each queue therefore held one read latency of its
advance in segments that had no data yet. A probe bound into the bench for the diagnosis (not
kept) gave the figures below for the steady part of the workload run with seed 1, packets 800 to
2,800.

===================================================== ============
figure                                                54c56b1
===================================================== ============
avail segments valid, of 64                           61.8
avail segments waiting for their data                 16.5
avail reads, entries on average                       72.7
fetch tags busy, of 32                                28.9
cycles the avail stage waited for a read slot         1,502 of 3,772
===================================================== ============

Over the whole run 5,696 avail entries were read for 5,120 packets. A segment read ahead but not
yet used became a victim as soon as the epoch of the run that read it ended, and 576 entries were
read twice.

2. Change
---------

The avail stage now checks each run up to its reach, LOW_WATER = 96 entries past its end or K, and
starts a read at the first entry up to the reach that is neither cached nor requested. The share
of a read in one segment (a part) is bound to a segment when a run first needs it or when its
data arrives. An arriving part takes only a free segment and is dropped otherwise, with the later
parts of its read. A read ahead is admitted only while the free segments, with an allowance of
eight, cover the unbound parts in flight and four more. Specification sections 2.8 and 4.3 give
the rules and the occupancy.

A lookup of the stage takes three cycles, and a stale segment that it finds could be replaced
under it. Arriving parts therefore never replace a valid segment. The fill engine and the stage
share one victim, and each decision to bind, drop or allocate uses table state at most one cycle
old and waits out the cycle after any change to either table.

3. Trials
---------

Each trial below ran the workload with seeds 1 to 8 (``+seed=N +verilator+seed+N``) on a bench
built outside the sign-off command. The first rows are versions of the design that were not kept.

============================================================ ============ ==============
version                                                      seeds 1-8    seeds 1-16
============================================================ ============ ==============
54c56b1                                                      1.809        1.875
parts bound on arrival, LOW_WATER 80, no admission           1.715
arriving parts may also replace a stale segment                           1.916, seed 1
                                                                          fails
reads ahead only when a run enters a new segment             1.893
this RTL with LOW_WATER 64, allowance 8                                   1.768
this RTL with LOW_WATER 80, allowance 8                      1.708        1.772
this RTL with LOW_WATER 96, allowance 8                      1.691        1.724
this RTL with LOW_WATER 80, allowance 4                                   1.775
this RTL with LOW_WATER 80, allowance 16                                  1.837
============================================================ ============ ==============

The rows marked this RTL ran before the two searches of section 5 were rebuilt, which moved the mean
of seeds 1 to 8 at LOW_WATER 96 from 1.691 to 1.690. Seed 1 of the third row sent commands with
wrong descriptors. A segment that the stage had found stale and was recording for its run was
replaced by an arriving part in the same cycles, which is why arriving parts now take free segments
only. Entry FIFOs of 8 and 16 runs, with reads ahead from the position of the stage itself, and a
read table of 16 slots were tried on earlier versions and were slower. Seeds 17 to 32 gave 1.936
with LOW_WATER 96 and 1.998 at 54c56b1. The workload figure varies widely from seed to
seed with either RTL.

4. Results
----------

The table below gives the bench figures before and after, from ``make bench CORES=3`` and from
the seed runs of section 3.

======================================== ==================== ====================
figure                                   54c56b1              this RTL
======================================== ==================== ====================
workload, cycles a packet                1.792                1.564
workload, seeds 1 to 8                   1.777 to 1.844       1.561 to 1.941
                                         (1.809 on average)   (1.690 on average)
doorbell to command, cycles              11                   11
one packet a grant, cycles a packet      14.813               13.168
======================================== ==================== ====================

The probe of section 1 gave the figures below with seed 1 on the new RTL.

===================================================== ============ ============
figure                                                54c56b1      this RTL
===================================================== ============ ============
avail segments valid, of 64                           61.8         60.5
avail segments waiting for their data                 16.5         5.2
avail reads in the window                             33           22
avail reads, entries on average                       72.7         98.9
fetch tags busy, of 32                                28.9         31.5
cycles the avail stage waited for a read slot         1,502        6
===================================================== ============ ============

Over seeds 1 to 8 the 178 avail reads of the steady window average 103 entries, 64 parts were
dropped, and an avail read took 689 to 1,071 cycles from issue to its last beat drained.

5. Checks
---------

``make bench CORES=3`` passes lock, design, bench (16 of 16), coverage (lines 99.49%, branches
98.30%) and mutants (26 of 30, and 14 of 20 in control). The survivors are 5, 13, 21 and 29, and
in control 90, 94, 96, 97, 102 and 103, none of them in the avail cache. A first pass gave 25 of
30, with survivors in the two victim searches and in the read-slot search. Its free search was
then folded into the one victim search, and the read slot is found by a plain loop, since a
search that always starts at slot 0 has a second half that nothing observes.

``python3 -m pytest -q model`` passes 55 tests. The model gains the reach rule, and
``model/gen_cases.py`` writes all expected files of ``tests/cases/`` unchanged. K is fixed while the
model settles a queue, and the reads ahead are therefore the reads that later runs would have
issued. The new tests of the reach fail with LOW_WATER set to 0. ``make model`` passes both models
and all eleven broken variants, among them BUG_READ_PAST_KNOWN (TXE Protocol Models, section 6).

A synthesis of the avail cache alone with Yosys and the slow LVT libraries, outside the flow,
gave 5,710 flip-flops and 24,922 cells against 5,204 and 19,944 for 54c56b1, a growth of
about 500 flip-flops and 5,000 cells.

6. Placement Trial
------------------

``make place`` on this RTL, in the build folder of this checkout with the scripts of the checkout,
gave the figures below against P8, the placement of 54c56b1. All figures are estimates on the
typical-only SRAM views.

=============================== ============== ==============
figure                          P8 (54c56b1)   this RTL
=============================== ============== ==============
cells after synthesis           not recorded   132,973
flip-flops                      29,120         29,626
standard cells after placement  128,970        133,881
setup WNS (slow, ideal clocks)  -34.3 ps       -96.4 ps
setup TNS                       -0.13 ns       -3.13 ns
hold WNS (fast, ideal)          -10.6 ps       -10.6 ps
=============================== ============== ==============

No path of the avail cache fails. Its worst endpoint, a ``segment_requested`` flop, keeps
+70.2 ps. The 81 failing endpoints lie in the descriptor cache (72, worst -96.4 ps, from the head
stage's ``row_change`` into the tag compare ``s1_match``), in fetch (4, worst -80.3 ps) and in
the run state (5, worst -16.8 ps). The tag compare and the run state also held the worst paths
of P8 and F1. The larger design places them longer, and the limit of -56 ps after placement is
missed.

7. Open Items
-------------

* The workload figure misses 1.5. Specification section 2.8 derives why 64 segments hold reads
  of 128 entries for 16 queues with almost no margin.
* Seeds 4 and 7 lose their time to one late avail read each, after which the walker waits a
  whole read latency for a descriptor slot.
* The single run spends about 10 cycles of the avail stage on each run, because the stage looks
  past the run for reads ahead, against 3 cycles without. A trial with LOW_WATER = 0 gives 11.9
  cycles a packet there.
* An intermediate version failed the setup run at the sign-off seed. A doorbell that the bench
  rings with an index beyond the published one reached the engine only after K had come within
  one ring of that index, and rule C1 moved K to it. The final RTL passes the run, and no other
  seed of 1 to 12 showed it. The check that the bench makes on such doorbells depends on when
  they are taken, so other timing can bring it back.
* Setup after placement misses -56 ps by 40 ps (section 6), on paths outside the avail cache.
* The design holds about 4,900 more cells and 500 more flip-flops after placement, against a
  design that is already far over the planned 52,000 cells.
