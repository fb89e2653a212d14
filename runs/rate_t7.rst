Sustained Rate Fixes (T7, T8)
=============================

The workload run gave 2.646 cycles a packet against 1.5, with the reads leaving in bursts far
below the tag limit. A trace of the run (a probe bound into the bench for the diagnosis and not
kept) found two causes, and commit 54c56b1 fixes both. Lock, design, bench, coverage and mutants
pass on that RTL, with the mutant survivors of run F1.

1. Causes
---------

The trace covers the steady part of the run, packets 800 to 2,538 (4,600 cycles):

======================================================= =================
figure                                                  before the fix
======================================================= =================
avail stage waiting for a free segment                  2,296 cycles
claim FIFO full                                         4,017 cycles
avail segments valid, of 64                             62.5 on average
read tags in flight, of 32                              19.5 on average
======================================================= =================

The avail stage took the first segment of a read and then waited for the walker to free each
further one. Each run behind it waited too, hits included. The head stage ran dry, the
descriptor reads stopped and the tags drained, until freed segments let the reads leave at once.
A read that finds no free segment for its next part is now cut after the segments that it
holds, as the existing cut at a cached segment does.

With that fix alone the run gave 1.956. The walker then held the descriptor cache's lookup port
while it streamed hits, for 11 cycles on average and up to 168, and the head stage's prefetch
waited with room in its job FIFO. A head-stage lookup that is refused in one cycle now goes
first in the next, so the walker waits one cycle at most.

2. Results
----------

The table below gives the bench figures before and after.

===================================== ============ ============
figure                                9f43dc2      54c56b1
===================================== ============ ============
workload, cycles a packet             2.646        1.792
workload, seeds 2 to 8                2.32 to 2.91 1.78 to 1.84
doorbell to command, cycles           11           11
one packet a grant, cycles a packet   14.84        14.8
===================================== ============ ============

The limit is now the avail cache. With 16 busy queues that advance together, each holds its walker
window and a read ahead, about 68 to 72 segments where the cache has 64. The avail reads therefore
average 74 entries in the steady state. At 32 tags, each held about 677 cycles, that bounds the rate
at about 1.64 cycles a packet. The seed figures come from the bench built outside the sign-off
command. The hit latency can grow by one cycle when a head-stage lookup meets the walker at the
port, which the latency run does not provoke.

3. Placement Trials
-------------------

Trial T7 placed 54c56b1 with the scripts of b20bf3b in a separate build folder (``make place``).
Trial T8 also compared the walker's and the head stage's requests with every tag before the select,
so that the walker's late valid selects only the 64 results. The table below compares the trials
with P7.

=============================== ============ ============ ============
figure                          P7           T7           T8
=============================== ============ ============ ============
RTL                             9f43dc2      54c56b1      T7 and both compares
setup WNS (slow, ideal clocks)  +17.8 ps     -34.3 ps     -66.3 ps
setup TNS                       0.0 ns       -0.13 ns     -0.09 ns
standard cells                  128,457      128,970      131,465
=============================== ============ ============ ============

T7's worst path runs from the walker's ``in_flight`` count through the request select into the
descriptor cache's tag compare (``s1_match``), the path that missed by 54.2 ps after routing in
F1 and by 3.8 ps at global route in G8. T8 clears that path but adds 2,500 cells, and its worst
path is another one, from ``queue_clear_queue`` to the read enable of a run-state macro. That
path was not among the worst ten of P7 or T7. The difference between T7 and T8 is therefore
within what one placement changes from another. The double compare is not taken.
