Gap between Stacked Macros
==========================

Route R11 converged to 3 markers, which the router could not remove in 60 iterations. All three
are M4 spacing markers at the joint of two stacked banks, where the lowest signal pin of the upper
bank stood 0.048 um from the M4 obstruction of the bank below. The banks of a stack now stand
0.096 um apart, which raises the macro band from 84.000 to 84.096 um. A check of the placed
database measures each joint against the rule, and a routing trial of the avail-cache stacks
leaves no marker where the flush stacks left the two of R11. The global placement of the new
floorplan is 108.6 ps worse in setup WNS than that of the flush stacks, and the cause is open
(section 6).

1. Cause
--------

The markers of R11 are listed in the table below. Each lies between the obstruction's top edge at
y = 44.160 um and the pin ``rd_out[0]`` of the bank above.

========================================== ================ ======= ===============================
banks                                      master           orient  marker (um)
========================================== ================ ======= ===============================
avail cache 0 and 1                        fakeram7_256x32  MY      16.544 to 16.568, 44.160 to 44.208
avail cache 2 and 3                        fakeram7_256x32  R0      30.240 to 30.264, 44.160 to 44.208
completion queue 0 and 1                   fakeram_256x64   MY      297.064 to 297.088, 44.160 to 44.208
========================================== ================ ======= ===============================

In both masters the M4 obstruction covers the whole outline, and ``rd_out[0]`` is a 0.024 um
square 0.048 um above the south edge at the pin edge. The supply bar ``VSS`` lies on the south
edge itself, from 0 to 0.096 um, and the ``VDD`` bar at the top ends 0.048 um below the north
edge. The register files (fakeregfile_128x64) have their M4 obstruction 0.1 um in from the pin
edge, so their lowest pin stood 0.090 um from it on the diagonal and gave no marker.

2. Rule and Gap
---------------

The M4 rules of the technology LEF that bear on the joint are given in the table below.

============================================ ==========
rule                                         value (um)
============================================ ==========
width, pitch                                 0.024, 0.048
spacing, both shapes up to 0.024 wide        0.024
spacing, either shape 0.025 wide or more     0.072
end-of-line spacing (edge under 0.025)       0.024
============================================ ==========

The spacing table has one parallel-run row (0), and the wide-metal value holds at any run length.
The LEF sets ``USEMINSPACING OBS OFF``. An obstruction therefore counts at its actual width, and
all macro obstructions are wide. Any M4 shape must therefore stand 0.072 um from the neighbour's
obstruction. With a gap g between two banks, the shapes across the joint stand as the next table
gives.

============================================= ============ ========== ==========
pair across the joint                         distance     g = 0.048  g = 0.096
============================================= ============ ========== ==========
lowest signal pin, upper bank, to obstruction 0.048 + g    0.096      0.144
``VSS`` bar, upper bank, to obstruction       g            0.048      0.096
``VDD`` bar, lower bank, to obstruction       0.048 + g    0.096      0.144
============================================= ============ ========== ==========

A gap of 0.048 um would clear the signal pins, which the router judges, but would leave the
``VSS`` bar 0.048 um from the lower obstruction. The router does not judge two fixed shapes.
That pair gives no marker, but it breaks the same rule. The gap is therefore 0.096 um, the
least multiple of the 0.048 um M4 pitch that clears all pins. Macro origins then stay on the M4
track grid, as the floorplan check's ``macro_grid`` item requires. The columns keep their x
positions on the 0.432 um grid, and sites, M5 tracks and the M5 stripes that feed the macro bars
are unchanged.

Banks above the core's south edge were off the 0.27 um row grid before the change (42 um is
155.6 rows) and stay off it. No row lies within 2 um of a gap, because the taps cut the rows 2 um
around each macro. The gap touches no row. A gap that also put the upper banks on rows
would be 1.2 um (43.2 um is 160 rows and 900 tracks).

3. Floorplan
------------

``flow/scripts/floorplan.tcl`` places the next bank of a column 0.096 um (``stack_gap``) above
the top of the one below. The positions that changed are given in the table below. The lower
banks and the single-bank columns did not move, and no x position changed.

=============================== ================== ======== =========== ===========
bank                            master             x (um)   y before    y after
=============================== ================== ======== =========== ===========
avail cache 1                   fakeram7_256x32    8.208    44.160      44.256
avail cache 3                   fakeram7_256x32    30.240   44.160      44.256
run state 1                     fakeregfile_128x64 238.896  35.760      35.856
run state 3                     fakeregfile_128x64 271.728  35.760      35.856
completion queue 1              fakeram_256x64     280.368  44.160      44.256
=============================== ================== ======== =========== ===========

The band figures before and after are compared in the next table.

============================================ ========== ==========
figure                                       before     after
============================================ ========== ==========
band height (um)                             84.000     84.096
band top (um)                                86.160     86.256
run-state stacks (um)                        67.200     67.296
core above the band (um)                     113.640    113.544
channels                                     unchanged  unchanged
============================================ ========== ==========

The band still fits the 197.640 um core by a wide margin. The soft blockages over the channel mouths
follow the band top. ``pins.tcl`` takes the band top from the placed macros. The 20 west scan ports
that stand in it rose by 0.064 to 0.128 um, and the pin placer assigned 130 of the 170
``tx_*`` pins of the east edge to other slots, up to 41.5 um away.

4. Checks
---------

The floorplan was built from the synthesised netlist of R11 on 2 threads, and the global
placement (``place.tcl`` with ``PLACE_UNTIL=gpl``) followed on the same netlist. The old
floorplan was rebuilt in the same way from the scripts before the change. The results are given
in the table below.

=================================================== ======================== ========================
check                                               flush stacks             0.096 um gap
=================================================== ======================== ========================
``scripts/check_stack_gap.py``, floorplan database  FAIL, 0 of 5 joints      PASS, 5 of 5 joints
worst signal pin to obstruction (um)                0.048 (0.090 run state)  0.144 (0.163 run state)
worst supply bar to obstruction (um)                0.000                    0.096
``make floorplan-check``, global placement          not run                  OPEN, 15 of 16 pass
``check_stack_gap.py``, global placement            not run                  PASS, 5 of 5 joints
macro supply bars with an M4 to M5 grid via         2,326 of 2,326           2,326 of 2,326
unconnected supply pins (placement stage check)     0                        0
global placement, setup WNS at slow (ps)            -86.3                    -194.9
window trial, markers after detailed routing        2                        0
=================================================== ======================== ========================

The one item of the floorplan check that is not a pass is ``utilization`` (55.92%), which stands
on the pending list for the outline. ``macro_band`` now accepts a bank that stands 0.096 um
above another, and the band top at the tallest macro plus one gap. The grid shapes that cross the
five gaps (M5 to M9 straps and their vias) are the same with and without the gap, and no M1, M2
or M4 grid shape lies in a gap.

``check_stack_gap.py`` finds each pair of banks stacked in a column, takes all M4 pin shapes of
each bank (signal and supply) and the other bank's obstruction, and compares their distance with
the spacing that the technology gives for the wider shape and their parallel run. It fails on a
missing joint (5 are expected) and on a database it cannot read. ``make floorplan-check`` runs it
after the floorplan check, and ``make floorplan-check-selftest`` moves all banks above the south
edge 0.096 um down in a copy and expects all five joints to fail. The self-test passed on the
global placement of this record, with the copy failing at 0.048 um (0.090 um for the run state)
for the signal pins and 0 for the supply bars. The supply bars and the grid shapes in the gaps
were counted by run-time scripts on the two floorplan databases, which are not among the
project's checks.

5. Routing Trial
----------------

The window trial routes the two avail-cache stacks alone. The floorplan database keeps the four
banks and the whole power grid. All other cells are removed, and each of the 297 signal nets on the
banks' pins gets one port on the north die edge above the avail columns (x = 0 to 48 um). All wires
leave north through channel 1 as in the block. Because the band and channel hold no logic
cells before repair, the trial needs no placement. ``global_route`` and ``detailed_route`` then run
on 2 threads with signals on M2 to M7. The cut is made by a run-time script and is not part of the
flow.

The results are given in the table below.

=================================== ================= =================
figure                              flush stacks      0.096 um gap
=================================== ================= =================
markers after iterations 0, 1, 2    19, 2, 2          12, 2, 0
markers at the end                  2                 0
iterations                          0 to 64, 44 run   0 to 2
detailed route, elapsed             27 min 41 s       3 min 51 s
wire length                         48,423 um         48,399 um
vias                                1,350             1,317
=================================== ================= =================

On the flush stacks the two markers are those of R11 at the avail joints, at the same
coordinates::

  Metal Spacing  inst:...g_bank\[0\]...u_macro  net:...g_bank\[1\].u_avail_bank.read_data\[0\]
                 (16.5440, 44.1600) - (16.5680, 44.2080) on Layer M4
  Metal Spacing  inst:...g_bank\[2\]...u_macro  net:...g_bank\[3\].u_avail_bank.read_data\[0\]
                 (30.2400, 44.1600) - (30.2640, 44.2080) on Layer M4

They stayed from iteration 1 to the end. With the gap the router ended clean at iteration 2. The
two markers left after its iteration 1 were not written out, since the trial kept only the final
report.

6. Not Checked
--------------

- Pass 7 was routed in detail on the new floorplan (R12) in 1 h 16 min 55 s on 14 threads, at a
  peak of 25.5 GB, with 51,800, 7,669, 5,732, 170 and 5 markers after iterations 0 to 4 and
  none after iteration 5. ``signoff`` was not run on it.
- The completion-queue joint was not routed in a trial. Its pins, obstruction and gap are those
  of the avail joints, and the stack gap check covers it.
- The global placement of the new floorplan gave setup WNS -194.9 ps (TNS -8,288.6 ps) at the
  slow corner, against -86.3 ps (TNS -6,771.4 ps) for the flush stacks placed the same way on 2
  threads, which repeats the placement figures of R11. Both worst paths end at
  ``u_desc_cache.result_descriptor``. The new one passes a BUFx5 of fanout 69 and an OA21x2 of
  429.8 ps that the timing-driven placement left, and the gap itself does not lie on it. Whether
  this comes from the moved ``tx_*`` pins or from the placer's response to a small change was not
  found. The whole placement stage with its repair, run on the new floorplan as pass P12, ended
  at -71.7 ps against P11's -93.7 ps on the flush stacks, and P12's tree stage at +0.7 ps of setup
  and +11.7 ps of hold against C11's -10.6 ps and +11.8 ps. The difference of the global
  placement therefore did not last (``runs.rst``).
- The kit's deck was not run. Because the macros have no layout in the GDS, it would not see
  the obstructions.
