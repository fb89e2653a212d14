Fourth Routed Pass
==================

This pass takes placement P7 (RTL 9f43dc2, ``place_p7.rst``) through the clock tree, global
routing and one detailed-routing iteration. Its changes answer the misses of run F1: the ring
registers' clock leaf, the scan_out port buffers, the setup lost between global routing and
extraction, the packed north-edge ports and the packed logic.

1. Clock Tree (C7)
------------------

``make cts`` ran on P7 at commit db0e718 with the working copy of ``cts.tcl`` and
``scan_stitch.tcl`` that landed as b20bf3b (8 threads). The chains were stitched again by leaf,
each scan_out port kept its buffer, and repair gave:

.. code-block:: text

   worst clock pin slew          122.7 ps
   clock pins over 60 ps           178
   setup WNS (slow)               -2.5 ps
   setup TNS (slow)               -3.3 ps
   hold WNS (fast)                10.9 ps
   [INFO RSZ-0032] Inserted 3759 hold buffers.

The slews are read at the slow corner with placement parasitics and therefore bound the clock
slew of sign-off at TT from above. The summary counted some macro clock pins twice. A listing of
all register and macro clock pins over 60 ps on the database of C7 finds 158, and ``cts.tcl`` now
counts each pin once. No ``ring_clk`` pin is among them, because the ring registers sit in the
channel beside their ports. The table below groups them by driver.

=============================================== ====== ========== ==========================
driver                                          pins   worst      sinks
=============================================== ====== ========== ==========================
seven ``clk_regs`` leaves (four of 30 sinks)    133    74.0 ps    up to 69 x 24 um a leaf
``u_queue_context.front_clk`` gated subtree     9      120.2 ps   x = 308-316, y = 29-103 um
the 16 macro clock buffers (BUFx4)              16     122.7 ps   one macro each
=============================================== ====== ========== ==========================

The gated subtree drives the queue context's front response registers, which the placer spread
into the east column of the macro band.

2. Smaller Leaf Clusters (T5)
-----------------------------

Trial T5 ran the same stage on P7 in a separate build folder (6 threads), with leaf clusters
of at most 20 sinks within 30 um instead of 30 within 50 um. The table below compares it with C7.

================================= ========== ==========
figure                            C7         T5
================================= ========== ==========
clock pins over 60 ps (slow)      158        26
worst clock pin slew              122.7 ps   122.6 ps
setup WNS (slow)                  -2.5 ps    +4.8 ps
hold WNS (fast)                   +10.9 ps   +10.4 ps
hold buffers                      3,759      9,528
================================= ========== ==========

T5 leaves the gated subtree, the macros and one register pin over 60 ps, but it takes 2.5 times the
hold buffers, which adds about 5,800 cells to a layout whose routing is the first problem. Why the
smaller clusters need so many more was not found, and the pass goes on with C7.

3. Global Route (G8)
--------------------

``make grt`` ran on C7 at commit b20bf3b with the setup repair aiming 20 ps above zero instead of
5, since F1 read setup 60 ps worse with extracted parasitics than G7 did (14 threads). The global
route had no overflow:

.. code-block:: text

   M5             1440679        208260           14.46%             0 /  0 /  0
   M6             1061500        403045           37.97%             0 /  0 /  0
   M7             1073862         10447            0.97%             0 /  0 /  0
   Total          7853833       2486177           31.66%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1709465 um

   setup WNS before repair           -78.9 ps
   hold WNS before repair             -8.0 ps
   setup WNS (slow)                   -3.8 ps
   setup TNS (slow)                   -5.6 ps
   hold WNS (fast)                    -6.9 ps
   hold TNS (fast)                  -147.0 ps

Setup repair reached +20.0 ps and hold repair +12 ps, but the incremental route and legalisation
after them left -3.8 ps of setup, on the walker's command count through the descriptor cache's
tag compare (``s1_match``), and -6.9 ps of hold, on port inputs of the pass-through and the read
data. M7 carries under 1% of the demand and M5 14%, while M2 to M4 carry 43 to 46%.

4. Power Grid over the Macro Band (T6)
--------------------------------------

F1 read 6.24% of VDD drop at the run-state macro ``u_run_bank2`` and 3.00% on VSS. The current
that F1 wrote for each feed point shows the cause. Each VDD feed point sits on M9 about 12 um from
the nearest VDD M8 strap, and its whole current, up to 8.77 mA, runs that length of M9 (about
0.25 ohm/um on a 1.6 um strap), about 25 mV. The VSS feeds lie about 2 um from theirs. The VDD drop
is about twice the VSS drop in each 40 um tile, as a loss at the feed would give. The macros are
joined as intended. Each M4 supply bar meets each M5 stripe that crosses it, and the straps above
the band are all connected.

Trial T6 rebuilt the grid of R9's database with M8 every 10 um for each net, a VDD strap centred
on each row of feed points and a VSS strap 1.175 um above it, and ran the grid and ir checks of the
sign-off command on it. The signal wiring of R9 was left in place, and no other check is
meaningful on that database. The table below gives the drop on each rail.

============ ================== ==================
rail         F1 (R9)            T6
============ ================== ==================
VDD          6.24% (43.7 mV)    2.30% (16.1 mV)
VSS          3.00% (21.0 mV)    2.71% (19.0 mV)
============ ================== ==================

The grid check passed. Total power stays at 0.115 W, and the figures rest on the macros' typical
views. The M8 change is in ``pdn.tcl`` from this pass on. It costs no signal track, since signals
stop at M7. Its DRC and the rest of sign-off have not run yet, and the pending row stays until a
layout built with it is checked.

5. Detailed Route (R10)
-----------------------

``make route gds`` ran on G8 at commit e9770f6 (14 threads, one router iteration, as in R9). The
iteration took 1 hour 30 minutes, with a peak of 47.2 GB, and left 68,832 violations against
78,645 in R9. The fill placed 821,722 fillers, and the GDS was streamed in 50 seconds.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 68832.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1091      0    487      0     75      0     13      0
   EOL                  0   3328      0    815      0    559      0     45      0     13      0      4
   Metal Spacing      350   1657      0   4394      0   1889      0    326      0     79      0      5
   Recheck             34   9680      0   6831      0   2025      0    371      0     79      0      6
   Short                0   6504    312   2081     56   1671     73    202     20    195     10      1
   eolKeepOut           0  17607      0   2862      0   2783      0    234      0     51      0     12

``scripts/drc_map.py`` (``--die 0 0 322.002 202.770``) maps the markers of the router's report,
which lists at most 10,000 of a type, in 20 um tiles:

.. code-block:: text

              0    20    40    60    80   100   120   140   160   180   200   220   240   260   280   300   320
      200     0    11     2     9     3     1     3     3    11     8     1     0     0     0     0     0     0
      180   244   223   509   554   446   472   460   414   400   548   547   156   409   493   370   132     0
      160   158   311   555   542   524   888   670   792   750   426   414   471   418   513   354   152     0
      140   333   457   638   595   504   746   571   427   378   461   382   452   509  1140   794   205     0
      120   292   409   527   741  1119  1001   642   896  1155   824   567   386   495   742   468   238     0
      100   173   544   333   677  1035   609   413   486   602   566   441   326   429   536   365   266     0
       80    17   188   179   163   467   348   208   200   278   124   631   279   195   286   189   100     0
       60     2     0     0     7     0     6     9     2     0     6    23     0     1    44     3    14     0
       40    10    13     7     0     0     0     0     0     1    10     3     0    16    12     6    70     1
       20     7     0     5     1     0     9     0     0     0     1     0     0     9     6     2    29     2
        0    60    14    13     0     0    12     0     0     1    10     1     0     8    24     0     9     0

The north edge no longer stands out as it did in R7, which shows that spreading the ports helped
there. The markers now spread over the whole logic area at 300 to 1,100 a tile, and two thirds of
them lie on M2 and V2, led by end-of-line keep-outs. Because the first iteration routes each net
once, these counts say where the router must work, not what it leaves after convergence. No sign-off
run was made on R10, and its timing after routing was not read.

6. Layer Adjustments (T9)
-------------------------

Trial T9 routed the database of C7 globally in a separate session (6 threads, no repair), with less
room on the lower layers than the flat 0.25 of G8: 0.55 on M2, 0.40 on M3, 0.25 on M4 and 0.15
on M5 to M7. The table below gives the demand on each layer.

====== ============ ============
layer  G8           T9
====== ============ ============
M2     558,437      355,505
M3     736,189      614,160
M4     569,799      636,875
M5     208,260      324,304
M6     403,045      530,070
M7     10,447       26,386
====== ============ ============

The route ended without overflow, and the wirelength rose from 1,709,465 to 1,714,899 um. A third
of the M2 demand moved up, mostly to M5 and M6. ``grt.tcl`` uses these adjustments from this pass
on. The placer does not read them. Whether they cut the router's M2 markers has not been seen,
since no detailed route has run on them.

7. Tree of the Present RTL (C8, T10)
------------------------------------

``make cts`` on P8 (RTL 54c56b1) at commit cbb31ca gave run C8, and trial T10 repeated the stage in
a separate folder with the change of cf5b98d, which starts each restitched chain behind its scan_in
port buffer. In C8 the chains' first flops hung on the scan_in ports directly. The table below
compares the two runs.

=============================== ============ ============
figure                          C8           T10
=============================== ============ ============
setup WNS (slow)                +2.2 ps      +2.2 ps
hold WNS (fast)                 -30.2 ps     -17.4 ps
hold TNS (fast)                 -677.1 ps    -402.9 ps
hold buffers                    643          645
clock pins over 60 ps (slow)    132          132
=============================== ============ ============

Hold repair stopped early in both (RSZ-0064), against 3,759 buffers in C7. In C8 the ten worst
endpoints were scan_in paths. In T10 one is left (-16.0 ps), and the worst are shift paths from
the walker's command registers into the pass-through flops, whose clock arrives 68 ps later.
Why repair gives up was not found. The global route of P8 has not run.

8. Next Changes
---------------

- Find why hold repair stops after about 650 buffers on P8's tree, then route P8 with the M8
  grid of e9770f6 and the adjustments of T9. The walker's path into the descriptor cache's tag
  compare leads at placement (P8: -34.3 ps).
- Route the adjustments of T9 in detail and compare the M2 markers with R10's.
- Find why smaller leaf clusters (T5) take 2.5 times the hold buffers before taking them, and
  bring the gated ``front_clk`` registers out of the band's east column.
- Route to convergence with more iterations, judged from the violation map, and then a scripted
  repair after routing for slew and setup.
