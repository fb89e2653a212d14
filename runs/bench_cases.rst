Bench Cases for the Mutant Survivors, Review Row I5 and the Size Select
=======================================================================

The bench gains five checks, all of them inside the twelve sign-off runs. The figures below
come from four sources. ``make bench CORES=3`` ran in this folder before and after the change.
The bench that signoff builds for its mutants was rebuilt with the new bench and run with
``+signoff_mutant=N``. Scratch copies of the RTL outside the project held the wrong size selects
and the trial fixes of row I5, and the victim case first ran in a bench built outside signoff.

1. Cases
--------

The new checks are listed in the table below. The scripted cases take their expected reads from
the reference model through ``model/gen_cases.py``.

====================== ============ ===================================================================
check                  run          behaviour checked
====================== ============ ===================================================================
held slots             readback     Three runs are held at once with 16, 32 and 4 blocks
                                    (``tests/cases/slots.scn``). Their lookups come back to back, so
                                    the victims alternate between the lowest free slot from the pointer
                                    and the highest free slot, and the later lookups land just below the
                                    slots of the earlier held runs. No held run may lose a slot, so
                                    every block is read once.
claim under retirement latency      300 completions are released newest first, so that retirement
                                    issues a USED_ADD in nearly every cycle. A doorbell for an idle
                                    queue in that burst must reach its avail read within 40 cycles.
                                    The same doorbell takes 31 cycles on a quiet engine and 32 in the
                                    burst.
workload rate          workload     The run fails above 1.90 cycles a packet. Seeds 1 to 8 give 1.777
                                    to 1.844 on the present RTL. The goal of 1.5 is still judged only
                                    at sign-off.
size select            sizes        Five queues of sizes 4 to 64 in five groups of 32, with different
                                    low queue bits, ring their doorbells one after the other, and every
                                    round crosses each ring's end (``tests/cases/sizes.scn``).
victim                 readback     One chain through 140 blocks is walked while queue 71's run waits
                                    with four blocks prefetched (``tests/cases/victim.scn``). Queue
                                    71's blocks must be read once each.
====================== ============ ===================================================================

The victim case failed on the RTL of that time, and a failing sign-off run stops the coverage
and mutants checks altogether. A trial ``make bench`` with the case inside the reuse run gave
this:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 173 s
   ERROR coverage     1 of 2 items passed, 178 s
   ERROR mutants      0 of 1 items passed, 198 s

The case therefore ran outside the sign-off runs until the slot rule of specification section
4.3 was in the RTL. It now runs at the end of the readback run (``runs/bench_retry.rst``).

2. Mutant Survivors
-------------------

The survivors of the sign-off draw are given in the table below with their numbers in that draw.
The draw numbers the survivors as run F1 did, and mutants in ``txe_avail_cache`` may be renumbered
once that file changes.

====== ================================================ =============================================
number change                                           outcome
====== ================================================ =============================================
5      The scheduler's pending clear at enable is lost  Survives. The stale bit gives one claim with
       for queues 96 to 111.                            n = 0 after the enable. No command, write or
                                                        read changes, only the round-robin pointers.
21     Bit 0 of event tag 2 is kept when its finished   Survives, and changes no output under legal
       test frees it.                                   inputs. Tag 2 is OUT then, with bit 0 clear,
                                                        unless the host returns a beat on tag 50 with
                                                        no read outstanding.
28     Place 17 of the batch also loads at place 25.    Survives, and changes no output. A batch starts
                                                        at place 3 or below and closes at 16 elements,
                                                        so places end at 18.
90     Descriptor job space is taken at 0 queued jobs   Survives. Head-stage lookups wait a few cycles
       instead of 1.                                    longer. The workload gives 1.796 cycles a
                                                        packet against 1.792.
94     The run state's completion port always wins.     Caught by claim under retirement: 284 cycles
                                                        against the limit of 40.
96     The free-slot search misses slots 32 to 39.      Caught by the workload rate: 2.007 cycles a
                                                        packet.
97     A context read of an even queue also asks for    Survives. A completion context read on bank 1
       bank 1.                                          can wait a cycle. The workload gives 1.791.
103    Slot 48 takes the epoch of every lookup.         Caught by the workload rate: 2.244 cycles a
                                                        packet.
104    Slot 51 keeps its epoch from reset.              Caught by held slots: queue 82 makes 36 fetch
                                                        reads where the model makes 35.
====== ================================================ =============================================

The mutant bars before and after the change are compared in the table below, each from
``make bench CORES=3`` in this folder.

============================ =========== ===========
item                         before      after
============================ =========== ===========
mutants caught, all          27 of 30    27 of 30
mutants caught, control      14 of 20    18 of 20
lines and branches covered   99.7, 99.1% 99.7, 99.1%
============================ =========== ===========

3. Size Select
--------------

Three wrong forms of the scheduler's size select were built in scratch copies of the RTL and run
with the sizes run. W1 takes the group from ``rs_front_queue[7:4]``. W2 takes the group of the
other candidate at the front port. W3 takes the queue within the group from the operation of the
next cycle. The present RTL passes the new case. Each wrong form fails it, first on queue 77:

.. code-block:: text

   CHECK FAILED: queue 77: descriptor read of 16 bytes, ring size 8 needs 128

W1 also fails the older scripted part, on queue 41. W2 and W3 pass that part, and without the new
case the random traffic of the same run catches them later, on the avail reads of queue 195.

4. Review Row I5
----------------

The victim case failed on the RTL of that time with the line below. Queue 71's four blocks are read 13
times in all, because the walker's 140 misses sweep every quiet slot once the free ones are gone.
Commands stay correct.

.. code-block:: text

   CHECK FAILED: check 1 queue 71: fetch reads differ from the model (14 seen, 5 expected)

Two trial fixes of ``txe_desc_cache`` were built in scratch copies. In the first, a walker miss
takes only a slot that the walker filled itself, and the head stage leaves four slots spare.
It passes the victim run, but the workload falls to 2.799 cycles a packet and the single run
sends 1,135 of its 1,600 packets within its limit. In the second, a walker miss takes a quiet
slot that the walker filled itself and that no head-stage lookup has touched since, and only then
any quiet slot. It passes the victim run and all twelve runs with the same figures (1.792, 11
and 14.813). Where no such slot is quiet the walker still replaces another, so section 4.3 must
state that case too. The RTL is unchanged.

5. Run Times
------------

The wall time of each run is given in the table below, from the two ``make bench`` runs. The
machine carried other work in both, so runs that did not change moved by up to 20%.

============ ======== ========
run          before   after
============ ======== ========
workload     1.38 s   1.61 s
latency      0.30 s   0.46 s
event        2.13 s   2.42 s
reuse        2.90 s   2.40 s
single       1.74 s   1.59 s
setup        1.37 s   1.68 s
sizes        8.65 s   9.34 s
chains       3.32 s   3.21 s
backpressure 1.10 s   1.18 s
reset        1.87 s   1.49 s
ring         1.28 s   1.07 s
readback     0.41 s   0.79 s
all twelve   26.4 s   27.2 s
victim                0.23 s
============ ======== ========

The whole ``make bench`` took 18 minutes 36 seconds before and 15 minutes 23 seconds after,
mostly in the mutants check. There the sizes run took 8.4 s of processor time with no mutant
on, against the limit of 52 s that signoff set for each mutant's run.

6. Not Checked
--------------

Mutants 5, 90 and 97 still survive. They change the scheduler's order or a few cycles of timing,
and no figure of the bench binds them. Mutants 21 and 28 cannot be caught by any legal stimulus.
The held-slot case rests on the head stage's victim order, and a change in the avail cache or
the head stage can move its lookups so that it no longer reaches slot 51. The workload limit of
1.90 must move with the rate. The gate-level runs were not repeated with the new cases.
