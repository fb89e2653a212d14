=======================
TXE Integration Notes
=======================

1. Block
========

TXE is a flat hard block of the network-emulation tile in ASAP7. It runs its core at 1.120 ns on
``clk`` and its register-ring node at 4.000 ns on ``ring_clk``, and it holds 16 SRAM macros. The
behaviour at the ports is specified in the TXE Interface document, and the sizes and budgets come
from the TXE Specification.

The block is not signed off (section 11). The present RTL (29a7d14) is laid out as pass 12, built by
``make gds`` from an empty build folder, routed with no router marker, repaired after routing and
closed by threshold-voltage swaps (E34), then given two slew buffers on data nets by the slew stage
(E35, ``runs/storm_and_slots.rst``, sections 9 and 10). Its ports and timing budgets equal those of
the earlier layouts. The hand-off views of E35 were written by ``make handoff`` at 81b9dfb (run H5)
and were current within run F14, the sign-off run on E35. The figures of sections 2 to 10 are those
of E30, pass 10, on the RTL of 0c62026, whose views ``make handoff`` wrote within ``make signoff``
of run F8 at 3ce18cc, unless E34 or E35 is named. Each figure names the run that gave it. On E35, as
on E34, the latest ``clk`` sink arrives at 344.9 ps at SS with 5% OCV, the skew over flops and
macros is 72.4 ps, and the model check passes at every corner in both modes (runs H5 and F14).
Timing figures rest on the typical-only views of the SRAMs and are estimates.

The views are listed in the table below. ``make handoff`` writes them into ``build/handoff/``,
and ``make clock-report`` adds the clock report there.

================================== ===============================================================
file                               content
================================== ===============================================================
``txe.gds``                        layout, each macro cell holding the outline, pins, labels and
                                   obstructions of the kit's LEF, since the kit ships no macro
                                   layout
``txe.lef``                        abstract with signal pins, M9 supply pins and obstructions
``txe.v``                          netlist without supplies and physical-only cells, as sign-off
                                   reads it
``txe_pg.v``                       netlist with supplies and all cells, for LVS
``txe_CORNER.spef``                extracted parasitics at slow (SS), typical (TT) and fast (FF),
                                   every driver annotated
``txe_CORNER.lib``                 timing model for max analysis at each corner
``txe_CORNER_min.lib``             timing model for min analysis at each corner
``txe_MODE.sdc``                   constraints of func and shift, as committed
``txe_MODE_standalone.sdc``        the same, with each budget resolved to a reference pin
``txe_ports.rpt``                  port slack of the flat block and of the models in a top, and
                                   the reference clock arrivals, by mode and corner
``txe_clock.rpt``                  clock insertion and skew by sink group, mode and corner
``README``                         database and run of the views, and how to read them
================================== ===============================================================

2. Outline
==========

The outline is given in the table below (TXE Specification, section 6). Coordinates count from
the lower left corner of the die.

========================= =============================================
figure                    value
========================= =============================================
die                       323.136 x 201.960 um, 65,260.5 um2, 1.6000:1
core                      318.816 x 197.640 um, from (2.160, 2.160) um
margin                    2.160 um on each side, no cells
rows                      732 of 0.270 um
sites                     5,904 of 0.054 um
========================= =============================================

The macro band fills the south 84 um of the core, and the logic band lies above it. Signals
route on M1 to M7, and M8 and M9 carry only the supply. The pin map holds for the block placed in
R0. The pass-through bus enters on the west edge and leaves on the east edge, so the block must
not be mirrored about the y axis.

3. Pin Map
==========

The pins are placed by edge as the table below gives. The ranges are pin centres from a floorplan
of the present scripts (``flow/scripts/pins.tcl``) in the outline of section 2. Within a range
the pin placer orders the ports, so the exact place of each is in ``txe.lef`` of the final
layout. The routing pitch is 0.048 um on M4 and M5 and 0.064 um on M6.

====== ======================================= ===== ===== ======================== ============ =============
edge   ports                                   count layer centres (um)             pitch (um)   size (um)
====== ======================================= ===== ===== ======================== ============ =============
north  ``host_rreq_*``, ``host_rdata_*``,      629   M5    x = 40.860 to 161.436    0.192        0.024 x 0.084
       ``host_db_*``
north  ``clk``                                 1     M5    x = 161.532                           0.024 x 0.240
north  ``rst_n``                               1     M5    x = 163.452                           0.024 x 0.240
north  ``host_wr_*``, ``host_wack_*``          356   M5    x = 161.628 to 282.396   0.192        0.024 x 0.084
east   ``tx_*``                                170   M6    y = 86.224 to 129.488    0.256        0.069 x 0.032
east   ``pass_out[575:0]``                     576   M4    y = 2.316 to 199.644     0.336, 0.384 0.240 x 0.024
west   ``pass_in[575:0]``                      576   M4    as ``pass_out``          0.336, 0.384 0.240 x 0.024
west   ``scan_in[14:0]``, ``scan_out[14:0]``   30    M6    y = 89.360 to 196.624    section 7    0.240 x 0.032
west   ``scan_en``                             1     M6    y = 101.264                           0.240 x 0.032
south  ``ring_in``, ``ring_out``,              76    M5    x = 176.796 to 191.196   0.192        0.024 x 0.084
       ``ring_clk``, ``ring_rst_n``,
       ``scan_in[15]``, ``scan_out[15]``
====== ======================================= ===== ===== ======================== ============ =============

The signal pins of the north, east and south edges stand at least four routing tracks apart.
A few neighbours of ``clk`` and ``rst_n`` stand two tracks away from them. The north read-side
ports cover about 120 um of the edge. The south pins lie in the mouth of the central channel of
the macro band, between the two queue-context macros (x = 176.674 to 205.632 um), where the ring
node's wires come down to the edge.

4. Port Budgets
===============

Every port is registered inside the block, except that three ready inputs reach their registers
through one gate (TXE Interface, section 1). The external delay that the tile may take at each
port is given by mode in the table below. Each counts from the reference arrival of section 5,
and all minimum delays are zero, so hold at the ports is closed inside the block.

============================= ============ ============== ================= ===============
ports                         clock        func, external shift, external   uncertainty
============================= ============ ============== ================= ===============
``host_*`` (north)            ``clk``      560 ps         4,000 ps          34 ps
``tx_*`` (east)               ``clk``      450 ps         4,000 ps          34 ps
``pass_in``, ``pass_out``     ``clk``      500 ps         4,000 ps          34 ps
``ring_in``, ``ring_out``     ``ring_clk`` 1,600 ps       4,000 ps          120 ps
``scan_in[14:0]``,            ``clk``      448 ps         4,000 ps          34 ps
``scan_out[14:0]``
``scan_in[15]``,              ``ring_clk`` 1,600 ps       4,000 ps          120 ps
``scan_out[15]``
============================= ============ ============== ================= ===============

The hold uncertainty is 8 ps on both clocks. Each input is driven by a BUFx4_ASAP7_75t_R and
each output carries 4 fF in the block's timing. ``scan_en`` is held low in func and high in
shift. The resets are bounded separately (section 6).

Each corner has two timing models, ``txe_CORNER.lib`` for max analysis and ``txe_CORNER_min.lib``
for min analysis, read with ``read_liberty -max`` and ``-min``. They differ only in the clock to
output, which is the latest in the first and the earliest in the second. All arcs count from the
block's ``clk`` or ``ring_clk`` pin. At the top, with the clock pin driven as in the block's SDC,
an input delay is therefore the budget plus the reference arrival of section 5, and an output
delay is the budget minus it, with the latest arrival for a maximum delay and the earliest for a
minimum delay. The models hold no on-chip variation in their delays, so the top's derates apply
to the ``txe`` cell as to any other cell. Their setup and hold values already hold the block's
5% derates and must not be derated again.

The worst port slack of E30 in func is given in the table below, from the port report of run F8
(``txe_ports.rpt.failed``, section 11). The block columns are flat timing with the extracted
parasitics and the committed SDC, one corner a session, as sign-off sets it up. The model columns
come from a top that holds the models alone, with the same budgets, drivers, loads and derates.
These figures are estimates.

====================== ============== ============== ============== ==============
ports                  setup SS       setup SS       hold FF        hold FF
                       block (ps)     model (ps)     block (ps)     model (ps)
====================== ============== ============== ============== ==============
``host_*`` in          66.0           67.5           8.9            8.9
``host_*`` out         131.7          132.2          31.6           32.0
``tx_*`` in            31.3           32.9           11.4           11.4
``tx_*`` out           362.0          362.6          57.3           57.7
``pass_*`` in          11.3           2.8            14.3           14.4
``pass_*`` out         406.2          406.3          46.6           47.1
``ring_*`` in          2158.3         2159.9         21.0           21.0
``ring_*`` out         1861.2         1862.3         45.6           46.1
``scan_*`` in          339.5          341.1          11.7           11.8
``scan_*`` out         240.1          240.3          63.8           64.2
====================== ============== ============== ============== ==============

All ports of E30 meet their setup and hold budgets at each corner in both modes. The smallest
setup slack is 11.3 ps, on ``pass_in`` at SS, and the smallest hold slack at an input is 8.9 ps,
on ``host_*`` at FF, both in func. In shift setup has over 5.3 ns of slack.

Outside two bits of ``pass_in`` the models agree with the block within 10 ps at all ports,
corners and modes. At SS 4 of the 4,810 port slacks in each mode (none at TT or FF) differ by
more than 10 ps, on the setup and hold of ``pass_in[27]`` (13.0 ps) and ``pass_in[17]``
(10.5 ps), the model having less setup slack and more hold slack. The model's worst ``pass_in``
setup slack, 2.8 ps, is that of ``pass_in[29]``, 9.0 ps below the block's. The 14 ports
``pass_in[17]`` to ``[24]``, ``[26]`` to ``[29]``, ``[38]`` and ``[44]`` on the west edge
(y = 8.2 to 17.4 um) reach their only load, a hold buffer, over 14 to 20 fF and 1.3 to 2.9 kOhm
of wire in ``txe_slow.spef``, where every other port reads under 9 fF. The model sees such a net
as a lumped load on the top's driver, where flat timing has the driver's resistance in front of
the wire, so the driver's delay reads too long, by 6 to 13 ps on these ports. The hand-off check
allows 10 ps and fails on the two bits (section 11). A top that times these inputs with the
models is pessimistic in setup and optimistic in hold by up to 13 ps there.

5. Clocks
=========

The two clocks are listed in the table below.

============ ============ ============ ============ ===============================================
clock        port         func         shift        domain
============ ============ ============ ============ ===============================================
``clk``      north        1.120 ns     10 ns        every core flip-flop and the 16 macros
``ring_clk`` south        4.000 ns     10 ns        ring side of the ring node, 169 flip-flops
============ ============ ============ ============ ===============================================

The clocks are asynchronous to each other. Each has a separate tree inside the block, ``clk``
from the centre of the core and ``ring_clk`` in the central channel. The tile balances its clock
tree against the insertion delay inside the block, which the timing models give on each clock pin
as ``min_clock_tree_path`` and ``max_clock_tree_path``, without derates. The port budgets count
from the reference arrival, which is the earliest and latest clock arrival at the register nearest
the mean of all registers, with the derates. The reference arrivals count from the clock edge
ahead of the SDC's port driver on the clock pin (a BUFx4_ASAP7_75t_R), so they include its delay.
Both figures are given in the table below for E30, from the models and the port report of run F8.
The tree columns are the rising edge at the clock pin, as the models give it (their falling-edge
figures run up to 357.9 ps at SS).

============ ======== =============================== ================================
clock        corner   tree from the pin, min to max   reference arrival, func (shift)
============ ======== =============================== ================================
``clk``      SS       254.2 to 332.1 ps               280.1 to 333.3 ps (282.2 to 332.5)
``clk``      TT       199.0 to 274.4 ps               220.0 to 259.3 ps (225.5 to 263.5)
``clk``      FF       165.7 to 245.1 ps               187.5 to 219.6 ps (194.2 to 228.3)
``ring_clk`` SS       54.4 to 128.3 ps                98.4 to 116.1 ps
``ring_clk`` TT       42.7 to 111.0 ps                82.2 to 95.0 ps
``ring_clk`` FF       36.7 to 102.5 ps                74.7 to 86.2 ps
============ ======== =============================== ================================

Insertion and skew by sink group are given in the table below, in ps, from ``txe_clock.rpt`` of
E30 in func (run F8). Shift gives the same figures. The arrivals are the latest rise at each sink
with the constraints' derates (5% OCV), and they include the SDC's port driver. Port registers
hold both pass-through stages and the other registers on ports, and the other flip-flops are the
rest. The limits of the specification are 350 ps of insertion and 80 ps of skew for ``clk`` at
SS with 5% OCV, taken over flops and macros together. E30 misses the insertion limit by 5.0 ps,
at the port registers and the other flip-flops, and meets the skew limit with 70.1 ps (row
"flops and macros").

========================== ======= ======================== ==================== ====================
group                      sinks   SS, min to max (skew)    TT, max (skew)       FF, max (skew)
========================== ======= ======================== ==================== ====================
other flip-flops           27,444  296.1 to 354.7 (58.7)    292.2 (67.3)         260.5 (74.3)
port registers             2,294   319.8 to 355.0 (35.2)    292.1 (47.9)         260.0 (58.0)
west pass-through stage    576     330.3 to 340.2 (9.9)     278.9 (13.9)         247.7 (17.1)
east pass-through stage    576     319.8 to 351.6 (31.7)    284.0 (26.8)         248.9 (23.5)
macro clock pins           20      285.0 to 324.5 (39.5)    264.3 (37.6)         232.6 (36.8)
flops and macros           29,758  285.0 to 355.0 (70.1)    292.2 (67.3)         260.5 (74.3)
``ring_clk``, every sink   169     65.6 to 140.8 (75.2)     120.5 (70.1)         110.7 (67.8)
========================== ======= ======================== ==================== ====================

The threshold-voltage step aims the latest ``clk`` sink at 347 ps with the derates. On E30 it
swapped 106 leaf drivers, and the 21 leaf drivers still later than 347 ps have no faster variant
that it may use (``runs/design_fixes.rst``, section 5). E26 of pass 8 read 333.4 ps without
derates, about 350.1 ps with them.

6. Resets
=========

Both resets are active low, may be asserted asynchronously, and pass two synchroniser flops in
each clock domain, so they end synchronously inside the block (TXE Specification, section 10).
The minimum lengths are given in the table below.

============== =================================== =================================
reset          clears                              minimum length
============== =================================== =================================
``rst_n``      the whole core                      16 ``clk`` cycles (17.9 ns)
``ring_rst_n`` the ring side of the node and the   4 ``ring_clk`` cycles (16 ns)
               core side of the crossing
============== =================================== =================================

``rst_n`` must reset the host interface and the east side on the same edge, because the block drops
its outstanding reads, writes, commands, acknowledges and credits. While the core is in reset the
ring node answers each access to this node with an error flit and forwards the others. The
pass-through bus has no reset. Inside the block each reset reaches its synchronisers within one
``clk`` period (1,120 ps, latency ignored), and it has no hold check, so the tile needs no timing on
the reset nets beyond a glitch-free drive.

7. Scan Chains
==============

The block has full scan in 16 chains of SDFHx1 flip-flops, stitched by location after placement.
Chains 0 to 14 run on ``clk``. Chain k takes the k-th of 15 bands of equal count from the south,
so its ports stand at the height of its band on the west edge. Chain 15 runs on ``ring_clk`` and
has its ports with the ring pins. No chain crosses a clock domain or needs a lockup latch. Shift
runs both clocks at 10 ns with ``scan_en`` high, and all clock gates are then open. The chains are
given in the table below, with the pin centres and the lengths of E30 (``txe.lef`` and
``scan_chains.txt`` of pass 10).

====== ============= ==================== ==================== ====== =========
chain  clock         scan_in (um)         scan_out (um)        flops  inverted
====== ============= ==================== ==================== ====== =========
0      ``clk``       west, y = 89.360     west, y = 90.640     1,983  yes
1      ``clk``       west, y = 96.912     west, y = 98.192     1,983  yes
2      ``clk``       west, y = 104.528    west, y = 105.808    1,983  yes
3      ``clk``       west, y = 112.080    west, y = 113.360    1,983  yes
4      ``clk``       west, y = 119.632    west, y = 120.912    1,983  yes
5      ``clk``       west, y = 127.248    west, y = 128.528    1,983  yes
6      ``clk``       west, y = 134.800    west, y = 136.080    1,983  yes
7      ``clk``       west, y = 142.352    west, y = 143.632    1,983  yes
8      ``clk``       west, y = 149.904    west, y = 151.184    1,982  no
9      ``clk``       west, y = 157.520    west, y = 158.800    1,982  no
10     ``clk``       west, y = 165.072    west, y = 166.352    1,982  no
11     ``clk``       west, y = 172.624    west, y = 173.904    1,982  no
12     ``clk``       west, y = 180.176    west, y = 181.456    1,982  no
13     ``clk``       west, y = 187.792    west, y = 189.072    1,982  no
14     ``clk``       west, y = 195.344    west, y = 196.624    1,982  no
15     ``ring_clk``  south, x = 191.004   south, x = 191.196   169    yes
====== ============= ==================== ==================== ====== =========

Within a chain the south half of its band runs east and the north half returns west, in columns
5.4 um wide that are swept up and down in turn. Once the clock tree is built the flops of one leaf
stay together. SDFHx1 has only an inverted output, so the bit that leaves ``scan_out`` after a
full shift is the complement of the bit loaded where the chain length is odd (the inverted
column). The first and last flop of each chain are listed in ``scan_chains.txt``, which is
written again with each database.

8. Power
========

The supply pins are the M9 straps of the grid, listed in the table below with the grid beneath
them (``flow/scripts/pdn.tcl``). Each net has 16 straps, 20 um apart, running from y = 2.151 to
199.809 um.

====== ============ ============ ========== ==================================================
layer  width (um)   pitch (um)   direction  use
====== ============ ============ ========== ==================================================
M9     1.600        20.00        vertical   supply pins, VSS at x = 3.36 + 20k, VDD at
                                            x = 13.36 + 20k (left edges, k = 0 to 15)
M8     1.600        10.00        horizontal a VDD strap centred on y = 20.98 + 10k and a VSS
                                            strap 1.175 um above it
M7     0.544        10.80        vertical   straps
M5, M6 0.120, 0.288 5.40         both       stripes, which take the macros' M4 supply bars
M1, M2 0.018        0.54         horizontal cell rails
====== ============ ============ ========== ==================================================

The block is fed at 40 points on M9 for each net, on a 40 um grid that stands for the tile's grid
above (``signoff/txe.power.toml``). The VDD points lie at x = 14.16 + 40i, the VSS points at
x = 24.16 + 40i (i = 0 to 7), and both at y = 20.98 + 40j (j = 0 to 4), each on a strap of its
net. The tile must reach each feed point from above through V9, which the abstract leaves free.

The static drop is given in the table below, from sign-off's ir check at TT (0.70 V) with the power
of the bench's workload on the final netlist and the macro power of the TXE Specification, section
12, and with ideal sources at the feed points. F1 and T6 analysed R9's database, F5 that of E21, F7
that of E26, F8 that of E30, F11 that of E32, F12 that of E34 and F14 that of E35. The figures rest
on the macros' typical views and are estimates.

============ ========================================= ================== ==================
run          grid                                      VDD                VSS
============ ========================================= ================== ==================
F1           M8 every 20 um, before e9770f6            6.24% (43.7 mV)    3.00% (21.0 mV)
T6           M8 every 10 um a net, as ``pdn.tcl`` now  2.30% (16.1 mV)    2.71% (19.0 mV)
F5           as ``pdn.tcl`` now, layout E21            2.11% (14.8 mV)    2.39% (16.7 mV)
F7           as ``pdn.tcl`` now, layout E26            2.10% (14.7 mV)    2.38% (16.6 mV)
F8           as ``pdn.tcl`` now, layout E30            2.10% (14.7 mV)    2.38% (16.6 mV)
F11          as ``pdn.tcl`` now, layout E32            2.10% (14.7 mV)    2.38% (16.6 mV)
F12          as ``pdn.tcl`` now, layout E34            2.10% (14.7 mV)    2.38% (16.6 mV)
F14          as ``pdn.tcl`` now, layout E35            2.10% (14.7 mV)    2.38% (16.6 mV)
============ ========================================= ================== ==================

The specification allows 3% (21 mV) on each rail from the feed points to the cells, which E30, E32,
E34 and E35 meet. The drop in the tile's grid above the feed points is not in that budget, and it
adds to the block's.

9. Keep-outs and Routing Blockages
==================================

The abstract obstructs all layers that the block uses over its whole outline: M1 to M9 and the
threshold-voltage layers. The tile routes nothing across the block, and reaches each signal pin on
the pin's layer from outside the die edge. V9 and the pad layer above it are not obstructed, so
the tile's grid lands on the M9 supply pins. The block keeps 2.160 um without cells inside its
edge, and its pins stand at the die edge, so the tile needs no halo around it.

In ``txe.gds`` the macro cells hold the LEF views of the kit: the outline on 235/0, the pins on
the metal and its pin purpose (40/0 and 40/251 for M4) with labels on 40/2, and the obstructions
on datatype 3 of each metal. A tile's DRC and LVS take the macros as black boxes, as sign-off
does. The soft placement blockages over the channels of the macro band lie inside the core and
are not in the abstract.

10. Pass-through Bus
====================

``pass_in[575:0]`` enters on the west edge and ``pass_out[575:0]`` leaves on the east edge two
``clk`` cycles later. ``pass_out`` at edge n + 2 equals ``pass_in`` at edge n, bit for bit, and
neither reset changes it. Bit i of both buses stands at the same height, bit 0 at the south end,
so the bus keeps the neighbour's bit order at both edges and tiles in a row meet pin to pin.

Stage 1 stands in the west column of the core and stage 2 in the east column, each 6.048 um
wide and 312.8 um apart, which the wire between them crosses in a full cycle. Each register sits
in the row nearest its pin, two sites in from the row-end tap cell (pass 8,
``runs/pass_columns.rst``). At each edge the tile's wire and the neighbour's register path must
fit in the 500 ps of section 4, counted from the reference arrival of this block. The clock
arrivals of both stages in E30 are given in section 5.

11. Known Limits and Listed Misses
==================================

The block is not signed off. Run F14 on E35 passes every check of the sign-off command that
applies but the goals check, which stays open on the rate (``runs/signoff_f14.rst``); its
verdict is SIGNOFF OPEN. The misses that bear on integration are listed in the table below, each
with its run, and in ``signoff/pending``.

========================================= ================================================ ==============
miss                                      figure against the limit                         run
========================================= ================================================ ==============
sustained rate, 4 or more packets a grant 1.650 to 1.675 cycles a packet at 32 tags,       make rate
                                          against 1.5
starting utilization                      56.25%, against 54 +/- 1                         F14 (floorplan)
========================================= ================================================ ==============

Setup and hold with extracted parasitics, slew and capacitance, the routing check, the kit's DRC
deck, LVS and the final netlist against the RTL pass in run F14 (E35), as do clock slew, power,
the constraint check against the specification and the static drop of section 8. The command's
clocks check passes (16 of 16 items). On E35 ``clk`` insertion is 344.9 ps and the skew over
flops and macros 72.4 ps at SS with 5% OCV, within 350 ps and 80 ps; E30 read 355.0 ps and
70.1 ps (section 5). Run F12 on E34, before the slew stage, failed the electrical check on two
pins over 0.32 ns at SS (331.9 ps and 325.5 ps); on E35 the worst slew at SS is 317.0 ps.

The hand-off views have further limits:

- The check of the models against the block passes on E35 (runs H5 and F14) and E34 (runs H4 and
  F12) but failed on E30 on the two ``pass_in`` bits of section 4 and on E32 on ``pass_in[43]``.
  When it fails, ``make handoff`` ends in error with the report kept as ``txe_ports.rpt.failed``,
  after every other view is written. The cause of those misses is the placement of the hold buffers
  on ``pass_in`` ports after the global-route stage (``runs/design_fixes.rst``, section 5); the flow
  does not hold them at their pins, so a later layout can miss again.
- The kit ships one set of extraction rules, so the three SPEF files hold the same extraction,
  and all corners use the typical views of the macros.
- The models hold a plain setup check on ``rst_n`` and ``ring_rst_n`` in place of the block's
  bound of section 6.
- The models assume at each input the slew that the block's port driver gives there. A tile clock
  with a slower edge adds insertion delay that the models do not show.
