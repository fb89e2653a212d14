Flow Runs
=========

The table below lists the flow runs and their main figures.

=== ============================== ========= ========= ========= ======== ======== ======= ============ =======
id  netlist and scripts            stage     setup WNS setup TNS hold WNS overflow DRC     area (um2)   cells
=== ============================== ========= ========= ========= ======== ======== ======= ============ =======
S1  first full RTL, flat           synthesis                                       not run 33,232       134,429
P0  first full RTL, patched copies detailed  -324.7 ps -102.3 ns -6.1 ps  0.0999   not run 37,259 (55%) 147,366
P1  second RTL snapshot            detailed  -85.3 ps  -5.8 ns   -4.0 ps  0.0988   not run 35,263 (55%) 129,727
P2  third RTL snapshot             detailed  -103.5 ps -23.3 ns  -7.1 ps  0.0994   not run 35,434 (56%) 129,680
P3  RTL at d5d7845                 detailed  -109.9 ps -11.8 ns  -5.7 ps  0.0992   not run 35,582 (57%) 129,405
P4  RTL at 458642c                 detailed  -142.1 ps -7.7 ns   -8.9 ps           not run 35,572 (56%) 129,465
C4  P4, tree and repair            cts       -15.4 ps  -0.02 ns  -63.8 ps          not run (59%)        
G4  C4, no repair                  grt                                    2,124    not run              
R4  G4, first iteration only       route                                           30,734
P5  frozen RTL at 506c4c6          detailed  -60.6 ps  -0.78 ns  -8.1 ps           not run 35,577 (56%) 129,272
C5  P5, tree and repair (trial)    cts       +1.0 ps   0.0 ns    +11.6 ps          not run                     
P6  frozen RTL, spread band        detailed  -66.2 ps  -0.19 ns  -9.0 ps           not run 35,575 (56%) 128,715
C6  P6, tree and repair            cts       +6.4 ps   0.0 ns    +11.2 ps          not run (58%)               
G6  C6, repair                     grt       +3.7 ps   0.0 ns    +10.7 ps 0        not run                     
R6  G6, 8 threads, stopped         route                                           78,645
G7  C6, repair (repeat of G6)      grt       +3.7 ps   0.0 ns    +10.7 ps 0        not run                     
R7  G7, 14 threads, 2 iterations   route                                           16,123
R8  G7, 14 threads, 1 iteration    route                                           stopped
T1  frozen RTL, ports, 0.622       detailed  -59.9 ps  -1.70 ns  -10.0 ps          not run              128,611
T2  frozen RTL, ports, 0.601       detailed  -75.3 ps  -1.74 ns  -9.9 ps           not run              128,843
R9  G7, 14 threads, 1 iteration    route                                           78,645
F1  R9, make signoff               sign-off  -56.9 ps  -1.35 ns  +1.9 ps           fail
T3  T1, tree and repair            cts       +0.3 ps   0.0 ns    +11.3 ps          not run
T4  T3, repair, stopped            grt       +5.3 ps   0.0 ns    -23.8 ps 0        not run
P7  RTL 9f43dc2, T1 settings       detailed  +17.8 ps  0.0 ns    -9.4 ps           not run 35,693 (57%) 128,457
C7  P7, tree and repair            cts       -2.5 ps   -0.003 ns +10.9 ps          not run
T5  P7, leaf clusters 20 in 30 um  cts       +4.8 ps   0.0 ns    +10.4 ps          not run
G8  C7, repair, margin 20 ps       grt       -3.8 ps   -0.006 ns -6.9 ps  0        not run
T7  RTL 54c56b1 (trial)            detailed  -34.3 ps  -0.13 ns  -10.6 ps          not run              128,970
T8  T7 with both tag compares      detailed  -66.3 ps  -0.09 ns  -9.4 ps           not run 35,957 (57%) 131,465
R10 G8, 14 threads, 1 iteration    route                                           68,832
T9  C7, layer adjustments          grt                                    0        not run
P8  RTL 54c56b1, scripts c2559fa   detailed  -34.3 ps  -0.13 ns  -10.6 ps          not run 35,700 (57%) 128,970
C8  P8, tree and repair            cts       +2.2 ps   0.0 ns    -30.2 ps          not run
T10 P8, scan_in buffer kept        cts       +2.2 ps   0.0 ns    -17.4 ps          not run
V1  RTL 54c56b1 synthesised        rtl check
S2  RTL 54c56b1, -nofsm            synthesis                                       not run 32,483       128,577
V2  S2                             rtl check
P9  RTL 54c56b1, -nofsm, 5ec80cb   detailed  -56.1 ps  -0.90 ns  -10.3 ps          not run 35,798 (57%) 130,242
T22 avail rework, old outline      detailed  -96.4 ps  -3.13 ns  -10.6 ps          not run              133,881
P10 RTL cc5d75d, -nofsm            detailed  -8.3 ps   -0.05 ns  -10.1 ps          not run 36,126 (57%) 133,592
T11 T10, hold repair in rounds     cts       +2.3 ps   0.0 ns    +12.0 ps          not run
T12 P8, own tree, first            cts                                             not run
T13 P8, own tree, sized for delay  cts                                             not run
T14 P8, own tree, trunk drawn up   cts                                             not run
T15 P8, own tree, balance failed   cts                                             not run
T16 P8, own tree, balanced         cts                                             not run
T17 P8, own tree, spread gates     cts                                             not run
T18 P8, own tree, tree and repair  cts       +2.6 ps   0.0 ns    +11.7 ps          not run
T19 T18, chains cut by leaf        cts       +3.1 ps   0.0 ns    +11.9 ps          not run
T20 T19, sizes to 38 ps of slew    cts       +4.6 ps   0.0 ns    +9.7 ps           not run
T21 T19, root gate drawn up        cts       +2.6 ps   0.0 ns    +11.9 ps          not run
L1  T21 tree, leaves over 30 ps    leaves                                          not run
L2  L1 copy, one leaf spread       leaves                                          not run
L3  P11 global route, leaves       leaves    -14.7 ps            +1.2 ps           not run
P11 RTL 5842755, scripts bfb317c   detailed  -93.7 ps  -2.71 ns  -7.6 ps           not run 36,845 (58%) 139,036
C11 P11, tree and repair           cts       -10.6 ps  -0.017 ns +11.8 ps          not run
G11 C11, repair, T9 adjustments    grt       -14.7 ps  -0.017 ns +5.8 ps  0        not run              145,778
R11 G11, 14 threads, to the end    route     -30.0 ps  -0.387 ns +1.6 ps           3
E11 R11, repair after routing      repair                                          stopped
F3  R11 filled, signoff --only     sign-off
E12 R11, leaves and repair         repair    -30.0 ps  -0.387 ns -10.0 ps          stopped
P12 P11 with stacks 0.096 um apart detailed  -71.7 ps  -2.31 ns  -8.0 ps           not run 36,876 (59%) 139,331
C12 P12, tree and repair           cts       +0.7 ps   0.0 ns    +11.7 ps          not run              146,063
L4  R11, make signoff at 7e37802   leaves    -30.0 ps  -0.387 ns -10.0 ps          not run
E13 L4, repair, full route         repair    -26.7 ps  -0.471 ns +4.3 ps           3
G12 C12, repair                    grt       +0.1 ps   0.0 ns    +11.8 ps 0        not run              147,162
E14 E13, 20 nets routed alone      route                                           stopped
F4  E13, make signoff at 7e37802   sign-off                                        stopped
E15 R11, extraction, DEF written   extract
E16 R11, leaf step at c2c9ae7      leaves                                          not run
R12 G12, 14 threads, to the end    route                                           0
L5  R12, leaf step at c2c9ae7      leaves                                          not run
E17 L5, repair                     repair    -8.5 ps   -0.019 ns -3.7 ps           stopped
E18 L5, repair, changed nets only  repair    -8.5 ps   -0.019 ns -3.7 ps           stopped
T23 R12, threshold-voltage swaps   vt swap   +6.0 ps   0.0 ns    +4.5 ps           not run
E19 L5, repair, full route         repair    -0.4 ps   -0.000 ns +8.5 ps           0
E20 E19, threshold-voltage swaps   vt swap   +6.3 ps   0.0 ns    +8.5 ps           7 open
E21 E19, swaps kept on the wires   vt swap   +6.3 ps   0.0 ns    +8.5 ps           0
E22 E19, swaps at the clock leaves vt swap   +6.3 ps   0.0 ns    +8.5 ps           not run
F5  E21, make signoff at ca732b1   sign-off  +6.3 ps   0.0 ns    +8.4 ps           pass
F6  E21, signoff --only layout     sign-off                                        stopped
P13 P12's floorplan, pass columns  detailed  -26.2 ps  -0.120 ns -9.2 ps           not run 36,785 (58%) 139,443
P14 P12's floorplan, pass columns  detailed  -26.2 ps  -0.120 ns -9.2 ps           not run 36,785 (58%) 139,443
C14 P14, tree and repair           cts       -13.4 ps  -0.021 ns +10.0 ps          not run
G14 C14, repair                    grt       +2.9 ps   0.0 ns    +7.9 ps  0        not run
R14 G14, 10 threads, to the end    route                                           0
L15 R14, leaf step                 leaves    -25.9 ps  -0.100 ns +2.2 ps           not run
E23 L15, repair, full route        repair    -2.5 ps   -0.003 ns +10.1 ps          0
E25 E23, swaps, 1 slew pin left    vt swap   +9.8 ps   0.0 ns    +10.1 ps          0
E26 E23, swaps found by the timer  vt swap   +9.8 ps   0.0 ns    +10.1 ps          0
P15 P14's scripts, input buffers   detailed  -13.5 ps  -0.037 ns -9.3 ps           not run 36,785 (58%) 139,443
C15 P15, tree and repair           cts       -3.5 ps   -0.004 ns +11.9 ps          not run
G15 C15, repair                    grt       +3.1 ps   0.0 ns    +4.4 ps  0        not run
F7  E26, make signoff at 67315ca   sign-off  +9.8 ps   0.0 ns    +10.1 ps          pass
P16 the present scripts, make grt  detailed  -13.5 ps  -0.037 ns -9.3 ps           not run 36,785 (58%) 139,443
P17 9ec1ad2, fresh clone, make gds detailed  -13.5 ps  -0.037 ns -9.3 ps           not run 36,785 (58%) 139,443
C17 P17, tree and repair           cts       -3.5 ps   -0.004 ns +11.9 ps          not run
G17 C17, repair                    grt       +3.1 ps   0.0 ns    +4.4 ps  0        not run
R17 G17, 10 threads, to the end    route                                           0
L17 R17, leaf step                 leaves    -31.7 ps  -0.134 ns -5.7 ps           not run
E27 L17, repair, full route        repair    -4.2 ps   -0.008 ns +7.4 ps           0
E28 E27, threshold-voltage swaps   vt swap   +6.0 ps   0.0 ns    +7.4 ps           0
H1  E28, make handoff at b8e633c   hand-off
P18 af17d99, fresh clone, make gds detailed  -48.1 ps  -0.139 ns -10.4 ps          not run              140,041
P19 0c62026, fresh clone, make gds detailed  -101.5 ps -1.842 ns -8.7 ps           not run 36,920 (59%) 141,098
C19 P19, tree and repair           cts       -24.0 ps  -0.053 ns +11.3 ps          not run
G19 C19, repair                    grt       +18.1 ps  0.0 ns    +7.9 ps  0        not run
R19 G19, 10 threads, to the end    route                                           0
L19 R19, leaf step                 leaves    -10.1 ps  -0.037 ns -6.6 ps           not run
E29 L19, repair, full route        repair    +10.7 ps  0.0 ns    +8.1 ps           0
E30 E29, threshold-voltage swaps   vt swap   +10.7 ps  0.0 ns    +6.8 ps           0
H2  E30, make handoff at 0c62026   hand-off
F8  E30, make signoff at 3ce18cc   sign-off  +10.7 ps  0.0 ns    +6.8 ps           pass
P20 b4a7210, fresh clone, make gds detailed  -59.8 ps  -0.860 ns -10.3 ps          not run 36,991 (59%) 141,026
C20 P20, tree and repair           cts       -42.2 ps  -0.042 ns +10.6 ps          not run
G20 C20, repair, stopped           grt                                    2        not run
G21 C20, repair, at 7f77566        grt       +8.6 ps   0.0 ns    +5.9 ps  0        not run
R21 G21, 10 threads, to the end    route                                           0
L20 R21, leaf step, stopped        leaves                                          not run
L21 R21, leaf step, at 5de41a0     leaves    -35.4 ps  -0.160 ns -0.6 ps           not run
E31 L21, repair, full route        repair    -6.4 ps   -0.007 ns +7.3 ps           0
E32 E31, threshold-voltage swaps   vt swap   +7.7 ps   0.0 ns    +6.1 ps           0
H3  E32, make handoff at 5de41a0   hand-off
F9  E32, --only 22 checks          sign-off  +7.7 ps   0.0 ns    +6.1 ps           pass
F10 E32, --only gatesim            sign-off
F11 E32, make signoff at 596d2e9   sign-off  +7.7 ps   0.0 ns    +6.1 ps           pass
P21 29a7d14, fresh clone, make gds detailed  -102.3 ps -5.077 ns -8.8 ps          not run 37,019 (59%) 141,443
C21 P21, tree and repair           cts       +5.1 ps   0.0 ns    +11.7 ps          not run
G22 C21, repair                    grt       +19.3 ps  0.0 ns    +8.0 ps  0        not run
R22 G22, 10 threads, to the end    route                                           0
L22 R22, leaf step                 leaves    -8.7 ps   -0.018 ns -9.9 ps           not run
E33 L22, repair, full route        repair    +5.6 ps   0.0 ns    +8.1 ps           0
E34 E33, threshold-voltage swaps   vt swap   +5.6 ps   0.0 ns    +8.1 ps           0
H4  E34, make handoff at 5b59d50   hand-off
F12 E34, make signoff at f1f3840   sign-off  +5.6 ps   0.0 ns    +8.1 ps           pass
E35 E34, slew buffers at 2d521e0   slew      +5.6 ps   0.0 ns    +8.1 ps           0
H5  E35, make handoff at 81b9dfb   hand-off
F13 E35, --only 6 checks, 81b9dfb  sign-off                                        pass
F14 E35, make signoff at b0a16db   sign-off  +5.6 ps   0.0 ns    +8.1 ps           pass
F15 9adc849, --only bench          sign-off                                        pass
F16 ea62818, read-admission fault  sign-off                                        fail
F17 make bench at ea62818          sign-off                                        pass
F18 ea62818, --only bench          sign-off                                        pass
F19 9adc849, --only bench, again   sign-off                                        pass
F20 cf86ac5, --only bench          sign-off                                        pass
=== ============================== ========= ========= ========= ======== ======== ======= ============ =======

S1 is described in ``flow_first_synthesis.rst``, P0 in ``place_trial.rst``, and P1 and P2 in
``place_third_rtl.rst``, P3 in ``place_p3.rst``, P4, C4, G4 and R4 in ``first_pass.rst``, P5 in ``place_p5.rst``, C5 to R6
in ``route_pass2.rst``, and G7 on in ``route_pass3.rst``. The area of S1 is the synthesis area with macros, and the others give
the design area of the placed database with its utilization of the core. Cells of P0 to P3
exclude the macros and taps. The overflow column gives the placer's final overflow for the P runs
and the overflowing global-route edges for G4 and G6. R4 ran out of memory at 70% of the first routing
iteration, and its DRC figure is the violation count at that point. R6 was stopped in its second
iteration, and its DRC figure is the count after the first. R7 lost its route to an error in the
fill after its second iteration, and its DRC figure is the router's count after that iteration.
R8 was stopped during pin access. T1 and T2 are placement trials with the ports four tracks
apart and lower target densities (``route_pass3.rst``, section 5). R9 and F1 are described in
``signoff_pass1.rst``: F1's timing is the sign-off command's with extracted parasitics (setup at
SS, hold worst over all corners), and its DRC entry is the command's verdict on the kit's deck.
T3 and T4 take T1 through the committed tree and global-route stages in a build folder of their
own; T4's hold repair was stopped with its worst endpoint unchanged for 1,000 iterations.
P7 is described in ``place_p7.rst``, and C7, G8 and R10 in ``route_pass4.rst``. T5 is C7's tree stage
with smaller leaf clusters, in a build folder of its own (``route_pass4.rst``, section 2), and
trial T6, a new grid on R9's database judged by the grid and ir checks alone, is in section 4
there. T7 and T8 are placement trials of the rate fixes, described in ``rate_t7.rst``. T9 is a
global route of C7 without repair, with other layer adjustments (``route_pass4.rst``, section 6).
P8 is ``make place`` at c2559fa, the first placement of the present RTL and scripts; it repeats
T7 to the picosecond, since the M8 straps do not change the placement. C8 and T10 are its tree
stage before and after cf5b98d (``route_pass4.rst``, section 7). V1 and V2 run the rtl check
alone on a synthesised netlist, V1 on the present RTL synthesised with the FSM pass and V2 on
S2, which keeps the RTL's state encodings. All three are described in ``rtl_check.rst``; the
area of S2 is the synthesis area with macros. P9 and P10 are ``make place`` in the outline of 5ec80cb
(die at 1.6:1) with ``-nofsm``, P9 on the RTL of 54c56b1 and P10 on the slot rule of review row
I5 (cc5d75d); both are described in ``closure_pass5.rst``. T22 is the placement trial of the
reworked avail cache, made in a folder of its own on the scripts and outline before 5ec80cb and
without ``-nofsm`` (``rate_avail.rst``, section 6). T11 to T21 are described in
``clock_tree_p8.rst``. T11 repairs hold in rounds on T10's tree, T12 to T17 build the tree of
``cts.tcl`` without timing repair, and T18 to T21 run the whole stage with it; T21 is the tree
script as committed. L1 to L3 run the clock leaf step of the repair stage on copies of a tree
database, L1 and L2 with placement estimates and L3 with global-route estimates, and are
described in ``clock_leaves.rst``. P11 to R11 are pass 6, ``make place cts grt drt`` at d33447c on the RTL of 5842755, and
E11 is the repair stage's three attempts on R11 (``closure_pass6.rst``); R11's timing is from
E11's extraction. F3 is ``signoff run --only`` on R11 filled, at eac94c2, in three runs side by side; its
clocks check was stopped unfinished. E12 is the leaf step and the repair on R11 with the guides
of untouched nets put back, stopped in its first routing iteration; its figures are from before
the repair (``route_repair.rst``). P12 and C12 run ``make grt`` on a fresh clone at 55d5da9 with
the stack gap of ``macro_stack_gap.rst``; C12's tree has 327.7 ps of insertion and 52.6 ps of skew
at SS on placement parasitics, worst clock pin slew 48.4 ps, and 4,701 hold buffers (1.54% of
cell area). L4 and E13 are the leaf step and the repair of ``make signoff`` at 7e37802 on a copy
of R11's build folder, with E13's figures from its own extraction after the route
(``route_repair.rst``, section 6); G12 is P12's global route. E14 routes 20 nets of E13 with the
other wires kept and was stopped in its first iteration (section 7 there). F4, ``make signoff`` on E13, was stopped after 4 h 14 min with its clocks,
routing, power, IR, macros, placement and constraint checks unfinished (``signoff_pass7.rst``). E16 runs the leaf step with the extraction
in a session of its own on R11 and keeps the patch shapes (section 9 there). R12, L5 and E17 are
pass 7 on the stack-gap floorplan, ``make gds`` in a fresh clone, at 3e71231 for the stages through
R12 and c2c9ae7 for the steps after it; R12 ends with no marker, and E17, whose figures are from
before its repair, was stopped in ``repair_design``. E18 is ``make gds`` at a193b04 in the main build
folder on L5 with the route of the changed nets alone; its router stopped on a kept net's pin
without an access point (``route_repair.rst``, section 10), and its figures are from before its repair. T23 is a trial of ``route_vt.tcl`` on R12's routed database in a
folder of its own, with the flow's extraction (``route_repair.rst``, section 11). E19 is the repair on
L5 with the full route, ``make gds`` at a193b04 with ``REPAIR_ROUTE=full`` (section 12 there), and E20
the threshold-voltage step on it, ``make gds`` at ec2d89b, whose swaps left 7 nets without wires; E21 is
the step again at ca732b1 with the swaps made by the database (section 13 there). E22 is the step of
c618ec6, with swaps at the latest clock leaves, on E19's database in a folder of its own (section 14
there). F5 is ``make signoff`` at ca732b1 on E21 (``signoff_f5.rst``). F6 is
``signoff run --only routing,power,ir,clocks,macros,placement`` on the same GDS into a folder of
its own, started while F5 audited its constraints; it passed placement and power and was stopped
once F5 had judged those checks itself. P13 is a placement
trial with the pass-through stages in their columns, 3 threads, in a folder of its own
(``pass_columns.rst``). P14, C14 and G14 are pass 8, ``make grt`` at 798f733 in a clone of its own
with those columns (section 3 there); R14 and L15 are its detailed route and leaf step, with L15's
timing from the repair's extraction before the repair, and E23 is its repair with the full route
(section 4 there). E25 and E26 are its threshold-voltage step, ``make gds`` at 9183d10 and
67315ca in the main build folder; E25 left one slew pin whose driver it failed to look up, and E26
left none (section 5 there). P15, C15 and G15 are the place, tree and global-route stages with
the input buffers held beside their pins, run alone on 8 threads in a clone with a build folder of
its own (``input_buffers.rst``). F7 is ``make signoff`` at 67315ca on E26 (``signoff_f7.rst``). P16 is ``make grt`` at fc91a97 in
the main build folder; its place stage repeats P15 to the picosecond, and it was stopped in the
tree stage when the session's runs ended. P17, C17, G17, R17, L17, E27 and E28 are pass 9, ``make gds``
at 9ec1ad2 in a fresh clone with an empty build folder, the flow of the present scripts from
synthesis, with L17's timing from the repair's extraction before the repair
(``input_buffers.rst``, section 4). H1 is ``make -j 6 handoff`` at b8e633c on E28's database
into a folder of its own, whose model check passes with no port slack apart by more than 10 ps
(section 4 there). P18 is ``make gds`` at af17d99 in a fresh clone, stopped in the tree stage,
and P19, C19, G19, R19, L19, E29 and E30 are pass 10, ``make gds`` at 0c62026 in a fresh clone
with an empty build folder, with L19's timing from the repair's extraction before the repair. H2
is ``make -j 6 handoff`` followed by ``make clock-report`` on E30 in the same clone
(``design_fixes.rst``). F8 is ``make signoff CORES=12 SIGNOFF_FLAGS=--record`` at 3ce18cc on E30,
in a clean checkout whose build folder holds pass 10's databases and stamps (``signoff_f8.rst``). P20, C20 and G20 are pass 11, ``make gds`` at b4a7210 in a fresh clone with an empty build
folder, which stopped in the global-route stage on an overflow of 2. G21 and the runs after it
repeat that stage at 7f77566, whose global route takes up to 30 extra iterations, with
the placement and tree of P20 and C20 kept. ``make gds`` at 8197c19, whose flow inputs equal
7f77566's, in a fresh clone with an empty build folder on another machine, repeated P20, C20 and
G21 to the picosecond and went on to R21; its leaf step L20 stopped on the check of the tree's
timing (1.21 ps against 0.5 ps), and L21, E31 and E32 are the same flow at 5de41a0, which widened that check's bound, with
L21's timing from the repair's extraction before the repair (``storm_and_slots.rst``, section 7). H3
is ``make handoff`` and ``make clock-report`` on E32 at 5de41a0 within the own steps of
``make signoff``, run without the command. F9 is ``signoff run`` at 5de41a0 on E32 with
``--only`` and 22 checks, without slack, goals and record, and F10 the gate-level check alone;
F9's setup and hold are the worst slacks of its timing sessions' reports (``signoff_f9.rst``).
F11 is ``make signoff CORES=12 SIGNOFF_FLAGS=--record`` at 596d2e9 on E32, whose verdict is
SIGNOFF OPEN on the rate alone (``signoff_f11.rst``). P21, C21 and G22 are pass 12, ``make gds``
at 29a7d14, the present RTL, in a fresh clone with an empty build folder, and R22, L22, E33
and E34 are the same make to GDS (3 h 8 min in all), with L22's timing from the repair's
extraction before the repair. H4 is ``make -j 6 handoff`` and ``make clock-report`` on E34 at
5b59d50, whose flow inputs equal 29a7d14's. F12 is ``make signoff CORES=12
SIGNOFF_FLAGS=--record`` at f1f3840 on E34, which fails the electrical check on two slew pins.
E35 is the slew stage of 2d521e0 (``make route-slew``, then fill and GDS) on E34, H5 is ``make
-j 6 handoff``, ``make clock-report`` and the final targets on E35 at 81b9dfb, and F13 is
``signoff run`` at 81b9dfb on E35 with ``--only`` and six checks (``storm_and_slots.rst``,
sections 9 and 10). F14 is ``make signoff CORES=12 SIGNOFF_FLAGS=--record`` at b0a16db on
E35, whose verdict is SIGNOFF OPEN on the rate alone (``signoff_f14.rst``).
F15 to F20 run only the function checks, on the sources and with no layout. F15 is ``signoff
run --only lock,design,bench`` at 9adc849, before the reads-ahead case of run latency. F16 is the
same in a clone of ea62818 whose read admission admits demand reads alone, and its bench check
fails on that case. F17 is ``make bench CORES=8`` at ea62818, which adds the case. F18 to F20
time the twelve runs with ``--only lock,design,bench``: F18 at ea62818, then F19 at 9adc849 and
F20 at cf86ac5 one after the other (``read_ahead.rst``).
F4 is ``make signoff``
at 7e37802 on E13; E15 shows that the extraction removes the router's patch shapes (section 8
there). The windowed routing
trials W1 to W15 on cuts of R10's placement, which are not flow runs and have no row, and the
first steps of the repair after routing on R10 are in ``route_study.rst``.

2. Picture
----------

``route.png`` shows the GDS of E35 (pass 12: R22 after the leaf step, the repair, the
threshold-voltage step and the slew stage), filled, as ``make gds`` at 2d521e0 streamed it, drawn by
``scripts/layout_png.py``: M4 (green), M5 (orange), M7 (blue) and the M9 straps (red);
M2, M3 and M6 are left out. ``place.png`` shows P8 after detailed placement, with the macro band
along the south edge of the core across its width, the five channels between its columns and the completion queue's pin
channel at the east end. Cells are grey, macro blockages blue and the M9 power straps red.
