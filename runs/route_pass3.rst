Third Routed Pass
=================

This pass takes the frozen RTL (506c4c6) from the clock-tree database of run C6 to a routed
database, a GDS and a full sign-off run. The detailed route is bounded so that the pass ends in
one working session, and its result is not clean.

1. Global Route (G7)
--------------------

``make grt`` on C6 at commit ae517e2, with ``FLOW_THREADS=14``. Pin access took 11 minutes, the
global route 5 minutes 27 seconds, and the whole stage 54 minutes; hold repair added 1,550
buffers. Every figure equals that of G6, so
the stage repeats exactly:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 1715143 um
   setup WNS before repair           -76.1 ps
   hold WNS before repair            -27.6 ps
   setup WNS (slow)                    3.7 ps
   hold WNS (fast)                    10.7 ps

2. Cell Density
---------------

``scripts/density_map.tcl`` on G7 gives the standard-cell area in each 20 um tile as a percentage
of the tile's area outside macros (taps, clock and hold buffers included; ``--`` marks tiles
that are over 80% macro; the east column is the 2 um strip at the die's edge):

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
