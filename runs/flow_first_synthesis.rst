First Synthesis of the Full RTL
===============================

1. Runs
-------

The full RTL was synthesised three times while the units were still being edited, each time by the
flow's synthesis stage (ORFS, ASAP7 at the WC corner, flavours LVT, RVT and SLVT with LVT flops,
slang front end, ``SYNTH_ARGS = -noabc``, no adder map, ``ABC_AREA = 1`` against 1,120 ps, DFFHQx4
kept out). The first two runs kept the module hierarchy, so that cells could be counted by unit. The
third run is flat and is the netlist in ``build/flow/1_synth.v``. The flop count moved from 29,223
to 29,851 because the RTL differed between the runs.

Both constraint files were then read on the flat netlist by
``signoff run signoff/txe.toml --early build/flow/1_synth.v``. The checks lock, sdc,
constrained and exceptions passed, the last three in both modes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  exceptions   3 of 3 items passed, 189 s
   PASS  constrained  19 of 19 items passed, 191 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  sdc          21 of 21 items passed, 195 s
   figures: timed_endpoints=67316 exceptions=14 excepted_endpoints=352 max_delays_ns=1.12

2. Cells by Unit
----------------

The table below gives the hierarchical run of the first RTL snapshot. Cells include the
unit's submodules, and area includes its macros.

================================ ======== ======== ============ ==========
unit                             cells    flops    area (um2)   plan cells
================================ ======== ======== ============ ==========
``u_avail_cache``                27,439   5,204    4,999        4,000
``u_completion``                 26,594   5,184    4,792        8,000
``u_fetch`` with its FIFOs       22,999   7,213    3,489        10,000
``u_desc_cache``                 18,568   3,064    7,978        7,000
``u_queue_context``              13,023   3,211    7,292        1,500
``u_scheduler``                  12,692   1,044    1,352        6,000 (with doorbell)
``u_walker``                     10,987   2,438    1,469        4,000
``u_run_state``                  5,588    257      1,685        2,500
``u_passthrough``                2,304    1,152    386          2,500
``u_doorbell``                   2,149    283      259
top, ring node and synchronisers 698      173      93           2,000 (ring node)
total                            143,041  29,223   33,793       52,000
================================ ======== ======== ============ ==========

3. Hierarchy and Inverters
--------------------------

The ASAP7 DFFHQNx1 has only an inverted output. Yosys places an inverter behind each such flop,
and ABC removes it only where it can fold it into the logic that follows. Where a flop feeds a
kept module boundary, the inverter stays. The hierarchical netlists held about 24,700 INVx1,
close to one per flop. Flat synthesis folds about 10,000 of them. The flow therefore
synthesises flat (``SYNTH_HIERARCHICAL = 0``), and per-unit counts come from a hierarchical run
when they are needed. The table below compares the second hierarchical run with the flat run.

===================== ============== ============
figure                hierarchical   flat
===================== ============== ============
cells                 144,157        134,429
flops (DFFHQNx1)      29,223         29,851
clock gates (ICGx1)   789            804
inverters             24,782         15,368
buffers               9,979          10,203
area with macros      33,907 um2     33,232 um2
SLVT share            17.3%          11.8%
===================== ============== ============

4. Against the Plan
-------------------

The netlist is 2.6 times the planned 52,000 cells and holds 2.1 times the planned 14,000 flops.
It stays below the size check's ceiling of 1.5 times the specification's 104,000 cells, which
counts cells without buffers and ties (about 124,200 here). The SLVT share of 11.8% is within
the specification's 28%.

Two consequences stop the later stages.

* The floorplan sizes the core from the area after the scan swap. For this netlist it gives
  328.2 by 204.9 um, against the planned 267 by 167 um.
* Sixteen chains of at most 1,000 flops hold 15,000 flops on ``clk``. With 29,851 flops each
  core chain needs about 1,980, and ``scan_stitch.tcl`` stops on the limit.

5. Not Run
----------

``make gpl`` stopped in the floorplan stage, because the front end names its macros by
generate index, which the macro search of ``floorplan.tcl`` does not read.

.. code-block:: text

   floorplan: core 328.158 x 204.930 um, utilization 54.00%, aspect 1.6013
   Error: floorplan.tcl, 113 floorplan: macro u_front.u_avail_cache/g_bank\[0\].u_avail_bank/g_fakeram7_256x32.u_macro has no bank in its name

No placement, and therefore no placed timing, exists yet for this netlist in the project flow. The
netlist was not simulated and was not checked for equivalence.
