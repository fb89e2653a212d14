Pass-through Columns
====================

The specification puts stage 1 of the pass-through in a column along the west edge and stage 2 in
one along the east edge (specification section 7.4). Until pass 8 the placer was free to put both
stages anywhere, and it spread them over the core. Placement now puts each register in its column,
in the row nearest its pin, and keeps it there through global placement. The placement of the
present netlist improves from -71.7 to -26.2 ps of setup WNS at SS (trial P13 against P12).

1. Cause
--------

The worst slew pin of R11 and R12 was the ``D`` pin of ``u_passthrough.west_stage[241]`` (0.511 ns
on R11 and 0.394 ns on R12 with the flow's extraction, run T23). A query of R12 after T23 found that
register at x = 289.7 um, by the east edge, with the buffer of its port ``pass_in[241]`` at
x = 92.8 um and 197 um of wire between them. The x positions of the 1,152 pass-through registers
of R12 are given in the table below.

=================================== ============= ===============================================
registers                           count         place
=================================== ============= ===============================================
stage 1 (``west_stage``)            576           12 within 10 um of the west edge, 306 in the
                                                  10 um by the east edge, the rest spread between
stage 2 (``pass_out``)              576           spread over the core width
=================================== ============= ===============================================

The same long nets explain the port nets of 22 to 31 fF on ``pass_in`` bits, against a median of
3.4 fF, at which the hand-off models miss flat port timing by more than 10 ps (run F4).

2. Placement of the Columns
---------------------------

``flow/scripts/place.tcl`` finds the register on each ``pass_in`` and ``pass_out`` port through
buffers and inverters, as it does for the ring ports. The registers of each column are taken in the
order of their pins' heights, and each goes to the nearest row that reaches the column, above the
row of the one before, two sites in from the tap that ends the row. They are fixed (``FIRM``)
through global placement and are then legalised with the other cells. Pins stand 0.336 or 0.384 um
apart and rows 0.270 um, and each register therefore gets the row at its pin's height or the next
one.

Trial P13 ran the script with 3 threads in a separate folder on P12's floorplan, with the same
netlist. Its figures against P12 (``make place`` at 3e71231, 8 threads) are given in the table
below, with placement parasitics and ideal clocks.

=============================================== ============== ==============
figure                                          P12            P13
=============================================== ============== ==============
setup WNS at SS after global placement          -194.9 ps      -197.5 ps
setup TNS at SS after global placement          -8.29 ns       -4.21 ns
setup WNS at SS, placed                         -71.7 ps       -26.2 ps
setup TNS at SS, placed                         -2.31 ns       -0.120 ns
hold WNS at FF, placed, ideal clocks            -8.0 ps        -9.2 ps
slew pins over 0.32 ns, placed                  40             77
standard cells                                  139,331        139,443
SLVT share                                                     7.7%
=============================================== ============== ==============

Of P13's 77 slew pins, 35 are the ``SE`` pins of ``u_ring_node.incoming`` and 8 those of
``u_ring_node.ring_out`` (up to 628 ps), on the ``scan_en`` tree, which the tree and global-route
stages repair again with its case analysis lifted. The rest are spread. Pass 8 runs the stages
from placement with the committed script (P14 onwards).

3. Pass 8: Tree and Global Route
--------------------------------

Pass 8 is ``make grt`` at 798f733 in a separate clone, from P12's synthesis and floorplan, whose
inputs are unchanged. P14 is its placement, C14 its tree and G14 its global route. Its figures
against pass 7 are given in the table below, with placement parasitics through C14 and global-route
estimates at G14.

=============================================== ============== ==============
figure                                          pass 7         pass 8
=============================================== ============== ==============
setup WNS at SS, placed (P12, P14)              -71.7 ps       -26.2 ps
setup TNS at SS, placed                         -2.31 ns       -0.120 ns
clk insertion at SS after the tree (C12, C14)   327.7 ps       310.3 ps
clk skew at SS after the tree                   52.6 ps        36.4 ps
worst clk pin slew at SS after the tree         48.4 ps        48.3 ps
setup WNS at SS after the tree and repair       +0.7 ps        -13.4 ps
hold WNS at FF after the tree and repair        +11.7 ps       +10.0 ps
hold buffers after the tree (area share)        4,701 (1.54%)  6,811 (2.22%)
setup WNS at SS after global route (G12, G14)   +0.1 ps        +2.9 ps
hold WNS at FF after global route               +11.8 ps       +7.9 ps
global-route overflow                           0              0
total global-route wire length                  1,760,254 um   1,768,310 um
slew pins over 0.32 ns after global route       0              57
=============================================== ============== ==============

C14's worst setup path runs from ``u_walker.tx_cmd_data[102]`` to the port ``scan_out[3]``
(-13.4 ps), which the global-route stage repairs. The 2,110 more hold buffers are on the short paths
from ``pass_in`` to stage 1, which now stand by their pins. The 57 slew pins of G14 are the ``SE``
pins of ``u_ring_node.incoming`` and ``u_ring_node.ring_out`` (up to 941 ps) on the ``scan_en``
tree. The global-route stage repairs with the case analysis of ``scan_en`` in place and leaves that
net alone, and the repair after routing lifts it.

4. Pass 8: Detailed Route and Leaf Step
---------------------------------------

``make gds ROUTE_THREADS=10`` went on from G14 in the same clone, at 842fe9e for the route and the
leaf step. R14, the detailed route, ends with no marker. Its markers by iteration were 48,819,
7,375, 5,705, 202, 10, 3, 3 and 0, in 1 h 2 min 34 s on 10 threads at a peak of 26.4 GB (R12 went
from 51,800 to 0 in 1 h 17 min on 14 threads). L15, the leaf step on it, split 4 leaves, after which
the worst clock pin reads 54.5 ps at TT on estimates for the split nets, with none over 55 ps.
Before the repair, L15's database reads -25.9 ps of setup at SS (TNS -0.100 ns, 11 endpoints),
+2.2 ps of hold at FF and 288 slew pins with the flow's extraction, most of them on the ``scan_en``
tree of section 3.

E23, the repair on L15 with the repair script of 5d72320, added 428 cells, resized 14 and changed
870 nets, and routed the block again in full on 10 threads. Its markers by iteration were 49,356,
7,508, 5,353, 165, 5 and 0, in 1 h 13 min at a peak of 31.4 GB. Its figures after the route, with
the flow's extraction, are given in the table below against pass 7's repair (E19).

=============================================== ============== ==============
figure                                          E19 (pass 7)   E23 (pass 8)
=============================================== ============== ==============
setup WNS at SS before repair                   -8.5 ps        -25.9 ps
setup WNS at SS after the route                 -0.4 ps        -2.5 ps
setup TNS at SS after the route                 -0.0004 ns     -0.0025 ns
hold WNS at FF after the route                  +8.5 ps        +10.1 ps
slew pins before repair                         57             288
slew pins after the route                       3              12
router markers                                  0              0
=============================================== ============== ==============

The threshold-voltage step (E24) had just started when the session's runs were stopped.

5. Pass 8: Threshold-Voltage Step
---------------------------------

E25 is ``make gds`` at 9183d10 from E23, with the build folder of the clone moved into the main
build folder. Its setup swaps took WNS at SS from -2.5 ps to +9.8 ps with 4 cells, and its first
slew round swapped one of the two drivers it named and left one pin over:

.. code-block:: text

   route_vt: slew round 1, 1 of 2 drivers swapped, 1 pins over
   route_vt: slew round 2, 0 of 1 drivers swapped, 1 pins over

   Pin                                    Limit    Slew   Slack
   _142316_/A2                           320.00  322.42   -2.42 (VIOLATED)

The pin's net runs 85 um from the QN pin of the scan flip-flop
``u_queue_context.ctx_front_resp_desc_addr[36]$_DFF_P_`` (an SDFHx1 at LVT) and carries 23.3 fF of
wire. The flip-flop has an SLVT variant of the same outline, but the step looked each driver up in
the database by the name that the timer gives, and the timer drops the escapes that the database
keeps in that name. The lookup failed, and the driver was skipped without a message. The
step now finds each cell through the timer and stops on a name that it cannot find (67315ca). A
second ``make gds`` with only that change was stopped while it applied the same swaps as E25.

E26 is ``make gds`` at 67315ca from E23. It swapped both drivers in the first slew round and left
no pin over. Its figures, from the step's summary with the flow's extraction, are given in the
table below.

=============================== ========== ==========
figure                          E23        E26
=============================== ========== ==========
setup WNS at SS                 -2.5 ps    +9.8 ps
setup TNS at SS                 -0.0025 ns 0.0 ns
hold WNS at FF                  +10.1 ps   +10.1 ps
slew pins at SS                 12         0
capacitance pins                0          0
cells swapped                              6
latest clk sink, no derates                333.4 ps
=============================== ========== ==========

Because no clock leaf arrives later than 347 ps at SS without derates (333.4 ps), the clock round
swapped nothing. ``make route-vt-selftest`` on E26's repaired database and swaps, in a separate
folder, destroyed the wires of ``_034343_`` and the step stopped on its wire check, as it should:

.. code-block:: text

   route_vt_apply: self-test: wires of _034343_ destroyed
   Error: route_vt_apply.tcl, 94 route_vt_apply: the swaps changed the wires of 1 nets, among them _034343_

On pass 7, E21 read 355.9 ps in the hand-off clock report before its clock swaps.
