Sign-off Run F4
===============

F4 is ``make signoff CORES=12`` at 7e37802 in a clone whose build folder was a copy of R11's. The
make ran the leaf step (L4), the repair with its full detailed route (E13), the fill and the GDS,
then the command and the own steps side by side (``route_repair.rst``, section 6). The run was
stopped after 4 h 14 min, before the command had ended, and it wrote no verdict and no
``report.json``. Figures that include the macros' clock pins rest on the macros' typical-only
views and are estimates.

1. Command Lines
----------------

The lines that the command had printed when it was stopped are given below, without their times.
The clocks, routing, power, IR, macros, placement, sdc, constrained and exceptions checks had not
printed a line. The last process running was the timing session of mode shift at SS.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  rtl          7 of 8 items passed
   FAIL  drc          2 of 9 items passed
   OPEN  electrical   7 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   OPEN  slack        35 of 36 items passed
   PASS  crossings    8 of 8 items passed

The failing items are listed in the table below.

===================== ==========================================================================
item                  what the command printed
===================== ==========================================================================
rtl, pending          nothing fails under the pending row ``txe:rtl`` (the row is removed), and
                      3 of 93,042 compare points rest on 20,000 random cycles
drc, gds/wires        17 wires, vias or pins of the database missing from the GDS
drc, rules            V1.M2.EN.2 at 44,035 places, M3.S.6 at 3,179, M2.S.6 at 541, V1.S.3 at
                      20, M4.S.2 at 4, M2.S.2 at 3 (cause in ``route_repair.rst``, section 8)
slew, both modes      12 pins at SS (worst ``place18924/A``, 0.3774 ns), 1 at TT and 1 at FF
                      (``u_passthrough.west_stage[241]/D``, 0.324 and 0.3205 ns)
setup/func/SS         -0.02674 ns, ``u_fetch.row_change[1]`` to ``u_desc_cache.s1_match[24]``,
                      33 of 61,809 endpoints, 0.4712 ns in all
===================== ==========================================================================

2. Own Steps
------------

The own steps ended before the stop. The scan shift step passed 16 of 16 chains, the reset step
found 0 unknown values on 9 control outputs over 200 cycles, and the floorplan targets passed. The
hand-off failed its port model check, with 150 of 4,810 port slacks at SS, 90 at TT and 22 at FF
more than 10 ps apart in each mode, all at bits of ``pass_in``. The targets step passed the
aspect, SLVT share (7.76%) and hold buffer area (1.62%), and all clock insertion and skew targets,
whose twelve pending rows then failed as stale and are removed.

The clock report's rows for mode func at SS are given below (latest rise at each sink, extracted
parasitics, derates removed). Insertion is max_ps, and skew is max_ps minus min_ps.

.. code-block:: text

   clock    mode   corner   group     sinks   min_ps  median_ps   max_ps  skew_ps
   clk      func   slow     flops     27380    297.1      320.4    344.8     47.7
   clk      func   slow     macros       20    285.9      292.5    310.0     24.1
   clk      func   slow     ports      2294    305.9      316.7    337.7     31.8
   clk      func   slow     west        576    306.1      313.2    335.5     29.4
   clk      func   slow     east        576    306.5      313.2    336.4     29.9
   clk      func   slow     all       29694    285.9      320.2    344.8     58.9
   ring_clk func   slow     flops        97    124.2      125.8    144.5     20.3
   ring_clk func   slow     ports        72     59.4      118.0    146.2     86.8

The ``all`` row of the report counts the write clocks of the register files, which the targets do
not count, and the targets give 58.1 ps. The ring_clk port registers spread over 86.8 ps at SS.
The targets judge the port registers of ``clk`` only, and this spread was not judged further.
