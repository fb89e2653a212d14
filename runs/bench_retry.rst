Bench Cases for the Walker Retry and Review Row I5
==================================================

The victim case of ``runs/bench_cases.rst`` passes since the slot rule of specification section
4.3, and it now runs inside the twelve sign-off runs. A second case reaches the walker's retry,
which none of the twelve runs reached before. ``make bench-open``, ``mk/open.mk`` and the
pending row ``bench_open_victim`` are gone, and ``make test`` no longer fails on a passing case.

The figures come from three sources. ``make bench CORES=3`` ran in this folder after the change.
Benches built with Verilator outside signoff ran single runs (``+test=NAME +period_ns=1.12``,
with ``+verilator+seed+1`` where a seed is named) on the present RTL and on scratch copies outside
the project: the RTL before cc5d75d, a copy with a ``$display`` at the walker's retry, two
broken forms of the retry path and hand-built forms of mutants 96 and 103.

1. Cases
--------

The two cases are listed in the table below. Both are scripted, with expected reads from the
reference model through ``model/gen_cases.py``.

============ ============ ========================================================================
case         run          behaviour checked
============ ============ ========================================================================
victim       readback     ``tests/cases/victim.scn`` after the held-slot and read-back scenarios,
                          at a read latency of 24 cycles. Queue 70's chain through 140 blocks is
                          walked while queue 71's run waits with four blocks prefetched, and
                          queue 71's blocks must be read once each.
walker retry latency      ``tests/cases/retry.scn``, first after reset. Queues 90 to 93 publish
                          32 packets each with each head in a separate block. Packet 14 of queue 93
                          chains into block 1008, which nothing else reads. Commands, used index,
                          avail_event, MSI-X requests and fetch reads are compared with the model.
============ ============ ========================================================================

The retry case works as follows. The eight runs of 16 packets are claimed in the first epoch, and
all pins hold until the last of them is walked. The four first runs need 64 slots, and the
head stage reads into 63. Packet 15 of queue 93 is the only first-run head that is not
prefetched. Packet 14 hits its head, and the walker's lookup for packet 15, issued behind it,
misses and takes slot 63. The lookup for descriptor 1008 then finds slot 63 filling and no other
slot, and it is repeated after 15 cycles until the fill ends. The case must stay first in its run,
because the epochs are counted from reset.

The model reads each block once. Section 4.3 lets a block that only walker misses read be replaced
before its packet uses it, since slot 63 is never pinned and the slots that the walker took go to
later walker misses. A new scenario step, ``reread Q D ...``, names such blocks. Each may be seen
once more than the model reads it, and never twice more. ``model/gen_cases.py`` encodes the step for
the bench (code 16) and leaves it out of the text that the model reads. The retry case names the
heads of the four second runs and the head of packet 15 of queue 93, none of which the head stage
reads. All other blocks must match the model exactly. The test of the committed cases in
``model/test_txe_model.py`` reads the scenarios through the same filter.
``python3 -m pytest -q model`` passes 56 tests, and fails that test for the retry case when a word
of ``retry_expect.hex`` is changed.

2. Results
----------

On the RTL before cc5d75d the readback run fails at the victim case, and the latency run passes.
Queue 71's blocks are read ten times here instead of 14 when the case had a run to itself, because
the case now follows two other scenarios. On the present RTL both runs pass.

.. code-block:: text

   CHECK FAILED: check 1 queue 71: fetch reads differ from the model (10 seen, 5 expected)

With the ``$display`` copy the latency run repeats the lookup of queue 93's descriptor 1008 three
times. Coverage of ``make bench`` no longer lists ``txe_walker.sv`` lines 443, 558 and 578.
Without the reread step the retry case fails on the present RTL, on blocks 272 of queue 90, 336
of queue 91 and 240 of queue 93, each read twice:

.. code-block:: text

   CHECK FAILED: check 1 queue 90: fetch reads differ from the model (34 seen, 33 expected)
   CHECK FAILED: check 1 queue 91: fetch reads differ from the model (34 seen, 33 expected)
   CHECK FAILED: check 1 queue 93: fetch reads differ from the model (35 seen, 34 expected)

Two broken forms of the retry path were built in scratch copies. Both fail the latency run at the
retry case, as given in the table below. With the seed of the sign-off runs
(``+verilator+seed+1``) the reuse run passes on both. With Verilator's default seed it reaches
the retry 17 times and fails on both, on queue 134, while with seed 1 it never reaches the retry.

====================================== =========================================================
broken form                            first failure in the latency run
====================================== =========================================================
the walker takes a retry as a hit      ``queue 93 position 14 descriptor 1: command
                                       0000000000000000/0, driver published ...``
a walker miss takes slot 63 while it   ``scenario retry step 266: traffic did not drain within
fills                                  60000 cycles``, then 16, 16, 16 and 14 of 32 packets sent
====================================== =========================================================

The figures of ``make bench CORES=3`` are given in the table below, beside those of
``runs/slot_replacement.rst``.

================================ ==================== ====================
item                             before               after
================================ ==================== ====================
bench items                      16 of 16             16 of 16
workload, cycles a packet        1.795                1.795
doorbell to command, cycles      11                   11
one packet a grant, cycles       13.228               13.228
lines covered                    99.464% (2227/2239)  99.732% (2233/2239)
branches covered                 98.812% (915/926)    99.136% (918/926)
mutants caught, all              27 of 30             27 of 30
mutants caught, control          16 of 20             16 of 20
================================ ==================== ====================

The survivors are those of ``runs/slot_replacement.rst``: 5, 21 and 28 of the draw over all
modules, and 90, 96, 97 and 103 in control.

3. Mutants 96 and 103
---------------------

No check that catches them was found. Hand-built forms of both pass all twelve runs in the
standalone bench with ``+verilator+seed+1``: 96 as a search over all slots that skips slots 32 to 39
in ``u_free_low``, and 103 as slot 48 loading its epoch in every cycle. Form 103 moves the single
run to 13.988 cycles a packet from 13.228, which no check binds. In the retry case the head stage
fills the slots upward from 0 and downward from 62, and the search from the pointer reaches slots 32
to 39 before it wraps. Form 96 changes nothing there.

A trial scenario held four runs of 16, 16, 16 and 15 single-descriptor packets, 63 blocks in all,
and checked that no held run made a fetch read after its first command. The present RTL issued
the three later held runs 344 to 435 cycles after their read-backs, beyond the bench's bound of
HOLD_CYCLES + 64, and form 96 made no extra read. The scenario was not kept.

4. Run Times
------------

The wall time of each run in the bench of ``make bench`` is given in the table below. The
machine carried other work.

============ ========
run          time
============ ========
workload     1.90 s
latency      0.69 s
event        2.51 s
reuse        3.46 s
single       1.85 s
setup        1.50 s
sizes        9.22 s
chains       3.02 s
backpressure 1.58 s
reset        2.02 s
ring         1.42 s
readback     1.20 s
all twelve   30.4 s
============ ========

The whole ``make bench`` took 18 minutes 21 seconds, most of it in the mutants check.

5. Not Checked
--------------

The retry case rests on the claim count from reset, on the head stage's victim order and on the
walker issuing a head lookup behind a chain's first hit. A change in the head stage, the scheduler
or the slot count can move it off the retry, which the coverage check will then show. The
specification's table of runs (section 14) does not name either case. The gate-level runs were
not repeated with the new cases.
