# TXE

TXE is the virtio-net multi-queue transmit engine of a DPU network-emulation tile. It serves 512
split-ring queues with the event index negotiated: it takes doorbells, fetches avail entries and
descriptors from host memory with up to `READS_IN_FLIGHT` tagged reads in flight, walks descriptor
chains into payload commands, writes used elements, used indices and avail_event back, and raises
MSI-X requests where the event-index test asks for one. A register ring node sets the queues up, and
the receive tile's 576-bit host-write bus passes through two register stages. The block is flat, in
ASAP7 at 893 MHz (1.120 ns), with 16 SRAM macros.

![Placement of run P5, the frozen RTL](runs/place.png)

The block is **not signed off**. The RTL is frozen at commit 506c4c6 (specification section 15).
Its outline, sized at 54% starting utilization and 1.6:1 from the area after the scan swap, is a
core of 317.682 x 198.450 um in a die of 322.002 x 202.770 um (65,292.4 um2). The first pass from
placement through clock tree and global routing ran on the RTL of 458642c, which still held two
faults fixed since (review findings I1 and I2). Its detailed routing, started with global-route
overflow left, ran out of memory, so no routed database, GDS or full sign-off run exists yet
(`runs/first_pass.rst`).

## Targets and results

The table gives each target of the specification against the latest measured figure, with the run
that measured it. Runs are listed in `runs/runs.rst`. Timing figures rest on the typical-only SRAM
views with a 10% derate and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| testbench, twelve runs | all pass | 12 of 12 pass, 26 s | `signoff --only lock,design,bench,coverage` at 7ffb6bb |
| line and branch coverage | 90% | passes | same run |
| mutants | 26 of 30, 14 of 20 in control | 24 of 30 (miss), 14 of 20 | `signoff --only mutants` at 7ffb6bb |
| sustained rate, 4 or more packets a grant | at most 1.5 cycles a packet | 2.646 cycles a packet (miss) | bench run workload at 7ffb6bb |
| rate with one packet a grant | 2 cycles a packet (specification) | 14.84 cycles a packet (miss) | bench run single at 7ffb6bb |
| doorbell to command on a held queue | at most 12 cycles | 11 cycles | bench run latency at 7ffb6bb |
| cells (plan) | about 52,000 | 127,136 with macros, 29,119 flip-flops (far over) | synthesis of the frozen RTL (506c4c6) |
| starting utilization | 54% | 54.00% | floorplan of the frozen RTL |
| outline aspect | 1.6:1 | 317.682 x 198.450 um core, 1.6008 | floorplan of the frozen RTL |
| setup at SS, after placement | WNS no worse than -56 ps | -60.6 ps, TNS -0.78 ns (4.6 ps beyond) | run P5 (frozen RTL 506c4c6), ideal clocks |
| setup at SS, after the tree and repair | no negative slack | -15.4 ps (miss) | run C4 (458642c), placement estimates |
| hold at FF, after the tree and repair | no negative slack | -63.8 ps, TNS -60.8 ns (miss) | run C4 |
| SLVT share | at most 28% of cells | 6.4% | run C4 |
| hold buffers | under 10% of cell area | 6.4% (19,605 buffers) | run C4 |
| insertion delay | at most 350 ps at SS | 504.9 ps (miss) | run C4, flops and macros together |
| skew | at most 80 ps | 119.8 ps (miss) | run C4 |
| scan chains | 16 chains of at most 1,000 flip-flops | 16 chains, up to 1,922 flip-flops (pending) | run P4 |
| global route | no overflow | 2,124 overflowing edges on M2, M4 and M6 (miss) | run G4 |
| detailed route | clean | out of memory at 70% of the first iteration, 30,734 violations (miss) | run R4 |
| equivalence, structure, crossings | pass | pass | `signoff --only size,equiv,structure,crossings` on the G4 netlist |
| placement, macros, grid | pass | pass | `signoff --only placement,macros,grid` on G4 |
| scan shift through every chain | all 16 chains | 16 of 16 | `make scan-shift` on the netlist of C4 |
| no unknown control output after reset | 0 | 0 of 9 outputs over 200 cycles | `make xcheck` on the synthesis of 506c4c6 |
| gate-level runs | all pass | 4 of 24 (fault I1 in that netlist) | `signoff --only gatesim` on the G4 netlist |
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
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, four-state reset, targets) |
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
| `make signoff` | the flow to GDS, then `signoff run signoff/txe.toml` in full and the own checks: scan shift, four-state reset check, targets at the floorplan and the final database, hand-off views and the clock report; it fails if any of them fails |
| `make handoff` | GDS, abstract LEF, netlists, SPEF and a timing model for each corner, and the SDC of each mode, into `build/handoff/` |
| `make clock-report` | insertion delay and skew by sink group, mode and corner (`build/handoff/txe_clock.rpt`) |
| `make floorplan-check` | the floorplan and scan targets on the placed database |

The block is flat, so a timing check across a hierarchy has nothing to judge here.

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`).
Each stage reruns only when the content of its inputs changes.

## Open items

Every miss stands in `signoff/pending`. The main ones are listed below.

- The design holds about 127,000 cells and 29,000 flip-flops against the plan's 52,000 and
  14,000. The causes are per-unit structures of the implementation (segment and slot tables, run FIFOs,
  the 512-bit maps and per-queue size flops); the counts by unit are in `runs/flow_first_synthesis.rst`.
- No routed layout of the frozen RTL exists yet. The first pass (`runs/first_pass.rst`) ran on the RTL
  of 458642c, whose netlist holds fault I1, so its gate-level runs fail by design.
- The clock tree misses insertion and skew. Clock gates are clocked about 150 ps before the flops that
  drive their enables, and the pass-through flops 83 ps after the mean arrival that the port budgets
  count from, which leaves hold misses that repair could not close.
- Global routing overflows over the east end of the macro band, where the queue-context and run-state
  read buses cross it on M6 alone.
- The sustained rate misses 1.5 cycles a packet. The reads per packet of the workload bound the rate near
  1.66 cycles at 32 tags, and the prefetch issues its reads in bursts far below the tag limit.
- With one packet a grant the rate is far from the specified 2 cycles, because the run FIFOs hold about
  32 runs, which cannot cover one host latency at one packet a run.
- The scan chains hold about 1,920 flip-flops each against the plan's 1,000.
- Mutants: 24 of 30 are caught against 26. The six survivors change nothing that the specification
  makes visible at the ports (`signoff/pending`).
