Placement after Two RTL Path Fixes (P7)
=======================================

Run P7 placed the RTL of commit 9f43dc2 with the scripts of commit db0e718 (``make place``,
slow corner, ideal clocks, placement parasitics, no timing repair). It is the first placement
within the 5% target of -56 ps.

1. RTL Changes after the Freeze
-------------------------------

The RTL was frozen at 506c4c6 (specification section 15). Two changes followed, each for a path
that missed the placed target in a separate run. Neither changes what the block does. Lock,
design, bench, coverage and mutants pass on 9f43dc2, with the figures and the mutant survivors
of run F1. The table below gives the two changes.

=========================== =============================================== ==========================
module                      path and cause                                  change
=========================== =============================================== ==========================
``txe_fifo``                ``queue_clear_queue`` through the doorbell's    the head loads from the
                            enable check and FIFO pop to the head entry's   store whenever the store
                            data select, 28 cells (T1, -59.9 ps)            holds an entry, so the
                                                                            select is ``store_any``
                                                                            and pop gates the clock
``txe_fetch``               ``build2_kind`` through three placement         both low sums are formed
                            buffers to the 64-bit base select and then the  and the kind selects
                            16-bit add (P6, -66.2 ps)                       after them
=========================== =============================================== ==========================

A table offset is a multiple of 256, so the descriptor-table sum adds the upper byte only. Yosys
(``opt_share`` in ``opt -full``) merges two equal adders behind a select back into one adder, and
a small test case showed that the different shape keeps them apart.

2. Flow Changes
---------------

- The outline is held at the size fixed at RTL freeze, 317.682 x 198.450 um, so that the grid and
  its M9 feed points do not move. The netlist of 9f43dc2 fills it to 54.07% (54.00% before).
- Ports stand four tracks apart, as in trial T1.
- The target density takes a tenth of the room above the uniform density (0.622), as in T1.
- The 72 registers on ``ring_in`` and ``ring_out`` are moved down the central channel beside their
  ports after global placement, and detailed placement legalises them there. The channel's soft
  blockage had pushed 16 of the input registers into the east column of the macro band (x = 255 to
  312 um), where one ``ring_clk`` leaf spanned 90 um. A test on T1's global placement put all 72
  between x = 178 and 190 um and y = 2.2 to 4.3 um, and the legaliser moved no cell more than
  22.9 um. After the improvement passes of the full stage, P8's 72 lie in the channel between
  x = 181 and 202 um and y = 3 and 81 um.

3. Results
----------

The table below compares P7 with the two placements that missed the target.

=============================== ============ ============ ============
figure                          P6           T1           P7
=============================== ============ ============ ============
RTL                             506c4c6      506c4c6      9f43dc2
target density                  0.685        0.622        0.622
setup WNS, after global place   -236.7 ps    -196.9 ps    -253.4 ps
setup WNS (slow, ideal clocks)  -66.2 ps     -59.9 ps     +17.8 ps
setup TNS                       -0.19 ns     -1.70 ns     0.0 ns
hold WNS (fast, ideal)          -9.0 ps      -10.0 ps     -9.4 ps
standard cells                  128,715      128,611      128,457
SLVT share of cells             7.6%         7.6%         7.8%
=============================== ============ ============ ============

The summary of the P7 stage reads as follows.

.. code-block:: text

   setup WNS (slow)               17.8 ps
   setup TNS (slow)                0.0 ps
   hold WNS (fast, ideal)         -9.4 ps
   standard cells               128457
   flops                         29119
   Design area 35693 um^2 57% utilization.

The worst paths now start at the fetch unit's read-data tag (``evt_rdata_tag[0]``) and end at the
descriptor-cache macros' inputs (+17.8 ps), and at ``queue_clear_queue`` again, now ending at the
fetch job FIFOs' state and the doorbell's enable group (+19.9 ps). The claim path from the
scheduler into the run state's size lookup, which missed by 42.4 ps in T1 and by 56.9 ps after
routing in F1, is not among the worst ten here. It is unchanged in the RTL and can come back with
another placement.

After P7 the rate fixes of 54c56b1 changed the RTL again, and its placement P8 (``make place`` at
c2559fa) gives -34.3 ps (``rate_t7.rst``). ``place.png`` shows P8. The logic fills the whole
area above the macro band, and the ring registers sit at the foot of the central channel.
