First Routed Pass
=================

1. Netlist and Placement (P4)
-----------------------------

Run P4 took the RTL of commit 458642c through synthesis, floorplan, scan stitching and placement
with the committed scripts. This RTL still holds the avail-cache select fault I1 and the ring reset
fault I2 of the review table, both fixed later (commits 056c1cd and 506c4c6). The netlist of this
pass is therefore known to fail the workload run at the gate level. The pass was run to prove the
stages from clock tree to GDS, and its timing figures describe the physical design.

.. code-block:: text

   floorplan: core 317.466 x 198.450 um, utilization 54.00%, aspect 1.5997
   setup WNS (slow)             -142.1 ps
   setup TNS (slow)            -7743.8 ps
   hold WNS (fast, ideal)         -8.9 ps
   standard cells               129465
   flops                         28993
   cells SLVT                     9525    7.4%

2. Clock Tree (C4)
------------------

``cts.tcl`` took the 20 macro clock pins off ``clk``, built the tree (BUFx4 to BUFx12 in LVT,
clusters of 30 sinks within 50 um, no level balancing, no dummy loads) and hung each macro on a
separate BUFx4 from the tree net that brought it nearest to 20 ps before the median flop. The tree
had depth 8 on the 11,672 free flops and 4 to 5 to the 301 clock gates, whose 17,120 flops follow
through 2 or 3 more levels. Setup repair then reached -15.4 ps. Hold repair, with ``scan_en`` free,
inserted 19,605 buffers and stopped at -63.8 ps (RSZ-0064).

.. code-block:: text

   cts: median flop arrival 471.2 ps, macro target 451.2 ps
   cts: u_run_state.u_run_bank2.u_macro on clknet_3_5_0_clk_regs, arrival 486.1 ps
   setup WNS (slow)              -15.4 ps
   hold WNS (fast)               -63.8 ps
   hold TNS (fast)            -60782.0 ps

``scripts/targets.py`` read the tree database as follows (slow corner, derates off, placement
estimates).

.. code-block:: text

   FAIL     clock_insertion_func_all            504.9ps      350ps
   FAIL     clock_skew_func_all                 119.8ps       80ps
   FAIL     clock_insertion_func_macros         463.8ps      350ps
   PASS     clock_skew_func_macros               33.0ps       80ps
   FAIL     clock_skew_func_ports               102.8ps       80ps
   PASS     slvt_share                            6.42%        28%
   PASS     hold_buffer_area                      6.42%        10%

Three causes were read from the reports.

* The clock gates are clocked about 150 ps before the flops that drive their enables, because
  their subtrees come after them. The worst setup path ends on the enable of a gate.
  ``queue_clear_queue[6]`` is launched at 463 ps and the gate ``u_desc_jobs.u_head_gate`` is
  clocked at 321 ps (slack -15.5 ps after repair, -195 ps before).
* The 1,152 pass-through flops at the west edge are clocked 83 ps after the mean arrival at the
  fast corner, while the port budgets count from the mean. Their input hold misses by 64 ps, and
  hold repair could not close it.
* Scan links join flops of different leaves. On the trial tree of run P3 the shift paths made
  4,850 of the 6,909 hold misses, and restitching the chains by leaf net after the tree cut them
  to 816 (commit 2936321, not used in this pass).

3. Global Route (G4)
--------------------

``grt.tcl`` as it stood spent 21 minutes in pin access and then over 45 minutes in extra overflow
iterations (15 of 50) and was stopped. The database of C4 was then routed globally in a separate
session, without pin access or repair, with five extra iterations and congestion allowed:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1220307        563345           46.16%             2 /  0 / 57
   M4             1332732        572520           42.96%             7 /  0 / 988
   M6             1061500        394799           37.19%             4 /  0 / 1072
   Total          7852481       2553567           32.52%            13 /  4 / 2124

The overflow is horizontal and lies over the east end of the macro band (x = 225 to 240 um,
y = 30 to 85 um), where the read-data buses of the queue-context and run-state macros cross the
band. M6 carries them alone there, because M2 and M4 are blocked over the macros. The grid stage now
bounds the extra iterations at 10 and passes the overflow on (commit bfbc6f2).

4. Detailed Route (R4, failed)
------------------------------

Detailed routing was started on the G4 database although global routing had left overflow, to
reach a GDS for a first sign-off run. It was started from ``drt.tcl`` with the iterations cut,
first to 12 and then, to finish in time, to the first iteration alone, on 8 threads. The second
start ran out of memory 67 minutes in, at 70% of the first iteration, with 30,734 violations, and
was killed by the kernel at 49.0 GB of resident memory on a 47 GB machine:

.. code-block:: text

       Completing 60% with 30734 violations.
       elapsed time = 00:46:11, memory = 42550.07 (MB).
       Completing 70% with 30734 violations.
       elapsed time = 01:06:39, memory = 43092.50 (MB).
   Out of memory: Killed process 15723 (openroad.bin) anon-rss:48964404kB

Pin access alone took 20 minutes and 15.9 GB. No routed database, GDS, parasitics, timing,
power, IR-drop, DRC or LVS result exists from this pass.

5. Logic Checks on the Pass Netlist
-----------------------------------

The logic group of the sign-off command was run on the synthesised netlist and the netlist of G4,
which detailed routing does not change (``signoff run signoff/txe.toml -D layout=... --only
size,equiv,rtl,structure,crossings``, RTL at f00a4c1):

.. code-block:: text

   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  crossings    8 of 8 items passed, 189 s
   FAIL  rtl          3 of 6 items passed, 700 s
           fail registers: 5644 of 28967 registers' next states differ from the RTL

The netlist equals its synthesis through scan insertion, tree and repair. The rtl check fails as
expected, since the layout is older than the frozen RTL (fixes I1, I2 and I3).

The gate-level check ran on the same two netlists with the bench of 7ffb6bb (``--only gatesim``):

.. code-block:: text

   FAIL  gatesim      4 of 24 items passed, 1055 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
           [cycle 9838] CHECK FAILED: queue 5 position 10 descriptor 0

Each failing run shows the descriptor of the neighbouring avail entry at a position that a fill
with an odd offset wrote, which is fault I1 of this netlist. The netlist of the frozen RTL has not
been simulated at the gate level.

6. Next Changes
---------------

The runs above point at the following changes, in this order.

1. Clear the global-route overflow before detailed routing. The read buses of the queue-context
   and run-state macros cross the east end of the band on M6 alone. Widen the channel that they
   leave by, or turn those macros so that their pins face the logic they feed, and judge at
   global route until the overflow is zero.
2. Cut the hold buffers. Restitching the chains by leaf net (commit 2936321) removes most shift
   hold misses. The functional misses come from the spread between gated and free branches.
3. Build a tree with less spread and less insertion: clock gates nearer their leaves, and the
   pass-through and other port registers balanced to the mean arrival.
4. Route with fewer threads or a smaller worker region if memory still binds, once the overflow
   is gone.

7. Other Checks
---------------

Four more checks were run on the G4 database (``signoff run signoff/txe.toml -D layout=... --only
placement,macros,grid,antenna``).

.. code-block:: text

   PASS  placement    4 of 4 items passed, 27 s
   PASS  grid         7 of 7 items passed, 166 s
   PASS  macros       23 of 23 items passed, 198 s
   N/A   antenna      the kit has no antenna rules
   figures: die_area_um2=65249 core_area_um2=63001 cell_area_um2=22248

The checks written for the project gave the following.

.. code-block:: text

   PASS  scan_shift  16 of 16 chains shift 2019 cycles correctly      (netlist of C4)
   PASS  xcheck  0 unknown values on 9 control outputs over 200 cycles after reset
                                                                      (synthesis of 506c4c6)

The scan-shift simulation ran on the netlist after the tree and 19,605 hold buffers, with
zero delays, so it shows the stitching and not the hold margins of the shift paths.
