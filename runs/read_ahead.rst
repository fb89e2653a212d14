Bench Case for Reads Ahead of the Claims
========================================

The bench gains one check, inside the latency run, for a fault of the avail cache's read admission
that passed every run of the bench before it. The RTL is unchanged (29a7d14). The figures come
from these runs, each named where it is used:

- F15: ``signoff run signoff/txe.toml --only lock,design,bench -j 8`` at 9adc849, before the case;
- F16: the same with ``-j 4`` in a clone of ea62818 whose RTL carries the fault;
- F17: ``make bench CORES=8`` at ea62818, with its own build folder, beside F16;
- F18: the command of F15 at ea62818, alone on the machine;
- F19 and F20: the command of F15 at 9adc849 and then at cf86ac5, one after the other, alone on the
  machine.

Benches built outside signoff with its Verilator command gave the figures by seed.

1. Fault
--------

The fault changes one operator in the read admission of ``rtl/txe_avail_cache.sv``:

.. code-block:: text

   present: assign read_admit = read_free_found && (read_in_run || room);
   fault:   assign read_admit = read_free_found && (read_in_run && room);

With the fault no read ahead is ever admitted, and a demand read waits for room. A run that
finds an entry past its end that is neither cached nor requested gives the read up. The entry is
then read only when its own run is claimed. Commands, used elements and every rule of the host
model stay correct.

The rate runs can't show the fault. With the bench's seed it makes both rates better: 1.795
cycles a packet in run workload against 1.836, and 11.903 in run single against 12.557 (F16, F17).
Specification section 2.4 gives 11.9 cycles a packet in run single for a trial without the look
past the run.

2. Case
-------

The new check is described in the table below.

====================== ======== ===================================================================
check                  run      behaviour checked
====================== ======== ===================================================================
reads ahead of claims  latency  Queue 11 (size 256) gets 200 packets of one descriptor by one
                                doorbell, at a run limit of 1. The first avail read ends at entry
                                127, where its fourth segment ends. The run of entry 32 reaches 96
                                entries past its end, to entry 128, so it starts a read ahead there
                                (TXE Interface, section 5.1; specification section 4.3). That run
                                is claimed before its command leaves. The avail read that holds
                                entry 128 must leave before the command of entry 64.
====================== ======== ===================================================================

Under the fault, the read of entry 128 leaves when the run of entry 128 is claimed. At most the 32 runs of the walk FIFO, the walker's 8 packets and the runs in the avail and head
stages stand between that claim and its command. Such a read therefore leaves some 40 commands
before the command of entry 128, at the earliest. The limit of 64 lies between the two.

3. Results
----------

The count of commands that queue 11 had sent when the read of entry 128 left is given in the
table below. The seeds are bench seeds 1 to 8 (``+seed=N``), each with the same Verilator seed,
in benches built outside signoff from the present RTL and from a copy that carries the fault.

======================== =============== =========== =========
RTL                      commands        limit       verdict
======================== =============== =========== =========
present (29a7d14)        32 on each seed 64          pass
with the fault           128 on each seed 64         fail
======================== =============== =========== =========

In F16 the bench check fails on run latency alone, with 15 of 16 items, and the line below.

.. code-block:: text

   CHECK FAILED: reads ahead: entry 128 of queue 11 read after 128 commands, limit 64

The sign-off figures of F17 are the same as those of run F14. The bench passes 16 of 16 items.
Lines are 99.59% covered and branches 98.74%. The bench catches 28 of 30 mutants, and 18 of 20
in control. The survivors are 21, 27, 91 and 97, and 108 is set aside. The figures are 1.836
cycles a packet, 11 cycles from doorbell to command and 12.557 with one packet a grant.

The latency run takes 17,831 cycles, against 14,270 before the case. In F18 it took 1.21 s and
the twelve runs 39.1 s together. The same command at 9adc849, before the case (F15), gave 0.71 s and
30.7 s on this machine. The eleven runs that did not change took 26% longer in F18, so the
machine's speed moved between the two. In F17 the runs took 41 s together, with F16 beside them
on the machine, and signoff noted that over 40 s makes gatesim and mutants slow.

Signoff counted 44 s for the runs of F19 and 48 s for those of F20, and noted both over 40 s. The latency run took 0.81 s in F19 and 1.65 s in F20. The bench before the case thus
also passes 40 s when the machine is slow, and the case adds about a quarter to the latency run's
cycles. ``.ci/run`` in a fresh clone of cf86ac5, with an empty HOME, ran to its end with no
make error in 36 min 7 s. Its bench check passed 16 of 16 items, and signoff counted 41 s for
the runs.

4. Not Checked
--------------

- The gate-level runs were not repeated with the new case.
- The case shows the reads ahead that the fault loses. The fault's other half, a demand read
  that waits for room, is not shown by a check of its own.
- The case rests on a quiet engine, where read slots and free segments are plentiful and nothing
  holds the read ahead back. It runs last in the latency run, after the run's other queues have
  drained.
- Only entry 128 of one ring size and one start position is checked.
