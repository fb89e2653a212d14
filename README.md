# TXE

TXE is the virtio-net multi-queue transmit engine of a DPU network-emulation tile. It serves 512
split-ring queues with the event index negotiated: it takes doorbells, fetches avail entries and
descriptors from host memory with up to `READS_IN_FLIGHT` tagged reads in flight, walks descriptor
chains into payload commands, writes used elements, used indices and avail_event back, and raises
MSI-X requests where the event-index test asks for one. A register ring node sets the queues up, and
the receive tile's 576-bit host-write bus passes through two register stages. The block is flat, in
ASAP7 at 893 MHz (1.120 ns), with 16 SRAM macros.

![Placement of run P3](runs/place.png)

The block is **not signed off**. The RTL passes its testbench, and the design has been taken through
detailed placement; clock tree, routing, GDS and the full sign-off have not run yet.

## Targets and results

The table gives each target of the specification against the latest measured figure, with the run
that measured it. Runs are listed in `runs/runs.rst`. Timing figures rest on the typical-only SRAM
views with a 10% derate and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| testbench, twelve runs | all pass | 12 of 12 pass | `signoff --only lock,design,bench` at 3c87490 |
| sustained rate, 4 or more packets a grant | at most 1.5 cycles a packet | 2.37 cycles a packet (miss) | bench run workload at 3c87490 |
| rate with one packet a grant | 2 cycles a packet (specification) | 16.5 cycles a packet (miss) | bench run single at 3c87490 |
| doorbell to command on a held queue | at most 12 cycles | 10 cycles | bench run latency at 3c87490 |
| cells (plan) | about 52,000 | 126,955 with macros, 28,961 flip-flops (far over) | synthesis of run P3 (d5d7845) |
| setup at SS, after placement | WNS no worse than -56 ps (5% of the period) | -109.9 ps, TNS -11.8 ns (miss) | run P3 (d5d7845), ideal clocks, no repair_timing |
| starting utilization | 54% | 54.08% (netlist cells and macros over the core) | run P3 |
| outline aspect | 1.6:1 | 317.1 x 198.5 um core, 1.598 | run P3 |
| SLVT share | at most 28% of cells | 6.3% | run P3 |
| scan chains | 16 chains of at most 1,000 flip-flops | 16 chains, up to 1,920 flip-flops (pending) | run P3 |
| insertion delay, skew | at most 350 ps, 80 ps | not measured (no clock tree yet) | |
| hold buffers | under 10% of cell area | not measured (no hold repair yet) | |
| static IR drop | within 3% per rail | not measured | |
| DRC, LVS, antennas | clean | not run | |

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
| `make test` | CI: model tests, `signoff run signoff/txe.toml --only lock,design,bench`, then the flow through global placement with `signoff --early` and the floorplan check (`.ci/run` calls it) |
| `make model` | both Murphi models and their broken variants (outside CI, about 4 minutes) |
| `make synth floorplan place` | the flow through detailed placement into `build/flow/` |
| `make floorplan-check` | the floorplan and scan targets on the placed database |

The block is flat, so a timing check across a hierarchy has nothing to judge here.

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`).
Each stage reruns only when the content of its inputs changes.

## Open items

Every miss stands in `signoff/pending`. The main ones are listed below.

- The design holds about 127,000 cells and 29,000 flip-flops against the plan's 52,000 and
  14,000. The causes are per-unit structures of the implementation (segment and slot tables, run FIFOs,
  the 512-bit maps and per-queue size flops); the counts by unit are in `runs/flow_first_synthesis.rst`.
- Placed setup timing misses the 5% target by 54 ps. The worst path runs from a descriptor-cache read
  into the walker's slot register (`runs/place_p3.rst`); the next change registers the cache output.
- The sustained rate misses 1.5 cycles a packet. The reads per packet of the workload bound the rate near
  1.66 cycles at 32 tags, and the prefetch issues its reads in bursts far below the tag limit.
- With one packet a grant the rate is far from the specified 2 cycles, because the run FIFOs hold about
  32 runs, which cannot cover one host latency at one packet a run.
- The scan chains hold about 1,920 flip-flops each against the plan's 1,000.
- Mutants are not yet in CI: with no mutant on, the workload run fails on the RTL as Yosys reads it
  while it passes on the RTL itself (cause not confirmed; see `signoff/pending`). Coverage, gate-level simulation, equivalence and every
  layout and timing check after placement have not run.
