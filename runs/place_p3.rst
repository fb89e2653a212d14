Placement of the RTL at d5d7845
===============================

1. Run
------

P3 ran ``make synth floorplan place`` on the RTL after the front-end path cuts, the completion
fixes and the wrap fix (commit d5d7845, before the later strobe change in the completion
unit). Synthesis, floorplan, global placement with scan stitching, port buffers, ``repair_design``
and detailed placement ran in one pass with 8 threads. No ``repair_timing`` runs at this stage and
clocks are ideal. The figures therefore show the paths of the RTL itself.

2. Results
----------

The table below compares P3 with P2, the run on the third RTL snapshot.

========================= =========== ===========
figure                    P2          P3
========================= =========== ===========
setup WNS, slow corner    -103.5 ps   -109.9 ps
setup TNS, slow corner    -23.3 ns    -11.8 ns
hold WNS, fast, ideal     -7.1 ps     -5.7 ps
standard cells            129,680     129,405
flip-flops                28,538      28,961
SLVT share                5.6%        6.3%
utilization (check)       54.06%      54.08%
core                      317.0 x     317.1 x
                          197.9 um    198.5 um
final overflow            0.0994      0.0992
========================= =========== ===========

The front-end cuts halved the total negative slack, but the worst path is now a descriptor-cache
read into the walker's slot register.

.. code-block:: text

   u_desc_bank.g_fakeram_256x128.u_macro/rd_out[124] (fakeram_256x128)   239.80  239.80 v
   _142178_/Y (OAI21x1_ASAP7_75t_R)                                       132.40  372.20 ^
   _142179_/Y (OAI21x1_ASAP7_75t_R)                                       187.37  559.57 v
   ...
   u_front.u_walker.pending_slot[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)              1172.64
   slack (VIOLATED)                                                      -109.85

3. Diagnosis and Next Fix
-------------------------

The read data of the four descriptor banks is selected by small OAI gates that drive the 90 um
from the macro band to the walker with slews near 270 ps, and the walker then decides its next
slot in the same cycle. The derated macro output (240 ps) leaves about 800 ps, and this path uses
930. The next RTL change registers the selected descriptor word at the cache's output, before the
walker's NEXT and slot decisions. The hit path then takes 11 cycles instead of 10, still within 12.

The placed timing misses the target of -56 ps by 54 ps. Routing, the clock tree and the checks after
placement were not run.
