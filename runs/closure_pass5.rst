Outline at 1.6:1 and Placements P9, P10
=======================================

The die is the outline that chip integration places, and its ratio is the one that must be
1.6:1. The outline fixed at freeze had a core of 1.6008 but a die of 322.002 x 202.770 um
(1.588). Commit 5ec80cb sets the die to 1.6:1 at the same starting utilization, and the
specification's limit on the die area (65,300 um2) holds. The scan chain limit rises to 2,000
flip-flops, which the chains of about 1,930 meet.

1. Outline
----------

Specification section 6 derives the new outline. The table below compares the two.

=========================== ======================= =======================
figure                      before 5ec80cb          5ec80cb
=========================== ======================= =======================
core, width x height        317.682 x 198.450 um    318.816 x 197.640 um
rows x sites                735 x 5,883             732 x 5,904
die, width x height         322.002 x 202.770 um    323.136 x 201.960 um
die aspect                  1.5880                  1.6000
die area                    65,292.4 um2            65,260.5 um2
=========================== ======================= =======================

Because the feed rows are centred in the core, they move from y = 21.385 um to 20.980 um. The
offset of the M8 straps follows (``flow/scripts/pdn.tcl``), so that a VDD strap still lies on
each row. ``signoff/txe.power.toml`` was generated again from the new database. The floorplan
printed these channel widths:

.. code-block:: text

   floorplan: core 318.816 x 197.640 um, utilization 54.08%, die aspect 1.6000
   floorplan: band 84.000 um tall, west column 6.048 um, east column 23.888 um
   floorplan: channel   16.568 to   30.240 um, 13.672 um wide
   floorplan: channel   55.600 to   74.304 um, 18.704 um wide
   floorplan: channel  107.872 to  126.576 um, 18.704 um wide
   floorplan: channel  176.674 to  205.632 um, 28.958 um wide
   floorplan: channel  247.256 to  271.728 um, 24.472 um wide

``make floorplan-check`` on the global placement of 54c56b1 in this outline passed all 16
items, among them:

.. code-block:: text

   PASS  aspect           die 323.136 x 201.960 um, 1.6000 (target 1.6 +/- 1%); core 318.816 x 197.640 um
   PASS  scan_chains      15 on clk (1930 to 1931 flops), 1 on ring_clk (169 flops), parity as recorded
   PASS  scan_chain_length 1,931 flops in the longest of 16 traced chains against 2,000; 29,120 scan flops

``make floorplan-check-selftest`` passed, and ``signoff run signoff/txe.toml --early`` on that
global placement passed lock, placement, exceptions, constrained and sdc.

2. Placements
-------------

P9 is ``make place`` of the RTL of 54c56b1 in the new outline with ``-nofsm``
(``runs/rtl_check.rst``). P10 is the same at cc5d75d, which adds the slot rule of review row I5.
Both ran beside other work at 8 threads. The figures are estimates on the typical-only SRAM
views, with ideal clocks. The table below compares them with P8.

=============================== ============ ============ ============
figure                          P8           P9           P10
=============================== ============ ============ ============
setup WNS (slow)                -34.3 ps     -56.1 ps     -8.3 ps
setup TNS (slow)                -0.13 ns     -0.90 ns     -0.05 ns
hold WNS (fast, ideal)          -10.6 ps     -10.3 ps     -10.1 ps
standard cells                  128,970      130,242      133,592
flip-flops                      29,120       29,103       29,339
SLVT share                      not recorded 5.8%         7.4%
design area (utilization)       35,700 (57%) 35,798 (57%) 36,126 (57%)
=============================== ============ ============ ============

The worst path of P9 runs from the fetch unit's ``row_change`` through the head stage's lookup
select into the descriptor cache's tag compare ``s1_match``, the family that led P8 and F1. In
P10 that family stands at -7.8 ps, from the walker's ``in_flight`` count, and the worst path is
``queue_clear_queue`` into the clock gates of the queue context's staging registers (-8.3 ps).
P9 and P10 differ by 48 ps on the same path family with nearly the same netlist, which shows
how much the placement of this path varies from one netlist to the next. The reworked avail
cache (``runs/rate_avail.rst``) came after P10 and has been placed only in trial T22, in the
older outline.

3. Bench of the Present RTL
---------------------------

The reworked avail cache (``runs/rate_avail.rst``) and the slot rule of review row I5
(``runs/slot_replacement.rst``) were made apart and first run together at the commit that
brought in the avail cache. ``make bench CORES=8`` there passed lock, design, bench (16 of 16),
coverage and mutants:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 125 s
   PASS  mutants      2 of 2 items passed, 615 s
   figures: bench_cycles_per_packet=1.564 bench_doorbell_to_command_cycles=11 bench_one_packet_grant_cycles_per_packet=13.586

Mutants are 26 of 30 and 16 of 20 in control. The survivors are 5, 15, 21 and 29, and 90, 96, 97
and 102 in control. The draw follows the RTL, and the numbers differ from earlier draws. ``make
model`` passed the three models, and each broken variant failed its property.

The table below gives the bench figures of each RTL.

===================================== ========= ============== ================ ==========
figure                                54c56b1   slot rule      avail rework     both
                                                (cc5d75d)      (trial)
===================================== ========= ============== ================ ==========
workload, cycles a packet             1.792     1.795          1.564            1.564
doorbell to command, cycles           11        11             11               11
one packet a grant, cycles a packet   14.813    13.228         13.168           13.586
===================================== ========= ============== ================ ==========

The seed sweep of ``runs/rate_avail.rst`` (1.561 to 1.941 over seeds 1 to 8) was made on the
avail rework alone and was not repeated on both changes together. No placement of both has run.

4. Utilization of the Present RTL
---------------------------------

``make place`` of the present RTL (5842755) in the outline of 5ec80cb printed a starting
utilization of 55.88%, with 20,076.3 um2 of cells after the scan swap against 18,939.5 um2 at
54c56b1. The floorplan check of its global placement gave:

.. code-block:: text

   FAIL  utilization      55.92% of the core (netlist cells and macros; target 54 +/- 1)
   PASS  scan_chains      15 on clk (1978 to 1979 flops), 1 on ring_clk (169 flops), parity as recorded
   PASS  scan_chain_length 1,979 flops in the longest of 16 traced chains against 2,000; 29,843 scan flops

The outline is held at its size from RTL freeze, and at 1.6:1 the die-area limit of 65,300 um2
leaves it no room to grow. The item stands in ``signoff/pending``. The global placement
ended at setup WNS -86.3 ps (TNS -6.77 ns) before the placement's repair.
