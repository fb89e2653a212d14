Claim Cancel, Read-back Hold and Insertion with OCV (Pass 10)
=============================================================

Two faults of the RTL of 291aa5b were mended, each with a testbench check that fails before the
mend and passes after it, and the clock insertion is now read with the constraints' 5% OCV.
The block is laid out again from synthesis as pass 10, ``make gds`` at 0c62026 in a fresh
clone with an empty build folder. A first placement at af17d99 (P18) was stopped, because its
worst paths ran through the new cancel term into the run state's size lookup.

1. Cancelled Claim
------------------

A claim that waits for credits is cancelled when its queue starts to be disabled
(``claim_cancel``). The run-state port chose between a waiting update and the claim without
looking at the cancel, so when an update waited and the claim had the turn, the port carried the
cancelled claim with a valid taken from the update. The run state executed it, and the
scheduler returned its run and idle credits as cancelled at the same time. The run reached the
fetch unit after the quiesce had sampled the front end, so the OK response could leave before
its commands, and the extra credit later pushed a claim into the full claim FIFO, which dropped
it. The next run of that queue was then walked at the dropped claim's positions.

In ``txe_scheduler`` the port is now valid for a claim only while it is not cancelled
(``claim_live``). The choice between update and claim stays the plain one, so the cancel
compare does not reach the port select, and an update that waits beside a cancelled claim goes
one cycle later. A cancelled claim therefore never reaches the run state and returns its
credits once. Group-stage bits that wait for credits also lose the bit of the queue being
disabled, so that a claim cannot be loaded from bits taken before a disable once the disable
has been answered.

2. Hold of a Run Claimed Before the Read-back
---------------------------------------------

The walker set aside any run of a held queue. A run claimed before the read-back, such as the
run whose claim made the queue idle, could then reach the walker input after the hold was set.
It was parked, the read-back's own run then waited behind it at the walker input, and the
walker stopped until HOLD_CYCLES had passed. The hold entry now records P as the read-back
passed the run state (``hold_set_position``). A run of the held queue is set aside only if it
starts at or above that P, so a run claimed before the read-back passes.

3. Checks
---------

The disable check follows the other parts of run ``setup``: one queue is disabled and enabled
again 50 times, each time with new entries and a doorbell while six other queues stream
doorbells, and once while the east side stalls. The queue must be silent after each OK
response, and the scoreboard checks every other queue's descriptors, avail order and used
heads. The hold check follows run ``readback``: eight rounds of the read-back race behind a
40-packet backlog of another queue with ``tx_cmd_ready`` high one cycle in four. The run claimed
before the read-back must leave within 40 cycles of the previous command, a third queue must
send within 192 cycles, and the held run must wait for its doorbell and leave within 12 cycles
of it. The signoff bench takes twelve runs at most, so both checks joined existing runs.

The table below gives ``signoff run signoff/txe.toml --only bench`` with the testbench of
b63918b on the RTL before and after the mends.

=========== ===================== ========================================================
RTL         bench                 failing line
=========== ===================== ========================================================
291aa5b     14 of 16 items        setup: no command for 2000 cycles while queues 151 (13
                                  unsent) ... 336 (15 unsent) have known entries;
                                  readback: hold round 0: queue 274 sent 0 of the 2
                                  packets claimed before the read-back within 196 cycles
0c62026     16 of 16 items        none
=========== ===================== ========================================================

Standalone runs of the two checks, made while they were still runs of their own, with seeds 1 to
16 all pass on af17d99, and on 291aa5b the hold check fails on every
seed and the disable check within 8 to 18 disables on seeds 1 to 8.

4. Insertion with OCV
---------------------

The specification's insertion limit of 350 ps stands at SS with 5% OCV. ``targets.py``,
``clock_report.py``, the tree report of ``cts.tcl`` and the aim of ``route_vt.tcl`` read the
arrivals with the derates removed, so the 333.4 ps of run F7 and the 338.0 ps of E28 were about
350.1 and 354.9 ps with the SDC's late derate of 1.05. All four now keep the derates, and the
threshold-voltage step aims the latest ``clk`` sink at 347 ps with them.

5. Pass 10
----------

P18 is the placement of af17d99, which read -48.1 ps at SS (TNS -0.139 ns) against -13.5 ps for
P17. Its worst paths ran from the selected queue (``queue_clear_queue``) through the cancel
compare and ``choose_update`` into the 512-way size lookup to ``u_run_state.s1_size_log2``. It
was stopped in the tree stage, and 0c62026 took the cancel off the port select.

The table below gives the stages of pass 10 as they ended, from the flow's own reports.
Sign-off run F8 on E30 reads the same setup at SS (+10.7 ps) and hold at FF (+6.8 ps)
(``signoff_f8.rst``).

====== ========= ========= ========= ======== ======== ============================================
run    stage     setup WNS setup TNS hold WNS overflow note
====== ========= ========= ========= ======== ======== ============================================
P18    placement -48.1 ps  -0.139 ns -10.4 ps          af17d99, stopped in the tree stage
P19    placement -101.5 ps -1.842 ns -8.7 ps           141,098 cells, 29,907 flip-flops
C19    tree      -24.0 ps  -0.053 ns +11.3 ps          insertion 322.7 ps with OCV, skew 57.5 ps,
                                                       7,555 hold buffers (2.44%)
G19    global    +18.1 ps  0.0 ns    +7.9 ps  0        1,764,564 um of global route
R19    route                                           no marker after six iterations, 1 h 10 min on
                                                       10 threads, 27.3 GB peak
L19    leaves    -10.1 ps  -0.037 ns -6.6 ps           6 leaves split, worst clock pin 54.9 ps at TT;
                                                       77 slew pins, from the repair's extraction
                                                       before the repair
E29    repair    +10.7 ps  0.0 ns    +8.1 ps           238 cells added, 23 resized, 521 nets; full
                                                       route 48,378 to 0 markers in 1 h 19 min,
                                                       36.4 GB peak; 11 slew pins
E30    vt swap   +10.7 ps  0.0 ns    +6.8 ps           107 swaps, no slew pin, every net keeps its
                                                       wires; latest clk sink 355.0 ps with OCV
====== ========= ========= ========= ======== ======== ============================================

The threshold-voltage step E30 found the latest ``clk`` sink at 359.9 ps with the derates, and
swapped 102 of the 110 leaf drivers later than 347 ps in its first round, then 3 and 1. Its
report lines are below. The 21 drivers that remain have no faster variant that the step may use, so the insertion with
OCV stays at 355.0 ps, a miss of the 350 ps limit, with the flow's extraction. The leaf swaps
moved the captures earlier and took hold from +8.1 to +6.8 ps.

.. code-block:: text

   route_vt: clock round 1, latest sink 359.9 ps, 102 of 110 leaf drivers swapped
   route_vt: clock round 2, latest sink 355.0 ps, 3 of 24 leaf drivers swapped
   route_vt: clock round 3, latest sink 355.0 ps, 1 of 22 leaf drivers swapped
   route_vt: latest clock sink 355.0 ps with derates, 21 leaf drivers later than 347.0 ps
   route_vt_apply: 107 cells swapped, every net keeps its wires

The detailed route R19 ends with no marker. Its markers after each iteration were 48,813, 7,029,
5,371, 165, 9 and 0 (R17 of pass 9: 50,795, 7,352, 5,572, 196, 1, 1 and 0), with 1,485,877 um of
wire and 1,715,739 vias. Before the repair, L19 reads -10.1 ps (TNS -0.037 ns), -6.6 ps of hold
and 77 slew pins, against -31.7 ps, -0.134 ns, -5.7 ps and 197 pins for L17.

``signoff run signoff/txe.toml --early`` on P19's global placement passes lock, placement,
exceptions, constrained and sdc, and ``make floorplan-check`` on it passes every item but the
pending utilization, which reads 56.12% of the core.

P19 misses the specification's limit of -56 ps after placement. Its worst path runs from the
selected queue to the full flag of the fetch unit's avail job FIFO (``u_avail_jobs.full``)
through a buffer and an inverter that drive 20 and 16 loads with 126 and 154 ps of slew, the
estimate before the tree stage's repair. The tree stage and the global route repaired it, and
G19 closes with 18.1 ps to spare.

``make -j 6 handoff`` on E30 in the same clone (run H2, 17 min) wrote the views and stopped at
the model check, which compares the slack of every port in the flat block and in its timing
model. Four of the 4,810 port slacks at SS, in each mode, are apart by more than 10 ps, and none
at TT or FF. E28 of pass 9 had none. Run F8 wrote the views again and gives the same lines.

.. code-block:: text

   FAIL  pass_in[27] setup slack 28.4 ps in the model, 41.4 ps in the block
   FAIL  pass_in[27] hold slack 354.4 ps in the model, 341.5 ps in the block
   FAIL  pass_in[17] setup slack 106.5 ps in the model, 116.9 ps in the block
   FAIL  pass_in[17] hold slack 294.4 ps in the model, 283.9 ps in the block
   FAIL  func at slow: 4810 slacks compared, 4 apart by more than 10.0 ps or timed on one side

The cause was read from ``txe_slow.spef`` of the hand-off and from the flow's databases with short
OpenROAD scripts, outside the flow. In ``txe_slow.spef`` the nets of 14 west-edge ports,
``pass_in[17]`` to ``[24]``, ``[26]`` to ``[29]``, ``[38]`` and ``[44]`` (pins at y = 8.2 to 17.4
um), hold 14 to 20 fF and 1.3 to 2.9 kOhm of wire, where every other port net holds under 9 fF. Each
of them drives one cell, a hold buffer that the tree stage's repair put between the pin and the
input buffer. In ``4_cts.odb`` these buffers stand 2.3 to 5.0 um from the west edge; in
``5_grt.odb`` they stand 19.0 to 22.7 um from it. The global-route stage's repair adds 90 buffers
for slew, 30 for setup and 1,353 hold buffers, and each of its two legalizations reports a largest
move of about 20 um. The south-west box of x < 22 um and y < 13 um, which the soft blockage of a
macro channel enters at x = 16.6 um, holds 368 BUFx2 cells in ``5_grt.odb`` against 314 in
``4_cts.odb``. The model takes the port net as a lumped load on the top's driver, where flat timing
has the driver's resistance in front of the wire, so the driver's delay reads too long. The other
ports of the group read 6 to 9 ps apart at SS. ``place.tcl`` holds a port's only load beside its pin
at placement, but the tree and global-route stages do not. A fix holds it there through those
legalizations too, which needs a new layout from the tree stage, and has not been made.

=============== ============ ======================= ======== ================
port            hold buffer  x in 4_cts, 5_grt (um)  net (fF) gap, setup, hold
=============== ============ ======================= ======== ================
``pass_in[17]`` hold36666    5.0, 21.1               19.1     10.5, 10.5 ps
``pass_in[21]`` hold36679    4.4, 21.1               20.2     5.9, 8.9 ps
``pass_in[26]`` hold36660    3.6, 20.8               19.1     8.2, 9.0 ps
``pass_in[27]`` hold36671    2.3, 21.7               18.9     13.0, 12.9 ps
``pass_in[29]`` hold36658    4.0, 22.2               13.8     9.0, 9.1 ps
=============== ============ ======================= ======== ================

``make clock-report`` on E30 with the hand-off's extraction reads the arrivals with the derates.
The table below gives its figures for ``clk`` at SS, the same in func and shift.

============== ======= ========== =========== ======== ========
group          sinks   min (ps)   median (ps) max (ps) skew (ps)
============== ======= ========== =========== ======== ========
flip-flops     27,444  296.1      332.8       354.7    58.7
port registers 2,294   319.8      334.4       355.0    35.2
macro pins     20      285.0      317.0       324.5    39.5
all            29,758  285.0      332.9       355.0    70.1
============== ======= ========== =========== ======== ========

The insertion misses 350 ps at the flip-flops and the port registers, and is listed in
``signoff/pending``. The skew of 70.1 ps meets 80 ps.

6. Weaknesses Found
-------------------

* When the held entries' heads share a descriptor block with the run claimed before the
  read-back, the walker reads the block again after the release, and the first held command
  comes 33 cycles after the doorbell, on both RTLs. The specification's hit latency of 12
  cycles then is not met. The hold check places the held heads in a block of their own (11
  cycles), so this case is not checked. Mended in 0a83ada, with rounds of run ``readback`` that
  check it (``storm_and_slots.rst``, section 2).
* A doorbell in every cycle stops retirement of every queue on both RTLs, and a disable then
  went unanswered for over 20,000 cycles. At one doorbell every two cycles the event test of a
  disabled queue never ran. The disable check streams doorbells for 150 cycles at a time.
  Mended in 0a83ada, with a doorbell storm in run ``event`` (``storm_and_slots.rst``, section 1).
* The clearing of kept group-stage bits has no check that fails without it. With the east side
  stalled, the disable waits for the stalled packets' completions, and credits return before
  the OK response on both RTLs.
