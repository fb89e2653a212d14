# =============================================================================
# txe.limits.toml   TXE transmit engine, specification limits
# =============================================================================

kind  = "block"
kit   = "asap7"
cells = 104000                    # twice the 52,000-cell estimate

[limits]
ir_drop_pct = 3.0                 # per rail

[routing]
top_layer        = "M7"           # signals on M1 to M7
top_supply_layer = "M9"           # M8 and M9 for power

[power.macro_mw]
fakeram7_256x256   = 3.0
fakeram_256x128    = 3.0
fakeram7_256x32    = 1.5
fakeram_256x64     = 1.5
fakeregfile_128x64 = 1.5

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.120
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 4.000
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name           = "ring_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.120]

# -----------------------------------------------------------------------------
# Ports, functional mode
# -----------------------------------------------------------------------------

[[timing.port]]
name      = ["host_*"]            # north, host interface across the tile
modes     = ["func"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name      = ["tx_*"]              # east, payload, completion and MSI-X
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["pass_in*", "pass_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["ring_in*", "ring_out*"]
modes     = ["func"]
input_ns  = [0.0, 1.600]
output_ns = [0.0, 1.600]

# -----------------------------------------------------------------------------
# Ports, scan shift
# -----------------------------------------------------------------------------

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# -----------------------------------------------------------------------------
# Drivers and loads, every mode
# -----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_packet"             # sustained workload, 750 ns read latency
max    = 1.5

[[goal]]
figure = "bench_max_doorbell_to_command_cycles" # idle queue, entries resident
max    = 12

[[goal]]
figure = "die_area_um2"                        # 1.6:1 die at 54% starting utilization,
max    = 65300                                 # sized at RTL freeze (65,292 um2)
