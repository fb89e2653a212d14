Clock Leaf Splits
=================

``clock_leaves.tcl`` splits the leaves of the clock tree whose register clock pins are slow at the
typical corner. ``route_repair.tcl`` sources it once the SPEF and the constraints are read and the
incremental global route is open, before ``repair_design``. A leaf is split at the same level of the
tree. A clone of the leaf buffer, driven from the same parent net, takes the half of the sinks that
lies farther from the buffer, and no sink gets another stage. The stage then legalises the clone
with the cells that repair adds and routes the changed nets with theirs. Figures that include the
macros' clock pins rest on the macros' typical-only views and are estimates.

1. Operation
------------

The step walks the tree from the ``clk`` and ``ring_clk`` ports through buffers and clock gates.
A leaf net is a tree net named ``clk_*_net`` or ``ring_clk_*_net`` that a buffer drives and whose
loads are all register or macro clock pins. All sinks are timed at TT (section 2), and each leaf
whose worst sink is above the limit is split. The sinks are cut at the median across the longer
side of their box, and the clone is placed at the centroid of the half it takes. The changed
nets are then estimated again and the tree is timed again, for at most three rounds. A half
that is still over the limit is split in the next round. The log lists each split leaf with
each sink's slew before and after and the net that drives it now, and ends with a summary line.

The settings are given in the table below.

===================== ============================ ==============================================
setting               default                      use
===================== ============================ ==============================================
``CLOCK_LEAF_SLEW``   55 ps                        split limit at TT (section 3)
``CLOCK_LEAF_NETS``   none                         leaf nets split whatever their slew, where a
                                                   name that is no leaf net stops the step
rounds                3                            fixed in the script
work folder           ``build/flow/clock_leaves``  netlist, parasitics, scripts and logs of the
                                                   TT and SS sessions
===================== ============================ ==============================================

A clone of ``clk_leaf_98`` is named ``clk_leaf_98_split`` and drives ``clk_leaf_98_split_net``.
Where either name exists already, as when a clone is split again, ``_2``, ``_3`` and so on is
added, and a net is never given the name of a cell, which keeps the SPEF readable
(``clock_tree_p8.rst``, section 4). The clone keeps the leaf buffer's master and is placed but
not legalised. All cells that repair leaves unchanged are locked during legalisation. The clone
moves, and the tree cells around it stay.

2. Measurement at TT
--------------------

The repair session holds the slow and fast scenes only. A typical scene cannot be added to it,
for two reasons found on a copy of P8's tree. Each scene stays for the rest of the session and
is timed by repair, and a TT scene there showed worse hold than the fast scene (-58.7 ps against
-54.9 ps on that copy). The parasitic estimator keeps its wire RC for the scenes that existed
when ``common.tcl`` was read, and it stopped on an assertion in ``estimateWireParasiticSteiner``
at its first estimate after a third scene was defined.

The step therefore writes the tree out and times it in a separate OpenSTA session (``sta``,
3.1.0, one thread). The netlist holds the tree's buffers and gates and each sink cell with its
clock pins alone, under short names. Each tree net carries its pi model and its Elmore delay to
each load, as the repair session reduces them from its parasitics (extracted in the stage,
global-route or placement estimates in the trials). The session reads the kit's views of one
corner and drives both clock ports with ``BUFx4_ASAP7_75t_R``, as the constraints do.

Before the first split the tree is also timed at SS, and each sink must agree with the repair
session's slow scene within 0.5 ps, or the step stops. On L1 to L3 the sinks agreed within
0.006 to 0.008 ps. In a scratch session with a TT scene added, the written tree gave 27.16 ps at
TT on a clock pin of ``clk_leaf_1024`` where the scene gave 27.16 ps.

The changed nets are estimated on Steiner trees whatever the source of the other parasitics. The
after-figures of the step for split leaves are therefore placement estimates. On P11 they read low
against the nets' global routes (section 4.3).

3. Split Limit
--------------

The specification limits each register clock pin to 60 ps at TT on the final extraction. In the
stage the step measures the extraction of the routed design made in the stage, and a leaf that is
not split keeps its wires through repair. Between the step and sign-off such a leaf can change only
by the load that clones add to its parent net, by coupling to signal nets that repair reroutes
beside it, and by any difference between the stage's extraction and sign-off's, which use the same
extractor and rule file. The first was at most 0.11 ps on P11, where one clone joined each parent,
and 1.11 ps in L2, where three joined one parent (section 4). The other two were not measured. A
split leaf ends well below the limit, at most 37.7 ps after its global route on P11. The limit is
therefore set 5 ps under 60 ps, which covers the parent effect of L2 four times over and leaves the
rest for the two unmeasured terms.

4. Trials
---------

Each trial ran on a copy of a database in a separate build folder, with two threads, and
without the rest of the repair stage.

4.1 Placement Estimates (L1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

L1 ran the step on a copy of P8 with the T21 tree, taken before the stage's timing repair, with
placement estimates. No leaf there reaches 55 ps at TT, so the limit was set to 30 ps. The table
gives the figures.

=================================== ============ ============
figure                              before       after
=================================== ============ ============
leaf nets                           1,460        1,494
worst clock pin slew (TT)           35.3 ps      30.0 ps
clock pins over 30 ps (TT)          348          0
=================================== ============ ============

All 34 leaves were split in one round, and the step took 64 s. The worst clock pin at SS was
45.6 ps afterwards, and it was not taken before. With all other cells locked,
``detailed_placement`` moved the 34 clones by at most 2.0 um, and ``check_placement`` passed.

4.2 Spread Leaf (L2)
~~~~~~~~~~~~~~~~~~~~

L2 is the bad input of ``tests/cases/clock_leaves/spread_leaf.tcl`` on the same copy. The 22
sinks of ``clk_leaf_1024_net`` are spread on a grid of 120 x 48 um before timing, and the step
runs at its default limit. The table gives the figures.

=================================== ============ ============
figure                              before       after
=================================== ============ ============
worst clock pin slew (TT)           158.4 ps     38.6 ps
clock pins over 60 ps (TT)          22           0
clock pins over 55 ps (TT)          22           0
=================================== ============ ============

The leaf was split in round 1, and both halves again in round 2 (``clk_leaf_1024_split_2``
and ``clk_leaf_1024_split_split``), in 93 s. Sinks of the leaves left whole rose by up to
1.11 ps, since three clones and their wires joined one parent net. The same script first sets
``CLOCK_LEAF_NETS`` to a net that does not exist and requires the step to stop.

4.3 Global Route of P11 (L3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

L3 ran on a copy of P11's ``5_grt.odb`` with global-route parasitics. It opened the incremental
route, ran the step at 55 ps, legalised the clones with all other cells locked, closed the
incremental route and estimated all nets from their global routes again. Insertion and skew are
those of the ``clk`` sinks at SS without derates, as in the tree stage's report. The table gives
the figures before the step and after the route.

=================================== ============ ============
figure                              before       after
=================================== ============ ============
leaf nets                           1,397        1,401
worst clock pin slew (TT)           95.4 ps      53.5 ps
clock pins over 60 ps (TT)          44           0
clock pins over 55 ps (TT)          56           0
worst clock pin slew (SS)           103.0 ps     62.0 ps
clock pins over 60 ps (SS)          80           15
``clk`` insertion (SS)              346.3 ps     343.7 ps
``clk`` skew (SS)                   61.7 ps      59.1 ps
setup WNS (SS)                      -14.7 ps     -14.7 ps
hold WNS (FF)                       +5.8 ps      +1.2 ps
=================================== ============ ============

Four leaves were split in one round, and the step took 61 to 64 s. The worst pin after the
route, 53.5 ps, is on a leaf that was left whole. The split leaves held 26 registers of the
fetch unit's ``beat_data`` and 6 pass-through stages (``clk_leaf_98``), entries 16 and 20 of
the walk FIFO (``clk_leaf_821``, ``clk_leaf_802``) and entry 3 of the walker's command FIFO
(``clk_leaf_667``). The table gives the worst sink at TT of each part, before the step, as the
step estimated it, and after the route.

=========================== ===== ========= ========= =========
net after the split         sinks before    step      route
=========================== ===== ========= ========= =========
``clk_leaf_98_net``         16    95.2 ps   18.7 ps   26.0 ps
``clk_leaf_98_split_net``   16    95.4 ps   17.7 ps   21.9 ps
``clk_leaf_821_net``        11    66.0 ps   18.4 ps   32.6 ps
``clk_leaf_821_split_net``  11    68.0 ps   15.7 ps   17.9 ps
``clk_leaf_667_net``        16    67.6 ps   28.1 ps   37.7 ps
``clk_leaf_667_split_net``  16    52.8 ps   14.0 ps   15.5 ps
``clk_leaf_802_net``        11    58.1 ps   19.8 ps   24.0 ps
``clk_leaf_802_split_net``  11    57.9 ps   15.2 ps   17.5 ps
=========================== ===== ========= ========= =========

The part on the leaf buffer reads up to 14 ps higher after the route than the step's Steiner
estimate. That buffer stays at the centre of the old leaf, at one edge of its half, and its
net runs 59 to 68 um in the global route. The
sinks of leaves left whole rose by at most 0.11 ps. Hold at FF fell by 4.6 ps, because half of
each split leaf's registers now see their clock earlier, and the stage's hold repair runs after
the step. The clock pins over 60 ps at SS are not a limit of the specification. The session
peaked at 4.1 GB resident and took 11 min.

5. Checks Seen Failing
----------------------

Each check of the step was run once on a bad input and stopped the step with its message, as
the table shows.

====================================== =========================================== ===================================================
check                                  bad input                                   message
====================================== =========================================== ===================================================
named net is a leaf net                ``CLOCK_LEAF_NETS`` set to a net that       ``clock_leaves: ... is not a leaf net of the
                                       does not exist                              clock tree``
tree has leaf nets                     P8's placement, before the tree             ``clock_leaves: no leaf net of a clock tree in the
                                                                                   design``
SS agrees with the slow scene          sinks moved in the database after timing,   ``clock_leaves: the tree timed on its own is
                                       so the session's slews were stale           138.78 ps off the slow scene``
OpenSTA runs                           ``sta`` missing from the path               ``clock_leaves: OpenSTA at SS failed ...``
OpenSTA writes slews                   a ``sta`` that writes nothing               ``clock_leaves: OpenSTA at SS wrote no slews ...``
every slew line is read                a line with three fields                    ``clock_leaves: unreadable line in slews_SS.txt``
every sink has a slew                  a single line of output                     ``clock_leaves: OpenSTA at SS gave no slew for ...``
====================================== =========================================== ===================================================

6. Not Checked
--------------

- In ``route_repair.tcl`` on R11 the step split four leaves on extracted parasitics, and
  ``repair_design`` then stopped on EST-0104 (inconsistent parasitics state). The step is
  therefore not sourced by the stage yet (``closure_pass6.rst``, section 4), and the stage's
  repair, incremental detailed route and final extraction have not followed it.
- The split limit of section 3 rests on the parent effect alone. Coupling to rerouted
  neighbours and the difference between the stage's extraction and sign-off's were not measured.
- The split halves are timed in the step on Steiner estimates, which read up to 14 ps low on
  P11, so a round that should follow on a half routed far from its estimate may not run.
- The scan chains are not stitched again. Registers of one leaf now sit on two leaves, and a
  chain link between the halves can see the skew between them, which the stage's hold repair
  must cover.
- No make target runs ``tests/cases/clock_leaves/spread_leaf.tcl``.
- Sign-off's ``clocks`` check was not run, and its pending row for clock slew stays.
