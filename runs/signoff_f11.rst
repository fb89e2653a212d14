Sign-off Run F11 on Pass 11
===========================

F11 is ``make signoff CORES=12 SIGNOFF_FLAGS=--record`` at 596d2e9 on E32, the layout of pass 11
(``storm_and_slots.rst``, section 7), whose RTL is that of b4a7210. The build folder held the
databases and stamps of pass 11, and no flow input changed between 5de41a0 and 596d2e9, so the
make redid no stage. The command and the own steps ran side by side. The command took 2 h 17 min
(02:26 to 04:43), and its timing audits at SS took about 45 min each, against 1 h 36 min and
1 h 26 min in F8. Figures that include the macros' clock pins rest on the macros' typical-only
views and are estimates. The verdict is SIGNOFF OPEN, with the rate of the goals check as the
only open item.

1. Command Lines
----------------

The command's lines are given below, without their times and with the notes that bear on the
figures shortened.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivors 21, 29 (all) and 91, 97 (control)
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 3 of 93456 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed
           note: the deck ran on 139 of the die's 693 windows; --seed draws others
           note: 109571 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  placement    4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  macros       23 of 23 items passed
   PASS  routing      6 of 6 items passed
   OPEN  goals        2 of 3 items passed
           fail bench_cycles_per_packet: 1.836 (at most 1.5) [open: ...]
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN txe (not signed off): 27 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that judges the layout passes on E32, the routing, clocks, ir and slack checks among
them. With ``--record`` the run wrote its 16 figures to ``runs/signoff.csv``, and no pending row
names the record check, so it has nothing to judge. The command printed 117.75 mW of power,
1,510,580 um of wire, 22,811 um2 of cell area, 138,621 synthesised cells and 126,506 timed
endpoints. The ir check's logs give a worst static drop of 14.7 mV (2.10%) on VDD and 16.6 mV
(2.38%) on VSS at TT. The worst slacks of the command's timing reports are given in the table
below, and they equal those of the timing sessions of F9.

=========== ============ ============ ============ ============ ============ ============
mode        setup SS     setup TT     setup FF     hold SS      hold TT      hold FF
=========== ============ ============ ============ ============ ============ ============
func        +7.7 ps      +205.4 ps    +281.8 ps    +11.4 ps     +11.7 ps     +6.1 ps
shift       +872.5 ps    +956.5 ps    +1,002.7 ps  +11.4 ps     +11.7 ps     +6.1 ps
=========== ============ ============ ============ ============ ============ ============

2. Own Steps
------------

The own steps ended as given in the table below. They read the same database and hand-off
views as in ``signoff_f9.rst``, section 2, and gave the same figures.

===================== ==========================================================================
step                  result
===================== ==========================================================================
scan shift            passes, 16 of 16 chains
xcheck                passes, 0 unknown values on 9 control outputs
floorplan targets     pass, with utilization pending at 56.06%
targets, final        pass, with the six ``clk`` insertion rows pending at 373.0 ps (371.3 ps at
                      the port registers) and the two skew rows over flops and macros pending at
                      84.0 ps; skew 72.9 ps at the flops and 66.6 ps at the port registers
clock report          passes
hand-off              fails its model check with 2 of 4,810 port slacks at SS and at TT in each
                      mode apart by more than 10 ps, on ``pass_in[43]``. The views and the
                      checks of each corner were those of H3, which were up to date, and the
                      step joined the checks again
===================== ==========================================================================

``make signoff`` therefore exits with an error on the hand-off step, whose miss is listed in
``signoff/pending`` as ``handoff_port_models``.

3. Against Pass 10
------------------

The figures of F11 are given in the table below against those of F8 on E30, which holds the RTL
of 0c62026.

========================================== ================== ==================
figure                                     F8 (E30, pass 10)  F11 (E32, pass 11)
========================================== ================== ==================
verdict                                    FAIL (record row)  OPEN (goals)
setup WNS, func at SS                      +10.7 ps           +7.7 ps
hold WNS at FF                             +6.8 ps            +6.1 ps
routing check markers                      0                  0
static drop, VDD and VSS                   2.10%, 2.38%       2.10%, 2.38%
power                                      117.07 mW          117.75 mW
wire length                                1,486,160 um       1,510,580 um
cell area                                  22,683 um2         22,811 um2
bench cycles a packet                      1.813              1.836
========================================== ================== ==================

4. Not Covered
--------------

The RTL of E32 lacks the move of a block out of a filling slot (``storm_and_slots.rst``, section
8), so F11 does not sign off the present RTL. The DRC deck ran on 139 of the 693 windows that the
command draws, and the rtl check rests 3 of 93,456 compare points on random cycles.
