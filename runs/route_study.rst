Router Markers of R10 and the Repair after Routing
==================================================

Route R10 (RTL 9f43dc2, tree C7, global route G8) left 68,832 markers after the router's first
iteration. This record finds where they come from, tests the candidate fixes on windows of R10's
placement, prepares a full-design trial of the fixes that hold, and adds a repair stage after
detailed routing. Full-design figures are R10's unless another run is named. Figures marked
"window" come from a 50 x 50 um cut of R10's logic band and do not scale one to one to the block.

1. Iteration 0 of R10
---------------------

The table gives the figures that the router reported for R10 (14 threads, ``6_route.log``).

================================== =========================================
figure                             R10
================================== =========================================
pin access                         14 min 16 s (2 h 47 min of CPU)
iteration 0                        1 h 29 min 56 s (18 h 19 min of CPU)
peak memory                        47,230 MB, the whole machine
markers                            68,832
markers on M2 and V2               39,088 (57%)
markers on M3 and V3               18,130 (26%)
largest type                       end-of-line keep-out on M2, 17,607
================================== =========================================

Pin access found a point for every standard-cell pin (``#stdCellPinNoAp = 0``). Of the 12,347 valid
points on the 534 unique instances, 68 are planar, and nearly all pins are reached by a V1
via and a landing on M2. The router's report lists at most 10,000 markers of a type. The analyses of
section 2 use the 45,603 it holds.

2. Where the Markers Lie
------------------------

2.1 By Tile
~~~~~~~~~~~

For each 20 um tile of R10 the cell area, the signal pins, the length of G8's guides on M2 and
M3, and the M2 and V2 markers were counted (``5_grt.odb``). The free M2 capacity is taken as six
tracks a row, since the seventh carries the rail. Over the tiles that are at least half free of
macros, the markers follow pin density and M2 demand about equally:

====================================== ============
per-tile figure                        correlation
====================================== ============
pin density                            0.93
M2 guide length against free tracks    0.93
cell density                           0.91
M3 guide length against tracks         0.86
====================================== ============

In the 70 full logic tiles (x = 20 to 280 um, y = 100 to 180 um) the cell density is 41 to 77%
(mean 63%), and G8's guides cover 57 to 99% of the free M2 tracks, with a median of 85%. The
global route's flat adjustment of 0.25 gave the guides most of M2, while each pin also needs
a separate M2 landing. The next table gives the markers a tile by cell density.

============ ====== ======================
density      tiles  M2 and V2 markers a tile
============ ====== ======================
30 to 40%    7      157
40 to 50%    10     178
50 to 60%    20     278
60 to 70%    40     284
70 to 80%    11     338
============ ====== ======================

The macro band (y below 86 um) holds 537 of the 45,603 listed markers (1.2%). The macro pin
channels are therefore not a cause.

2.2 By Cell
~~~~~~~~~~~

Of the 23,948 listed M2 and V2 markers above y = 90 um, 92.6% lie on a cell, against 59.5% of
random points in the same rows. Among points on a cell, 15.9% of the markers and 16.3% of the
random points lie within two sites of an edge that abuts the next cell. The markers therefore do not
gather where cells abut. The masters under them do stand out, by their share of the markers
against their share of the cell area in the same rows:

================ ============ ============ =======
family           markers      cell area    ratio
================ ============ ============ =======
AO221            12.4%        1.2%         10.8
AO32             4.1%         0.6%         7.1
OA211            3.3%         1.0%         3.2
AND3             3.7%         1.4%         2.7
AO21             18.5%        8.4%         2.2
SDFH             31.3%        49.0%        0.64
BUF              4.3%         11.4%        0.38
================ ============ ============ =======

AO221x1 (1,656 instances in R10) has five input pins 54 nm apart, each a 94 nm M1 stub that
only the same three M2 tracks of the row cross, and AO221x2 has the same pins.

2.3 By the Nets of a Marker (window)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router names the nets of each marker. In the inner box of window W2 (section 3) the M2 and
V2 markers fall into these groups, by whether their nets reach the cell under the marker, one
of its row neighbours, or neither:

=========================================== ======== ========
nets of the marker                          W2       W4 (T9)
=========================================== ======== ========
two pins of the cell under it               439      433
one pin of that cell                        182      175
a pin of that cell and one of a neighbour   52       18
neighbour pins only                         69       48
other nets, or one of them                  218      85
=========================================== ======== ========

The largest group is the landings of two pins of one cell, and AO221 alone is 45% of it at 2.3%
of the window's cell area. This group stays near 400 to 550 in each window trial, whatever the
guides, the density or the padding. Less room for the guides on M2 removes most of the markers
against other nets.

3. Windowed Trials
------------------

Each window holds the cells of R10's ``5_grt.odb`` whose centre lies in x = 100 to 150 um,
y = 120 to 170 um (10,552 cells, 69.7% of the window's area), and the nets among them. The die
is cut to the window plus 8 um, ports and other cells are removed, and nets that leave the
window keep only their inside pins. Each trial then runs ``pin_access``, the global route of
``grt.tcl`` without repair, and the router's iteration 0. Because nets crossing the edge are short,
the markers are also counted in the inner 30 x 30 um box. The same window with the full die kept
(W1) gave 4,317 markers against 4,622 for W2, which sets the noise near 7%.

The table lists the trials. Router CPU time varied with the load of the shared machine. W2 and
W13 route the same input in 1 h 27 min and 1 h 17 min of CPU. Time is therefore compared only
between trials run back to back, and the time of W11 is not told apart from the load. Markers
repeat exactly for the same input, on 2, 4 or 5 threads.

=== ========================================== ====== ======= ===== ===== ========= =========
id  change against W2                          thr.   markers inner M2+V2 router    peak
                                                                    inner CPU       memory
=== ========================================== ====== ======= ===== ===== ========= =========
W1  full die kept                              5      4,317   1,749 949   1 h 36 m  5,561 MB
W2  reference: flat 0.25, die cut              5      4,622   1,949 960   1 h 27 m  5,271 MB
W3  as W2                                      2      4,622   1,949 960   1 h 30 m  4,555 MB
W4  adjustments of T9 (``grt.tcl``)            4      3,722   1,534 759   1 h 11 m  5,025 MB
W5  M2 0.70, M3 0.50, M4 0.30, M5-M7 0.15      4      3,455   1,443 680   1 h 18 m  5,132 MB
W6  cells spread to 62.0%                      4      3,991   1,706 898   1 h 12 m  5,617 MB
W7  cells spread to 55.5%                      4      3,636   1,482 779   1 h 22 m  5,366 MB
W8  padding of one site each side, all cells   4      4,502   1,913 997   1 h 20 m  5,093 MB
W9  padding of one site each side, AO221x1     4      4,432   1,838 1,028 1 h 10 m  5,287 MB
W10 tracks of M8, M9 and Pad removed           4      4,618   1,900 983   1 h 08 m  4,806 MB
W11 ``MALLOC_ARENA_MAX=2``                     4      4,622   1,949 960   1 h 03 m  4,897 MB
W12 W4 and W10 together                        4      3,653   1,529 770   0 h 54 m  4,763 MB
W13 as W2, just before W14                     4      4,622   1,949 960   1 h 17 m  5,352 MB
W14 as W10, just after W13                     4      4,618   1,900 983   1 h 03 m  4,842 MB
=== ========================================== ====== ======= ===== ===== ========= =========

The spread trials scale the cell positions about the window's centre and legalise them, so the
same cells cover a larger window. The padding trials legalise with ``set_placement_padding``
inside hard blockages around the window. Two taps at its edge fail the row check there, which
does not touch the routing.

The findings are:

- Less room on M2 and M3 for the guides cut the markers by 19% (T9's values) and 25% (W5), nearly
  all of them markers against other nets (section 2.3). T9's values routed the whole of C7
  without overflow (trial T9), and ``grt.tcl`` keeps them.
- A lower density cuts the markers by 14% at the logic band's mean of 62% and by 21% at 55.5%.
  Because the outline is fixed, only the peaks can come down, and they come after placement.
  P7's tiles reach 66%, and R10's 78% once the tree, the hold buffers and repair are in.
- Padding gives nothing measurable, neither on all cells nor on AO221x1 alone, whose same-cell
  markers stayed at 225 against 198 in W2.
- Removing the track grids above M7 leaves the markers as they were (4,618 against 4,622). Run
  back to back (W13, W14), it took 18% less router CPU time and wall time and 510 MB less memory
  at the peak.

4. Memory
---------

Only a small part of the router's memory follows its threads. In the window, W3 (2 threads) peaked
at 4,555 MB, W13 (4 threads) at 5,352 MB and W2 (5 threads) at 5,271 MB, with the same markers. A
thread therefore adds 0.25 to 0.4 GB. The rest, 3.2 to 3.6 GB above the 0.9 GB held before routing,
follows the routed content. Scaled by the instance count (150,603 against 10,552), that content
needs 46 to 51 GB on the full design, on top of R10's 4.6 GB before routing. R6 on 8 threads (peak
47,725 MB) and R10 on 14 (47,230 MB) both filled the machine, and R6's memory log shows
48,788,812 kB resident with 5 MB available. No thread count therefore leaves 8 GB free on this
layout, and a route of the full design needs swap. Removing the tracks above M7 saved 510 MB (10%)
of the window's peak, and limiting the allocator's arenas (W11) about 3%. The thread count of the
route is set by time, and stays at 14.

5. Changes
----------

The stage scripts now hold these changes:

- ``grt.tcl`` keeps T9's layer adjustments (M2 0.55, M3 0.40, M4 0.25, M5 to M7 0.15). It now reads
  the constraints again after the first estimate of parasitics, since the port budgets count
  from a register clock pin that is picked by its arrival when the constraints are read. On
  R10's routed database, constraints read before the parasitics put fast-corner hold at +2.0 ps,
  and read after them at -13.1 ps, as sign-off reads them. G8's hold repair ended at +9.0 ps,
  and the stage reported -6.9 ps after reading the constraints again (``route_pass4.rst``,
  section 3), a shift of the same size, though legalisation also ran between the two.
- ``drt.tcl`` runs the router to its end (``ROUTE_END_ITER`` bounds it for a trial), removes the
  track grids above M7 first, and writes ``5_route.odb``. Fill moves to ``fill.tcl``.
- ``route_repair.tcl`` is the new repair stage after routing (section 7).

No placement change is made. Padding does not help, and the density peaks come from the stages
after placement.

6. Full-Design Trial (prepared, not run)
----------------------------------------

The trial routes C7, the tree of R10, so that it differs from R10 only by the scripts: ``grt.tcl``
as it now stands, then ``drt.tcl`` bounded to iteration 0. It runs from ``build/trial/run_trial.sh``
in the study's build folder, with separate copies of the ``4_cts.odb`` of C7 and T10:

.. code-block:: text

   ROOT=<project with these changes> /var/cache/txe-h_route/trial/run_trial.sh
   CTS_DB=/var/cache/txe-h_route/trial/inputs/4_cts_t10.odb ...   (the present tree instead)

It takes the whole machine, with 8 threads for the global route and repair (about 1 hour, as G8) and
then 14 for the router, whose pin access took 14 minutes and iteration 0 1 h 30 min in R10. From the
windows (W12 against W2), the markers should fall by about a fifth, to near 55,000, and the router's
time by about 18%. The memory should stay near the machine's size, about 10% below what R10 would
have needed. Swap must therefore be on. The script samples the router's resident memory, its swap
and the machine's free memory every 30 seconds, and ends with the markers by type and layer and
``drc_map.py``'s map, for comparison with section 1.

7. Repair after Routing
-----------------------

``route_repair.tcl`` (``make route-repair``) reads ``5_route.odb``, extracts it with OpenRCX and
the kit's rules, reads the SPEF at both corners and then the constraints, and repairs in this
order: slew and capacitance (``repair_design`` with scan_en free), setup with a 10 ps margin,
and hold with a 12 ps margin with scan_en free. Cells left unchanged are locked while the new
and resized cells are legalised. Each net whose pins changed, or that touches a new or resized
cell, loses its wires. The global route is finished incrementally, and the router runs again. A
stop on DRT-1231 destroys the wires of the nets it names and runs the router again, up to three
times. The stage writes ``5_repair.odb``, which ``fill.tcl`` reads, and a summary with the
figures before and after on a fresh extraction.

Because no route is clean yet, the stage ran only up to the incremental route, on R10's
``6_final.odb`` with its 821,722 fillers removed (``REPAIR_UNTIL=legalise``, one thread, 15 min
12 s, peak 7.2 GB resident):

=============================== =============== ================================
figure                          R10 extracted   after repair, changed nets
                                                estimated from the global route
=============================== =============== ================================
setup WNS (slow)                -29.1 ps        +10.6 ps
setup TNS (slow)                -209.6 ps       0
hold WNS (fast)                 -13.1 ps        +12.0 ps
hold TNS (fast)                 -96.8 ps        0
slew violations                 199 pins        0
capacitance violations          0               0
=============================== =============== ================================

Repair added 513 cells (486 of them BUFx2 hold buffers) and resized 17, and 1,061 nets are to be
routed again. The other 144,734 keep their wires. The steps took 48 s to read the database and
remove the fillers, 4 min 14 s to extract and read the SPEF, 4 min 5 s for the constraints,
the figures before repair and slew and capacitance, 2 min 2 s for setup, 3 min 13 s for hold,
and 45 s to legalise and find the changed nets. Because R10's
routes hold 68,832 markers, these figures are estimates of what the stage does on a clean
route.

8. Not Checked
--------------

- The full-design trial of section 6 has not run, and its time, memory and markers are
  expectations from windows.
- No window was routed past iteration 0 except W15 below. Whether the same-cell landings of
  section 2.3 clear in later iterations is seen only there.
- The incremental route, the DRT-1231 retry and the summary of ``route_repair.tcl`` have not
  run. Nor has the fill stage on its own.
- The change to the constraint order in ``grt.tcl`` has not run on a full global route.
- The cell choice behind the same-cell markers (AO221x1 and its kin) is a synthesis matter and is
  left as it is.
