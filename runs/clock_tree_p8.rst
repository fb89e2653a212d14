Clock Tree of P8
================

This record takes placement P8 (RTL 54c56b1, scripts c2559fa) through the tree stage. It finds
why hold repair stopped in runs C8 and T10, and replaces the tool's tree builder with a tree
that ``cts.tcl`` builds itself (specification section 8). Each trial ran in a build folder of
its own on a copy of P8's ``3_place.odb``, with 4 threads. Unless a figure says otherwise it is
taken at the slow corner with placement parasitics and without derates, and figures that
involve the macros rest on their typical views and are estimates.

1. Hold Repair Stop (T11)
-------------------------

T10 was repeated with the repairer's debug output (``set_debug_level RSZ repair_hold 3``) and
ended exactly as T10, at -17.490 ps with 645 buffers reported. The repairer made two passes over
the failing endpoints. A pass visits each endpoint once and puts at most one buffer on each
driver of its worst path, so an endpoint 76 ps short, such as the shift path into
``u_passthrough.west_stage[287]``, needs several passes. Its count of inserted buffers fell back
to zero six times during the passes, each time at an endpoint behind a gate with little setup
slack, the descriptor cache's tag compare (``s1_match``, about 30 ps) or ``queue_clear_queue``
into a run bank's read address. There the repairer inserted a buffer, found that it cost setup
and took it out again. ``hold30436``, inserted on the path to ``s1_match[11]``, is missing from
T10's database, while ``hold30435`` and ``hold30437`` stand. After the second pass the count was
below that of the first, and the repairer stopped:

.. code-block:: text

   [DEBUG RSZ-repair_hold] inserted 1979
   [DEBUG RSZ-repair_hold] inserted -1334
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 645 hold buffers.

So RSZ-0032 gives the count since the last take-back, and T10's database holds 9,113 hold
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

T10's log shows how the builder arranged the tree. It put the 302 clock-gate pins on a macro
tree of their own and the 11,686 free flip-flops on a register tree (CTS-0011), built a tree
below each gate, and balanced them with delay buffers. A gated walker register got its clock
through ten cells, 209 ps at the fast corner, and a pass-through register through eleven,
277 ps. The gate pins saw the clock early, and each gate then added its own levels.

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
======= ================================================ =========== ========= ===========

T12 drove the six trunk buffers from one root net, and their inputs saw 140 to 200 ps of slew.
In T13 the one gate whose registers cover the east half, the queue context's front response
gate, came 74 ps after the latest free register. T15 failed: a swap drops the wire estimate of the nets at
the cell, so every measurement after a swap read fast, and every buffer went to RVT. From T16
the change of delay is predicted from the cell's measured delay, and the tree is measured
again between two passes. T18 is T17's tree with the rest of the stage, and its tree figures
repeat T17's, since repair does not touch the clock nets.

With the tool's builder, T10 had 132 clock pins over 60 ps at the slow corner, and 32 over
60 ps at the typical corner, the worst 107.1 ps. T17 and T18 have none at either corner, the
worst 47.7 ps at the slow corner and 36.3 ps at the typical corner.

3. Chains by Leaf (T19)
-----------------------

After the tree, ``scan_stitch.tcl`` cuts the core flip-flops into 15 bands of equal count and
keeps the flops of each leaf together within a chain. A leaf spans up to 45 um, several bands
of about 13 um on average, so its flops fell into several chains, and each piece added a link
between two leaves, where the clock can differ by the skew. In T19 the bands are cut by the centre of
each leaf instead, and the chains keep their lengths:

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

The hold repair ended in one round in both. T19 took 21 minutes on 4 threads.

4. Not Checked
--------------

- No trial was routed, so nothing here is judged with extracted parasitics, and sign-off's
  pending rows for clock insertion and skew stay.
- ``mk/flow.mk`` lists neither ``clock_gates.tcl`` nor ``scan_stitch.tcl`` among the inputs of
  the tree stage, so a change to them alone does not rerun it.
- The front response registers of the queue context, 128 flip-flops spread over 177 x 181 um
  behind one gate, set the latest leaf and so the insertion. Placing them nearer their gate
  would lower it.
- The gates see their clock 100 ps or more before their registers, and the setup repair of the
  stage closes their enable paths (``u_completion.u_line_gate`` was the last, at +5.7 ps in T18).

5. The Committed Script (T20)
-----------------------------

T20 ran the tree stage with the scripts as committed, on a copy of P8, with 4 threads. Its
summary:

.. code-block:: text

   clk insertion (slow)              322.1 ps
   clk skew (slow)                    51.3 ps
   worst clk pin slew (slow)          47.7 ps
   clk pins over 60 ps (slow)            0
   setup WNS (slow)                    4.6 ps
   hold WNS (fast)                     9.7 ps
   hold buffers                       4103
   hold buffer area                   1.42 %

The hold margin of the stage is 12 ps, so T20 ends 2.3 ps short of it, though hold is met.
