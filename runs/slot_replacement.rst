Descriptor Slot Replacement (Review Row I5)
===========================================

A walker miss that found no free descriptor slot took any slot that was not filling, which could
be a slot that the head stage had read or hit for a run still in flight. The victim run shows
it. Queue 70's single packet is a chain through 140 blocks, and queue 71's run waits behind it
with four blocks prefetched:

.. code-block:: text

   CHECK FAILED: check 1 queue 71: fetch reads differ from the model (14 seen, 5 expected)

The four blocks were read 13 times in all. Commands stay correct, because the run that lost a
block reads it again, but each such read costs a host latency.

1. Fix
------

The rule is now that of specification section 4.3. The changes are listed in the table below.

======================== ===================================================================
file                     change
======================== ===================================================================
``txe_desc_cache.sv``    Slot 63 is kept for walker misses. The head stage neither reads
                         into it nor refreshes it. A flag on each slot marks a block that a
                         walker miss read and that no head-stage lookup has hit since. A
                         walker miss takes a free slot or a flagged one, then slot 63, and
                         otherwise returns a retry. A slot that a head-stage lookup hit at
                         the previous edge is excluded from both victims, as an allocated
                         one already was.
``txe_walker.sv``        A second pin mask for the slots, in epochs of eight runs.
``txe_fetch.sv``,        The head-stage and walker lookups carry a 4-bit epoch.
``txe_front.sv``
======================== ===================================================================

Keeping slot 63 alone cost the rate. The workload gave 2.253 cycles a packet, and the old RTL
with slot 63 taken from the head stage gave the same figure. In both, the head stage found no
free slot from about cycle 11,000 (packet 600) on and dropped prefetches, which later lookups
then issued late and the walker waited for. Pins in epochs of sixteen runs kept the slots of up
to 15 finished runs, and at 64 slots the workload had stayed just short of that point. With
epochs of eight the head stage found a free slot for every lookup of the run.

No logic was added to the tag compare. The victims are still registered a cycle ahead, the walker
mask replaces the mask of slots that are not filling, and slot 63 needs one registered bit.

2. Results
----------

The table below compares the RTL before and after the fix. The before column is from ``signoff run
signoff/txe.toml --only design,bench,coverage -j 3`` on a copy of this folder with the four files
restored, and the after column is from ``make bench CORES=3``. The mutant figures before are those
of ``runs/bench_cases.rst``.

================================ ==================== ====================
item                             before               after
================================ ==================== ====================
bench items                      16 of 16             16 of 16
workload, cycles a packet        1.792                1.795
doorbell to command, cycles      11                   11
one packet a grant, cycles       14.813               13.228
lines covered                    99.728% (2202/2208)  99.464% (2227/2239)
branches covered                 99.127% (908/916)    98.812% (915/926)
mutants caught, all              27 of 30             27 of 30
mutants caught, control          18 of 20             16 of 20
victim run (``make bench-open``) fails, 14 reads      passes
================================ ==================== ====================

The bench built outside the sign-off command gives the workload figures below for seeds 1 to 8.
Only seed 1 differs.

====== ======= =======
seed   before  after
====== ======= =======
1      1.792   1.795
2      1.777   1.777
3      1.813   1.813
4      1.844   1.844
5      1.803   1.803
6      1.792   1.792
7      1.816   1.816
8      1.833   1.833
====== ======= =======

The difference at seed 1 is 7 cycles at the end of the measured window (packets 800 to 2,538).
After the window the old RTL runs out of slots and the new one does not. Packet 5,000 then leaves
at cycle 18,397 against 19,859. These two figures come from scratch builds with a commit counter
added. The single run gives 13.227 against 14.816, 10.409 for both, 13.239 against 14.078 and
12.820 against 13.570 for seeds 1 to 4.

Mutants 96 (the free-slot search misses slots 32 to 39) and 103 (a slot takes the epoch of every
lookup) now survive. Both only take slots away from the head stage, and the workload rate caught
them while it ran at the edge of the slot supply, which it no longer does.

3. All Other Slots Pinned
-------------------------

A scratch scenario, run from a folder outside the project with separate expected-value files, pins
all slots but 63. Queues 71 to 74 publish 32 packets each with each head in a separate block. The
first run of each holds 16 blocks and the second runs find no free slot. Packet 14 of
queue 74 is a chain into a block that nothing has read. All 128 packets are sent, and only the
fetch-read check fails. The walker repeated a lookup 99 times and read into slot 63 23 times. Two
blocks (queue 72 at descriptor 336 and queue 74 at 240) were read twice, both of them blocks that a
walker miss had read and another walker miss replaced before use. No block that the head stage read
or hit was read again. The old RTL sends the same packets in 3,578 cycles against 4,138 and reads no
block twice here. The pinned slots that it took belonged to finished runs whose epoch was still
live, which the new rule does not tell apart from the slots of runs in flight.

4. Models
---------

``python3 -m pytest -q model`` passes 55 tests. Five of them cover the victim choice, and all five
fail on a copy of the model in which a walker miss may take any slot. ``make model`` passes the
new slot model (2,047,712 states in 8 s), and its variants BUG_TAKE_QUIET and BUG_NO_SPARE fail
with ``prefetched block read again`` and ``deadlock``. The message and pipeline models and their
ten variants give the results of the TXE Protocol Models document, section 5.

5. Not Checked
--------------

The retry that a walker miss returns when no slot is available is not reached by the twelve
runs (``txe_walker.sv`` lines 443, 558 and 578 in ``coverage/uncovered.txt``), while before the
fix it was. Only the scratch scenario of section 3 reaches it. The victim run stayed in ``make
bench-open``, which then failed with ``FAIL  victim passes``, because all twelve runs of the
sign-off bench were in use. Both cases have since moved into the sign-off runs
(``runs/bench_retry.rst``). No synthesis or placement of this RTL has run, and its timing is not
known. The new logic ends in registers outside the tag compare, but the walker's lookup epoch is
one bit wider and loads the select of that path with one more mux. The gate-level runs and the
equivalence check were not repeated.
