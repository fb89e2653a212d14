Second Routed Pass
==================

1. Floorplan and Placement (P6)
-------------------------------

The global route of the first pass (run G4) overflowed over the east end of the macro band, where
the read buses of the queue context and run state crossed the run-state and completion-queue
columns on M6 to reach logic in the 79 um column that the band left free east of the macros. The
floorplan now spreads the band over the width of the core. Each channel is 8 um plus a share of
the spare width in proportion to the macro pins that face it, and the completion queue faces a
separate pin channel (specification section 7.1, review row I4).

.. code-block:: text

   floorplan: band 84.000 um tall, west column 6.048 um, east column 23.186 um
   floorplan: channel   16.568 to   30.240 um, 13.672 um wide
   floorplan: channel   55.600 to   74.304 um, 18.704 um wide
   floorplan: channel  107.872 to  126.576 um, 18.704 um wide
   floorplan: channel  176.674 to  205.200 um, 28.526 um wide
   floorplan: channel  246.824 to  271.296 um, 24.472 um wide

Run P6 placed the frozen RTL (506c4c6) on this floorplan (``make place`` at 38b81a2, slow corner,
ideal clocks, no timing repair). The table below compares P6 with P5.

=================== ========== ==========
figure              P5         P6
=================== ========== ==========
setup WNS           -60.6 ps   -66.2 ps
setup TNS           -0.78 ns   -0.19 ns
hold WNS (ideal)    -8.1 ps    -9.0 ps
standard cells      129,272    128,715
=================== ========== ==========

The worst path of P6 runs from ``u_fetch.build2_kind`` to ``u_fetch.build3_low[15]`` through two
placement buffers of fanout 5 and 8. It is 10.2 ps beyond the 5% target of -56 ps, and the setup
repair of the tree stage closes it (C6 below).

2. Global Route Trials
----------------------

Two global routes without repair, each in a separate session (``global_route -allow_congestion
-congestion_iterations 10``), compared the floorplans as shown in the table below.

=========================================== ========== ============ ==========
database                                    overflow   wirelength   run time
=========================================== ========== ============ ==========
P6 placement, clock nets left out           0          1,438,016 um 2 min
C5 (old floorplan, frozen RTL, tree built)  62         1,964,906 um 20 min
=========================================== ========== ============ ==========

C5 is the clock-tree stage run on placement P5 of the old floorplan, as a trial of the
stage's scripts. On the frozen RTL the old floorplan's overflow was far below that of G4 (2,124
edges on the RTL of 458642c), but it still needed all 20 extra iterations and left 62 edges.

3. Clock Tree (C5, C6)
----------------------

``cts.tcl`` now restitches the scan chains by leaf net after the tree, and hooks the 16 macros up in
two parasitic estimates instead of 32. On P6 the tree builder's latency balancing left the CLK pin
of one clock gate unconnected (``u_command_fifo`` entry 4), which stopped the restitch. Such a
gate now joins the net of the nearest connected gate, and the stage fails on any other unclocked
cell.

.. code-block:: text

   cts: u_front.u_walker.u_command_fifo.g_store.g_entry\[4\].u_gate.u_icg had no clock after the
        build, joined delaynet_24_clk of u_front.u_walker.u_command_fifo.g_store.g_entry\[3\].u_gate.u_icg (0.0 um away)
   cts: median flop arrival 441.5 ps, macro target 421.5 ps

The table below compares the three tree stages.

============================ ============ ============ ============
figure                       C4 (P4)      C5 (P5)      C6 (P6)
============================ ============ ============ ============
setup WNS (slow)             -15.4 ps     +1.0 ps      +6.4 ps
hold WNS (fast)              -63.8 ps     +11.6 ps     +11.2 ps
hold endpoints before repair 16,943       5,507        5,376
hold buffers                 19,605       5,981        10,407
insertion, flops (SS)        499.2 ps     497.3 ps     475.8 ps
skew, flops (SS)             114.1 ps     110.2 ps     91.0 ps
skew, port registers (SS)    102.8 ps     63.3 ps      53.2 ps
stage time                   about 60 min 15 min       23 min
============================ ============ ============ ============

The figures of the last four rows come from ``scripts/targets.py`` on the database of each stage
(placement parasitics, derates off). The restitch by leaf removed most shift-path hold misses, and
the remaining misses of C6 are mostly the west pass-through flops, whose inputs arrive at the mean
clock arrival while the flops are clocked about 80 ps after it. Insertion delay and skew still miss
the targets of 350 ps and 80 ps.

4. Global Route (G6)
--------------------

``grt.tcl`` ran on C6. Pin access took 16 minutes, and the global route, with the clock nets, needed
8 of its 10 extra iterations and ended without overflow in 5 minutes.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1217506        540008           44.35%             0 /  0 /  0
   M4             1332006        572936           43.01%             0 /  0 /  0
   M6             1061500        426987           40.22%             0 /  0 /  0
   Total          7853725       2490494           31.71%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1715143 um

Repair on the routed estimates then closed setup and hold, and the incremental routes after each
repair left no overflow.

.. code-block:: text

   setup WNS before repair           -76.1 ps
   hold WNS before repair            -27.6 ps
   setup WNS (slow)                    3.7 ps
   hold WNS (fast)                    10.7 ps

Hold repair added 1,550 buffers, most of them on the host read-data inputs of the fetch unit. One
shift-path endpoint (``u_ring_node.incoming[31]``, -0.9 ps) resisted repair for about 1,000
passes, which took 25 minutes, and was met after the final incremental placement.

5. Gate-Level Runs on the Synthesised Netlist
---------------------------------------------

The gate-level check ran on the synthesised netlist of the frozen RTL with the bench of commit
36e3f54 (``signoff run signoff/txe.toml --only gatesim -j 2``). Detailed routing was still running
at the time, and the final-netlist items of the check had no database to read.

.. code-block:: text

   OPEN  gatesim      12 of 13 items passed, 456 s
           error final/build: files.odb: there is no file build/flow/6_final.odb

All twelve runs pass on the synthesised netlist from three random starts and from
all ones. This is the first gate-level result on the frozen RTL, and it shows that fault I1 is
gone from the netlist.

6. Detailed Route (R6)
----------------------

``drt.tcl`` ran on G6 (``make route``, 8 threads). Pin access took another 16 minutes, since the
database does not keep the access points of the global-route stage. The first iteration took two
hours and left 78,645 violations, most of them on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1318      0    678      0    120      0     16      0
   EOL                  0   3683      0   1014      0    789      0     75      0     10      0      0
   Metal Spacing      432   1866      0   4753      0   2235      0    374      0    116      0      4
   Recheck             49  10493      0   7659      0   2318      0    419      0    104      0      5
   Short                0   7205    418   2548     58   2007     86    305     32    290      7      3
   eolKeepOut           0  19479      0   3453      0   3800      0    378      0     45      0      0
   [INFO DRT-0267] cpu time = 15:56:29, elapsed time = 02:02:49, memory = 47616.61 (MB), peak = 47724.84 (MB)

The router's resident memory followed the same course as in R4. It was 17 GB at 10% of the first
iteration, 38 GB from 30% on, and 47.7 GB at its end, which is the whole memory of the machine. A
16 GB swap file, added 60 minutes into the route, held the run, and up to 10 GB of it was in use.
R4, with 2,124 overflowing edges, and R6, with none, reached the same figures at the same points.
The memory therefore does not follow the overflow.

R6 went on into its second iteration, which reached 10% in 15 minutes. It then reported no further
progress for 40 minutes, while a global-route trial ran beside it and the machine swapped, and it
was stopped 2 hours 52 minutes after its start. No routed database, GDS or sign-off run on a layout
came out of this pass.

7. Next Changes
---------------

A global route of C6 with the adjustments on M2 and M3 raised to 0.55 and 0.40 (M4 to M7 at 0.25,
a trial in a separate session, no repair) ended without overflow after three rounds of extra
iterations, in 26 minutes instead of 5:

=========== ================ ================
layer       demand, G6       demand, trial
=========== ================ ================
M2          540,008          356,808
M3          693,569          624,675
M4          572,936          685,611
M6          426,987          482,367
wirelength  1,715,143 um     1,773,022 um
=========== ================ ================

The global-route stage itself (``make grt`` on C6, with pin access, 14 threads) was then run with
these adjustments. Its access points left less room than the trial had, and after 35 minutes it
was still removing overflow in a fourth round of extra iterations, with the NDR of three clock
nets dropped. It was stopped, and ``grt.tcl`` keeps the adjustment of 0.25 that routed G6 without
overflow in 5 minutes. Because the stopped stage had already removed the database of G6, the next
pass starts again at the global route.

Detailed routing now runs on 14 threads. Before the next detailed route, the adjustments on M2 and
M3 are to be judged again at the global-route stage, with values between G6 and the trial. If the
route still misses its time, the placement density (0.685 against a uniform 0.580) is the next
setting to change, since the logic band packs its cells more densely than the spread would need.
