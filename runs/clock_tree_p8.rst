Clock Tree of P8
================

This record takes placement P8 (RTL 54c56b1, scripts c2559fa) through the tree stage. It finds
why hold repair stopped in runs C8 and T10, and replaces the tool's tree builder with a tree
that ``cts.tcl`` builds itself (specification section 8). Each trial ran in a separate build
folder on a copy of P8's ``3_place.odb``, with 4 threads. Unless a figure says otherwise it is
taken at the slow corner with placement parasitics and without derates, and figures that
involve the macros rest on their typical views and are estimates.

1. Hold Repair Stop (T11)
-------------------------

T10 was repeated with the repairer's debug output (``set_debug_level RSZ repair_hold 3``) and ended
as T10 did, at -17.490 ps with 645 buffers reported. The repairer made two passes over the failing
endpoints. A pass visits each endpoint once and puts at most one buffer on each driver of its worst
path. An endpoint 76 ps short, such as the shift path into ``u_passthrough.west_stage[287]``,
needs several passes. Its count of inserted buffers fell back to zero six times during the
passes, each time at an endpoint behind a gate with little setup slack, the descriptor cache's tag
compare (``s1_match``, about 30 ps) or ``queue_clear_queue`` into a run bank's read address. There
the repairer inserted a buffer, found that it cost setup and took it out again. ``hold30436``,
inserted on the path to ``s1_match[11]``, is missing from T10's database, while ``hold30435`` and
``hold30437`` stand. After the second pass the count was below that of the first, and the repairer
stopped:

.. code-block:: text

   [DEBUG RSZ-repair_hold] inserted 1979
   [DEBUG RSZ-repair_hold] inserted -1334
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 645 hold buffers.

RSZ-0032 therefore gives the count since the last take-back, and T10's database holds 9,113 hold
buffers (664 um2). A new session on T10's database found 375 endpoints short and repaired them
all to +6.5 ps with 455 buffers, which shows that nothing in the paths themselves stops the
repair.

``cts.tcl`` now repairs hold in rounds, each a new call of ``repair_timing -hold``, until the
margin is met or a round gains nothing, and its summary counts the hold buffers in the database.
Trial T11 ran the rounds from T10's state just before its hold repair:

=========== ============ ============ ==============
round       hold WNS     hold TNS     hold buffers
=========== ============ ============ ==============
before      -57.9 ps     -37,549 ps   0
1           -19.1 ps     -416 ps      9,325
2           +12.0 ps     0            9,609
3           +12.0 ps     0            9,609
=========== ============ ============ ==============

Setup stayed at +2.3 ps. ``grt.tcl`` still calls the repair once. T4's stop at global route,
with ``u_ring_node.incoming[0]`` unchanged for 1,000 iterations, was not examined.

2. Tree Structure (T12 to T18)
------------------------------

T10's log shows how the builder arranged the tree. It put the 302 clock-gate pins on a separate
macro tree and the 11,686 free flip-flops on a register tree (CTS-0011), built a tree
below each gate, and balanced them with delay buffers. A gated walker register got its clock
through ten cells, 209 ps at the fast corner, and a pass-through register through eleven,
277 ps. The gate pins saw the clock early, and each gate then added the levels of its subtree.

``cts.tcl`` now builds both trees itself (specification section 8.1), and a new step,
``clock_gates.tcl``, moves each gate to the centre of its registers first. The trials below
stopped before timing repair, except T18. The figures are those of all ``clk`` sinks,
flip-flops and macro pins together.

======= ================================================ =========== ========= ===========
trial   change                                           insertion   skew      worst slew
======= ================================================ =========== ========= ===========
T10     tool's tree builder                              522.5 ps    149.3 ps  122.6 ps
T12     own tree, 24 sinks a leaf, one trunk level        394.0 ps    138.3 ps  62.5 ps
T13     buffers sized for delay, spread gates one         404.1 ps    127.0 ps  41.1 ps
        level up, two trunk levels
T14     trunk buffers drawn toward their parent, macro    320.0 ps    100.9 ps  41.1 ps
        buffers on regions, gates spread over regions
        two levels up
T15     gates spread over branches three levels up,       453.1 ps    138.0 ps  55.7 ps
        balance by LVT and RVT read after each swap
T16     sizes grown by measured slew, balance predicted   340.4 ps    68.2 ps   54.8 ps
        from the cell delay
T17     upper buffers of spread gates drawn toward their  317.0 ps    52.4 ps   47.7 ps
        parent
T18     T17 through the whole stage                       317.0 ps    52.4 ps   47.7 ps
T20     T19 with sizes grown to 38 ps of slew             322.1 ps    51.3 ps   47.7 ps
T21     T19 with the gate on the root drawn halfway       305.6 ps    47.9 ps   47.7 ps
        toward it, net names apart from instance names
======= ================================================ =========== ========= ===========

T12 drove the six trunk buffers from one root net, and their inputs saw 140 to 200 ps of slew. In
T13 the one gate whose registers cover the east half, the queue context's front response gate, came
74 ps after the latest free register. T15 failed. A swap drops the wire estimate of the nets at the
cell, all measurements after a swap read fast, and all buffers went to RVT. From T16 the
change of delay is predicted from the cell's measured delay, and the tree is measured again between
two passes. T18 is T17's tree with the rest of the stage, and its tree figures repeat T17's, since
repair does not touch the clock nets. T20 and T21 ran the whole stage, after T19 (section 3). In T21
the front response gate, which hangs on the root, moved halfway toward it with its gate buffer,
since its input had ended the longest root wire with 112 ps of slew. The latest leaf came 11.5 ps
earlier, and with it the insertion.

With the tool's builder, T10 had 132 clock pins over 60 ps at the slow corner, and 32 over
60 ps at the typical corner, the worst 107.1 ps. T17 to T21 have none at either corner, the
worst 47.7 ps at the slow corner and 36.3 ps at the typical corner.

3. Chains by Leaf (T19)
-----------------------

After the tree, ``scan_stitch.tcl`` cuts the core flip-flops into 15 bands of equal count and keeps
the flops of each leaf together within a chain. A leaf spans up to 45 um, several bands of about
13 um on average, so its flops fell into several chains, and each piece added a link between two
leaves, where the clock can differ by the skew. In T19 the bands are cut by the centre of each leaf
instead, and the chains keep their lengths:

=================================== ============ ============
figure                              T18          T19
=================================== ============ ============
setup WNS (slow)                    +2.6 ps      +3.1 ps
hold WNS (fast)                     +11.7 ps     +11.9 ps
endpoints short of the hold margin  4,167        2,211
hold buffers                        6,706        3,798
hold buffer area, of cell area      2.30%        1.32%
legalized HPWL                      1,218,977 um 1,223,684 um
=================================== ============ ============

The hold repair ended in one round in both. T19 took 21 minutes on 4 threads. T20 and T21
keep the bands by leaf and end as follows:

=================================== ============ ============
figure                              T20          T21
=================================== ============ ============
setup WNS (slow)                    +4.6 ps      +2.6 ps
hold WNS (fast)                     +9.7 ps      +11.9 ps
hold buffers                        4,103        3,842
hold buffer area, of cell area      1.42%        1.33%
legalized HPWL                      1,224,999 um 1,224,399 um
=================================== ============ ============

4. Global Route Estimate
------------------------

The databases of T19, T20 and T21 were routed globally in separate sessions, with the layer
adjustments of ``grt.tcl``, pin access and ``global_route`` (10 extra iterations), without
repair, and the clock was measured with the global-route parasitics (4 threads, about 75
minutes each). None overflowed. The table below gives the clock at the slow corner.

=================================== ============ ============ ============
figure                              T19          T20          T21
=================================== ============ ============ ============
wirelength                          1,694,562 um 1,693,626 um 1,690,886 um
``clk`` insertion                   335.5 ps     349.3 ps     330.1 ps
``clk`` skew                        63.4 ps      73.1 ps      63.3 ps
worst clock pin slew (slow)         72.1 ps      65.8 ps      71.4 ps
clock pins over 60 ps (slow)        not counted  31           20
setup WNS before repair             -63.9 ps     -47.3 ps     -67.9 ps
hold WNS before repair              -17.0 ps     -33.6 ps     -20.2 ps
=================================== ============ ============ ============

The route adds 19 to 27 ps of insertion and 11 to 22 ps of skew to the placement estimates.
The worst slews sit on a few leaves in the fetch unit's entry FIFO, whose routed nets run about
twice the length of their estimate. In T21, ``clk_leaf_1024`` drives 22 pins in a box of
18 x 28 um with 37.8 ps at its output, and its last pin sees 70.0 ps after 19.8 ps of wire. The
larger buffers of T20 did not help there, and cost insertion.

The parasitics of T20 were written as SPEF and read back at the typical corner. 2,038 drivers
came back partly unannotated, because each tree net had the name of its buffer, and the reader
took the net's inner nodes (``clk_leaf_4:30``) for pins of the instance. From T21 the tree nets
end in ``_net``. T21's SPEF read back with all tree nets annotated, and gives a worst clock pin
slew of 64.6 ps at the typical corner, on seven pins of ``clk_leaf_1024``.

The stage's new checks were each run once on a bad copy of P8, and each stopped it with its
message: a gate whose registers were taken off (``clock_gates: ... drives no register``), a
buffer input put on ``clk`` (``cts: clk reaches BUFx2_ASAP7_75t_R extra_clock_load/A``), and a
net given the name of the first leaf's net (``cts: net clk_leaf_1_net exists already``).

5. Not Checked
--------------

- No trial was routed in detail, and nothing here is judged with extracted parasitics, and
  sign-off's pending rows for clock insertion, skew and clock slew stay. With global-route
  parasitics, seven clock pins of one leaf are over the 60 ps limit at the typical corner.
- ``mk/flow.mk`` now lists ``clock_gates.tcl`` and ``scan_stitch.tcl`` among the inputs of the
  tree stage, which it did not while these trials ran.
- The front response registers of the queue context, 128 flip-flops spread over 177 x 181 um
  behind one gate, set the latest leaf and so the insertion. Placing them nearer their gate
  would lower it.
- The gates see their clock 100 ps or more before their registers, and the setup repair of the
  stage closes their enable paths (``u_completion.u_line_gate`` was the last, at +5.7 ps in T18).
