Sign-off Run F14 on Pass 12 with the Slew Stage
===============================================

F14 is ``make signoff CORES=12 SIGNOFF_FLAGS=--record`` at b0a16db on E35, the layout of pass 12
with its slew stage (``storm_and_slots.rst``, sections 9 and 10), whose RTL is that of 29a7d14.
The build folder held the databases and stamps of pass 12 and E35. No flow input changed between
2d521e0, at which E35 was made, and b0a16db, and every stage's input stamp matched the hashes of
its inputs before the run, so the make redid no stage. The command and the own steps ran side by
side, from 20:30 to 22:50 (2 h 20 min). Figures that include the macros' clock pins rest on the
macros' typical-only views and are estimates. The verdict is SIGNOFF OPEN, on the rate of the
goals check alone.

1. Command Lines
----------------

The command's lines are given below, without their times and with the notes that bear on the
figures shortened. The command is version 1.6d.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 139 of the die's 693 windows; --seed draws others
           note: 109356 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 3 of 93681 compare points rest on 20000 random cycles
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  crossings    8 of 8 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  macros       23 of 23 items passed
   PASS  routing      6 of 6 items passed
   OPEN  goals        2 of 3 items passed
           fail bench_cycles_per_packet: 1.836 (at most 1.5) [open: ...]
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN txe (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The items of the electrical and slack checks that bear on the two pins of F12 and on the worst
paths are given below, from the run's ``report.json``.

.. code-block:: text

   electrical slew/func/SS      0 pins over; worst _156204_/A2 0.317 ns (at most 0.32)
   electrical slew/func/TT      0 pins over; worst _206863_/A2 0.3043 ns (at most 0.32)
   electrical slew/func/FF      0 pins over; worst _206863_/A2 0.3121 ns (at most 0.32)
   electrical capacitance/func/SS  0 pins over; worst _144601_/Y 18.05 fF (at most 23.04)
   slack setup/func/SS   0.005628 ns, u_queue_context.queue_clear_queue[4]$_DFF_P_/QN to
                         u_front.u_avail_cache.segment_valid[58]$_SDFFE_PN0P_/D
   slack hold/func/SS    0.010925 ns, u_completion.used_size_mask[10]$_DFFE_PP_/QN to
                         u_completion.g_form_slot[2].slot_size_mask[10]$_DFF_P_/D
   slack hold/func/FF    0.008061 ns, u_ring_node.incoming[8]$_DFF_P_/QN to
                         u_ring_node.ring_out[26]$_SDFF_PN0_/SI
   clocks slew/func/TT   54.634 ps (at most 60); 0 of 30040 pins over
   clocks port_skew/func/SS/clk  0.033265 ns (at most 0.056); 0 of 2332 port registers over

The slew stage's two buffers hold the two pins of F12 under the limit; the worst slew at SS is
now 317.0 ps on another pin. With ``--record`` the run wrote its 16 figures to
``runs/signoff.csv``: setup slack +5.6 ps, hold slack +8.1 ps, 117.20 mW, 1,496,873 um of wire,
22,812 um2 of cell area, 139,857 synthesised cells and 126,806 timed endpoints. The ir check's
logs give a worst static drop of 14.7 mV (2.10%) on VDD and 16.6 mV (2.38%) on VSS at TT.

2. Own Steps
------------

The own steps ended as given in the table below.

===================== ==========================================================================
step                  result
===================== ==========================================================================
scan shift            passes, 16 of 16 chains, 2,089 cycles
xcheck                passes, 0 unknown values on 9 control outputs over 200 cycles after reset
floorplan targets     pass, with utilization pending at 56.25%
targets, final        pass, with no row pending: ``clk`` insertion 344.9 ps (343.1 ps at the
                      port registers, 312.2 ps at the macros) and skew 72.4 ps over flops and
                      macros, 36.6 ps at the port registers, at SS with the 5% OCV, in both modes
clock report          passes
hand-off              passes without writing: the views of E35, written by run H5 at 81b9dfb
                      from the same inputs, were current, so ``make handoff`` redid nothing;
                      their model check finds 0 of 4,810 port slacks apart by more than 10 ps
                      in either mode at SS, TT and FF
===================== ==========================================================================

``make signoff`` exits with status 0: every own step passed, and the command's OPEN verdict is
not a failure of the make.

3. Against F12
--------------

The figures of F14 are given in the table below against those of F12 on E34.

========================================== ================== ==================
figure                                     F12 (E34)          F14 (E35)
========================================== ================== ==================
verdict                                    FAIL (electrical)  OPEN (goals)
checks passed                              26                 27
slew pins over 0.32 ns at SS               2                  0 (worst 317.0 ps)
setup slack                                +5.6 ps            +5.6 ps
hold slack                                 +8.1 ps            +8.1 ps
``clk`` insertion, skew at SS with OCV     344.9 ps, 72.4 ps  344.9 ps, 72.4 ps
static drop, VDD and VSS                   2.10%, 2.38%       2.10%, 2.38%
power                                      117.20 mW          117.20 mW
wire length                                1,496,880 um       1,496,873 um
cell area                                  22,811.8 um2       22,812.1 um2
========================================== ================== ==================

4. Not Covered
--------------

The goals check stays open on the rate, which the layout does not change (``rate_tags.rst``,
``storm_and_slots.rst``, section 8). The DRC deck ran on 139 of the die's 693 windows, which the
command draws; the other windows were not run. The three compare points of the rtl check that
rest on random cycles were not proved.

5. Checks after the Records
---------------------------

Once the records of F14 were written (dc19507), ``signoff run signoff/txe.toml --only lock,design``
with an output folder of its own passed both checks (lock 2 of 2, design 14 of 14), with the
utilization row of ``signoff/pending`` naming F14. ``.ci/run`` in a fresh clone of dc19507, with an
empty HOME and an empty build folder, ran ``make test`` to its end with no make error in 24 min
26 s; the lock check is not applicable in a clone outside the machine's shared layout. The layout
picture ``route.png`` is the GDS of E35, the layout that F14 judged.
