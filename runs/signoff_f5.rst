Sign-off Run F5
===============

F5 is ``make signoff CORES=10`` at ca732b1 in the main build folder on E21, the layout of pass 7
after the repair with its full route (E19) and the threshold-voltage step (E21,
``route_repair.rst``, sections 12 and 13). The make found every stage up to date and ran the
command and the own steps side by side. Figures that include the macros' clock pins rest on the
macros' typical-only views and are estimates.

1. Command Lines
----------------

The lines that the command had printed when this record was written are given below, without
their times, with the notes that bear on the figures. The routing, macros, constrained and exceptions
checks had not printed a line; the command was then running its audit of the
constraints in mode shift at SS, port by port, after that of mode func at SS, which took about
1 h 30 min on one thread.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 3 of 93042 compare points rest on 20000 random cycles (u_front.u_avail_cache.read_bound[2], u_front.u_avail_cache.read_bound[3], u_front.u_walker.packet_limit[15])
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row txe:drc: remove the row
           note: the deck ran on 139 of the die's 693 windows; --seed draws others
           note: 111222 markers lie in 15 rules that stock blocks break too, and are not judged
   FAIL  electrical   13 of 14 items passed
           fail pending/slew*: nothing fails under the pending row txe:electrical:slew*: remove the row
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        36 of 37 items passed
           fail pending/setup/func/SS: nothing fails under the pending row txe:slack:setup/func/SS: remove the row
           note: paths that touch fakeram7_256x256, fakeram7_256x32, fakeram_256x128 and 2 more are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed
           note: one set of RC rules serves the slow and the fast corner
   PASS  grid         7 of 7 items passed
   FAIL  clocks       16 of 17 items passed
           fail pending/slew*: nothing fails under the pending row txe:clocks:slew*: remove the row
   PASS  sdc          21 of 21 items passed
   PASS  placement    4 of 4 items passed
   PASS  power        4 of 4 items passed
           note: activity comes from a run without cell delays, so glitch power is left out
   FAIL  ir           2 of 3 items passed
           fail pending/drop/VDD: nothing fails under the pending row txe:ir:drop/VDD: remove the row

The five failures are the pending rows of drc, slew, setup, clock slew and the drop on VDD, under
which nothing fails any more; the rows have since been removed. The ir check's logs give a worst
static drop of 14.8 mV (2.11%) on VDD and 16.7 mV (2.39%) on VSS at TT. The command judged setup and hold with the extracted
parasitics of E21 in both modes at every corner; its reports give the worst slacks in the table
below.

=========== ============ ============ ============ ============ ============ ============
mode        setup SS     setup TT     setup FF     hold SS      hold TT      hold FF
=========== ============ ============ ============ ============ ============ ============
func        +6.3 ps      +196.4 ps    +265.6 ps    +12.1 ps     +9.9 ps      +8.4 ps
shift       +892.9 ps    +970.3 ps    +1011.8 ps   +12.1 ps     +9.9 ps      +8.4 ps
=========== ============ ============ ============ ============ ============ ============

2. Own Steps
------------

The own steps ended as given in the table below.

===================== ==========================================================================
step                  result
===================== ==========================================================================
scan shift            passes: 16 of 16 chains shift 2,076 cycles correctly
xcheck                passes: 0 unknown values on 9 control outputs over 200 cycles after reset
floorplan targets     pass, with utilization pending at 55.88%
targets, final        fail: clk insertion 355.9 ps at the flops against 350 in both modes; skew
                      73.6 ps, port registers 26.2 ps, macros 312.7 ps (16.0 ps), SLVT 7.76%,
                      hold buffers 1.89% pass
clock report          written, every driver annotated at each corner
hand-off              fails its model check: 111 of 4,810 port slacks at SS (67 at TT, 17 at
                      FF) apart by more than 10 ps, all on ``pass_in``; every view is written
===================== ==========================================================================
