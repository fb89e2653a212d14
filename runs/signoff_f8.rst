Sign-off Run F8
===============

F8 is ``make signoff CORES=12 SIGNOFF_FLAGS=--record`` at 3ce18cc, in a clean checkout, on E30, the
layout of pass 10 (``design_fixes.rst``, section 5). Pass 10 was built by ``make gds`` at 0c62026
in a fresh clone with an empty build folder, and its databases and stamps were linked into the
checkout's build folder. No flow input changed between 0c62026 and 3ce18cc, and the make redid no
stage. It ran the command and the own steps side by side. The run took 5 h 7 min (03:24 to
08:31), of which the command's timing audits at SS took 1 h 36 min (shift) and 1 h 26 min
(func), one after the other. Figures that include the macros' clock pins rest on the macros'
typical-only views and are estimates.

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
           note: survivors 21, 29 (all) and 90, 97 (control)
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 3 of 93282 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed
           note: the deck ran on 139 of the die's 693 windows; --seed draws others
           note: 109245 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  power        4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  macros       23 of 23 items passed
   PASS  routing      6 of 6 items passed
   OPEN  goals        2 of 3 items passed
           fail bench_cycles_per_packet: 1.813 (at most 1.5)
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row txe:record: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL txe (not signed off): 27 passed; failed: record; open: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults

The verdict is SIGNOFF FAIL, on the pending row of the record check alone. With ``--record`` the run
wrote its 16 figures to ``runs/signoff.csv``, so nothing failed under the row any more, and the row
has been removed from ``signoff/pending``. ``signoff run --only record`` cannot judge the record
without the other checks' figures (at 817265b, with the row removed, it ends "the checks that ran
gave no figure"), so the verdict without that row has not been seen in a run; the other lines leave
the rate of the goals check open. Every other check passes, the routing check among them. The
command printed 117.07 mW of power, 1,486,160 um of wire, 22,683 um2 of cell area, 139,291
synthesised cells and 126,274 timed endpoints. The ir check's logs give a worst static drop of 14.7
mV (2.10%) on VDD and 16.6 mV (2.38%) on VSS at TT. After the row's removal, ``signoff run --only
lock,design`` at 817265b passes both checks, so the edited ``signoff/pending`` still reads. The
worst slacks of the command's timing reports, with the extracted parasitics of E30, are given in the
table below.

=========== ============ ============ ============ ============ ============ ============
mode        setup SS     setup TT     setup FF     hold SS      hold TT      hold FF
=========== ============ ============ ============ ============ ============ ============
func        +10.7 ps     +193.8 ps    +267.4 ps    +14.0 ps     +13.6 ps     +6.8 ps
shift       +879.2 ps    +955.3 ps    +998.9 ps    +14.0 ps     +13.6 ps     +6.8 ps
=========== ============ ============ ============ ============ ============ ============

2. Own Steps
------------

The own steps ended as given in the table below.

===================== ==========================================================================
step                  result
===================== ==========================================================================
scan shift            passes, 16 of 16 chains shift 2,080 cycles correctly
xcheck                passes, 0 unknown values on 9 control outputs over 200 cycles after reset
floorplan targets     pass, with utilization pending at 56.06%
targets, final        pass, with the six ``clk`` insertion rows pending at 355.0 ps (354.7 ps at
                      the flops, 355.0 ps at the port registers); skew 70.1 ps over all sinks,
                      58.7 ps at the flops and 35.2 ps at the port registers; macros 324.5 ps
                      (39.5 ps); SLVT 7.90%; hold buffers 2.93%
clock report          written, with all drivers annotated at each corner; the figures of
                      ``runs/design_fixes.rst``, section 5
hand-off              fails its model check with 4 of 4,810 port slacks at SS in each mode (none
                      at TT or FF) apart by more than 10 ps, on ``pass_in[27]`` and
                      ``pass_in[17]`` (``runs/design_fixes.rst``, section 5). All views are
                      written
===================== ==========================================================================

3. Against Pass 8
-----------------

The figures of F8 are given in the table below against those of F7 on E26, which holds the RTL
before the mends. F7 read the insertion and skew without derates.

========================================== ================== ==================
figure                                     F7 (E26, pass 8)   F8 (E30, pass 10)
========================================== ================== ==================
setup WNS, func at SS                      +9.8 ps            +10.7 ps
hold WNS at FF                             +10.1 ps           +6.8 ps
routing check markers                      0                  0
``clk`` insertion at SS, latest sink       333.4 ps, no OCV   355.0 ps, 5% OCV
``clk`` skew at SS, flops and macros       57.9 ps, no OCV    70.1 ps, 5% OCV
model slacks more than 10 ps apart, SS     8                  4
static drop, VDD and VSS                   2.10%, 2.38%       2.10%, 2.38%
power                                      116.88 mW          117.07 mW
SLVT share                                 7.57%              7.90%
hold buffer area                           2.59%              2.93%
scan chain length                          1,979              1,983
========================================== ================== ==================
