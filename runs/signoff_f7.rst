Sign-off Run F7
===============

F7 is ``make signoff CORES=10`` at 67315ca in the main build folder on E26, the layout of pass 8
with the pass-through stages in their edge columns, the repair with its full route (E23) and the
threshold-voltage step (E26, ``pass_columns.rst``, section 5). The make found all stages up to
date and ran the command and the own steps side by side. The run took 3 h 55 min (13:51 to
17:46). Figures that include the macros' clock pins rest on the macros' typical-only views and are
estimates.

1. Command Lines
----------------

The command's lines are given below, without their times and with the notes that bear on the
figures shortened.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 3 of 93042 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed
           note: the deck ran on 139 of the die's 693 windows; --seed draws others
           note: 109084 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    8 of 8 items passed
   PASS  power        4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       23 of 23 items passed
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row txe:routing: remove the row
   OPEN  goals        2 of 3 items passed
           fail bench_cycles_per_packet: 1.564 (at most 1.5)
   OPEN  record       12 of 18 items passed
   SIGNOFF FAIL txe (not signed off): 26 passed; failed: routing; open: goals, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

The verdict is SIGNOFF FAIL, on the pending row of the routing check alone. The check found no
open, short or rule marker on E26, and the row for the M3 corner-spacing marker of E21 has been
removed.
The checks left open are the sustained rate (1.564 cycles a packet against 1.5) and the record
of figures, since ``runs/signoff.csv`` still holds run F1's figures and only the release run
renews it. All other checks pass. The command printed 116.88 mW of power, 1,480,300 um of
wire, 22,486 um2 of cell area and 126,020 timed endpoints. The ir check's logs give a worst
static drop of 14.7 mV (2.10%) on VDD and 16.6 mV (2.38%) on VSS at TT. The worst slacks of the
command's timing reports, with the extracted parasitics of E26, are given in the table below.

=========== ============ ============ ============ ============ ============ ============
mode        setup SS     setup TT     setup FF     hold SS      hold TT      hold FF
=========== ============ ============ ============ ============ ============ ============
func        +9.8 ps      +205.8 ps    +286.4 ps    +12.3 ps     +15.1 ps     +10.1 ps
shift       +902.1 ps    +975.4 ps    +1014.4 ps   +12.3 ps     +15.1 ps     +10.1 ps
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
targets, final        fails on the four pending rows of ``clk`` insertion, which now passes at
                      333.4 ps at the flops in both modes, skew 57.9 ps, port registers 326.5 ps
                      (36.8 ps), macros 291.8 ps (16.3 ps), SLVT 7.57%, hold buffers 2.59%
clock report          written, with all drivers annotated at each corner
hand-off              fails its model check with 8 of 4,810 port slacks at SS (4 at TT, none at
                      FF) apart by more than 10 ps, on four ``host_rdata_data`` bits
                      (``input_buffers.rst``). All views are written
===================== ==========================================================================

The rows of ``clk`` insertion were removed from ``signoff/pending`` after the run, and the targets
step was run again on the same database and views. It then passes.

3. Against Pass 7
-----------------

The figures of F7 are given in the table below against those of F5 on E21.

========================================== ================== ==================
figure                                     F5 (E21, pass 7)   F7 (E26, pass 8)
========================================== ================== ==================
setup WNS, func at SS                      +6.3 ps            +9.8 ps
hold WNS at FF                             +8.4 ps            +10.1 ps
routing check markers                      1 (M3)             0
``clk`` insertion at SS, flops             355.9 ps           333.4 ps
``clk`` skew at SS, flops and macros       73.6 ps            57.9 ps
model slacks more than 10 ps apart, SS     111                8
static drop, VDD and VSS                   2.11%, 2.39%       2.10%, 2.38%
power                                      115.68 mW          116.88 mW
hold buffer area                           1.89%              2.59%
========================================== ================== ==================
