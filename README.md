# TXE

TXE is the virtio-net multi-queue transmit engine of a DPU network-emulation tile. It serves 512
split-ring queues with the event index negotiated: it takes doorbells, fetches avail entries and
descriptors from host memory with up to `READS_IN_FLIGHT` tagged reads in flight, walks descriptor
chains into payload commands, writes used elements, used indices and avail_event back, and raises
MSI-X requests where the event-index test asks for one. A register ring node sets the queues up, and
the receive tile's 576-bit host-write bus passes through two register stages. The block is flat, in
ASAP7 at 893 MHz (1.120 ns), with 16 SRAM macros.

![Metals M4, M5 and M7 and the M9 straps of the GDS of run E13, R11 after the leaf step and the repair](runs/route.png)

The block is **not signed off**. The RTL is frozen at commit 506c4c6 (specification section 15).
Two timing fixes that leave its function unchanged followed at 9f43dc2 (`runs/place_p7.rst`), and
two fixes for the sustained rate at 54c56b1 (`runs/rate_t7.rst`). The avail cache was reworked
after that to take its segments when the data arrives and to read ahead from a low-water mark
(`runs/rate_avail.rst`).
Its outline, sized at 54% starting utilization from the area after the scan swap, is a die of
323.136 x 201.960 um (1.6:1, 65,260.5 um2) around a core of 318.816 x 197.640 um. The macro band spans
the core's width, with channels sized by the macro pins that face them (plan section 7.1).

Pass 6 (`runs/closure_pass6.rst`) is the first layout of the present RTL past the tree. It is
placed (P11), has its tree (C11), is routed globally without overflow (G11) and in detail to the
router's own end in 51 minutes on 14 threads, at a peak of 26.5 GB (R11). The router leaves 3
markers, all M4 spacing errors at joints of stacked SRAM macros, where the floorplan put the upper
macro's lowest pin 48 nm from the lower macro's obstruction. With the flow's own extraction, R11
misses setup at SS by 30.0 ps and 63 pins break the slew limit; 46 clock pins break the 60 ps
clock slew limit at TT.

The steps after routing now run (`runs/route_repair.rst`). The leaf step splits the 4 clock leaves
whose pins were over 55 ps at TT (L4), and the repair, in a session of its own, puts back the
guides that the incremental global route rewrote and routes the block again in detail from its
guides (E13). On R11, E13 ends with the same 3 markers, meets hold (+4.3 ps) and leaves 12 slew
pins, but the new route gives back the setup that the repair gained: -26.7 ps at SS (TNS 0.471
ns), on a path with 45 ps of clock skew against it. The extraction that these steps ran in their
own session removes the router's patch shapes from the wires (E15): E13's database was written
after it, so its GDS fails DRC at 44,035 V1 enclosures (run F4), and the routes of the changed
nets alone that E12c and E14 tried read wires without patches and reported some two million
violations. The steps now extract in a session of their own; no layout has been built with that
change yet. `make signoff` on E13 (run F4) passes the rtl check, the clock insertion and skew
targets at SS with extracted parasitics (344.8 ps and 47.7 ps at the flops), hold in every mode
and corner, bench, coverage, mutants, equivalence, gate-level runs, grid, crossings, parasitics
and corners. It fails setup at SS by 26.7 ps, slew at 12 pins, DRC, and the hand-off models' port
timing. It was stopped after 4 h 14 min, before its clocks, routing, power, IR, macros, placement
and constraint checks had ended, so it has no verdict (`runs/signoff_pass7.rst`).

The stacked banks now stand 0.096 um apart (`runs/macro_stack_gap.rst`), which clears the M4
rule at every joint. Pass 7 on that floorplan is placed (P12, -71.7 ps), has its tree (C12, +0.7
ps of setup and +11.7 ps of hold) and is routed globally without overflow at +0.1 ps of setup and
+11.8 ps of hold (G12). Its detailed route ends with no marker, in 1 h 17 min on 14 threads at a
peak of 25.5 GB (R12). The leaf step split 6 leaves there (L5); before repair, R12 reads -8.5 ps
of setup at SS (TNS 0.019 ns) and 57 slew pins with the flow's extraction. Its repair (E17) was
stopped in `repair_design`, so pass 7 has no repaired database, GDS or sign-off run yet.

The first full pass is done: the frozen RTL is placed (P6), has its clock tree (C6), is routed
globally without overflow (G7) and in detail with one router iteration (R9), filled and streamed
to GDS, and `make signoff` has run on it (F1, `runs/signoff_pass1.rst`). The verdict is SIGNOFF
FAIL: 18 checks pass, 7 fail and 3 are open.
The layout is not clean: one router iteration leaves 78,645 violations; every net is connected,
but the routing check finds 9,657 shorts and 53,355 rule markers, and the kit's deck finds
markers in 17 rules. Timing with extracted parasitics misses
setup at SS in func by 56.9 ps at 85 endpoints and meets hold at every corner in both modes; 92
pins break the slew limit, 80 clock pins the clock slew limit at TT, and the drop on VDD reads
6.24% against 3%. Bench, coverage, mutants, equivalence with the synthesis, gate-level
runs on the final netlist, crossings, grid, macros, placement, power and the constraint checks
(sdc, constrained, exceptions) pass. The rtl check does
not match the final netlist to the RTL at 86 registers, because synthesis recoded two state
registers that have no reset. Synthesis now keeps the RTL's encodings, and the check passes on
the new synthesised netlist (run V2, `runs/rtl_check.rst`).

The fourth pass (`runs/route_pass4.rst`) rebuilt the layout from 9f43dc2 with the ports four
tracks apart, a lower placement density and the ring registers beside their ports. It placed
with setup WNS +17.8 ps (P7), routed globally without overflow (G8, -3.8 ps of setup and -6.9
ps of hold after repair) and left 68,832 violations after one router iteration (R10). No
sign-off run was made on it. The M8 grid change and the rate fixes came after it and are not in
its layout.

## Targets and results

The table gives each target of the specification against the latest measured figure, with the run
that measured it. Runs are listed in `runs/runs.rst`. Timing figures rest on the typical-only SRAM
views with a 10% derate and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| testbench, twelve runs | all pass | 12 of 12 pass (16 of 16 items) | run F4 (`make signoff` at 7e37802 on R11 with the steps after routing) |
| line and branch coverage | 90% | passes | run F4 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20; survivors 21, 29, 90 and 97 | `make bench CORES=3` on the bench of 9cbab63 (`runs/bench_cases.rst`, section 2.1); run F4 |
| sustained rate, 4 or more packets a grant | at most 1.5 cycles a packet | 1.564 cycles a packet; 1.561 to 1.941 with seeds 1 to 8 before the slot rule (miss) | bench run workload (`runs/closure_pass5.rst`, `runs/rate_avail.rst`) |
| rate with one packet a grant | 2 cycles a packet (specification) | 13.586 cycles a packet (miss); the run storage bounds it near 6.7 (specification section 2.4) | bench run single (`runs/closure_pass5.rst`) |
| doorbell to command on a held queue | at most 12 cycles | 11 cycles | bench run latency at 7ffb6bb |
| cells (plan) | about 52,000 | 126,887 with macros, 29,119 flip-flops (far over) | synthesis of 9f43dc2 (run P7) |
| starting utilization | 54% | 55.92% with the avail rework, in the outline held since freeze (pending) | floorplan check of the global placement of 5842755 |
| outline aspect | die at 1.6:1 | 323.136 x 201.960 um die, 1.6000 | floorplan of 54c56b1 at 5ec80cb |
| die area | at most 65,300 um2 | 65,260.5 um2 | floorplan of 54c56b1 at 5ec80cb |
| setup at SS, after placement | WNS no worse than -56 ps | -71.7 ps, TNS -2.31 ns (miss); -93.7 ps on P11 | run P12 (3e71231), ideal clocks |
| setup at SS, after the tree and repair | no negative slack | +0.7 ps; -10.6 ps on C11 | run C12 (3e71231), placement estimates |
| hold at FF, after the tree and repair | no negative slack | +11.7 ps, 4,701 hold buffers (1.54% of cell area) | run C12 |
| setup and hold after global routing and repair | no negative slack | +0.1 ps and +11.8 ps; -14.7 ps and +5.8 ps on G11 | run G12 (3e71231), global-route estimates |
| setup with extracted parasitics, every mode and corner | no negative slack | -30.0 ps at SS in func, 33 of 61,809 endpoints, TNS -0.387 ns (miss); every other mode and corner met; on E13, after the repair and a new route, -26.7 ps at SS in func, 33 endpoints, TNS -0.471 ns (miss), every other mode and corner met | runs F3 (R11) and F4 (E13) |
| hold with extracted parasitics, every mode and corner | no negative slack | met at every corner in both modes on R11 and on E13 | runs F3 and F4 |
| slew | at most 0.32 ns | 63 pins over at SS, 7 at TT, 9 at FF, worst 0.511 ns at a west pass-through stage (miss); every digital port has its buffer; on E13 12 pins over at SS, 1 at TT and 1 at FF, worst 0.377 ns (miss) | runs F3 (R11) and F4 (E13) |
| SLVT share | at most 28% of cells | 7.76% | run F4 (targets on E13) |
| hold buffers | under 10% of cell area | 1.62% | run F4 (targets on E13) |
| insertion delay | at most 350 ps at SS | 344.8 ps at the flops, 310.0 ps at the macros, 337.7 ps at the port registers, in both modes; 482.1 ps on R9 | run F4, E13 with extracted parasitics (clock report and targets); run F1 |
| skew | at most 80 ps | 47.7 ps at the flops, 58.1 ps flops and macros together, 23.3 ps at the macros, at SS in both modes; 64.0 ps at the flops at FF | run F4, E13 with extracted parasitics (clock report and targets) |
| skew among port registers | at most 80 ps | 31.8 ps at SS | run F4 (targets on E13) |
| scan chains | 16 chains of at most 2,000 flip-flops | 16 chains, up to 1,931 flip-flops | CI flow at cbfb1fc (RTL 54c56b1) |
| global route | no overflow | no overflow | runs G7, G8, G11, G12 |
| detailed route | clean | no marker at the router's end on the floorplan with stacked banks 0.096 um apart; 3 markers at the macro joints of the flush floorplan (R11, E13) | run R12 (pass 7, 3e71231); runs R11, E13 |
| routing check | no open, short or rule marker | no open or short; 3 M4 spacing markers at joints of stacked macros (miss) | run F3 on R11 |
| equivalence, structure, crossings | pass | equivalence and structure pass (F4); crossings pass (F1) | runs F4, F1 |
| final netlist against the RTL (rtl check) | pass | passes on E13 (7 of 8 items; the eighth names the pending row of F1's miss, now removed); 3 of 93,042 compare points rest on 20,000 random cycles, not on a proof | run F4 |
| placement, macros, grid, power | pass | pass (F1); grid passes on E13 (F4) | runs F1, F4 |
| scan shift through every chain | all 16 chains | 16 of 16 | run F4 |
| no unknown control output after reset | 0 | 0 of 9 outputs over 200 cycles | run F4 |
| gate-level runs, synthesised netlist | all pass | 12 of 12 runs, each from three random starts and all ones | run F4 (24 of 24 items) |
| gate-level runs, final netlist | all pass | 12 of 12 runs, each from three random starts and all ones | run F4 (24 of 24 items) |
| static IR drop, power | within 3% per rail | VDD 6.24% (43.7 mV) at a run-state macro (miss), VSS 3.00%, 0.115 W; with the M8 straps of e9770f6 on R9's database, VDD 2.30% and VSS 2.71%; estimates | runs F1, T6 |
| clock slew | at most 60 ps | 46 sink pins over at TT on R11, worst 91.8 ps (miss), on 4 leaves of the fetch unit's beat data and the walker's command FIFO; the leaf step splits them, and they read 53.9 ps at worst on estimates; on R12, 35 pins over, worst 67.6 ps, and 53.9 ps after 6 splits (estimate); the command's clocks check on E13 did not end | the flow's extraction timed by `clock_leaves.tcl`: runs L4 (R11) and L5 (R12); run F4 stopped |
| port registers near the mean clock arrival, SDC, constrained, exceptions | pass | pass | run F1 |
| DRC | clean | passes on R11 in 139 of the die's 693 windows drawn by the command (F3); fails on E13 (F4): 44,035 V1 enclosure, 3,179 M3 and 541 M2 corner-spacing markers and 17 wires missing from the GDS, since the repair wrote its database after an extraction that removes the router's patch shapes (cause fixed in the scripts, not yet rebuilt) | runs F3, F4, E15 |
| LVS | clean | passes: every pin and port on its net in the GDS's metal (the kit has no LVS deck; the macros are taken as their LEF pins); 3,576 shorts on R9 in F1 | `signoff run --only drc,lvs` on R11 (run F3) |

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | the RTL, one module per file, with the SRAM, clock-gate and synchroniser wrappers |
| `macros/` | the simulation model of the 128x64 register file (the kit ships none that matches its LEF) |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the transaction-level reference model and its tests; `gen_cases.py` writes the expected-value files in `tests/cases/` |
| `protocol/` | the Murphi models of the split-ring protocol, the completion pipeline and the descriptor slots |
| `flow/` | constraints by mode (`flow/sdc/`), ORFS synthesis settings and the own Tcl stages |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, four-state reset, targets) and two layout reports (cell density per tile, router violations per tile) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review, protocol models |
| `runs/` | the table of runs, run records and the layout picture |

## Use

The tools are the installed ones: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, Icarus Verilog, Python 3 with pytest, rumur for the protocol models, and the
machine's sign-off command `signoff`, which the project needs and does not contain.

| command | what it does |
|---|---|
| `make test` | CI: model tests, `signoff run signoff/txe.toml --only lock,design,bench,coverage,mutants`, then the flow through global placement with `signoff --early` and the floorplan check (`.ci/run` calls it) |
| `make model` | both Murphi models and their broken variants (outside CI, about 4 minutes) |
| `make synth floorplan place` | the flow through detailed placement into `build/flow/` |
| `make cts grt drt route gds` | clock tree and repair, global routing and repair, detailed routing to the router's end (`5_route.odb`), clock leaf splits (`5_leaves.odb`), repair on extracted parasitics with an incremental route (`5_repair.odb`), fill (`6_final.odb`), and the GDS |
| `make route-leaves route-repair` | the two steps on the routed database alone (`runs/route_repair.rst`) |
| `make signoff` | the flow to GDS, then `signoff run signoff/txe.toml` in full and the own checks side by side: scan shift, four-state reset check, targets at the floorplan and the final database, hand-off views and the clock report; it fails if any of them fails (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | GDS with the macros' abstracts drawn in, abstract LEF with the M9 supply pins, netlists, SPEF with every driver annotated, max and min timing models for each corner checked against flat port timing, and the SDC of each mode, into `build/handoff/`; doc/integration.rst describes them |
| `make clock-report` | insertion delay and skew by sink group, mode and corner (`build/handoff/txe_clock.rpt`) |
| `make floorplan-check` | the floorplan and scan targets on the placed database |

The block is flat, so a timing check across a hierarchy has nothing to judge here.

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`).
Detailed routing on 14 threads needs more than 48 GB of memory (runs R6 and R7), so a 48 GB
machine needs swap for it; up to 23 GB were in use (`fallocate -l 32G FILE`, `mkswap FILE`,
`swapon FILE` as root).
Each stage reruns only when the content of its inputs changes.

## Open items

Every miss stands in `signoff/pending`. The main ones are listed below.

- The design holds about 127,000 cells and 29,000 flip-flops against the plan's 52,000 and
  14,000. The causes are per-unit structures of the implementation (segment and slot tables, run FIFOs,
  the 512-bit maps and per-queue size flops); the counts by unit are in `runs/flow_first_synthesis.rst`.
- The layouts of R9 and R10 are not clean, and setup missed at SS in F1 (section 1 above). The
  router's markers now spread over the whole logic area, two thirds of them on M2 and V2, while
  M5 and M7 carry little of the global route. More router iterations and a repair stage after
  detailed routing are to come (`runs/route_pass4.rst`, section 8).
- The placement of 54c56b1 (T7) has setup WNS -34.3 ps at SS, on the walker's path into the
  descriptor cache's tag compare, which missed by 54.2 ps after routing in F1.
- The rtl check fails on the layouts of R9 and R10. Their synthesis recoded the reset-less state
  registers `u_completion.side_kind` and `u_run_state.s1_kind` one-hot, which the check does not
  map to the RTL. Synthesis now runs with `-nofsm`, and the check passes on that netlist (V2),
  but no layout of it has been built.
- The clock tree missed insertion (482 ps against 350) and skew (104 ps at the flops, 126 ps with
  the macros, against 80) in F1 with extracted parasitics, and 80 clock pins were over 60 ps at
  TT. The tree stage now builds its own trunk and leaves, with each clock gate beside its
  registers (specification section 8.1). On P8 with placement parasitics it gives 305.6 ps of
  insertion, 47.9 ps of skew over all clk sinks and a worst clock pin slew of 47.7 ps (T21,
  `runs/clock_tree_p8.rst`). After a global route without repair it reads 330.1 ps and 63.3 ps,
  and 20 clock pins of the fetch entry FIFO's leaves are over 60 ps at SS. No tree of this script has been routed or extracted, so the
  pending rows for insertion, skew and clock slew stand.
- The sustained rate misses 1.5 cycles a packet (1.564, and 1.690 on average over seeds 1 to 8
  before the slot rule).
  With 16 busy queues the 64 avail segments hold a read of 128 entries for each queue with almost
  no margin, so reads ahead are held back or dropped and avail reads average 103 entries
  (specification section 2.8).
- With one packet a grant the rate is far from the specified 2 cycles (13.586). The 40 runs between
  the head stage and the walker cover 80 of the 680 cycles of a descriptor read, which bounds the
  rate at 6.7 cycles a packet for eight queues (specification section 2.4).
- Mutants: 28 of 30 and 18 of 20 in control are caught on the present RTL, which passes the
  bars of 26 and 14. The survivors are 21 and 29, which no legal input reaches, and 90 and 97 in
  control, which change only a cycle of timing (`runs/bench_cases.rst`, section 2.1).
- Review row I5 is fixed by the slot rule of specification section 4.3 (`runs/slot_replacement.rst`).
  The victim case runs in the readback run, and a case in the latency run reaches the walker's
  retry with every slot but the spare pinned (`runs/bench_retry.rst`).
