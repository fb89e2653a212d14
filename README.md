# TXE

TXE is the virtio-net multi-queue transmit engine of a DPU network-emulation tile. It serves 512
split-ring queues with the event index negotiated. It takes doorbells, fetches avail entries and
descriptors from host memory with up to `READS_IN_FLIGHT` tagged reads in flight, walks descriptor
chains into payload commands, writes used elements, used indices and avail_event back, and raises
MSI-X requests where the event-index test asks for one. A register ring node sets the queues up, and
the receive tile's 576-bit host-write bus passes through two register stages. The block is flat, in
ASAP7 at 893 MHz (1.120 ns), with 16 SRAM macros.

![Metals M4, M5 and M7 and the M9 straps of the GDS of run E28, the repaired and routed layout of pass 9](runs/route.png)

## 1. Status

The block is **not signed off**. The latest layout judged by sign-off is pass 8 (E26). It holds the present RTL,
placed with the stacked banks 0.096 um apart and the pass-through stages in their edge columns,
routed with no router marker, repaired after routing, routed again in full, and closed by
threshold-voltage swaps that keep all wires (`runs/pass_columns.rst`). `make signoff` on it at
commit 67315ca is run F7 (`runs/signoff_f7.rst`), and the figures below name it. Its verdict is
SIGNOFF FAIL on a single item, the pending row of the routing check, under which nothing failed
any more. That row has since been removed. The sustained rate and the record of figures stay
open. Timing figures rest on the typical-only SRAM views with a 10% derate and are estimates.
The RTL is frozen at commit 506c4c6 (specification section 15). The fixes after it that keep its
function are listed in `runs/place_p7.rst`, `runs/rate_t7.rst` and `runs/rate_avail.rst`.

F7 was built stage by stage in the build folder. Each stage was redone when the content of its
inputs changed, and the route ran on 10 threads. The release run, `make signoff` from a clean
checkout with an empty build folder and `--record`, takes about 9 hours (about 5 of flow and 4 of
sign-off) and has not been made, so no release is declared.

Pass 9 is `make gds` at 9ec1ad2 in a fresh clone with an empty build folder, the first half of
such a run. It holds each buffer that is the only load of an input beside its pin. Its place,
tree and global-route stages repeat trials P15, C15 and G15 in every figure. Its detailed route
R17 ends with no marker, and its repair E27 routes the block again with no marker. The
threshold-voltage step E28 closes setup at +6.0 ps at SS with +7.4 ps of hold at FF and no slew
pin, with the flow's extraction, and the latest `clk` sink at SS arrives at 338.0 ps
(`runs/input_buffers.rst`, section 4). `make gds` took 5 h 26 min. No sign-off run has been made
on E28, so the figures of section 2 are still those of run F7 on E26.

The checks below pass in F7, with the figures given in section 2:
- setup and hold with extracted parasitics in both modes at each corner
- slew, capacitance and port buffers at each corner
- the routing check, with no open, short or rule marker
- the kit's DRC deck on the GDS (in the windows that the command draws), and LVS of all pins and
  ports
- the final netlist against the RTL (rtl), equivalence, structure, crossings, gate-level runs,
  bench, coverage, mutants, grid, parasitics and corners
- clock propagation, sharp clock edges at each sink (clock slew) and port registers near the mean
  arrival (clocks), the constraints (sdc, constrained, exceptions), macros, placement and power
- the static drop on both rails (ir)
- the project's checks of scan shift through all 16 chains, no unknown control output after
  reset, `clk` insertion and clock skew at SS, and the clock spread of the port registers

The items below stay open:
- The hand-off timing models of E26 (run F7) miss flat port timing by more than 10 ps at 8 of
  4,810 port slacks at SS (4 at TT, none at FF), on `host_rdata_data[110]`, `[112]`, `[113]` and `[114]`, whose
  wire buffers stand 73 to 102 um from their pins. The present scripts hold each buffer that is
  the only load of an input beside its pin (`runs/input_buffers.rst`). Trials P15, C15 and G15
  of these scripts placed the block, built the tree and routed globally (+3.1 ps of setup, +4.4 ps
  of hold, no overflow), and pass 9 takes them to GDS (E28). On E28 the model check passes, with
  none of the 4,810 port slacks apart by more than 10 ps in either mode at any corner (`make
  handoff` at b8e633c, `runs/input_buffers.rst`, section 4).
- The sustained rate is 1.564 cycles a packet against 1.5 (three attempts, `runs/rate_attempt3.rst`),
  and starting utilization is 55.88% against 54 +/- 1 in the outline held since RTL freeze.
- `runs/signoff.csv` still holds run F1's figures, so the record check stays open until the
  release run renews it with `--record`.

Earlier passes and their records are listed in `runs/runs.rst`. Section 1 there gives the commit
and scripts of each run.

## 2. Targets and Results

The table below gives each target of the specification against the latest measured figure, with
the run that measured it. Runs are listed in `runs/runs.rst` with their commits. Run F7 is defined
in section 1, and P15, C15 and G15 are trials of the scripts of fc91a97. Timing figures rest on
the typical-only SRAM views with a 10% derate and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| testbench, twelve runs | all pass | 12 of 12 pass (16 of 16 items) | run F7 (`make signoff` at 67315ca on E26) |
| line and branch coverage | 90% | passes | run F7 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20; survivors 21, 29, 90 and 97 | `make bench CORES=3` on the bench of 9cbab63 (`runs/bench_cases.rst`, section 2.1); passes in run F7 |
| sustained rate, 4 or more packets a grant | at most 1.5 cycles a packet | miss, over seeds 1 to 8: 1.581 to 1.604 at 16 tags, 1.630 to 1.681 at 32, 1.933 to 1.952 at 48 (run rate); 1.570 to 1.908 at 32 in the bench's short run, whose seed 4 fails its limit of 1.90, and 1.813 with the bench's seed | `make rate` at d077aab (`runs/rate_tags.rst`); bench run workload |
| rate with one packet a grant | 2 cycles a packet (specification) | miss: 14.102, 14.114 and 14.125 at 16, 32 and 48 tags on every seed (run rate_single); 12.568 to 13.677 at 32 in the bench's short run, 13.587 with its seed; the run storage bounds it near 6.7 (specification section 2.4) | `make rate` at d077aab (`runs/rate_tags.rst`); bench run single |
| doorbell to command on a held queue | at most 12 cycles | 11 cycles | bench run latency at 7ffb6bb |
| cells (plan) | about 52,000 | 139,443 standard cells after placement, 29,843 flip-flops (far over) | run P14 (pass 8 placement) |
| starting utilization | 54% | 55.88% in the outline held since freeze (pending) | floorplan targets of run F7 |
| outline aspect | die at 1.6:1 | 323.136 x 201.960 um die; the targets read 1.6131 from the core | floorplan of 54c56b1 at 5ec80cb; run F7 |
| die area | at most 65,300 um2 | 65,260.5 um2 | floorplan of 54c56b1 at 5ec80cb |
| setup at SS, after placement | WNS no worse than -56 ps | -26.2 ps, TNS -0.120 ns, with the pass-through stages in their columns; -13.5 ps with the input buffers at their pins (P15); -71.7 ps on P12 (miss) | runs P14 (pass 8) and P15, ideal clocks; run P12 |
| setup at SS, after the tree and repair | no negative slack | -13.4 ps on C14, on a path to `scan_out[3]`, which the global-route stage repairs; -3.5 ps on C15; +0.7 ps on C12 | runs C14, C15, C12, placement estimates |
| hold at FF, after the tree and repair | no negative slack | +10.0 ps on C14, 6,811 hold buffers (2.22% of cell area); +11.7 ps on C12 | runs C14, C12 |
| setup and hold after global routing and repair | no negative slack | +2.9 ps and +7.9 ps on G14; +0.1 ps and +11.8 ps on G12 | runs G14, G12, global-route estimates |
| setup with extracted parasitics, every mode and corner | no negative slack | met: +9.8 ps at SS in func, every other mode and corner with more; +6.3 ps on E21; +6.0 ps at SS on E28 with the flow's extraction, not signed off | run F7 (E26); run F5; run E28 (`make gds` at 9ec1ad2) |
| hold with extracted parasitics, every mode and corner | no negative slack | met: +10.1 ps at FF, +15.1 ps at TT, +12.3 ps at SS; +7.4 ps at FF on E28 with the flow's extraction, not signed off | run F7; run E28 (`make gds` at 9ec1ad2) |
| slew | at most 0.32 ns | met at every corner, every digital port with its buffer; 12 pins over at SS on E13 | run F7; run F4 |
| SLVT share | at most 28% of cells | 7.57% | run F7 (targets on E26) |
| hold buffers | under 10% of cell area | 2.59% | run F7 (targets on E26) |
| insertion delay | at most 350 ps at SS | 333.4 ps at the flops, 291.8 ps at the macros, 326.5 ps at the port registers, in both modes; 355.9 ps on E21 (pass 7); latest sink 338.0 ps on E28 without derates, from the flow's extraction | run F7, E26 with extracted parasitics (clock report and targets); run F5; run E28 (`make gds` at 9ec1ad2) |
| skew | at most 80 ps | 57.9 ps over flops and macros together, 46.3 ps at the flops, 16.3 ps at the macros, at SS in both modes | run F7 (clock report and targets) |
| skew among port registers | at most 80 ps | 36.8 ps at SS | run F7 (targets on E26) |
| scan chains | 16 chains of at most 2,000 flip-flops | 16 chains, up to 1,979 flip-flops | run F7 (`scan_chains.txt` of pass 8) |
| global route | no overflow | no overflow | runs G12, G14, G15, G17 |
| detailed route | clean | no marker at the router's end on R14 and R17, and after the repair's new routes (E23, E27) | runs R14, R17, E23, E27 (`make gds` at 9ec1ad2 for R17 and E27) |
| hand-off timing models against flat port timing | every port slack within 10 ps | 0 of 4,810 port slacks apart in both modes at SS, TT and FF on E28; 8 at SS and 4 at TT on E26 | run H1 (`make handoff` at b8e633c on E28); run F7 |
| routing check | no open, short or rule marker | passes with no marker; 1 M3 corner-spacing marker on E21 | run F7 (E26); run F5 |
| equivalence, structure, crossings | pass | pass | run F7 |
| final netlist against the RTL (rtl check) | pass | passes (7 of 7 items) | run F7 |
| placement, macros, grid, power | pass | pass; 116.88 mW on the bench's workload | run F7 |
| scan shift through every chain | all 16 chains | 16 of 16 | run F7 |
| no unknown control output after reset | 0 | 0 of 9 outputs over 200 cycles | run F7 |
| gate-level runs, synthesised netlist | all pass | 12 of 12 runs, each from three random starts and all ones | run F7 (24 of 24 items) |
| gate-level runs, final netlist | all pass | 12 of 12 runs, each from three random starts and all ones | run F7 (24 of 24 items) |
| static IR drop, power | within 3% per rail | VDD 2.10% (14.7 mV), VSS 2.38% (16.6 mV), at TT with the power of the bench's workload; 6.24% on VDD on R9 before the M8 straps of e9770f6; estimates on the macros' typical views | run F7 (E26); run F1 |
| clock slew | at most 60 ps | met at every sink (clocks check); 46 pins over at TT on R11 before the leaf step | run F7; run L4 |
| port registers near the mean clock arrival, SDC, constrained, exceptions | pass | pass | run F7 |
| DRC | clean | passes in 139 of the die's 693 windows drawn by the command | run F7 |
| LVS | clean | passes, with every pin and port on its net in the metal of the GDS (the kit has no LVS deck, and the macros are taken as their LEF pins) | run F7 |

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
and those of pass 9 at 26.2 GB (R17) and 35.3 GB (E27). `make gds` from an empty build folder
took 5 h 26 min in pass 9.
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
- The sustained rate misses 1.5 cycles a packet (1.630 to 1.681 at 32 tags over seeds 1 to 8).
  With 16 busy queues the 64 avail segments hold a read of 128 entries for each queue with almost
  no margin, so reads ahead are held back or dropped (specification section 2.8). The rate does
  not scale with the tag count: at 48 tags and 1,005 cycles of latency most reads ahead are
  refused, and the rate falls to 1.933 to 1.952 (`runs/rate_tags.rst`).
- With one packet a grant the rate is far from the specified 2 cycles (14.114 at 32 tags). The 40 runs
  between the head stage and the walker cover 80 of the 680 cycles of a descriptor read, which
  bounds the rate at 6.7 cycles a packet for eight queues (specification section 2.4).
- The bench catches 28 of 30 mutants, and 18 of 20 in control, which meets the limits of 26
  and 14. The survivors are 21 and 29, which no legal input reaches, and 90 and 97 in control,
  which change only a cycle of timing (`runs/bench_cases.rst`, section 2.1).
- A route of only the nets that the repair changes stops on a kept net's pin without an access
  point (run E18), so the repair routes the whole block again (about 75 minutes).
- The wire check of `route_vt_apply.tcl` fails on a planted fault. `make route-vt-selftest` on
  the database and swaps of E26 destroys the wires of `_034343_`, and the step stops with "the
  swaps changed the wires of 1 nets" and writes no database.
