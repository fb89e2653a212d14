# TXE

TXE is the virtio-net multi-queue transmit engine of a DPU network-emulation tile. It serves 512
split-ring queues with the event index negotiated: it takes doorbells, fetches avail entries and
descriptors from host memory with up to `READS_IN_FLIGHT` tagged reads in flight, walks descriptor
chains into payload commands, writes used elements, used indices and avail_event back, and raises
MSI-X requests where the event-index test asks for one. A register ring node sets the queues up, and
the receive tile's 576-bit host-write bus passes through two register stages. The block is flat, in
ASAP7 at 893 MHz (1.120 ns), with 16 SRAM macros.

![Placement of run P6, the frozen RTL on the spread macro band](runs/place.png)

The block is **not signed off**. The RTL is frozen at commit 506c4c6 (specification section 15).
Its outline, sized at 54% starting utilization and 1.6:1 from the area after the scan swap, is a
core of 317.682 x 198.450 um in a die of 322.002 x 202.770 um (65,292.4 um2). The macro band spans
the core's width, with channels sized by the macro pins that face them (plan section 7.1). On
this floorplan the frozen RTL is placed, has its clock tree and is routed globally without
overflow, with setup and hold met on routed estimates (runs P6, C6 and G6,
`runs/route_pass2.rst`). Detailed routing of the same global route (run R7, 14 threads) left
78,645 violations after its first iteration and 16,123 after its second, in 3 h 37 min, with the
router's memory past the machine's 48 GB; the route was then lost to an error in the fill, which
is fixed. The worst violations lie under the north edge, where the host ports stand one M5 track
apart. So no routed database, GDS or full sign-off run exists yet (`runs/route_pass3.rst`).

## Targets and results

The table gives each target of the specification against the latest measured figure, with the run
that measured it. Runs are listed in `runs/runs.rst`. Timing figures rest on the typical-only SRAM
views with a 10% derate and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| testbench, twelve runs | all pass | 12 of 12 pass, 26 s | `signoff --only lock,design,bench,coverage` at 7ffb6bb |
| line and branch coverage | 90% | passes | same run |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 14 of 20 | `signoff --only mutants` at 36e3f54 |
| sustained rate, 4 or more packets a grant | at most 1.5 cycles a packet | 2.646 cycles a packet (miss) | bench run workload at 7ffb6bb |
| rate with one packet a grant | 2 cycles a packet (specification) | 14.84 cycles a packet (miss) | bench run single at 7ffb6bb |
| doorbell to command on a held queue | at most 12 cycles | 11 cycles | bench run latency at 7ffb6bb |
| cells (plan) | about 52,000 | 127,136 with macros, 29,119 flip-flops (far over) | synthesis of the frozen RTL (506c4c6) |
| starting utilization | 54% | 54.00% | floorplan of the frozen RTL |
| outline aspect | 1.6:1 | 317.682 x 198.450 um core, 1.6008 | floorplan of the frozen RTL |
| setup at SS, after placement | WNS no worse than -56 ps | -66.2 ps, TNS -0.19 ns (10.2 ps beyond) | run P6 (frozen RTL 506c4c6), ideal clocks |
| setup at SS, after the tree and repair | no negative slack | +6.4 ps | run C6, placement estimates |
| hold at FF, after the tree and repair | no negative slack | +11.2 ps | run C6 |
| setup and hold after global routing and repair | no negative slack | +3.7 ps and +10.7 ps | run G6, global-route estimates |
| SLVT share | at most 28% of cells | 6.98% | run C6 |
| hold buffers | under 10% of cell area | 3.51% (10,407 buffers) | run C6 |
| insertion delay | at most 350 ps at SS | 475.8 ps at the flops, 422.7 ps at the macros (miss) | run C6, placement estimates |
| skew | at most 80 ps | 91.0 ps at the flops (miss), 54.6 ps at the macros | run C6 |
| skew among port registers | at most 80 ps | 53.2 ps (the 56 ps bound to the mean arrival is judged by the sign-off clocks check, not run yet) | run C6 |
| scan chains | 16 chains of at most 1,000 flip-flops | 16 chains, up to 1,930 flip-flops (pending) | run P6 |
| global route | no overflow | no overflow | run G6 |
| detailed route | clean | 16,123 violations after two iterations, route lost in the fill (miss) | run R7 |
| equivalence, structure, crossings | pass | pass | `signoff --only size,equiv,structure,crossings` on the G4 netlist |
| placement, macros, grid | pass | pass | `signoff --only placement,macros,grid` on G4 |
| scan shift through every chain | all 16 chains | 16 of 16 | `make scan-shift` on the netlist of C4 |
| no unknown control output after reset | 0 | 0 of 9 outputs over 200 cycles | `make xcheck` on the synthesis of 506c4c6 |
| gate-level runs, synthesised netlist | all pass | 12 of 12 runs, each from three random starts and all ones | `signoff --only gatesim` on the synthesis of 506c4c6, bench of 36e3f54 |
| gate-level runs, final netlist | all pass | not run (no routed database) | |
| static IR drop, power | within 3% per rail | not measured (no routed database) | |
| timing with extracted parasitics | no negative slack | not measured (no routed database) | |
| DRC, LVS | clean | not measured (no GDS) | |

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | the RTL, one module per file, with the SRAM, clock-gate and synchroniser wrappers |
| `macros/` | the simulation model of the 128x64 register file (the kit ships none that matches its LEF) |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the transaction-level reference model and its tests; `gen_cases.py` writes the expected-value files in `tests/cases/` |
| `protocol/` | the Murphi models of the split-ring protocol and of the completion pipeline |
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
| `make cts grt route gds` | clock tree and repair, global routing and repair, detailed routing with fill, and the GDS |
| `make signoff` | the flow to GDS, then `signoff run signoff/txe.toml` in full and the own checks side by side: scan shift, four-state reset check, targets at the floorplan and the final database, hand-off views and the clock report; it fails if any of them fails (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | GDS, abstract LEF, netlists, SPEF and a timing model for each corner, and the SDC of each mode, into `build/handoff/` |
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
- No routed database exists yet, so timing with extracted parasitics, power, IR drop, DRC and LVS are not
  measured. The next pass spreads the north-edge ports and lowers the placement density; trial T1
  (ports four tracks apart, target density 0.622) placed with setup WNS -59.9 ps against P6's
  -66.2 ps and its densest logic tile 5 points lower (`runs/route_pass3.rst`, sections 5 and 6).
- The clock tree misses insertion (about 476 ps against 350) and flop skew (91 ps against 80). Clock
  gates and their subtrees add three levels to the tree, and the west pass-through flops are clocked
  about 80 ps after the mean arrival, so hold repair buffers their inputs.
- The sustained rate misses 1.5 cycles a packet. The reads per packet of the workload bound the rate near
  1.66 cycles at 32 tags, and the prefetch issues its reads in bursts far below the tag limit.
- With one packet a grant the rate is far from the specified 2 cycles, because the run FIFOs hold about
  32 runs, which cannot cover one host latency at one packet a run.
- The scan chains hold about 1,920 flip-flops each against the plan's 1,000.
- Mutants: 27 of 30 are caught. The three survivors change only a claim of zero entries after an
  enable, an event tag freed in a cycle that no legal beat reaches, and a batch place that no batch
  reaches.
- Review row I5: the descriptor cache may replace a quiet slot that a run in flight still pins,
  which section 4.3 forbids. This was found by reading the RTL and has no test yet.
