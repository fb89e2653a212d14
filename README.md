# TXE

TXE is the virtio-net multi-queue transmit engine of a DPU network-emulation tile. It serves 512
split-ring queues with the event index negotiated. It takes doorbells, fetches avail entries and
descriptors from host memory with up to `READS_IN_FLIGHT` tagged reads in flight, walks descriptor
chains into payload commands, writes used elements, used indices and avail_event back, and raises
MSI-X requests where the event-index test asks for one. A register ring node sets the queues up, and
the receive tile's 576-bit host-write bus passes through two register stages. The block is flat, in
ASAP7 at 893 MHz (1.120 ns), with 16 SRAM macros.

![Metals M4, M5 and M7 and the M9 straps of the GDS of run E35, the routed layout of pass 12 with its slew stage](runs/route.png)

## 1. Status

The block is **not signed off**: its last full sign-off run, F14, ends SIGNOFF OPEN on the
rate alone, which is a listed miss of the design. The present RTL (29a7d14) is laid out as pass
12 with its slew stage (E35), and every other check of the sign-off command that applies
passes on it.

The RTL mends four faults of the RTL of 04e37c3 (`runs/storm_and_slots.rst`):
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
rate` measures the fourth. Run `latency` also checks that a claimed run reads ahead of its end,
and fails on a read admission that admits demand reads alone (`runs/read_ahead.rst`). That case
came after run F14, whose bench lacks it; `make bench` at ea62818 (run F17) passes with it, and the
gate-level runs have not been repeated with it.

Pass 12 is `make gds` at 29a7d14 from an empty build folder (3 h 8 min): placement P21, tree
C21, global route G22, detailed route R22 with no marker, the leaf step L22, the repair E33 with
a new route of the whole block, and the threshold-voltage step E34. E35 is the slew stage of
2d521e0 (`make route-slew`), which buffers the two pins that E34 leaves over the slew limit and
routes only the four split nets, then fill and the GDS (`runs/storm_and_slots.rst`, sections 9
and 10). Clock insertion and skew are read with the constraints' 5% OCV, as the specification
states them. Timing figures rest on the typical-only SRAM views with a 10% derate and are
estimates.

Run F14 is `make signoff CORES=12 SIGNOFF_FLAGS=--record` at b0a16db on E35
(`runs/signoff_f14.rst`, 2 h 20 min). Its verdict is SIGNOFF OPEN: 27 checks pass, among them
slack, electrical, clocks, routing, drc, lvs, ir, macros and sdc, and the goals check leaves the
rate open. Every own step passes, the hand-off's model check and the final targets among them,
with 344.9 ps of `clk` insertion and 72.4 ps of skew over flops and macros at SS with 5% OCV.
The worst slew at SS is 317.0 ps against 320 ps. The run before it, F12 on E34 at f1f3840
(`runs/signoff_f12.rst`), failed the electrical check on the two pins that the slew stage of
E35 buffers (331.9 ps and 325.5 ps at SS).

The items below stay open:
- The routed layout does not hold the tree stage's clock figures: 344.9 ps against 322.8 ps of
  insertion and 72.4 ps against 53.6 ps of skew. The upper nets of the tree (trunk to group)
  extract slower than the tree stage's M5 estimate; the leaf nets add 1 to 16 ps
  (`runs/storm_and_slots.rst`, section 10).
- Setup after placement: P21 reads -102.3 ps against the limit of -56 ps, on a path from
  `u_queue_context.queue_clear_queue[7]` to the read address of the run state's register file.
- The sustained rate misses 1.5 cycles a packet at every tag count, and the rate with one packet
  a grant misses 2 (section 2, `runs/rate_tags.rst`). Seeds 7 and 8 of the bench's short
  workload run exceed that run's own limit of 1.90.
- Starting utilization is 56.25% on pass 12 (56.31% on its global placement) against 54 +/- 1
  in the outline held since RTL freeze.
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

No ECO script or patch of an earlier layout is kept outside the flow: every layout step,
the slew stage included, is part of `make gds`. The RTL was frozen at commit 506c4c6
(specification section 15). The fixes after it are listed in `runs/place_p7.rst`,
`runs/rate_t7.rst`, `runs/rate_avail.rst`, `runs/design_fixes.rst` and
`runs/storm_and_slots.rst`.

Earlier passes and their records are listed in `runs/runs.rst`. Section 1 there gives the commit
and scripts of each run.

## 2. Targets and Results

The table below gives each target of the specification against the latest measured figure, with the
run that measured it. Runs are listed in `runs/runs.rst` with their commits. Figures of the bench
and of `make rate` at 29a7d14 hold the present RTL. P21 to E34 are pass 12 on the present RTL, F12
is a sign-off run on E34 at f1f3840 (`runs/signoff_f12.rst`), E35 adds the slew stage, and F14 is
the sign-off run on E35 at b0a16db (`runs/signoff_f14.rst`). P20 to E32 and F11 are pass 11 on the
RTL of b4a7210, and every earlier run holds older RTL. Timing figures rest on the typical-only SRAM
views with a 10% derate and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| testbench, twelve runs | all pass | 12 of 12 pass (16 of 16 items); run readback fails in its twelve rounds with a late block read on the RTL of b4a7210, and runs event and readback fail on the RTL of 04e37c3 on the checks of the doorbell storm and the shared descriptor block | run F14 (29a7d14); `make bench` at ea62818 (run F17), with the reads-ahead case of run latency, which fails on a read admission that admits demand reads alone (run F16, `runs/read_ahead.rst`); `signoff run --only lock,design,bench` with the RTL of b4a7210 (`runs/storm_and_slots.rst`, section 8); the same with the RTL of 04e37c3 |
| line and branch coverage | 90% | passes, 99.59% of lines and 98.74% of branches | run F14 (29a7d14); the same in run F17 (`make bench` at ea62818) |
| mutants | 26 of 30, 14 of 20 in control | passes, 28 of 30 and 18 of 20; survivors 21, 27, 91 and 97, the changes of the draws since the bench of 9cbab63 (`runs/bench_cases.rst`, section 2.1); mutant 11 of this draw, which clears bit 0 of the walker's known index in one walk FIFO entry, is caught by run chains since 5650a3d | run F14; the same in run F17 (`make bench` at ea62818, `runs/read_ahead.rst`); `signoff run --only lock,design,bench,coverage,mutants` at 5650a3d (`runs/storm_and_slots.rst`, section 8) |
| sustained rate, 4 or more packets a grant | at most 1.5 cycles a packet | miss, over seeds 1 to 8: 1.578 to 1.610 at 16 tags, 1.650 to 1.675 at 32, 1.932 to 1.957 at 48 (run rate); at b4a7210 over seeds 9 to 40, 1.632 to 1.687 at 32 and 1.918 to 1.966 at 48, where seed 13 fails; 1.570 to 2.025 at 32 in the bench's short run, whose seeds 7 and 8 fail its limit of 1.90, and 1.836 with the bench's seed | `make rate` at 29a7d14 (`runs/storm_and_slots.rst`, section 8) and at b4a7210; bench run workload |
| rate with one packet a grant | 2 cycles a packet (specification) | miss: 14.102, 14.114 and 14.125 at 16, 32 and 48 tags on every seed (run rate_single); 12.557 to 13.679 at 32 in the bench's short run, 12.557 with its seed; the run storage bounds it near 6.7 (specification section 2.4) | `make rate` at 29a7d14; bench run single |
| doorbell to command on a held queue | at most 12 cycles | 11 cycles; at most 11 cycles in the 32 read-back rounds of run readback, 12 with the held heads in the descriptor block of the run before and 12 more with that block read 100 cycles late | bench run latency at 7ffb6bb; bench run readback at 29a7d14 (`runs/storm_and_slots.rst`, section 8) |
| cells (plan) | about 52,000 | 141,443 standard cells after placement, 30,040 flip-flops (far over) | run P21 (pass 12 placement) |
| starting utilization | 54% | 56.25% in the floorplan targets of pass 12 in the outline held since freeze (pending), 56.31% on its global placement; 56.06% in pass 11 | floorplan targets of run F14; `make floorplan-check` on P21 |
| outline aspect | die at 1.6:1 | 323.136 x 201.960 um die; the targets read 1.6131 from the core | floorplan of 54c56b1 at 5ec80cb; run F8 |
| die area | at most 65,300 um2 | 65,260.5 um2 | floorplan of 54c56b1 at 5ec80cb |
| setup at SS, after placement | WNS no worse than -56 ps | -102.3 ps, TNS -5.077 ns on P21 (miss), on a path from `u_queue_context.queue_clear_queue[7]` to the read address of the run state's register file, which the tree stage's repair closes; -59.8 ps on P20 | runs P21 (pass 12), P20 (pass 11) |
| setup at SS, after the tree and repair | no negative slack | +5.1 ps on C21; -42.2 ps on C20 | runs C21, C20, placement estimates |
| hold at FF, after the tree and repair | no negative slack | +11.7 ps on C21, 8,381 hold buffers (2.69% of cell area) | run C21 |
| setup and hold after global routing and repair | no negative slack | +19.3 ps and +8.0 ps on G22 | run G22, global-route estimates |
| setup with extracted parasitics, every mode and corner | no negative slack | met on E35: worst +5.6 ps at SS (slack check, 36 of 36 items); the same on E34 | run F14 (E35); run F12 (E34) |
| hold with extracted parasitics, every mode and corner | no negative slack | met on E35: worst +8.1 ps at FF; the same on E34 | run F14 (E35); run F12 (E34) |
| slew | at most 0.32 ns | met on E35: 0 pins over, worst 317.0 ps at SS (electrical check, 13 of 13 items); 2 pins over at SS on E34 (331.9 ps at `_156138_/A2`, 325.5 ps at the `SI` of `u_claim_fifo.pop_data[32]`), which the slew stage buffers | run F14 (E35); run F12 (E34) |
| SLVT share | at most 28% of cells | 7.67% on E35 and on E34 | targets of runs F14 (E35) and F12 (E34) |
| hold buffers | under 10% of cell area | 2.99% on E35 and on E34 | targets of runs F14 (E35) and F12 (E34) |
| insertion delay | at most 350 ps at SS with 5% OCV | 344.9 ps over all sinks of E35 with the SDC's derates (343.1 ps at the port registers, 312.2 ps at the macros), in both modes, the same as on E34; 373.0 ps on E32 (pass 11), 355.0 ps on E30 (pass 10); 322.8 ps on C21 after the tree stage | targets and clock report of run F14 (E35); run F12 (E34); run C21 |
| skew | at most 80 ps | 72.4 ps over flops and macros at SS with the derates on E35 and E34; 84.0 ps on E32 | targets and clock report of run F14 (E35); run F12 (E34) |
| skew among port registers | at most 80 ps | 36.6 ps at SS with the derates on E35; the clocks check reads at most 38.1 ps (at FF) from the mean arrival, against 56 ps | targets and clocks check of run F14 (E35) |
| scan chains | 16 chains of at most 2,000 flip-flops | 16 chains, up to 1,992 flip-flops | `scan_chains.txt` of pass 12 |
| global route | no overflow | no overflow on G22 after 6 extra iterations | run G22 |
| detailed route | clean | no marker at the router's end on R22, after the repair's new route (E33) and after the slew stage's route of four nets (E35) | runs R22, E33 and E35 (pass 12) |
| hand-off timing models against flat port timing | every port slack within 10 ps | 0 of 4,810 port slacks apart in either mode at SS, TT and FF on E35 and E34; 2 at SS and TT on E32 | run H5 (E35), whose views were current in run F14; runs H4 and F12 (E34); run H3 (E32) |
| routing check | no open, short or rule marker | passes with no marker on E35 (6 of 6 items) and on E34 | run F14 (E35); run F12 (E34) |
| equivalence, structure, crossings | pass | pass on E35 | run F14 (E35) |
| final netlist against the RTL (rtl check) | pass | passes on E35 (7 of 7 items; 3 of 93,681 compare points rest on 20,000 random cycles) | run F14 (E35) |
| placement, macros, grid, power | pass | all four pass on E35, 117.20 mW on the bench's workload (estimate, macros by their Liberty views) | run F14 (E35) |
| scan shift through every chain | all 16 chains | 16 of 16 on E35, 2,089 cycles | own steps of run F14 (E35) |
| no unknown control output after reset | 0 | 0 of 9 outputs over 200 cycles on E35 | own steps of run F14 (E35) |
| gate-level runs, synthesised netlist | all pass | 12 of 12 runs, each from three random starts and all ones | run F14 (24 of 24 items, E35) |
| gate-level runs, final netlist | all pass | 12 of 12 runs on E35, each from three random starts and all ones | run F14 (24 of 24 items, E35) |
| static IR drop, power | within 3% per rail | VDD 2.10% (14.7 mV), VSS 2.38% (16.6 mV) on E35, at TT with the power of the bench's workload; estimates on the macros' typical views | run F14 (E35) |
| clock slew | at most 60 ps | 54.6 ps at worst at TT on E35, 0 of 30,040 pins over (clocks check, 16 of 16 items); the leaf step estimated 54.1 ps | run F14 (E35); run L22 |
| port registers near the mean clock arrival, SDC, constrained, exceptions | pass | pass on E35 | run F14 (E35) |
| DRC | clean | passes on E35 in 139 of the die's 693 windows drawn by the command; 109,356 markers in 16 rules that stock blocks break too are not judged | run F14 (E35) |
| LVS | clean | passes on E35, with every pin and port on its net in the metal of the GDS (the kit has no LVS deck, and the macros are taken as their LEF pins) | run F14 (E35) |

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
| `scripts/` | the project's checks (floorplan and scan targets, scan shift, four-state reset, targets), two layout reports (cell density per tile, router violations per tile) and three clock read-outs (`clock_levels.py`, `clock_sinks.py`, `clock_path.py`) |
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
| `make cts grt drt route gds` | clock tree and repair, global routing and repair, detailed routing to the router's end (`5_route.odb`), clock leaf splits (`5_leaves.odb`), repair on extracted parasitics with a new route of the whole block (`5_repair.odb`), threshold-voltage swaps that keep all wires (`5_vt.odb`), buffers for the pins still over the slew limit with a route of the split nets alone (`5_slew.odb`), fill (`6_final.odb`), and the GDS |
| `make route-leaves route-repair route-vt route-slew` | the four steps on the routed database alone (`runs/route_repair.rst`, `runs/storm_and_slots.rst` section 10) |
| `make route-vt-selftest` | plants a lost wire after the threshold-voltage swaps and checks that the step's wire check fails on it |
| `make signoff` | the flow to GDS, then `signoff run signoff/txe.toml` in full, with the project's checks beside it (scan shift, four-state reset check, targets at the floorplan and the final database, hand-off views and the clock report). It fails if any of them fails, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | GDS with the macros' abstracts drawn in, abstract LEF with the M9 supply pins, netlists, SPEF with every driver annotated, max and min timing models for each corner checked against flat port timing, and the SDC of each mode, into `build/handoff/`, as described in the TXE Integration Notes (`doc/integration.rst`) |
| `make clock-report` | insertion delay and skew by sink group, mode and corner (`build/handoff/txe_clock.rpt`) |
| `make clock-levels` | a read-out of the `clk` tree's arrivals and slews by level at SS (`build/handoff/txe_clock_levels.rpt`), with `CLOCK_DB` and `CLOCK_LEVELS_SPEF=estimate` for a tree-stage database |
| `make floorplan-check` | the floorplan and scan targets on the placed database |

Because the block is flat, no timing check across a hierarchy applies.

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`).
Detailed routing runs on 10 threads (`ROUTE_THREADS`), at which repeated routes give identical
results. The routes of pass 8 peaked at 26.4 GB (R14) and 31.4 GB (E23, the route of the repair),
those of pass 9 at 26.2 GB (R17) and 35.3 GB (E27), those of pass 10 at 27.3 GB (R19) and
36.4 GB (E29), those of pass 11 at 26.4 GB (R21) and 35.2 GB (E31), and those of pass 12 at
26.8 GB (R22), 35.1 GB (E33) and 35.4 GB (E35, the slew stage on 8 threads, 39 min). `make gds`
from an empty build folder took 5 h 26 min in pass 9, 5 h 40 min in pass 10, 3 h 56 min in pass
11 on another machine of the same kind and 3 h 8 min in pass 12 without the slew stage, and `make
signoff CORES=12` took 5 h 7 min on pass 10 (F8), of which the timing audits at SS, one mode
after the other, took 3 h, 2 h 17 min on pass 11 (F11) and on pass 12 (F12), and 2 h 20 min on
E35 (F14).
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
  and 14 (run F14). The survivors are 21 and 27, which no legal input reaches, and 91 and 97 in
  control, which change only a cycle of timing; 21 and 27 are the changes numbered 21 and 29 in
  `runs/bench_cases.rst`, section 2.1 (`runs/storm_and_slots.rst`, section 8).
- A route of only the nets that the repair changes stopped on a kept net's pin without an access
  point in run E18, where the kept nets had no guides, so the repair routes the whole block again
  (about 60 minutes in pass 12). The slew stage keeps every net's guides and routed its four nets
  clean in E35; the repair has not been tried so.
- The wire check of `route_vt_apply.tcl` fails on a planted fault. `make route-vt-selftest` on
  the database and swaps of E26 destroys the wires of `_034343_`, and the step stops with "the
  swaps changed the wires of 1 nets" and writes no database.
