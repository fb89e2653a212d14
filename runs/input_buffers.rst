Input Buffers at Their Pins
===========================

1. Cause
--------

The hand-off check of run F7 compares the port slacks of the timing models, placed in a top,
with flat timing of E26. It fails on 8 of the 4,810 slacks at SS (4 at TT, none at FF), all on
``host_rdata_data[110]``, ``[112]``, ``[113]`` and ``[114]``:

.. code-block:: text

   FAIL  host_rdata_data[113] setup slack 283.0 ps in the model, 304.0 ps in the block
   FAIL  host_rdata_data[113] hold slack 86.3 ps in the model, 68.7 ps in the block
   FAIL  func at slow: 4810 slacks compared, 8 apart by more than 10.0 ps or timed on one side

Each of these inputs drives a single BUFx12f wire buffer, which stood 73 to 102 um west of its pin
in E26 and already in the global placement, and each buffer drives a register of the fetch unit's
beat buffer about 88 um below the north edge. The model gives such a pin the whole port net as its
capacitance (23.2 fF for ``[113]`` against about 0.9 fF at a pin with its buffer beside it). The
BUFx4 driver of the top therefore sees a lumped load where flat timing sees the resistance of the
wire in front of it, and the delay of the driver reads up to 21.0 ps too long. In P14, the place
stage of pass 8, 121 inputs that drive a single cell reach it more than 20 um from the pin, the
farthest 109.0 um away. These are the wire buffers above and port buffers of ``buffer_ports`` that
the detailed placement left away from their pins.

2. Fix
------

After the electrical repair the place stage moves each buffer that is the only load of an input
beside the pin of that input, and it holds those buffers fixed while ``improve_placement`` and
``optimize_mirroring`` run. The buffer then drives the long wire, and the port net is a few
microns long.

3. Trial P15
------------

P15 is the place stage of the fix on pass 8's floorplan, ``place.tcl`` run alone on 8 threads
in a clone with a separate build folder. A first try moved the wire buffers but did not hold
the buffers afterwards, and 88 inputs still reached their single load more than 20 um away. The
port buffer of ``host_rdata_data[408]`` ended 68 um below its pin. The stage as committed moved
24 of the 1,208 buffers that are the only load of an input (the wire buffers) and held the rest,
the port buffers, beside their pins. Its figures are given in the table below against P14, the
place stage of pass 8.

=================================================== ============ ============
figure                                              P14          P15
=================================================== ============ ============
setup WNS at SS, after placement                    -26.2 ps     -13.5 ps
setup TNS at SS                                     -0.120 ns    -0.037 ns
hold WNS at FF, ideal clocks                        -9.2 ps      -9.3 ps
single-load inputs reached more than 20 um away     121          0
farthest single load of an input                    109.0 um     9.2 um
=================================================== ============ ============

The setup figure of global placement is the same in both (-197.5 ps), as the move comes after
it.

C15 and G15 take P15 through the committed tree and global-route stages in the same folder, on 8
threads. Their figures are given in the table below against C14 and G14 of pass 8.

=================================================== ============== ==============
figure                                              C14, G14       C15, G15
=================================================== ============== ==============
clk insertion at SS, tree stage                     310.3 ps       312.1 ps
clk skew at SS, tree stage                          36.4 ps        43.3 ps
setup WNS at SS after the tree and repair           -13.4 ps       -3.5 ps
hold WNS at FF after the tree and repair            +10.0 ps       +11.9 ps
hold buffers (share of cell area)                   6,811 (2.22%)  6,682 (2.18%)
setup WNS at SS after global routing and repair     +2.9 ps        +3.1 ps
hold WNS at FF after global routing and repair      +7.9 ps        +4.4 ps
global-route overflow                               0              0
slew pins after global routing and repair           57             52
=================================================== ============== ==============

As in G14, the slew pins left after global routing lie on the ``scan_en`` tree to the ring
node's SE pins, which the repair after routing takes up. The change has not been routed in
detail, so its effect on the hand-off models has not been measured. The layout E26 of pass 8 and
the hand-off views of F7 are without it.

P16 is ``make grt`` at fc91a97 in the main build folder. Its place stage gave the same figures as
P15 (-13.5 ps of setup, TNS -0.037 ns, -9.3 ps of hold, 24 of 1,208 buffers moved), and the trial
repeats under make. P16 was stopped in its tree stage when the runs of the session ended. Its
``3_place.odb`` stays in the build folder with its stamp.

4. Pass 9 in a Fresh Clone
--------------------------

Pass 9 is ``make gds`` at 9ec1ad2 in a fresh clone whose build folder started empty, with the
thread counts of ``mk/flow.mk`` (8 for the tree and global route, 10 for the detailed route and
the repair's route). It started at 19:16 and reached the repair at 22:43. Its place, tree and
global-route stages (P17, C17, G17) repeat P15, C15 and G15 in every figure of section 3, and
``3_place.odb`` is the same file as P16's, byte for byte. The synthesised netlist is the same
file as that of the main build folder.

R17, the detailed route, ends with no marker. The table below gives its markers by iteration
against R14 of pass 8.

=============== =========================================================== ============
route           markers by iteration                                        time
=============== =========================================================== ============
R14 (pass 8)    48,819, 7,375, 5,705, 202, 10, 3, 3, 0                      1 h 3 min
R17 (pass 9)    50,795, 7,352, 5,572, 196, 1, 1, 0                          1 h 20 min
=============== =========================================================== ============

R17 has 1,477,939 um of wire and 1,702,252 vias (R14: 1,479,962 um and 1,707,887). Its pin access
took 16 min 38 s against 11 min 48 s in R14, with 43% more processor time for a block of the
same size, so the machine ran slower than in pass 8. The peak was 26.2 GB. The leaf step on R17
split 13 leaves, after which the worst clock pin reads 53.9 ps at TT, with none over 55 ps.

E27, the repair on L17, added 342 cells, resized 54 and changed 794 nets, and routed the block
again in full. Its markers by iteration were 50,746, 7,270, 5,698, 150, 4 and 0, in 1 h 5 min on
10 threads at a peak of 35.3 GB, and the whole step took 6,090 s. Its figures with the flow's
extraction are given in the table below against E23 of pass 8.

=============================================== ============== ==============
figure                                          E23 (pass 8)   E27 (pass 9)
=============================================== ============== ==============
setup WNS at SS before repair                   -25.9 ps       -31.7 ps
setup TNS at SS before repair                   -0.100 ns      -0.134 ns
hold WNS at FF before repair                    +2.2 ps        -5.7 ps
slew pins before repair                         288            197
setup WNS at SS after the route                 -2.5 ps        -4.2 ps
setup TNS at SS after the route                 -0.0025 ns     -0.0080 ns
hold WNS at FF after the route                  +10.1 ps       +7.4 ps
slew pins after the route                       12             2
router markers                                  0              0
=============================================== ============== ==============

E28, the threshold-voltage step on E27, swapped 6 cells, one of them for slew, and kept every
wire. It closes setup at +6.0 ps at SS (TNS 0) with +7.4 ps of hold at FF and no slew pin, with
the flow's extraction. The latest ``clk`` sink arrives 338.0 ps after the edge at SS without
derates (E26: 333.4 ps). The fill and the GDS followed, and ``make gds`` ended 5 h 26 min after it
started (19:16 to 00:42). The table below gives the step against E26 of pass 8.

=============================================== ============== ==============
figure                                          E26 (pass 8)   E28 (pass 9)
=============================================== ============== ==============
setup WNS at SS                                 +9.8 ps        +6.0 ps
hold WNS at FF                                  +10.1 ps       +7.4 ps
slew pins                                       0              0
cells swapped                                   6              6
latest ``clk`` sink at SS, without derates      333.4 ps       338.0 ps
run time                                        882 s          970 s
=============================================== ============== ==============

H1, ``make -j 6 handoff`` at b8e633c on E28's database, into a folder of its own, wrote every
view in 17 min. Its model check passes in both modes at every corner:

.. code-block:: text

   PASS  func at slow: 4810 slacks compared, 0 apart by more than 10.0 ps or timed on one side
   PASS  shift at fast: 4810 slacks compared, 0 apart by more than 10.0 ps or timed on one side

The same check on E26 found 8 slacks at SS and 4 at TT apart by more than 10 ps (run F7). No
sign-off run has been made on E28.
