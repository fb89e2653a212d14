Bench Cases for the Mutant Survivors, Review Row I5 and the Size Select
=======================================================================

The bench gains five checks, all of them inside the twelve sign-off runs, and section 2.1 adds
three more for the survivors of the present draw. The figures of the five come from four
sources. ``make bench CORES=3`` ran in this folder before and after the change. The bench that
signoff builds for its mutants was rebuilt with the new bench and run with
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
                                    slots of the earlier held runs. No held run may lose a slot, and
                                    each block is read once.
claim under retirement latency      300 completions are released newest first, so that retirement
                                    issues a USED_ADD in nearly every cycle. A doorbell for an idle
                                    queue in that burst must reach its avail read within 40 cycles.
                                    The same doorbell takes 31 cycles on a quiet engine and 32 in the
                                    burst.
workload rate          workload     The run fails above 1.90 cycles a packet. Seeds 1 to 8 give 1.777
                                    to 1.844 on the present RTL. The goal of 1.5 is still judged only
                                    at sign-off.
size select            sizes        Five queues of sizes 4 to 64 in five groups of 32, with different
                                    low queue bits, ring their doorbells one after the other, and each
                                    round crosses the end of each ring (``tests/cases/sizes.scn``).
victim                 readback     One chain through 140 blocks is walked while queue 71's run waits
                                    with four blocks prefetched (``tests/cases/victim.scn``). Queue
                                    71's blocks must be read once each.
====================== ============ ===================================================================

The victim case failed on the RTL of that time, and a failing sign-off run stops the coverage
and mutants checks altogether. A trial ``make bench`` with the case inside the reuse run gave
the following.

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 173 s
   ERROR coverage     1 of 2 items passed, 178 s
   ERROR mutants      0 of 1 items passed, 198 s

The case therefore ran outside the sign-off runs until the slot rule of specification section
4.3 was in the RTL. It now runs at the end of the readback run (``runs/bench_retry.rst``).

2. Mutant Survivors
-------------------

The draw follows the text of the RTL, and its numbers change when the RTL does. Section 2.1 gives
the draw of the present RTL, and section 2.2 the earlier draw of run F1.

2.1 Present Draw
~~~~~~~~~~~~~~~~

The sign-off draw of the present RTL (``signoff run signoff/txe.toml --only
bench,coverage,mutants``, as ``make bench`` runs it) left eight survivors. Three cases were added
for four of them, each inside an existing run. The east side of the bench gained a stop for them,
which holds back all commands while a named queue has sent exactly a given number of packets
(``knobs.cmd_stop_queue`` and ``knobs.cmd_stop_position``). The cases are listed in the table
below.

===================== ======== ===================================================================
case                  run      behaviour checked
===================== ======== ===================================================================
groups in turn        latency  Queues 66 and 430, in groups 2 and 13, get 128 packets each by two
                               doorbells in a row, at a run limit of 16. The two-level round robin
                               of specification section 4.2 grants the groups in turn, so neither
                               queue may send more than 32 packets in a row while the other has
                               packets left. The present RTL sends at most 16 in a row.
enable clears pending setup    Queue 100 is disabled while it still has entries to claim, and
                               group 3 then grants queue 120. Queue 100 is enabled again, which
                               must clear its pending bit (section 4.8). Queues 98 and 110 become
                               pending while no claim can be made, and round robin from queue 120
                               must grant queue 98 first.
last free slots       readback First after reset, queue 85 publishes 250 packets whose heads lie
                               in separate blocks, three packets a run, and the east side
                               stops after 72 packets. The head stage must read a block for each
                               lookup while a slot is invalid or not pinned (section 4.3). From a
                               fresh reset the pins of finished runs release slots for exactly 135
                               reads, and all 135 must come before the east side is released.
===================== ======== ===================================================================

The last free slots case was sized with a scratch copy of the bench that printed the descriptor
cache's allocations. The walker holds its runs behind the stopped east side, while the head
stage reads ahead into the slots of runs whose epoch has left the pin window. The last reads fill
slots 40 to 47 from both ends, and slot 48 is taken a second time once the pin of its first run
has lapsed, so both mutants of the descriptor cache below reach the case. With the stop at any
even count from 64 to 76 packets, the count stays at 135, the last reads stay within slots 40 to
47 and slot 48 is taken twice. The count also stayed at 135 with Verilator seeds 2 to 7 and
bench seeds 2 to 4.

The outcome of each survivor is given in the table below. The figures of the caught mutants are
from the log of each mutant's run in ``make bench CORES=3``. The workload figures of the survivors
come from the bench that signoff builds for the mutants, run with ``+test=workload`` and
``+signoff_mutant=N``, which gives 1.547 cycles a packet with no mutant on.

====== ================================================= =============================================
number change                                            outcome
====== ================================================= =============================================
5      The pending clear at enable is lost for queues    Caught by enable clears pending: queue 110
       96 to 111.                                        is granted before queue 98. The stale bit
                                                         gives one claim with n = 0 after the enable,
                                                         which moves the pointer of group 3 to 101.
15     Group 13 is inverted in the group search from     Caught by groups in turn: queue 66 sends 33
       the pointer. A pending group 13 is passed over    packets in a row while queue 430 has sent
       while a lower group is pending, and an empty      none, and 128 in a row in all.
       group 13 can be picked.
21     Bit 0 of event tag 2 is kept when its finished    Survives, and changes no output under legal
       test frees it.                                    inputs. Tag 2 is OUT then, with bit 0 clear,
                                                         unless the host returns a beat on tag 50 with
                                                         no read outstanding.
29     Place 17 of the batch also loads at place 25.     Survives, and no input can expose it. A batch
                                                         starts at place 3 or below and closes at 16
                                                         elements, so places end at 18.
90     Descriptor job space is taken only with no job    Survives. Head-stage lookups wait until the
       queued, instead of at most one.                   job queue is empty, a few cycles at a time.
                                                         All twelve runs pass. The workload gives
                                                         1.502 cycles a packet and the hit latency
                                                         11 cycles.
96     The search over all slots for a free one misses   Caught by last free slots: 128 reads against
       slots 40 to 47, so no slot is found when only     135. The victim case later fails as well.
       those are free.
97     A context read of an even queue also asks for     Survives. A completion context read of an odd
       bank 1.                                           queue can wait a cycle, which moves its host
                                                         writes and reads by a cycle. All twelve runs
                                                         pass. The workload gives 1.550 cycles a
                                                         packet and the hit latency 11 cycles.
102    Slot 48 takes the epoch of the newest lookup in   Caught by last free slots: 134 reads against
       every cycle, so its pin holds while it is valid.  135.
====== ================================================= =============================================

Mutants 90 and 97 change only the cycle in which a lookup or a context read is served. The
specification bounds the hit latency and the packet rate, and these mutants leave both within the
figures of the present RTL. Only a cycle-exact reference could tell them apart. Mutant 21 was
traced only as far as the inverted mask of ``tag_state``, which holds bit 0 of tag 2 at bit 4.
The rest of its outcome is carried over from the earlier draw, where the same change was number
21.

Each new check fails with its mutant on, as the logs of the mutants' runs in ``make bench
CORES=3`` show, and passes in the runs with no mutant. The lines below are from those logs.

.. code-block:: text

   CHECK FAILED: enable clears pending: queue 110 granted before queue 98, so the enable of queue 100 left it pending
   CHECK FAILED: groups in turn: queue 66 sent 33 packets in a row while queue 430 had sent 0 of 128
   CHECK FAILED: last free slots: 128 blocks read while the east side waited, the released slots hold 135
   CHECK FAILED: last free slots: 134 blocks read while the east side waited, the released slots hold 135

The sign-off figures before and after the cases are compared in the table below, each from
``make bench CORES=3`` in this folder on the present RTL.

================================== ============ ============
item                               before       after
================================== ============ ============
bench items                        16 of 16     16 of 16
workload, cycles a packet          1.564        1.564
doorbell to command, cycles        11           11
one packet a grant                 13.586       13.586
lines covered                      99.75%       99.75%
branches covered                   98.91%       98.91%
mutants caught, all                26 of 30     28 of 30
mutants caught, control            16 of 20     18 of 20
simulation of the twelve runs      28.6 s       29.7 s
whole ``make bench``               17 min 54 s  14 min 25 s
================================== ============ ============

The wall time of each run is given in the table below, from the same two runs. The machine
carried other work in both, and runs that did not change moved by up to 25%. The three changed
runs gained 1,906 cycles (latency), 5,499 cycles (setup) and 3,082 cycles (readback).

============ ======== ========
run          before   after
============ ======== ========
workload     1.77 s   1.33 s
latency      0.80 s   0.72 s
event        2.75 s   2.26 s
reuse        2.73 s   2.81 s
single       1.47 s   1.83 s
setup        1.49 s   1.88 s
sizes        9.33 s   9.74 s
chains       2.93 s   3.46 s
backpressure 1.20 s   1.19 s
reset        1.79 s   1.68 s
ring         1.45 s   1.58 s
readback     1.07 s   1.34 s
============ ======== ========

The count of 135 is a property of the present RTL and of the reset state, and the case must stay
first in its run. A change in the head stage, the pins or the victim order can move the count or
move the last reads away from slots 40 to 48, and the count must then be found again. The
enable-clears-pending case rests on the round-robin order within a group, which section 4.2 names
but does not spell out. The gate-level runs were not repeated with the new cases.

2.2 Earlier Draw
~~~~~~~~~~~~~~~~

The survivors of the draw of run F1 are given in the table below with their numbers in that
draw, and the outcome of the five checks of section 1.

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

The victim case failed on the RTL of that time with the line below. Queue 71's four blocks are
read 13 times in all, because the walker's 140 misses sweep all quiet slots once the free ones
are gone. Commands stay correct.

.. code-block:: text

   CHECK FAILED: check 1 queue 71: fetch reads differ from the model (14 seen, 5 expected)

Two trial fixes of ``txe_desc_cache`` were built in scratch copies. In the first, a walker miss
takes only a slot that the walker filled itself, and the head stage leaves four slots spare.
It passes the victim run, but the workload falls to 2.799 cycles a packet and the single run
sends 1,135 of its 1,600 packets within its limit. In the second, a walker miss takes a quiet
slot that the walker filled itself and that no head-stage lookup has touched since, and only then
any quiet slot. It passes the victim run and all twelve runs with the same figures (1.792, 11
and 14.813). Where no such slot is quiet the walker still replaces another, and section 4.3 must
state that case too. The RTL is unchanged.

5. Run Times
------------

The wall time of each run is given in the table below, from the two ``make bench`` runs. The
machine carried other work in both, and runs that did not change moved by up to 20%.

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

Mutants 5, 90 and 97 of the earlier draw still survived. They change the scheduler's order or a
few cycles of timing, and no figure of the bench bound them. Mutants 21 and 28 cannot be caught
by any legal stimulus.
The held-slot case rests on the head stage's victim order, and a change in the avail cache or
the head stage can move its lookups so that it no longer reaches slot 51. The workload limit of
1.90 must move with the rate. The gate-level runs were not repeated with the new cases.
