Pass 6: the Present RTL to a Converged Route
============================================

Pass 6 takes the present RTL (5842755, with the slot rule of cc5d75d and ``-nofsm``) through
the flow in the 1.6:1 outline: placement P11, the tree of ``cts.tcl`` (C11), global route and
repair (G11), the router to its end (R11) and fill. It is the first route of the block that the
router brings to its end. The router left three markers, all at joints of stacked SRAM macros,
which the floorplan causes (section 3). The repair stage after routing (E11) did not finish, and
the filled database is R11's route without repair. Figures are estimates on the typical-only
SRAM views.

1. Stages
---------

The stages ran with ``make`` from the committed scripts, with the thread counts of
``mk/flow.mk``. The table below gives the figures of each stage at the slow corner for setup and the
fast corner for hold.

========== ============================== ========== ========= ========= ======== =========
run        stage                          time       setup WNS setup TNS hold WNS cells
========== ============================== ========== ========= ========= ======== =========
P11        placement, 8 threads           41 min     -93.7 ps  -2.71 ns  -7.6 ps  139,036
C11        tree and repair, 8 threads     20 min     -10.6 ps  -0.017 ns +11.8 ps
G11        global route and repair        51 min     -14.7 ps  -0.017 ns +5.8 ps  145,778
R11        detailed route, 14 threads     51 min     -30.0 ps  -0.387 ns +1.6 ps  145,778
========== ============================== ========== ========= ========= ======== =========

R11's figures come from the first step of E11, which extracts the routed wires with OpenRCX and the
kit's rules and reads the SPEF at both corners. The placement and tree figures use placement
estimates, and G11's the global-route estimates. P11's worst paths run from ``u_fetch.row_change``
to the descriptor cache's tag compare (``s1_match``), as in P9 and P10. After the tree and global
routing, two endpoints remain short, both clock-gate enables of descriptor slots behind
``u_desc_cache.last_valid``. G11 has no overflow (34.0% of the capacity used, 1,754,058 um of wire).

The tree of C11 meets its targets with placement parasitics, as T21 did on P8:

.. code-block:: text

   group       sinks    min ps median ps    max ps   skew ps   slew ps  over 60
   free        12325     293.2     303.3     310.3      17.1      50.0        0
   gated       10059     274.6     299.6     309.5      34.9      48.2        0
   wide         7290     277.6     301.3     309.6      32.0      49.8        0
   macros         20     265.8     283.0     285.4      19.6      36.8        0
   clk         29694     265.8     302.1     310.3      44.5      50.0        0
   hold buffers                       3742
   hold buffer area                   1.23 %

2. Detailed Route
-----------------

R11 runs ``drt.tcl`` as committed in d33447c: the global route with T9's layer adjustments,
the track grids above M7 removed, and no bound on the router's iterations. The table below
compares it with R10, the last route before it, which ran one iteration of the same router on
14 threads.

============================== =================== ===================
figure                         R10                 R11
============================== =================== ===================
pin access                     14 min 16 s         7 min 49 s
iteration 0                    1 h 29 min 56 s     17 min 1 s
iteration 0, CPU time          18 h 19 min         3 h 5 min
markers after iteration 0      68,832              50,386
markers on M2 and V2           39,088 (57%)        29,774 (59%)
peak memory                    47,230 MB           26,524 MB
whole route                    not run             51 min 2 s (9 h 20 min of CPU)
markers at the end             --                  3
============================== =================== ===================

R11 differs from R10 in its RTL, outline, tree, layer adjustments and track grids at once, and the
gain is not split among them here. The window trials of ``route_study.rst`` credit the
adjustments with about a fifth of the markers and the track grids with about a fifth of the
router's time. They do not explain the drop in memory, which the windows showed at 10%.

The markers fell as the table below shows, and the router ran on to its 60th iteration on the
last three.

========= ========== ========== ==========
iteration markers    time       CPU time
========= ========== ========== ==========
0         50,386     17 min 1 s 3 h 5 min
1         7,543      14 min 9 s 2 h 42 min
2         5,836      9 min 39 s 1 h 52 min
3         204        4 min 26 s 50 min
4         19         32 s       4 min
5         5          2 s        8 s
8         3          17 s       3 min
========= ========== ========== ==========

The router peaked at 26.5 GB. Sampled every 30 s from ``/proc``, the machine kept at least
15.6 GB of its 47 GB available while other work ran beside the route, and no swap was used.

3. The Last Three Markers
-------------------------

The three markers are M4 spacing errors at the joints of stacked macros, in the two avail bank
pairs and the completion queue pair:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_front.u_avail_cache.g_bank\[0\]...u_macro net:u_front.u_avail_cache.g_bank\[1\]...read_data\[0\]
     bbox = (16.5440, 44.1600) - (16.5680, 44.2080) on Layer M4

``floorplan.tcl`` stacks the banks of a column with no gap. The lowest pin of the upper macro
(``rd_out[0]`` of fakeram7_256x32 and fakeram_256x64) lies 48 nm above its bottom edge, and the
lower macro's obstruction reaches its top edge. The pin stands 48 nm from the obstruction.
The register files of the run state are stacked the same way, but their lowest pin lies farther
from the edge and gives no marker. The router cannot move either shape. A gap between stacked
macros removes the cause. Because it changes the floorplan, it goes into the next pass.

4. Repair after Routing
-----------------------

E11 is ``route_repair.tcl`` on R11, run three times. On R11's extraction it read 63 pins over the
slew limit and no capacitance violation besides the slack of section 1.

The first two runs also split clock leaves (section 5) and stopped in ``repair_design`` on
EST-0104 (inconsistent parasitics state). The second made the global-route estimate again and
read the SPEF again after the split. A short session on R11 with one leaf split gave the same
stop, whether the split was made with odb or with OpenSTA's network commands, with the split
nets' wires destroyed, the estimate made again or the incremental route closed first. Without
the split, the repair itself ran as the table below shows.

=================================== ==========
step                                E11, third
=================================== ==========
database read                       40 s
extraction and SPEF read            5 min 16 s
constraints, figures, slew repair   3 min 21 s
setup repair, 10 ps margin          1 min 25 s
hold repair, 12 ps margin           2 min 14 s
hold after one round                +12.0 ps
cells added                         328 (285 BUFx2)
cells resized                       9
nets to route again                 670
=================================== ==========

The incremental route that follows then failed. The router reported 23,847 nets whose guides do
not reach every pin ("pin not visited"), 1,218 of them clock nets, ended its first iteration
with 5,678,375 markers, and stopped on a segmentation fault in the connectivity check. Because the
first route of R11 had no such net, the guides that the repair session hands the router are
not those of G11. The cause is not found. ``mk/flow.mk`` therefore fills R11 itself, and the
repair stage stays outside the chain (``make route-repair``).

5. Clock Leaves
---------------

R11's extraction gives a worst clock pin slew of 91.8 ps at the typical corner, 46 pins over
60 ps and 55 over 55 ps, on 1,397 leaf nets. The worst leaves are those of the fetch unit's beat
data with the pass-through stages, and of the walker's command FIFO. The step of
``clock_leaves.tcl`` (``runs/clock_leaves.rst``) split four of them in one round, after which
it read a worst slew of 53.9 ps with the split nets on Steiner estimates. The repair could not
follow it (section 4). R11 therefore keeps its leaves, and the clock slew row stays pending.

6. Sign-off Checks on R11
-------------------------

Run F3 is ``signoff run signoff/txe.toml --only`` on R11's filled database and GDS, in three
runs side by side: drc and lvs, the timing checks (slack, clocks, electrical, parasitics,
corners), and routing, antenna and macros. The lvs check passes all items on R11. Its only
failure was the pending row of F1's 3,576 shorts, under which nothing failed any longer, and the
row is removed:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 530 s
           fail pending/*: nothing fails under the pending row txe:lvs: remove the row
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

The drc check passes too. Its one failure was again the stale pending row, and the row is
removed. The deck ran on 139 of the die's 693 windows, and 110,970 markers in 16 rules that stock
blocks also break are not judged. antenna is N/A, since the kit has no antenna rules, and macros
passes 23 of 23 items.

The timing checks give the figures of the flow's extraction. parasitics and corners pass. slack
passes 35 of 36 items. Hold is met at all corners in both modes, and setup misses only in func
at SS.

.. code-block:: text

   fail setup/func/SS: -0.029986 ns (at least 0), u_front.u_desc_cache.last_valid$_SDFFE_PN0N_/QN to
        u_front.u_desc_cache.g_slot[6].u_gate.u_icg/ENA; 33 of 61809 endpoints miss, by 0.3873 ns in all
   fail slew/func/SS: 63 pins over; worst u_passthrough.west_stage[241]$_DFF_P_/D 0.5113 ns (at most 0.32)

electrical passes its port buffer item, and F1's row for the scan_out ports is removed. The slew
items fail with 63 pins at SS, 7 at TT and 9 at FF. The routing check finds no open or short and
passes 5 of its 6 items. The sixth is the three M4 spacing markers of section 3, at the same places.
The clocks check had not ended after 54 minutes and was stopped with its run at the end of the
session. The timing run wrote no report.json, and its figures above are from its printed
output. The verdict lines of the three runs, against the pending list as it stood before the rows
for drc, lvs and the port buffers were removed, are:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 530 s
   FAIL  drc          3 of 4 items passed, 2963 s
   FAIL  electrical   7 of 14 items passed, 2896 s
   PASS  parasitics   3 of 3 items passed, 2902 s
   PASS  corners      11 of 11 items passed, 2910 s
   OPEN  slack        35 of 36 items passed, 2912 s
   N/A   antenna      the kit has no antenna rules
   PASS  macros       23 of 23 items passed, 2267 s
   OPEN  routing      5 of 6 items passed, 3067 s

7. Not Checked
--------------

- No full sign-off run has been made on R11, and the clocks check of F3 did not finish. Clock
  insertion, skew and slew are therefore not judged by the command on R11. The figures of
  sections 1 and 5 come from the extraction of the flow, not from that of the sign-off command.
- The three markers of section 3 are the router's. Whether the kit's deck flags the same joints
  in the GDS is not known, since the fakeram layouts are the kit's.
- The repair stage and the clock leaf step have not run to their end on any route.
- The causes of EST-0104 and of the broken guides in the repair session are not found.
- The memory of R11 was not compared with R10's at equal inputs, and the drop from 47 GB
  to 26.5 GB is not explained.
