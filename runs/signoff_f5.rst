Sign-off Run F5
===============

F5 is ``make signoff CORES=10`` at ca732b1 in the main build folder on E21, the layout of pass 7
after the repair with its full route (E19) and the threshold-voltage step (E21,
``route_repair.rst``, sections 12 and 13). The make found all stages up to date and ran the
command and the own steps side by side. Figures that include the macros' clock pins rest on the
macros' typical-only views and are estimates.

1. Command Lines
----------------

The command's lines are given below, without their times, with the notes that bear on the
figures. The run took 3 h 54 min. Its audit of the constraints took about 1 h 30 min on one thread
in each mode at SS, and its routing check about 3 h 50 min.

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
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  macros       23 of 23 items passed
   OPEN  routing      5 of 6 items passed
           fail rules/Corner_Spacing/M3: 1 in violations.txt: net23684 and net27265 at 199.035 106.821 um
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        2 of 3 items passed
           fail bench_cycles_per_packet: 1.564 (at most 1.5)
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       12 of 18 items passed
           fail bench_cycles_per_packet: 1.564, recorded as 2.646 (within 0.0529)
           fail bench_one_packet_grant_cycles_per_packet: 13.586, recorded as 14.84 (within 0.297)
           fail cell_area_um2: 22412, recorded as 21741 (within 435)
           fail setup_slack_ns: 0.00631, recorded as -0.056903 (within 0.0224)
           fail synth_cells: 1.3788e+05, recorded as 1.2712e+05 (within 2.54e+03)
           fail timed_endpoints: 1.2602e+05, recorded as 1.2312e+05 (within 2.46e+03)
   SIGNOFF FAIL txe (not signed off): 21 passed; failed: ir, drc, slack, clocks, electrical, record;
   open: routing, goals; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict is SIGNOFF FAIL. Five of the failures are the pending rows of drc, slew, setup, clock
slew and the drop on VDD, under which nothing fails any more. The rows have since been removed. The
sixth is the record check. ``runs/signoff.csv`` still holds the figures of run F1, and only a run
with ``--record`` renews it, so a pending row now names it. The routing check finds one M3
corner-spacing marker, between ``net23684`` and ``net27265`` at (199.035, 106.821) um, where the
check of the router itself ended with none (E19). It stands under the routing row, and its cause has
not been looked into. The goal left open is the sustained rate. The main figures that the command
printed include 115.68 mW of power, 1,463,500 um of wire and 22,412 um2 of cell area. The ir check's
logs give a worst static drop of 14.8 mV (2.11%) on VDD and 16.7 mV (2.39%) on VSS at TT. The
command judged setup and hold with the extracted parasitics of E21 in both modes at all corners. Its
reports give the worst slacks in the table below.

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
scan shift            passes, 16 of 16 chains shift 2,076 cycles correctly
xcheck                passes, 0 unknown values on 9 control outputs over 200 cycles after reset
floorplan targets     pass, with utilization pending at 55.88%
targets, final        fails on clk insertion, 355.9 ps at the flops against 350 in both modes.
                      Skew 73.6 ps, port registers 26.2 ps, macros 312.7 ps (16.0 ps), SLVT
                      7.76% and hold buffers 1.89% pass
clock report          written, with all drivers annotated at each corner
hand-off              fails its model check with 111 of 4,810 port slacks at SS (67 at TT, 17
                      at FF) apart by more than 10 ps, all on ``pass_in``. All views are written
===================== ==========================================================================
