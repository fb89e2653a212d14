Sign-off Run F12 on Pass 12
===========================

F12 is ``make signoff CORES=12 SIGNOFF_FLAGS=--record`` at f1f3840 on E34, the layout of pass 12
(``storm_and_slots.rst``, section 9), whose RTL is that of 29a7d14. The build folder held the
databases and stamps of pass 12, and no flow input changed between 29a7d14 and f1f3840, so the
make redid no stage. The command and the own steps ran side by side, from 14:56 to 17:13 (2 h
17 min). Figures that include the macros' clock pins rest on the macros' typical-only views and
are estimates. The verdict is SIGNOFF FAIL, on the electrical check alone, with the rate of the
goals check open.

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
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst _156138_/A2 0.3319 ns (at most 0.32),
                u_front.u_fetch.u_claim_fifo.pop_data[32]$_DFF_P_/SI 0.3255 ns (at most 0.32)
           fail slew/shift/SS: the same 2 pins
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    8 of 8 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  placement    4 of 4 items passed
   PASS  power        4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       23 of 23 items passed
   PASS  routing      6 of 6 items passed
   OPEN  goals        2 of 3 items passed
           fail bench_cycles_per_packet: 1.836 (at most 1.5) [open: ...]
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL txe (not signed off): 26 passed; failed: electrical; open: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The two slew pins are those that the threshold-voltage step of pass 12 could not mend
(``storm_and_slots.rst``, section 9). With ``--record`` the run wrote its 16 figures to
``runs/signoff.csv``: setup slack +5.6 ps, hold slack +8.1 ps, 117.20 mW, 1,496,880 um of wire,
22,812 um2 of cell area, 139,857 synthesised cells and 126,806 timed endpoints. The ir check's
logs give a worst static drop of 14.7 mV (2.10%) on VDD and 16.6 mV (2.38%) on VSS at TT.

2. Own Steps
------------

The own steps ended as given in the table below.

===================== ==========================================================================
step                  result
===================== ==========================================================================
scan shift            passes, 16 of 16 chains
xcheck                passes
floorplan targets     pass, with utilization pending
targets, final        pass, with no row pending: ``clk`` insertion 344.9 ps (343.1 ps at the
                      port registers, 312.2 ps at the macros) and skew 72.4 ps over flops and
                      macros, 36.6 ps at the port registers, at SS with the 5% OCV; SLVT share
                      7.67%, hold buffers 2.99% of cell area
clock report          passes
hand-off              passes: 0 of 4,810 port slacks apart by more than 10 ps in either mode at
                      SS, TT and FF
===================== ==========================================================================

``make signoff`` exits with an error because the command failed.

3. Against Pass 11
------------------

The figures of F12 are given in the table below against those of F11 on E32, which holds the
RTL of b4a7210.

========================================== ================== ==================
figure                                     F11 (E32, pass 11) F12 (E34, pass 12)
========================================== ================== ==================
verdict                                    OPEN (goals)       FAIL (electrical)
setup slack                                +7.7 ps            +5.6 ps
hold slack                                 +6.1 ps            +8.1 ps
slew pins over 0.32 ns at SS               0                  2
``clk`` insertion, skew at SS with OCV     373.0 ps, 84.0 ps  344.9 ps, 72.4 ps
hand-off port slacks apart                 2 at SS and TT     0
static drop, VDD and VSS                   2.10%, 2.38%       2.10%, 2.38%
power                                      117.75 mW          117.20 mW
wire length                                1,510,580 um       1,496,880 um
========================================== ================== ==================

4. Not Covered
--------------

F12 judges E34. E35, which adds the slew stage's two buffers, is judged by F13 with six checks
only (``storm_and_slots.rst``, section 10). F14 is the full sign-off run on E35
(``signoff_f14.rst``).
