Third Routed Pass
=================

This pass takes the frozen RTL (506c4c6) from the clock-tree database of run C6 to a routed
database, a GDS and a full sign-off run. The detailed route is bounded so that the pass ends in
one working session, and its result is not clean.

1. Global Route (G7)
--------------------

``make grt`` ran on C6 at commit ae517e2 with ``FLOW_THREADS=14``. Pin access took 11 minutes,
the global route 5 minutes 27 seconds, and the whole stage 54 minutes. Hold repair added 1,550
buffers. The figures below are the same as those of G6.

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 1715143 um
   setup WNS before repair           -76.1 ps
   hold WNS before repair            -27.6 ps
   setup WNS (slow)                    3.7 ps
   hold WNS (fast)                    10.7 ps

2. Cell Density
---------------

``scripts/density_map.tcl`` on G7 gives the standard-cell area in each 20 um tile as a percentage of
the tile's area outside macros (taps, clock and hold buffers included). The mark ``--`` stands for
tiles that are over 80% macro, and the east column is the 2 um strip at the edge of the die.

.. code-block:: text

              0    20    40    60    80   100   120   140   160   180   200   220   240   260   280   300   320
      200     1     0     0     0     0     0    16    19    19    16     9     0     0     0     0     0     0
      180    14    22    27    29    54    64    67    70    67    66    75    42    36    32    26     8     0
      160    47    61    61    63    62    68    69    66    66    75    70    59    61    60    61    44     0
      140    46    65    66    67    68    77    79    78    71    70    68    61    67    70    68    57     0
      120    51    76    79    78    67    69    69    73    76    71    65    70    67    65    67    44     0
      100    17    58    42    50    62    69    72    65    74    80    73    67    66    58    64    54     0
       80    24    25    29    23    52    21    38    59    40    16    50    59    28    37    31    14     0
       60    32     2     3     8    --     3     4    --    --     6    16    --     2    10    --    12     0
       40    32     2     3     2    --     5     4    --    --     2    15    --     2     3    --    14     0
       20    32     3     3     3    --     3    10    --    --     1    16    --     2     2    --    11     0
        0    24     4     5     3    --     7     2    --     5     3     9    --     2     1     2    11     0

The logic above the macro band runs at 60 to 80% in most tiles, while the channels between the
macros hold 2 to 16% and the north-east corner 26 to 42%. The placement's target density (0.685
against a uniform 0.580) lets the placer pack the logic that tightly, and the tree and the hold
repair add to it afterwards.

3. Detailed Route (R7)
----------------------

``make route`` ran on G7 at commit 07c1d99 (14 threads, ``-droute_end_iter 1``). Pin access took 10
minutes. The first iteration repeated the count of R6 (78,645 violations) in 1 hour 30 minutes
instead of 2 hours 3 minutes on 8 threads. Because the option runs iterations 0 to N, a second
iteration followed. It took 2 hours 7 minutes and left 16,123 violations.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16123.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    547      0    190      0     23      0      4
   EOL                  0    888      0    251      0    332      0     32      0      9      0
   Metal Spacing      243    310      0   2392      0    549      0     91      0     29      0
   Recheck             30    881      0    659      0    101      0     12      0      2      0
   Short                0    692     28    595     12    501      2     30      0      9      0
   eolKeepOut           0   4059      0    884      0   1545      0    150      0     39      0
   [INFO DRT-0267] cpu time = 46:15:42, elapsed time = 03:36:48, memory = 45045.12 (MB), peak = 47757.82 (MB)
   Total wire length = 1456208 um.

The router's memory went past the machine's 48 GB in both iterations, and up to 23 GB of swap
was in use. In the second iteration the router stood in single-threaded phases that waited on
the swap. The stage then stopped in the fill, before writing any database:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for RVTN.
   Error: drt.tcl, 42 DPL-0050

The placer fills each threshold-voltage class with fillers of the same class, and ``drt.tcl`` gave
only the LVT fillers. The route was lost with the process. ``drt.tcl`` now writes
``5_route.odb`` directly after routing and gives the fillers of all three classes. The fill alone,
run on G7 in a scratch session, placed 823,501 fillers with ``check_placement`` clean.

The router's DRC report, mapped by ``scripts/drc_map.py`` (``--die 0 0 322.002 202.770``), shows
where the 16,123 violations lie:

.. code-block:: text

              0    20    40    60    80   100   120   140   160   180   200   220   240   260   280   300   320
      200     0     0     0     0     0     0     0     8    10    17     0     0     0     0     0     0     0
      180    29    29    32    14    83   124  1046   706    77   171   115   115    95    57    67     0     0
      160    67   118    97   135    95    82   379   584   229   347   140    68   144   300   145    66     0
      140    80   211   223   200   186   290   788   532   217   154   102   122   242   369   453   124     0
      120    77   277   405   276   113   165   263   266   215   143   100    93    91   329   288    66     0
      100     2   107    51    60   175   163   202    82   138   244   123    87    84    81   242    76     0
       80     6    42    52    27    45    48    60    63    30    31   205    72    37    75    29     7     0
       60    14     0     0     0     0     2     1     0     1     0     0     0     0     6     1     6     0
       40    19     1     1     0     0     1     0     0     0     0     1     0     6     1     1     9     0
       20    23     0     0     0     0     0     2     0     0     0     0     0     4     2     0     1     0
        0     4     0     0     0     0     4     3     0     0     2     1     0     5     4     0     0     0

The macro band is nearly clean. The worst tiles lie under the north edge between x = 120 and
160 um, where the port placer packed the host read side into one M5 track each. The 512 bits of
``host_rdata_data`` stand between x = 135.0 and 159.6 um, and with the request, tag and doorbell
ports about 620 pins fill 30 um. The ports ``host_wr_data`` and ``host_wr_strb`` fill 161 to
178 um. The pins were placed with ``-min_distance 1 -min_distance_in_tracks``, which kept
nothing apart. The
descriptor cache and fetch unit under them are among the densest tiles of section 2. The other
dense tiles (60 to 80% cell area) give a few hundred violations each.

4. Detailed Route, One Iteration (R8)
-------------------------------------

``make route gds`` on G7 at commit 2f57562 (``-droute_end_iter 0``, 14 threads) was started so
that a routed database and a GDS of this pass would exist. It could not end within the session,
and it was stopped during pin access, so that the machine served the placement trials below.

5. Placement Trials T1 and T2
-----------------------------

Both trials ran the floorplan and placement stages from the synthesis of the frozen RTL in separate
build folders, with run-time copies of the scripts that differ from commit 997ff5e in two lines:
ports four M5 or M6 tracks apart (``place_pins -min_distance 4``), and the target density at the
uniform density plus 10% (T1) or 5% (T2) of the room above it, instead of 25%. Each was then routed
globally without clock nets and with the adjustments of section 7 of ``route_pass2.rst`` (M2 0.55,
M3 0.40, M4 to M7 0.25), which leave less room than the stage's 0.25, so that the placements differ
at global route. The table below compares the trials with P6.

=============================== ============ ============ ============
figure                          P6           T1           T2
=============================== ============ ============ ============
target density                  0.685        0.622        0.601
setup WNS, after global place   -236.7 ps    -196.9 ps    -374.1 ps
setup WNS (slow, ideal clocks)  -66.2 ps     -59.9 ps     -75.3 ps
setup TNS                       -0.19 ns     -1.70 ns     -1.74 ns
hold WNS (fast, ideal)          -9.0 ps      -10.0 ps     -9.9 ps
densest logic tile              72%          67%          65%
global route, extra iterations  5            10           7
global route, overflow          0            4            0
wirelength (global route)       1,460,347 um 1,474,644 um 1,475,630 um
=============================== ============ ============ ============

The density map of T1 (``scripts/density_map.tcl`` on its detailed placement) shows the logic at 54
to 67% of its tiles, and the tiles under the north-west and north-east ends of the edge at 30 to
55%, where P6 left 8 to 36%. T1's four overflowing edges lie at the east side of the first channel
(x = 30 to 33 um, y = 53 um, M4 and M6), on the descriptor cache's read data. T1 gives the best
setup WNS of the three, 6.3 ps better than P6, but more endpoints fail and its TNS is worse. T2
spreads the cells further and loses 9 ps of WNS to P6.

6. Next Changes
---------------

- Ports are to stay four tracks apart (``place_pins -min_distance 4 -min_distance_in_tracks``
  in ``pins.tcl``). A trial in a scratch session, which placed the host, east and ring ports of
  the floorplan database again with that setting, gave the spans below (um along the edge).

  .. code-block:: text

     host_rreq_*        40.3 ..  55.6     host_wr_addr      161.0 .. 281.4
     host_rdata_data    57.4 .. 155.5     host_wr_data      166.4 .. 228.2
     host_db_*         155.9 .. 160.9     host_wr_strb      221.9 .. 227.9
     tx_cmd_data        86.5 .. 129.5     tx_cpl_data        88.5 .. 129.0

  against 135.0 to 159.6 um for ``host_rdata_data`` and 161.0 to 177.8 um for ``host_wr_data``
  in the floorplan of this pass. Because this is a floorplan change, all stages run again.
- The placement density target of 0.685 packs the logic to 60 to 80% of its tiles once the tree
  and hold repair are in (G7). T1 (0.622 with the port spread) is the candidate for the next
  pass. Its setup WNS is better than that of P6, and its densest tile is 5 points lower. It is to
  be judged through the tree stage and the real global route before the next detailed route, and
  the east side of the first channel is the place to watch.
- Detailed routing needs more memory than the machine has at 14 threads. A route to convergence
  takes several iterations beyond the two of R7, each about two hours at present. The two
  changes above are meant to cut both the count of violations and the time per iteration.
