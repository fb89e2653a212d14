First Full Sign-off Pass
========================

This pass takes the global route of run G7 (frozen RTL 506c4c6, placement P6, tree C6) through
one bounded detailed route (R9), fill and GDS, and runs ``make signoff`` on the result (F1). The
layout is not clean, and the sign-off verdict is SIGNOFF FAIL. The figures below come from these
two runs unless another run is named. Timing figures rest on the typical-only SRAM views and are
estimates.

1. Detailed Route (R9)
----------------------

``make route`` ran at commit 6447601 on G7 (14 threads, ``-droute_end_iter 0``) and took 1 hour 39
minutes in all. Pin access took 12 minutes. The first and only iteration took 1 hour 27 minutes and
left the same count as R6 and R7. Memory peaked at 47.8 GB, and 3 GB of swap were in use at one
reading:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 78645.
   [INFO DRT-0267] cpu time = 19:01:52, elapsed time = 01:27:24, memory = 46776.45 (MB), peak = 47757.01 (MB)
   [INFO DPL-0001] Placed 823501 filler instances.

The fill with the fillers of all three threshold-voltage classes ran clean this time, and the
GDS stream-out (``make gds``) took 45 seconds. ``runs/route.png`` shows M4, M5, M7 and the M9
straps of the GDS.

Because the router's report lists at most 10,000 markers of a type, it holds 48,085 of the 78,645.
``scripts/drc_map.py`` (``--die 0 0 322.002 202.770``) maps that report as follows.

.. code-block:: text

                              M1      M2      M3      M4      M5      M6      M7      V2      V3      V4      V5      V6   total
   Cut Short                   0       0       0       0       0       0       0     418      58      86      32       7     601
   Lef58CutSpacingTable        0       0       0       0       0       0       0       0    1318     678     120      16    2132
   Lef58EolKeepOut             0    7703    1013    1158     114      12       0       0       0       0       0       0   10000
   Lef58SpacingEndOfLine       0    3683    1014     789      75      10       0       0       0       0       0       0    5571
   Metal Spacing             432    1866    4753    2235     374     116       4       0       0       0       0       0    9780
   Recheck                     7    4876    3312    1357     342     101       5       0       0       0       0       0   10000
   Short                       0    5724    2083    1693     258     239       3       0       0       0       0       0   10000

              0    20    40    60    80   100   120   140   160   180   200   220   240   260   280   300   320
      200     0     0     0     0     1     0    23    17    36     2     4     0     0     0     0     0     0
      180    71    95   185   184   381   454  1321  1141   392   459   382   246   191   201   220    13     0
      160   301   495   499   486   478   407  1254  1296   954   915   348   415   468   614   484   190     0
      140   230   450   641   621   573   818  1550  1400   628   583   384   365   798   776  1002   297     0
      120   321   891  1080   717   616   673   786   830   838   447   478   456   479   629   648   155     0
      100    42   609   258   356   648   755   563   382   553   648   470   249   263   261   476   186     0
       80   155   183   407   215   398   187   275   222   189   180   534   143   154   196   225    22     0

The rows below y = 80 um (the macro band, left out above) hold under 160 a tile. As after R7's
second iteration, the worst tiles form the column x = 120 to 160 um from y = 140 um up to the
north edge, under the host read-side ports that stand one track apart. After one iteration the
whole logic area above the band is dense with markers.

2. Sign-off Run (F1)
--------------------

``make signoff CORES=10 SIGNOFF_FLAGS=--record`` was started at commit 6447601 on R9 and its GDS.
The target ran ``signoff run signoff/txe.toml`` in full (both modes, corners SS, TT and FF)
beside the own steps. The lines of the command are given below in the order printed, with the
detail lines shortened or summarised.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    7 of 7 items passed, 127 s
   PASS  bench        16 of 16 items passed, 133 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 160 s
   PASS  coverage     3 of 3 items passed, 311 s
   PASS  equiv        6 of 6 items passed, 442 s
   FAIL  gatesim      24 of 25 items passed, 1164 s
           fail pending/*: nothing fails under the pending row txe:gatesim: remove the row
   PASS  mutants      2 of 2 items passed, 1948 s
           survivors (all): 5, 21, 28; survivors (control): 90, 94, 96, 97, 103, 104
   OPEN  rtl          3 of 6 items passed, 2392 s
           fail outputs: 1 of 1190 outputs differ from the RTL: host_wack_ready
           fail registers: 2333 of 29124 registers' next states differ from the RTL
           fail macros: 370 of 1996 macro inputs differ from the RTL
   FAIL  drc          3 of 20 items passed, 2400 s
           17 rules fail; 100,365 markers in 17 rules that stock blocks break too are not judged
   PASS  grid         7 of 7 items passed, 2446 s
   PASS  power        4 of 4 items passed, 2688 s
   FAIL  lvs          6 of 7 items passed, 2894 s
           fail shorts: 3576 shorts
   PASS  crossings    8 of 8 items passed, 4968 s
   PASS  placement    4 of 4 items passed, 4978 s
   FAIL  electrical   6 of 13 items passed, 5660 s
           fail slew/func/SS: 92 pins over; worst _129629_/A 0.4528 ns (at most 0.32)
           fail slew/func/TT: 51 pins over; fail slew/func/FF: 59 pins over (shift the same)
           fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_out[0] ...
   PASS  parasitics   3 of 3 items passed, 5665 s
   FAIL  slack        35 of 36 items passed, 5673 s
           fail setup/func/SS: -0.056903 ns, u_front.u_scheduler.claim_valid to
           u_run_state.s1_size_log2[2]; 85 of 60360 endpoints miss, by 1.348 ns in all
   PASS  corners      11 of 11 items passed, 5673 s
   PASS  macros       23 of 23 items passed, 5673 s
   PASS  exceptions   3 of 3 items passed, 12794 s
   PASS  constrained  19 of 19 items passed, 12795 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   FAIL  clocks       14 of 16 items passed, 12796 s
           fail slew/func/TT: 181.65 ps (at most 60), u_ring_node.incoming[0]$_DFF_P_/CLK; 80 of 29119 pins over
           fail slew/shift/TT: the same
   PASS  sdc          21 of 21 items passed, 12801 s
   FAIL  ir           1 of 2 items passed, 13182 s
           fail drop/VDD: 6.2427 % (at most 3), 43.7 mV at u_run_state.u_run_bank2.u_macro (275.476, 19.104)
           note: static, with ideal supplies: VSS at the 40 points of power.sources; VDD at the 40 points of power.sources
   OPEN  routing      4 of 40 items passed, 15429 s
           pass opens: 0 of 146391 signal nets open
           fail shorts: 9657 shorts
           fail rules/...: 34 rules with 53,355 markers in all, led by Lef58EolKeepOut/M2 (19,248),
           Short/M2 (7,033), Lef58EolKeepOut/M4 (3,697), Metal_Spacing/M3 (3,644)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_cycles_per_packet: 2.646 (at most 1.5)
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_packet=2.646 bench_doorbell_to_command_cycles=11 bench_one_packet_grant_cycles_per_packet=14.84
   synth_cells=1.2712e+05 die_area_um2=65292 core_area_um2=63044 cell_area_um2=21741 wire_length_um=1.4608e+06 power_mw=114.97
   period_ns=1.12 setup_slack_ns=-0.056903 hold_slack_ns=0.001854 timed_endpoints=1.2312e+05 exceptions=14 excepted_endpoints=352
   max_delays_ns=1.12
   SIGNOFF FAIL txe (not signed off): 18 passed; failed: gatesim, ir, drc, lvs, slack, clocks, electrical;
   open: rtl, routing, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The command took 4 hours 18 minutes. It ran its timing audits one at a time (func at SS alone
took 57 minutes on one core), and the routing check, which traces the layout in tiles, ended
last. All nets are connected, and the shorts and rule markers are those the router left.
``runs/signoff.csv`` holds the figures of this run (``--record``). Of the failed checks, gatesim
fails only on its stale pending row, which is removed. The checks ir, drc, lvs, slack, clocks
and electrical now have pending rows, so that the next run reads OPEN where nothing else changes.

The clocks check passes the port registers' arrivals against their mean and fails the clock slew at
TT. Of the sink pins, 80 are over 60 ps, the worst on the ring-clock flip-flop that also held up the
hold repair of T4 (section 7). The drop on VDD peaks at a macro of the run-state banks at the south
edge of the band, twice the limit. VSS reads 3.00%, which passes.

The surviving mutants are stuck-at faults on the enable decoder's enable (5), bit 4 of an
inverter in ``u_completion.tag_state`` (21), ``write_place[3]`` in a batch place compare (28), a
constant bit of the descriptor job space (90), one term of ``completion_won_last`` in the run
state (94), the first-set search's found flag (96), a bank compare in the queue context's front
read (97), and both polarities of the slot epoch update condition in the descriptor cache (103,
104). None was examined further in this pass.

The table below gives the worst slack by mode and corner from the timing tables of the command
(``timing/MODE/CORNER/sta.tsv``).

====== ====== ============ ======================= ============
mode   corner setup WNS    setup endpoints missed  hold WNS
====== ====== ============ ======================= ============
func   SS     -56.9 ps     85, -1.348 ns in all    +12.1 ps
func   TT     +179.1 ps    0                       +8.5 ps
func   FF     +260.4 ps    0                       +1.9 ps
shift  SS     +888.6 ps    0                       +12.1 ps
shift  TT     +964.4 ps    0                       +8.5 ps
shift  FF     +1007.1 ps   0                       +1.9 ps
====== ====== ============ ======================= ============

Setup at SS in func lost 60.6 ps against G7's global-route estimate (+3.7 ps). Hold is met at
all corners in both modes.

3. Own Steps of ``make signoff``
--------------------------------

The table below gives the result of each own step.

=============== ====== ==========================================================================
step            status result
=============== ====== ==========================================================================
floorplan       pass   utilization 54.00%, aspect 1.6008 on ``2_floorplan.odb``
targets         pass   aspect 1.6008, SLVT 6.94%, hold buffers 4.01% of cell area, clock figures pending
handoff         pass   LEF, netlists, SPEF and a timing model at each corner, SDC of each mode
clock-report    pass   ``build/handoff/txe_clock.rpt`` (below)
scan-shift      fail   Icarus stopped: no model of ``FILLER_ASAP7_75t_L`` in the netlist
xcheck          fail   the same
=============== ====== ==========================================================================

The netlist that the two simulations read was written with all fillers of the routed database,
and the kit has models of the RVT fillers only. ``scripts/write_netlist.tcl`` now leaves out cells
without signal pins (commit 04efbea). Both steps were rerun on the same database with that
netlist (``make OWN_OUT=build/signoff/rerun signoff-step-scan-shift signoff-step-xcheck``):

.. code-block:: text

   PASS  scan_shift  16 of 16 chains shift 2027 cycles correctly
   PASS  xcheck  0 unknown values on 9 control outputs over 200 cycles after reset

The targets step of F1 judged the clock with placement estimates (flops 475.8 ps, as in C6).
``scripts/targets.py`` now reads the hand-off's SPEF at the final stage (commit 637d22b). Run on
R9, it gives the figures of the clock report.

.. code-block:: text

   PENDING  clock_insertion_func_all            482.1ps      350ps
   PENDING  clock_skew_func_all                 125.0ps       80ps
   PENDING  clock_insertion_func_flops          482.1ps      350ps
   PENDING  clock_skew_func_flops               104.1ps       80ps
   PENDING  clock_insertion_func_macros         426.1ps      350ps
   PASS     clock_skew_func_macros               69.0ps       80ps
   PENDING  clock_insertion_func_ports          464.6ps      350ps
   PASS     clock_skew_func_ports                67.6ps       80ps

Shift gives the same figures, since the scan enable only selects data.

Run F2 repeats ``make signoff CORES=10 SIGNOFF_FLAGS=--record`` at commit 13ef83c on the same
database, with separate output folders (``SIGNOFF_OUT=build/signoff/full2
OWN_OUT=build/signoff/own2``), so that one run holds these fixes. All six own steps pass in it
(floorplan, targets with extracted parasitics, handoff, clock-report, scan-shift, xcheck), and
the command's gatesim passes 24 of 24 items without the stale row. The command had not ended
when this record was written.

4. Clock Report
---------------

``make clock-report`` (``scripts/clock_report.py``) ran with the extracted parasitics of the
hand-off, the latest rise at each sink and derates removed. The table below gives ``clk`` in func
(shift is equal).

======== ======== ====== ======== ========= ======== ========
corner   group    sinks  min (ps) median    max (ps) skew
======== ======== ====== ======== ========= ======== ========
slow     flops    26656  378.0    421.6     482.1    104.1
slow     macros   20     356.1    405.9     426.1    70.0
slow     ports    2294   396.9    424.0     464.6    67.6
slow     all      28970  356.1    421.8     482.1    126.0
typical  all      28970  260.9    312.0     354.9    94.0
fast     all      28970  206.7    249.7     286.4    79.7
======== ======== ====== ======== ========= ======== ========

At the slow corner ``ring_clk`` has 169 sinks at 196.1 to 263.9 ps, a skew of 67.8 ps. The
extraction left 212 drivers unannotated. The routing check finds no open net, and the cause was
not examined.

5. Layout Checks
----------------

- drc ran the deck of the kit on 139 of the 693 windows of the die, and its counts cover a fifth of
  the die. Besides rules that stock blocks break too, it found 17 rules with markers, led by M4 (749
  "M4 may not bend", 598 and 630 M4 spacing markers). Counted in 20 um tiles from the marker list of
  the check, they spread over the logic above the macro band, most at x = 80 to 180 um and 260 to
  300 um, the same tiles as the router's markers in section 1.
- lvs found 3,576 shorts, among them host read-data ports shorted to each other and to internal
  nets, and VDD to VSS. These are the router's 10,000 and more short markers.
- routing finds no open net, 9,657 shorts and 53,355 rule markers in 34 rules (section 2).
- grid, placement, macros and power pass. Power and IR drop rest on the macros' Liberty and the
  power.macro_mw figures and are estimates. The drop analysis of VSS reported 0.115 W in all and a
  worst drop of 21.0 mV (3.00%). The ir check fails on VDD at 6.24% (section 2). The check's node
  voltages (``ir/VDD.voltage.csv``), as the worst drop in mV per 40 um tile, show that the drop lies
  in the macro band:

  .. code-block:: text

            x:   0     40    80    120   160   200   240   280
       y 200:   6.4   6.9   6.8   7.0   7.1   7.3   7.4   8.3
       y 160:   9.9   9.8   9.7   8.7   9.3  10.3  10.4  11.4
       y 120:  14.0  13.4  12.1  12.3  13.0  14.3  14.6  15.5
       y  80:  27.4  23.0  21.1  17.8  17.8  20.7  25.2  25.8
       y  40:  33.1  27.2  23.2  20.2  20.9  25.8  39.3  31.3
       y   0:  35.9  25.0  21.3  20.5  22.8  22.9  43.7  37.3

  The supply reaches the band through the same 40 M9 source points as the logic above it, so
  the grid over and between the macros is the part to read next.

6. Logic Checks
---------------

equiv proves the final netlist equal to its synthesis (scan held off). gatesim passes all runs
on the synthesised and the final netlist (24 of 24 items). Only the stale pending row fails it,
and the row is removed. The rtl check compares the final netlist with the RTL and does not match
them. It reports 86 registers as different (64 bits of ``u_completion.side_base``, 18 of
``side_offset``, ``side_kind[0]``, ``side_stage3``, ``side_result_write`` and
``u_run_state.s1_bank``), 2,247 more are not matched (the largest groups are
``u_completion.test_pending``, ``tag_queue``, ``tag_used`` and the FIFO entries of the doorbell and
fetch units), 370 inputs of ``u_run_state.u_run_bank3`` differ, and so does the output
``host_wack_ready``. The cause was not found in this pass. The RTL around ``side_base`` was read,
and nothing there explains it. The flip-flops of the netlist carry the register names of the RTL.
Because gatesim passes all bench runs from random starts on this netlist, a real difference would
have to lie outside what the bench reaches. This is not shown either way.

One more finding was read after the run. Of the 123 RTL registers without a partner, ``add_queue``
is loaded on the same enable (``retire_pop``) from the same data (``head_queue``) as
``previous_queue``, and in the synthesised netlist ``u_completion.add_queue`` is only a net driven
by the ``previous_queue`` flip-flops, which shows that synthesis merged the two registers. Whether
the unpartnered registers explain the 86 that differ was not established.

Runs V1 and V2 later traced the failure to the FSM pass of synthesis, which recoded two
reset-less state registers one-hot (``rtl_check.rst``).

7. Trial T1 Through the Tree and Global Route
---------------------------------------------

While F1 ran, the committed ``cts.tcl`` and ``grt.tcl`` (8 threads) ran on trial T1's placement
(ports four tracks apart, target density 0.622, ``route_pass3.rst`` section 5) in a separate build
folder. The results were as follows.

- The tree and repair (T3) took 19 minutes and gave setup +0.3 ps at SS, hold +11.3 ps at FF and
  10,067 hold buffers (C6 gave +6.4 ps and +11.2 ps).
- The global route (T4) left no overflow after 9 extra iterations, with a wirelength of 1,712,710 um
  (1,715,143 um in G7), and setup was repaired to +5.3 ps. Hold repair found 1,218 endpoints and
  brought TNS from -2,332 to -50 ps with about 1,400 buffers, but its worst endpoint
  (``u_ring_node.incoming[0]``) stood at -23.8 ps through 1,000 iterations, and the run was stopped
  after 53 minutes.

8. Next Changes
---------------

- For routing, the ports go four tracks apart with the lower target density of T1, followed by
  one more router iteration or more, judged from the violation map before GDS. The hold repair at
  global route must first end on ``u_ring_node.incoming``, and its path is to be read.
- A buffer between each scan-out flip-flop and its port in ``scan_stitch.tcl`` (port_buffers).
- A post-route repair stage on the routed database for the 92 slew pins and the 85 setup
  endpoints at SS.
- For the rtl check, the points of the check and the synthesis of ``u_completion`` are to be read
  to find why the side-path registers differ, starting from the merged ``add_queue`` (section 6).
- The grid over the macro band, where VDD drops 20 to 44 mV against 6 to 16 mV above it.
- The ring-clock leaf that drives ``u_ring_node.incoming`` (clock slew 181.65 ps at TT). In the
  database of R9 the leaf buffer ``clkbuf_4_5_0_ring_clk`` at (248.0, 85.1) um drives ten
  ``incoming`` flip-flops spread over x = 255 to 310 um and y = 8 to 97 um, inside the east end of
  the macro band. ``incoming[0]`` sits at (306.7, 7.8) um, about 135 um of wire from it. The
  ``ring_in`` ports stand on the south edge near x = 177 um. Keeping the ring node's input
  registers together near their ports, or a smaller cluster for this tree, is the fix to try.
