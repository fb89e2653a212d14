# =============================================================================
# txe_shift.sdc   Scan-shift timing constraints
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 34  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable is held high while the chains shift. Every flop then takes its
# SI input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memory macros have a typical view only, so they get twice the margin of
# the standard cells on their delays and on their setup and hold checks.
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64 */fakeram_256x128 */fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only
set_timing_derate -early -cell_check 1.10 $typical_only
set_timing_derate -late  -cell_check 1.10 $typical_only

# =============================================================================
# Port budgets
# =============================================================================

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# Every port at 40% of the period of its clock
set core_ports [get_ports -filter "direction == input" {host_* tx_* pass_in* scan_en}]
set core_out   [get_ports -filter "direction == output" {host_* tx_* pass_out*}]
set_input_delay  {*}$core_arrival -max 4000 $core_ports
set_input_delay  {*}$core_arrival -min 0    $core_ports
set_output_delay {*}$core_arrival -max 4000 $core_out
set_output_delay {*}$core_arrival -min 0    $core_out

set_input_delay  {*}$ring_arrival -max 4000 [get_ports ring_in*]
set_input_delay  {*}$ring_arrival -min 0    [get_ports ring_in*]
set_output_delay {*}$ring_arrival -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring_arrival -min 0    [get_ports ring_out*]

# Scan chains. Chain 15 runs on ring_clk and the others on clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_arrival -max 4000 $core_scan_in
set_input_delay  {*}$core_arrival -min 0    $core_scan_in
set_output_delay {*}$core_arrival -max 4000 $core_scan_out
set_output_delay {*}$core_arrival -min 0    $core_scan_out
set_input_delay  {*}$ring_arrival -max 4000 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_arrival -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$ring_arrival -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_arrival -min 0    [get_ports {scan_out[15]}]

# =============================================================================
# Asynchronous inputs and clock crossings
# =============================================================================

# Both resets are asynchronous and enter through two-flop synchronisers in
# each domain. The bound keeps the input tree within one core period, and the
# hold check is cut because the synchroniser absorbs any arrival.
set_max_delay 1120 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The ring crossing holds its address, data and response registers stable
# while a request or acknowledge toggle passes a two-flop synchroniser, so the
# receiving side samples them at least two of its own cycles after launch.
# One core period bounds every crossing path, toggles and held data alike,
# and the hold check is cut because the held data cannot change at the edge
# that samples it.
set_max_delay 1120 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1120 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
