Steps on the Routed Database
============================

The steps after detailed routing are the clock leaf splits (``route_leaves.tcl``) and the repair
(``route_repair.tcl``), which share ``route_eco.tcl``. Run E11 on R11 failed in both (section 1
of this record and ``closure_pass6.rst``). This record gives the causes found in runs E12a to E12c
on R11's routed database and the fixes in the scripts. Figures that include the macros' clock pins
rest on the macros' typical-only views and are estimates.

1. Failures of E11
------------------

The failures of E11 are listed in the table below.

========================================= ===================================================
step                                      failure
========================================= ===================================================
repair after the leaf split, same session ``EST-0104`` (inconsistent parasitics state) in
                                          ``repair_design``
incremental detailed route                "pin not visited" on 23,847 nets, 5.68 million
                                          markers, then a segmentation fault
========================================= ===================================================

2. Guides of Untouched Nets
---------------------------

Run E12a repeated E11's repair without the split and compared the guides of all nets before
``global_route -start_incremental`` and after ``-end_incremental``. The incremental global route
had changed the guides of 17,664 nets that the repair did not touch, and of 629 of the 670 nets
that it did. On the nets read back, the change is two more guides on M1 and M2 over a pin's
global-route cell, a copy of two existing guides that is not marked as joined to a pin. The
routed database of R11 itself has no such copies, and its route found no pin that its guides did
not visit.

``route_eco.tcl`` now keeps the guides of all nets before a step and, once the incremental global
route has ended, puts back those of each net that the step does not route again. The put-back
guides are checked against the kept ones. In E12c the leaf step put back the guides of 17,687
nets and the repair those of 17,661, and the router then reported no pin that was not visited.

3. Two Sessions
---------------

A one-leaf split on R11 (trial E12b), followed in the same session by the end of the
incremental global route, the guides put back, a new extraction and a new start of the
incremental global route, stopped in ``repair_design`` on ``RSZ-0074``. The resizer found the
global route of an untouched net reaching one of its three pins. The global router keeps a separate
copy of the routes, which the guides put back do not change. The split is therefore a separate
step, ``route_leaves.tcl``, which writes ``5_leaves.odb``, and the repair reads that database in a
new session. In E12c the repair read it and ran without ``EST-0104`` or ``RSZ-0074``.

4. Detailed Route
-----------------

With the guides put back, E12c's detailed route on 8 threads kept the routed wires of the untouched
nets. Its first iteration held 38 GB and reported 2,181,438 violations 40% of the way through,
against 50,386 at the end of R11's whole first iteration from no wires. The run was
stopped. ``route_repair.tcl`` now destroys all signal wires after the incremental global route and
routes the block again from its guides, as the first route did, on ``ROUTE_THREADS``. The database
before that route is kept as ``5_repair_eco.odb``.

5. E12c Figures before the Route
--------------------------------

The figures of E12c up to the detailed route are given in the table below. They are on the flow's
OpenRCX extraction of R11 and on global-route estimates for the changed nets.

=============================================== ==========================================
figure                                          E12c
=============================================== ==========================================
clock leaves over 55 ps at TT before the split  55 sink pins on 4 leaves, worst 91.8 ps
leaves split, clones added                      4 (``clk_leaf_98``, 667, 802 and 821)
worst clock pin slew at TT after the split      53.9 ps (estimate on the split nets)
largest rise on leaves left whole               0.12 ps
setup WNS, TNS at SS before repair              -30.0 ps, -0.387 ns
hold WNS, TNS at FF before repair               -10.0 ps, -0.064 ns (after the split)
slew pins over the limit before repair          63
repair                                          401 cells added, 9 resized
setup WNS at SS after repair (estimate)         +10.7 ps
hold WNS after repair (estimate)                +12.0 ps
nets with wires destroyed by the repair         814
=============================================== ==========================================

6. E13: the Steps through ``make signoff``
------------------------------------------

``make signoff`` at 7e37802 on a copy of R11's build folder ran the leaf step (L4) and the repair
with its full detailed route (E13), then the fill and the GDS. L4 wrote a database identical, byte
for byte, to E12c's. The figures of E13 are given in the table below. Its detailed route ran on 14
threads beside pass P12's global route on 8.

=============================================== ==========================================
figure                                          E13
=============================================== ==========================================
repair                                          401 cells added, 9 resized, 814 nets changed
setup WNS at SS after repair (estimate)         +10.7 ps (as E12c)
router markers after iterations 0 to 4          50,728, 7,996, 5,782, 183, 7
router markers at the end                       3, the M4 joints of R11
detailed route                                  62 min 46 s, peak 36.0 GB
whole step                                      96 min 26 s
setup WNS, TNS at SS on the new extraction      -26.7 ps, -0.471 ns
hold WNS, TNS at FF                             +4.3 ps, 0.0 ns
slew pins over the limit                        12, worst 377.4 ps on ``place18924/A``
=============================================== ==========================================

The full route gives back what the repair gained in setup. Before repair the worst path ran from
``u_desc_cache.last_valid`` to a descriptor slot's clock-gate enable. After the new route it runs
from ``u_fetch.row_change[1]`` to ``u_desc_cache.s1_match[24]``, a path that the repair had not
judged critical, and 35 more endpoints fail. On that path the launch clock arrives at 346.4 ps and
the capture clock at 301.2 ps. The resulting 45.2 ps of clock skew (33.3 ps after reconvergence
pessimism is removed) works against it, and one net of 57.4 fF with 27 loads gives a 197.8 ps OR3x2
delay at its far end. A route that keeps the wires of untouched nets keeps their parasitics too, and
is therefore the fix that this step needs. The first attempt at it (E12c) is described in section 4.
Slew misses fell from 63 to 12 pins, and hold, -10.0 ps after the split, is met.

7. E14: a Route of the Changed Nets Alone
-----------------------------------------

Trial E14 read E13's routed database, destroyed the wires of 20 nets driven by hold buffers, and
cleared the guides of the other 148,697 signal nets, so that the router would route only the 20 nets
and keep the wires of the rest as they stand. Track assignment then handled 130 wires, against
1,305,351 in E13, which shows that the router took up only the 20 nets. Its first iteration still
reported 2,201,324 violations 30% of the way through, as E12c did with the guides of all nets, and
the trial was stopped. The router thus reports some two million violations on the wires of an
earlier session as it reads them back, whatever it is asked to route, while the session that drew
the same wires ended with 3. The cause is in section 8.

8. E15: the Extraction Removes the Router's Patches
----------------------------------------------------

``make signoff`` of F4 found the GDS of E13 breaking V1 enclosure by M2 at 44,035 places, M3 corner
spacing at 3,179 and M2 corner spacing at 541, with 17 wires of the database missing from it, where
R11's GDS had passed the same check (run F3). E13's DEF has no ``RECT`` entry in its routed nets and
R11's has 279,362. These are the router's patch shapes, which keep the metal round a via and the
minimum area. Trial E15 read R11's routed database, ran ``extract_parasitics`` as the steps did, and
wrote a DEF. The 279,362 patches were gone, and the 450,328 V1 vias were all there. A DEF of the
same database without the extraction has them all.

Each step that extracted within its session and then wrote its database therefore lost the
patches. E13's repair wrote ``5_repair.odb`` after its final extraction, and the leaf step's
``5_leaves.odb`` had lost them too. It also explains E12c and E14. Their routers read wires
without patches, and the two million violations were those missing patches at each V1.

``route_extract.tcl`` now extracts in a separate OpenROAD session and writes only the SPEF,
which the steps read. ``route_repair.tcl`` writes its database before it extracts the final wires.
Because no layout has been built with these scripts yet, E13's GDS, which F4 judged, still lacks
the patches.

Trial E15 also routed 20 nets of R11 alone, with the guides of the other 148,292 nets cleared and
their wires, patches included, kept, as E14 did on E13's database. Its track assignment took 130
wires. When this record was written, its first iteration had passed 20% with no violation, where
E14 had 2,201,324 at 30%. It had not reached 30%. Whether a route of the changed nets alone now
ends clean is therefore not known, and the repair still routes the whole block again.

9. E16, L5 and E17: the Steps with the Extraction in a Separate Session
-----------------------------------------------------------------------

E16 ran ``route_leaves.tcl`` of c2c9ae7 on R11. Its extraction in a separate session took 499 s,
it split the same 4 leaves as L4, and a DEF of its ``5_leaves.odb`` holds 279,192 patch shapes
against R11's 279,362. The rest belonged to the 8 split nets whose wires the step destroys.

L5 and E17 are the same steps on R12, the detailed route of pass 7 (``runs.rst``). The figures
are given in the table below, with the flow's extraction and, for E17, estimates on the changed
nets.

=============================================== ==========================================
figure                                          L5 and E17 on R12
=============================================== ==========================================
clock pins over 60 ps at TT before the split    35 of 29,863, worst 67.6 ps
leaves split, clones added                      6
worst clock pin slew at TT after the split      53.9 ps (estimate on the split nets)
setup WNS, TNS at SS before repair              -8.5 ps, -0.019 ns
hold WNS at FF before repair                    -3.7 ps (after the split)
slew pins over the limit before repair          57
repair_design                                   43 buffers in 29 nets, 9 cells resized
=============================================== ==========================================

E17 was stopped in ``repair_design`` when the session's runs were ended, and it wrote no database.

10. E18: a Route of the Changed Nets Alone on L5
------------------------------------------------

E18 is ``make gds`` at a193b04 in the main build folder, which resumed at the repair on L5's
``5_leaves.odb`` with ``REPAIR_ROUTE=changed``. The guides of the 149,409 routed nets were set
aside, their wires and patch shapes kept, and only the nets that the repair changed were to be
routed. Its figures are given in the table below, with the flow's extraction before the repair
and the resizer's estimates on the changed nets after it.

=============================================== ==========================================
figure                                          E18 on L5
=============================================== ==========================================
setup WNS, TNS at SS before repair              -8.5 ps, -0.019 ns, 11 endpoints
slew pins over the limit before repair          57 (29 nets)
repair_design                                   43 buffers in 29 nets, 9 cells resized
setup repair                                    17 cells resized, 16 of them to a faster
                                                threshold voltage, +10.4 ps estimated
hold repair                                     192 buffers in one round, +12.0 ps estimated
cells added, changed nets                       235, 510
guides put back after the global route          17,823 untouched nets
=============================================== ==========================================

The router found access for all pins (``stdCellPinNoAp`` 0) and read 6,990 guides. One minute
and 29 seconds into its first iteration it stopped with ``DRT-1231``, because pin ``SE`` of
``u_queue_context.queue_size_log2[1628]`` has no access point. That pin is on ``net27298``, a
branch of the ``scan_en`` tree with 56 pins, which kept its wires and had no guide. No cell that
the repair added or resized stands within 4 um of it. The router therefore took up a kept net that
nothing had disturbed. E15's route of 20 nets on R11 had not met such a net in the 20% of its
first iteration that it ran. A route of the changed nets alone therefore fails on this router once
it reaches a kept net. ``mk/flow.mk`` now sets ``REPAIR_ROUTE=full``, and the repair routes the
whole block again (run E19). The database before E18's route is kept outside the repository for
a later trial with the guides of the kept nets in place.

11. T23: Threshold-Voltage Swaps on the Routed Database
-------------------------------------------------------

The kit draws the R, L and SL variants of each cell alike except for the threshold-voltage
layers (``RVTN`` and ``RVTP`` against ``SLVTN`` and ``SLVTP``). The LEF views of ``AND2x2`` differ
in those two lines and the names alone. A swap between them keeps all pins. The routed wires
and their extraction therefore stay valid, and the routed database needs no new route.
``flow/scripts/route_vt.tcl`` uses this. It runs the resizer's threshold-voltage move alone
(``repair_timing -setup -sequence vt_swap``, 5 ps margin), then swaps the driver of each pin over
its slew limit to its faster variant, in up to three rounds, and fails if any cell changed in any
other way.

Trial T23 ran a first version of the script on R12's ``5_route.odb`` (before the leaf step and the
repair), with 2 threads in a separate folder. That version swapped a driver once for each
violating pin that it drives, which the script now does once a round. Its figures, from the flow's
extraction of R12, are given in the table below.

=============================================== ============== ==============
figure                                          before         after
=============================================== ============== ==============
setup WNS at SS                                 -8.5 ps        +6.0 ps
setup TNS at SS                                 -0.019 ns      0
endpoints failing setup                         5              0
hold WNS at FF                                  +4.5 ps        +4.5 ps
slew pins over 0.32 ns                          57             24
cells swapped (5 for setup)                                    25
run time, extraction included                                  703 s
=============================================== ============== ==============

The five setup swaps were on the paths into ``u_desc_cache.s1_match`` and
``u_scheduler.flight1_size_group``. Of the 24 slew pins left, the worst are the ``D`` pins of
``u_passthrough.west_stage[240:243]`` (394 ps at bit 241), buffers of the placement stage
(``place21052`` and its neighbours, 384 ps), and the ``QN`` outputs of
``u_desc_cache.result_descriptor`` flops, whose scan flip-flops are not open to the resizer and
whose drivers therefore have no swap. The repair's ``repair_design`` deals with those before this
step.

12. E19: the Repair on L5 with a Full Route
-------------------------------------------

E19 is ``make gds ROUTE_THREADS=12 REPAIR_ROUTE=full`` at a193b04 in the main build folder, on L5
(the leaf step on R12). Its repair made the same changes as E18's (section 10), with 235 cells
added, 25 resized and 510 nets changed. The block was then routed again in full from its guides on
12 threads. The router's markers by iteration were 51,342, 7,701, 5,957, 168, 1, 1 and 0, in 59 min
54 s of routing at a peak of 35.4 GB. The step took 5,874 s in all. Its figures, from the flow's
extraction of the new route, are given in the table below.

=============================================== ============== ==============
figure                                          before repair  after route
=============================================== ============== ==============
setup WNS at SS                                 -8.5 ps        -0.4 ps
setup TNS at SS                                 -0.019 ns      -0.0004 ns
hold WNS at FF                                  -3.7 ps        +8.5 ps
slew pins over 0.32 ns                          57             3
router markers                                                 0
=============================================== ============== ==============

The three slew pins left are ``place19286/A`` (340 ps), ``_238031_/A2`` (339 ps) and ``_238028_/Y``
(326 ps). The full route keeps most of the repair's gain on R12, where on R11 it gave back all of it
(E13, section 6), because R12 had much less to repair. ``make gds`` then went on to fill and stream
E19 as it stood. The threshold-voltage step of section 11 came into the flow after it (E20).

13. E20 and E21: the Threshold-Voltage Step on E19
--------------------------------------------------

E20 is ``make gds`` at ec2d89b, which added the step of section 11 to the flow (``route-vt``,
``5_vt.odb``, which the fill stage now reads). It resumed at that step on E19's ``5_repair.odb``, on
4 threads, and took 492 s, 394 s of them for the extraction. It swapped 5 cells, 3 for setup and 2
for slew. The hand-off of ``make signoff`` on its GDS then stopped, because ``handoff_spef.tcl``
found 7 nets with pins and no wire (``_020379_``, ``_034320_``, ``_056239_``, ``net17592``,
``net17593``, ``net17596``, ``net32607``). A query of the databases showed each of them routed in
``5_repair.odb`` and without wires in ``5_vt.odb``. They are the nets on the 5 swapped cells. A
trial that swapped ``hold32624`` with the ``swapMaster`` of the database in a session without the
resizer kept the wires of both its nets. The wires were therefore destroyed by the resizer's swap,
not by the database. ``make signoff`` was stopped after 5 minutes.

The step now chooses the swaps in its session and lists them. ``route_vt_apply.tcl`` makes
them in a separate session on a fresh copy of ``5_repair.odb`` with ``swapMaster``, fails if
any net's wires differ from those of the database it read, writes ``5_vt.odb``, and reads the same
extraction for the figures. E21 is ``make gds`` at ca732b1 with that change. It made the same 5
swaps, and all nets kept their wires. Its figures, from the flow's extraction of E19's wires, are
given in the table below.

=============================================== ============== ==============
figure                                          E19            E21
=============================================== ============== ==============
setup WNS at SS                                 -0.4 ps        +6.3 ps
setup TNS at SS                                 -0.0004 ns     0
hold WNS at FF                                  +8.5 ps        +8.5 ps
slew pins over 0.32 ns                          3              0
cells swapped                                                  5 (3 for setup, 2 for slew)
run time                                                       744 s
=============================================== ============== ==============

The fill and the stream-out followed, and ``make signoff`` judges E21's GDS (run F5). At the time of E21
the check of the wires in ``route_vt_apply.tcl`` had not been seen to fail on a bad input, and
E20's loss was found by the check of open nets in the hand-off. ``make route-vt-selftest`` has
since seen the check fail on a planted lost wire (``pass_columns.rst``, section 5).

14. E22: Swaps at the Latest Clock Leaves
-----------------------------------------

``make signoff`` on E21 (run F5) read 355.9 ps of ``clk`` insertion at SS at the flip-flops,
against the specification's 350 ps, with 73.6 ps of skew, in the hand-off's clock report with
all derates removed. A query of E21's clock arrivals put the latest sinks on four leaves of the
fetch unit's walk FIFO (``clk_leaf_822``, ``827``, ``830`` and ``831``, each a
``BUFx12f_ASAP7_75t_R``, entries 20 to 23).

``route_vt.tcl`` now lifts the derates after the setup and slew swaps, reads the latest rise at
each register clock pin, swaps the buffer that drives each pin later than 347 ps to its faster
variant, in up to three rounds, and restores the constraints. It fails if the swaps leave hold
at FF negative and worse than before. Trial E22 ran the step of c618ec6 on E19's ``5_repair.odb``
in a separate folder, filled it, and ran the hand-off's extraction, the clock report and the
targets on it. Its figures are given in the table below. The swaps for setup and slew were those
of E21.

=============================================== ============== ==============
figure                                          E21            E22
=============================================== ============== ==============
latest clk sink at SS, the step's reading       355.9 ps       346.4 ps
leaf drivers swapped                                           7, in one round
setup WNS at SS, flow's extraction              +6.3 ps        +6.3 ps
hold WNS at FF, flow's extraction               +8.5 ps        +8.5 ps
clk insertion at SS, flops and macros           355.9 ps       346.4 ps
clk skew at SS, flops and macros                73.6 ps        64.1 ps
all items of the targets at the final database  4 fail         pass
=============================================== ============== ==============

The clock figures come from the clock report and the targets on each database with the hand-off's
extraction (E21 from run F5). No GDS was streamed from E22 and no sign-off run has judged it.
