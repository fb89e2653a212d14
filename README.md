# TXE

TXE is the virtio-net multi-queue transmit engine of a DPU network-emulation tile. It serves 512
split-ring queues with the event index negotiated. It takes doorbells, fetches avail entries and
descriptors from host memory with up to `READS_IN_FLIGHT` tagged reads in flight, walks descriptor
chains into payload commands, writes used elements, used indices and avail_event back, and raises
MSI-X requests where the event-index test asks for one. A register ring node sets the queues up, and
the receive tile's 576-bit host-write bus passes through two register stages. The block is flat, in
ASAP7 at 893 MHz (1.120 ns), with 16 SRAM macros.

![Metals M4, M5 and M7 and the M9 straps of the GDS of run E32, the repaired and routed layout of pass 11](runs/route.png)

## 1. Status

The block is **not signed off**, and the present RTL (29a7d14) has not been laid out. It mends
four faults of the RTL of 04e37c3 (`runs/storm_and_slots.rst`):
- the completion port of the run state and of the queue context was shut out while the front
  port stayed valid, so a doorbell in every cycle stopped retirement, event tests and the answer
  to a disable;
- a held run whose heads shared a descriptor block with the run claimed before the read-back found
  the block only after its doorbell, 33 cycles before its first command;
- the same happened when that run's block read was still in flight at the held run's lookup,
  which now moves the block to a free slot (section 8 there);
- a descriptor slot counted as pinned again when its epoch number came round, which at 48 tags
  left one descriptor read in flight for thousands of cycles.

Runs `event` and `readback` of the testbench check the first three and fail on the RTL of
04e37c3, and `readback` fails on the RTL of b4a7210 in its rounds with a late block read. `make
rate` measures the fourth. Pass 11 lays out the RTL of b4a7210, which lacks the third mend:
`make gds` from an empty build folder at 8197c19 and, from the leaf step on, at 5de41a0, which
widened the bound of the leaf step's check of the tree's timing (3 h 56 min). It gives placement
P20, tree C20, global route G21, detailed route R21 with no marker, the leaf step L21, the repair
E31 with a new route of the whole block, and the threshold-voltage step E32
(`runs/storm_and_slots.rst`, section 7). The layout figures below are those of E32.
Clock insertion and skew are read with the constraints' 5% OCV, as the specification states them.
Timing figures rest on the typical-only SRAM views with a 10% derate and are estimates.

Run F11 is `make signoff CORES=12 SIGNOFF_FLAGS=--record` at 596d2e9 on E32, the whole sign-off
command with the project's own steps beside it (`runs/signoff_f11.rst`, 2 h 17 min). Its verdict
is SIGNOFF OPEN: 27 checks pass, the layout checks among them (slack, clocks, routing, drc in the
windows that the command draws, lvs, ir, macros, sdc), and the goals check leaves the rate open.
The worst slacks of its timing reports are +7.7 ps of setup at SS in func and +6.1 ps of hold at
FF. The own steps pass or list only pending rows, except the hand-off, whose model check fails
on `pass_in[43]`, so `make signoff` ends with an error. F9 and F10 are earlier partial runs on
E32 (`runs/signoff_f9.rst`).

The items below stay open:
- Clock insertion with OCV: the latest `clk` sink of E32 arrives at 373.0 ps against 350 (E30 of
  pass 10: 355.0 ps). R21 routed leaves of the walker's command FIFO on M2 to M4, and the leaf
  step found 74 sinks over 55 ps at TT before its splits; which sinks arrive latest on E32 was
  not read out. The threshold-voltage step swapped 247
  leaf drivers toward its aim of 347 ps, and the 139 drivers still later have no faster variant
  that it may use.
- Clock skew over flops and macros: 84.0 ps against 80 (85.0 ps in the clock report). The macros'
  clock pins arrive from 288.0 ps and the latest flop at 373.0 ps; the flops alone read 72.9 ps.
- The hand-off models of E32 miss flat port timing by more than 10 ps at 2 of 4,810 port slacks
  at SS and at TT in each mode, on `pass_in[43]` (14.2 ps at SS). Its port net carries 20.4 fF to
  its only load, a hold buffer that the global-route stage's legalization moved away from the pin,
  and the model takes the net as a lumped load. Holding such buffers at their pins needs a new
  layout from the tree stage.
- The present RTL (29a7d14) has no layout and no sign-off run. Its bench, coverage and mutants
  pass (`runs/storm_and_slots.rst`, section 8).
- Setup after placement: P20 reads -59.8 ps against the limit of -56 ps.
- The sustained rate misses 1.5 cycles a packet at every tag count, and the rate with one packet
  a grant misses 2 (section 2, `runs/rate_tags.rst`). Seeds 7 and 8 of the bench's short
  workload run exceed that run's own limit of 1.90.
- Starting utilization is 56.06% against 54 +/- 1 in the outline held since RTL freeze.
- The weaknesses found (`runs/storm_and_slots.rst`, section 5, and `runs/design_fixes.rst`,
  section 6):
  - a head-stage re-read of a block that an earlier run still uses makes that run wait for the
    new fill, and in seed 7 of the short workload run such re-reads in the warm-up stall the
    walker (2.025 cycles a packet against 1.725 without them);
  - element writes wait behind an avail_event write whose read-back finds no free tag, and in
    seed 13 of run `rate` at 48 tags the completion queue fills and tags are given again before
    their used elements are written, which the bench rejects;
  - a block moved out of a filling slot makes the earlier run that used it wait for the new
    read, and in seed 8 of the short workload run this gives 1.946 cycles a packet against 1.622
    before the move;
  - the clearing of kept group-stage bits has no check that fails without it.

No ECO script or patch of an earlier layout is kept: every layout step of the tree is part of
`make gds`. The RTL was frozen at commit 506c4c6 (specification section 15). The fixes after it
are listed in `runs/place_p7.rst`, `runs/rate_t7.rst`, `runs/rate_avail.rst`,
`runs/design_fixes.rst` and `runs/storm_and_slots.rst`.

Earlier passes and their records are listed in `runs/runs.rst`. Section 1 there gives the commit
and scripts of each run.

## 2. Targets and Results

The table below gives each target of the specification against the latest measured figure, with
the run that measured it. Runs are listed in `runs/runs.rst` with their commits. Figures of the
bench and of `make rate` at 29a7d14 hold the present RTL. P20 to E32 are pass 11 on the RTL of
b4a7210, with the sign-off run F11 at 596d2e9 (`runs/signoff_f11.rst`), the partial runs F9 and
F10 and the hand-off H3 and own steps at 5de41a0 (`runs/signoff_f9.rst`). P19 to E30 are pass
10 on the RTL of 0c62026 and F8 is its sign-off run, and F7, E28 and every earlier run hold
older RTL. Timing figures rest on the typical-only SRAM views with a 10% derate and are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| testbench, twelve runs | all pass | 12 of 12 pass (16 of 16 items); run readback fails in its twelve rounds with a late block read on the RTL of b4a7210, and runs event and readback fail on the RTL of 04e37c3 on the checks of the doorbell storm and the shared descriptor block | `signoff run --only lock,design,bench` at 29a7d14, and with the RTL of b4a7210 (`runs/storm_and_slots.rst`, section 8); the same with the RTL of 04e37c3 |
| line and branch coverage | 90% | passes | `signoff run --only lock,design,bench,coverage,mutants` at 29a7d14; run F11 (the RTL of E32) |
| mutants | 26 of 30, 14 of 20 in control | passes, 28 of 30 and 18 of 20; survivors 21, 27, 91 and 97, the changes of the draws since the bench of 9cbab63 (`runs/bench_cases.rst`, section 2.1); mutant 11 of this draw, which clears bit 0 of the walker's known index in one walk FIFO entry, is caught by run chains since 5650a3d | `signoff run --only lock,design,bench,coverage,mutants` at 5650a3d, with the RTL of 29a7d14 (`runs/storm_and_slots.rst`, section 8); run F11 (b4a7210) |
| sustained rate, 4 or more packets a grant | at most 1.5 cycles a packet | miss, over seeds 1 to 8: 1.578 to 1.610 at 16 tags, 1.650 to 1.675 at 32, 1.932 to 1.957 at 48 (run rate); at b4a7210 over seeds 9 to 40, 1.632 to 1.687 at 32 and 1.918 to 1.966 at 48, where seed 13 fails; 1.570 to 2.025 at 32 in the bench's short run, whose seeds 7 and 8 fail its limit of 1.90, and 1.836 with the bench's seed | `make rate` at 29a7d14 (`runs/storm_and_slots.rst`, section 8) and at b4a7210; bench run workload |
| rate with one packet a grant | 2 cycles a packet (specification) | miss: 14.102, 14.114 and 14.125 at 16, 32 and 48 tags on every seed (run rate_single); 12.557 to 13.679 at 32 in the bench's short run, 12.557 with its seed; the run storage bounds it near 6.7 (specification section 2.4) | `make rate` at 29a7d14; bench run single |
| doorbell to command on a held queue | at most 12 cycles | 11 cycles; at most 11 cycles in the 32 read-back rounds of run readback, 12 with the held heads in the descriptor block of the run before and 12 more with that block read 100 cycles late | bench run latency at 7ffb6bb; bench run readback at 29a7d14 (`runs/storm_and_slots.rst`, section 8) |
| cells (plan) | about 52,000 | 141,026 standard cells after placement, 29,965 flip-flops (far over) | run P20 (pass 11 placement) |
| starting utilization | 54% | 56.06% in the outline held since freeze (pending); 56.12% on the global placement of P19; 55.88% on the RTL before the mends | floorplan targets of run F8; `make floorplan-check` on P19; run F7 |
| outline aspect | die at 1.6:1 | 323.136 x 201.960 um die; the targets read 1.6131 from the core | floorplan of 54c56b1 at 5ec80cb; run F8 |
| die area | at most 65,300 um2 | 65,260.5 um2 | floorplan of 54c56b1 at 5ec80cb |
| setup at SS, after placement | WNS no worse than -56 ps | -59.8 ps, TNS -0.860 ns on P20 (miss); -101.5 ps, TNS -1.842 ns on P19, on a path from the selected queue to the avail job FIFO's full flag, before the tree stage's repair; -48.1 ps on P18 (af17d99); -13.5 ps on P17 (RTL of 291aa5b) | runs P20 (pass 11, `runs/storm_and_slots.rst`), P19 (pass 10), P18, P17, ideal clocks (`runs/design_fixes.rst`) |
| setup at SS, after the tree and repair | no negative slack | -42.2 ps on C20, which the global-route stage repairs; -24.0 ps on C19, on a path from `pass_out` to `scan_out[5]`, which the global-route stage repairs; -3.5 ps on C17 | runs C20, C19, C17, placement estimates |
| hold at FF, after the tree and repair | no negative slack | +10.6 ps on C20, 7,163 hold buffers (2.31% of cell area); +11.3 ps on C19 | runs C20, C19 |
| setup and hold after global routing and repair | no negative slack | +8.6 ps and +5.9 ps on G21; +18.1 ps and +7.9 ps on G19 | runs G21, G19, global-route estimates |
| setup with extracted parasitics, every mode and corner | no negative slack | met on E32: +7.7 ps at SS, +205.4 ps at TT and +281.8 ps at FF in func, +872.5 ps at SS in shift (slack check, 36 of 36 items); +10.7 ps at SS in func on E30 | run F11 (E32); run F8 (E30) |
| hold with extracted parasitics, every mode and corner | no negative slack | met on E32: +6.1 ps at FF, +11.7 ps at TT, +11.4 ps at SS, the same in shift; +6.8 ps at FF on E30 | run F11 (E32); run F8 (E30) |
| slew | at most 0.32 ns | met at every corner on E32, every digital port with its buffer (electrical check, 13 of 13 items); 12 pins over at SS on E13 | run F11 (E32); run F4 |
| SLVT share | at most 28% of cells | 9.19% on E32; 7.90% on E30 | targets of the own steps at 5de41a0 (E32); run F8 |
| hold buffers | under 10% of cell area | 3.08% on E32; 2.93% on E30 | targets of the own steps at 5de41a0 (E32); run F8 |
| insertion delay | at most 350 ps at SS with 5% OCV | 373.0 ps over all sinks of E32 with the SDC's derates (373.0 ps at the flops, 371.3 ps at the port registers, 321.7 ps at the macros), in both modes (miss, pending); 355.0 ps on E30; 335.5 ps on C20 after the tree stage | targets and clock report of the own steps at 5de41a0 (E32); run F8 (E30); run C20 |
| skew | at most 80 ps | 84.0 ps over flops and macros at SS with the derates on E32 (miss, pending; 85.0 ps in the clock report), 72.9 ps at the flops; 70.1 ps on E30 | targets and clock report of the own steps at 5de41a0 (E32); run F8 (E30) |
| skew among port registers | at most 80 ps | 66.6 ps at SS with the derates on E32; 35.2 ps on E30 | targets of the own steps at 5de41a0 (E32); run F8 (E30) |
| scan chains | 16 chains of at most 2,000 flip-flops | 16 chains, up to 1,987 flip-flops | `scan_chains.txt` of pass 11 |
| global route | no overflow | no overflow on G21 with up to 30 extra iterations; G20 stopped with an overflow of 2 after 10 | runs G21, G20, G19, G17 |
| detailed route | clean | no marker at the router's end on R21 and after the repair's new route (E31) of pass 11; also on R19, R14, R17, E23, E27 and E29 | runs R21 and E31 (pass 11), R19, R14, R17, E23, E27, E29 |
| hand-off timing models against flat port timing | every port slack within 10 ps | 2 of 4,810 port slacks apart at SS and at TT in each mode on E32 (`pass_in[43]` by 14.2 ps at SS and 10.4 ps at TT), none at FF (miss, pending; its port net carries 20.4 fF to a hold buffer moved from its pin); 4 at SS on E30; none on E28 | run H3 (E32, own steps at 5de41a0); runs F8 and H2 (E30); run H1 (E28) |
| routing check | no open, short or rule marker | passes with no marker on E32 (6 of 6 items) and on E30; 1 M3 corner-spacing marker on E21 | run F11 (E32); run F8 (E30); run F5 |
| equivalence, structure, crossings | pass | pass on E32 | run F11 (E32); run F9 (E32) |
| final netlist against the RTL (rtl check) | pass | passes on E32 (7 of 7 items; 3 of 93,456 compare points rest on 20,000 random cycles) | run F11 (E32); run F9 (E32) |
| placement, macros, grid, power | pass | all four pass on E32, 117.75 mW on the bench's workload (estimate, macros by their Liberty views); 117.07 mW on E30 | run F11 (E32); run F8 (E30) |
| scan shift through every chain | all 16 chains | 16 of 16 on E32, 2,084 cycles | own steps at 5de41a0 (E32); run F8 (E30) |
| no unknown control output after reset | 0 | 0 of 9 outputs over 200 cycles on E32 | own steps at 5de41a0 (E32); run F8 (E30) |
| gate-level runs, synthesised netlist | all pass | 12 of 12 runs, each from three random starts and all ones | run F11 (24 of 24 items, E32); run F10 |
| gate-level runs, final netlist | all pass | 12 of 12 runs on E32, each from three random starts and all ones | run F11 (24 of 24 items, E32); run F10 (E32) |
| static IR drop, power | within 3% per rail | VDD 2.10% (14.7 mV), VSS 2.38% (16.6 mV) on E32, at TT with the power of the bench's workload, the same as on E30; 6.24% on VDD on R9 before the M8 straps of e9770f6; estimates on the macros' typical views | run F11 (E32); run F8 (E30); run F1 |
| clock slew | at most 60 ps | met at every sink on E32 (clocks check, 16 of 16 items), whose leaf step estimated 53.7 ps at worst at TT; 46 pins over at TT on R11 before the leaf step | run F11 (E32); run L21; run L4 |
| port registers near the mean clock arrival, SDC, constrained, exceptions | pass | pass on E32 and on E30 | run F11 (E32); run F8 (E30) |
| DRC | clean | passes on E32 in 139 of the die's 693 windows drawn by the command; 109,571 markers in 16 rules that stock blocks break too are not judged | run F11 (E32); run F9 (E32) |
| LVS | clean | passes on E32, with every pin and port on its net in the metal of the GDS (the kit has no LVS deck, and the macros are taken as their LEF pins) | run F11 (E32); run F9 (E32) |

## 3. Layout of the Repository

The folders of the repository are listed in the table below.

| path | content |
|---|---|
| `rtl/` | the RTL, one module per file, with the SRAM, clock-gate and synchroniser wrappers |
| `macros/` | the simulation model of the 128x64 register file (the kit ships none that matches its LEF) |
| `tb/` | the self-checking top-level testbench (twelve runs in the signoff bench, and the long rate runs) |
| `model/` | the transaction-level reference model and its tests, with `gen_cases.py`, which writes the expected-value files in `tests/cases/` |
| `protocol/` | the Murphi models of the split-ring protocol, the completion pipeline and the descriptor slots |
| `flow/` | constraints by mode (`flow/sdc/`), ORFS synthesis settings and the project's Tcl stages |
| `scripts/` | the project's checks (floorplan and scan targets, scan shift, four-state reset, targets) and two layout reports (cell density per tile, router violations per tile) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review, protocol models |
| `runs/` | the table of runs, run records and the layout picture |

## 4. Use

The tools are the installed ones: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, Icarus Verilog, Python 3 with pytest, rumur for the protocol models, and the
machine's sign-off command `signoff`, which the project needs and does not contain. The make
targets are listed in the table below.

| command | what it does |
|---|---|
| `make test` | the CI target, called by `.ci/run`, which runs the model tests, `signoff run signoff/txe.toml --only lock,design,bench,coverage,mutants`, then the flow through global placement with `signoff --early` and the floorplan check |
| `make rate` | the long rate runs `rate` and `rate_single` at 16, 32 and 48 fetch tags and the bench's `workload` and `single` runs at 32, each over seeds 1 to 8, outside CI; it writes `build/rate/rate.txt` and fails if a run fails or gives no figure (5 min 13 s on four cores, `runs/rate_tags.rst`) |
| `make model` | the three Murphi models (messages, pipeline, slots) and their 13 broken variants, outside CI (6 min 37 s at commit 1d8488b, `doc/protocol_models.rst`, section 5) |
| `make synth floorplan place` | the flow through detailed placement into `build/flow/` |
| `make cts grt drt route gds` | clock tree and repair, global routing and repair, detailed routing to the router's end (`5_route.odb`), clock leaf splits (`5_leaves.odb`), repair on extracted parasitics with a new route of the whole block (`5_repair.odb`), threshold-voltage swaps that keep all wires (`5_vt.odb`), fill (`6_final.odb`), and the GDS |
| `make route-leaves route-repair route-vt` | the three steps on the routed database alone (`runs/route_repair.rst`) |
| `make route-vt-selftest` | plants a lost wire after the threshold-voltage swaps and checks that the step's wire check fails on it |
| `make signoff` | the flow to GDS, then `signoff run signoff/txe.toml` in full, with the project's checks beside it (scan shift, four-state reset check, targets at the floorplan and the final database, hand-off views and the clock report). It fails if any of them fails, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | GDS with the macros' abstracts drawn in, abstract LEF with the M9 supply pins, netlists, SPEF with every driver annotated, max and min timing models for each corner checked against flat port timing, and the SDC of each mode, into `build/handoff/`, as described in the TXE Integration Notes (`doc/integration.rst`) |
| `make clock-report` | insertion delay and skew by sink group, mode and corner (`build/handoff/txe_clock.rpt`) |
| `make floorplan-check` | the floorplan and scan targets on the placed database |

Because the block is flat, no timing check across a hierarchy applies.

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`).
Detailed routing runs on 10 threads (`ROUTE_THREADS`), at which repeated routes give identical
results. The routes of pass 8 peaked at 26.4 GB (R14) and 31.4 GB (E23, the route of the repair),
those of pass 9 at 26.2 GB (R17) and 35.3 GB (E27), those of pass 10 at 27.3 GB (R19) and
36.4 GB (E29), and those of pass 11 at 26.4 GB (R21) and 35.2 GB (E31). `make gds` from an empty
build folder took 5 h 26 min in pass 9, 5 h 40 min in pass 10 and 3 h 56 min in pass 11 on another
machine of the same kind, and `make signoff CORES=12` took 5 h 7 min on pass 10 (F8), of which the timing
audits at SS, one mode after the other, took 3 h, and 2 h 17 min on pass 11 (F11).
Earlier layouts filled 48 GB on 14 threads (R6, R7), so a machine of 48 GB should have swap as a
margin (`fallocate -l 32G FILE`, `mkswap FILE`, `swapon FILE` as root).
Each stage reruns only when the content of its inputs changes.

## 5. Open Items

Each miss is listed in `signoff/pending` with its best figure and its cause. The misses of block
size and rate come from the design and are described below. The others are listed in section 1.

- The design holds about 140,000 standard cells and 29,800 flip-flops against the 52,000 and
  14,000 of the plan. The causes are per-unit structures of the implementation (segment and slot
  tables, run FIFOs, the 512-bit maps and per-queue size flops). The counts by unit are in
  `runs/flow_first_synthesis.rst`.
- The sustained rate misses 1.5 cycles a packet (1.650 to 1.675 at 32 tags over seeds 1 to 8).
  With 16 busy queues the 64 avail segments hold a read of 128 entries for each queue with almost
  no margin, so reads ahead are held back or dropped (specification section 2.8). The rate does
  not scale with the tag count: at 48 tags and 1,005 cycles of latency most reads ahead are
  refused, and the rate falls to 1.932 to 1.957 (`runs/rate_tags.rst`, `runs/storm_and_slots.rst`).
- With one packet a grant the rate is far from the specified 2 cycles (14.114 at 32 tags). The 40 runs
  between the head stage and the walker cover 80 of the 680 cycles of a descriptor read, which
  bounds the rate at 6.7 cycles a packet for eight queues (specification section 2.4).
- The bench catches 28 of 30 mutants, and 18 of 20 in control, which meets the limits of 26
  and 14. The survivors are 21 and 29, which no legal input reaches, and 91 and 97 in control,
  which change only a cycle of timing (`runs/bench_cases.rst`, section 2.1).
- A route of only the nets that the repair changes stops on a kept net's pin without an access
  point (run E18), so the repair routes the whole block again (about 75 minutes).
- The wire check of `route_vt_apply.tcl` fails on a planted fault. `make route-vt-selftest` on
  the database and swaps of E26 destroys the wires of `_034343_`, and the step stops with "the
  swaps changed the wires of 1 nets" and writes no database.
