# =============================================================================
# grt.tcl   Global routing and repair on routed estimates
# =============================================================================

set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file normalize [file join $script_dir .. .. build flow]]
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set flow_dir [file normalize $::env(FLOW_BUILD_DIR)]
}
set report_dir [file join $flow_dir reports]
file mkdir $report_dir

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

read_db $flow_dir/4_cts.odb
source $script_dir/common.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# =============================================================================
# Global routing
# =============================================================================

# On the first routed pass, the extra iterations against overflow ran for
# over 45 minutes without an end, so they are bounded, and what overflow is
# left goes to the congestion report and on to detailed routing. Pass 11
# needed 11 of them to clear its last overflow (2 on one M4 cell above the
# completion queue's macros), and the incremental route after the repair
# stops on any overflow left, so the bound is 30.
# Route R10 left 57% of its markers on M2 and V2, where G8's guides took a
# median 85% of the free tracks of a logic tile besides every pin's own
# landing, while M5 and M7 carried 14% and 1% of the demand. Less room on
# M2 and M3 moved a third of the M2 demand up in trial T9 without overflow,
# and cut the first iteration's markers by 19% on a 50 um window of R10.
# The placer never sees these figures.
set_global_routing_layer_adjustment M2    0.55
set_global_routing_layer_adjustment M3    0.40
set_global_routing_layer_adjustment M4    0.25
set_global_routing_layer_adjustment M5-M7 0.15

pin_access
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $report_dir/5_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# The port budgets count from a register clock pin that the constraints
# pick by its arrival when they are read, so they are read again now that
# the wires have parasitics. On R10's routed database, budgets read before
# the parasitics put hold at the fast corner 15 ps better than budgets read
# after them, as sign-off reads them.
read_sdc $sdc_file
estimate_parasitics -global_routing

set before_setup [sta::worst_slack -scene slow -max]
set before_hold  [sta::worst_slack -scene fast -min]

# =============================================================================
# Repair
# =============================================================================

repair_design

global_route -start_incremental
detailed_placement -max_displacement {50 50}
global_route -end_incremental -congestion_report_file $report_dir/5_grt_congestion_design.rpt
estimate_parasitics -global_routing

# Run F1 read setup 60 ps worse with extracted parasitics than this stage's
# estimate on the same netlist, so the repair aims 20 ps above zero.
repair_timing -setup -setup_margin 20 -repair_tns 30 -verbose

# Hold with scan_en free, as in the clock tree stage
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -global_routing
# Hold is repaired in rounds, as in the tree stage: the repairer ends a call
# once a pass seems to gain less than the pass before (RSZ-0064), and a new
# call counts afresh. Rounds go on while they gain.
set hold_margin 12.0
proc hold_figures {} {
  return [list [expr {min([sta::worst_slack -scene slow -min], [sta::worst_slack -scene fast -min])}] \
               [expr {[sta::total_negative_slack -scene slow -min] + [sta::total_negative_slack -scene fast -min]}]]
}
lassign [hold_figures] hold_slack hold_total
for {set round 1} {$round <= 6} {incr round} {
  repair_timing -hold -hold_margin $hold_margin -verbose
  lassign [hold_figures] slack total
  puts [format "%s: hold round %d, worst %.1f ps, total %.1f ps" grt $round $slack $total]
  if {$slack >= $hold_margin || ($slack <= $hold_slack && $total <= $hold_total)} {
    break
  }
  set hold_slack $slack
  set hold_total $total
}
read_sdc $sdc_file

global_route -start_incremental
detailed_placement -max_displacement {50 50}
global_route -end_incremental -congestion_report_file $report_dir/5_grt_congestion_timing.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing

# =============================================================================
# Reports
# =============================================================================

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} \
  > $report_dir/5_grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $report_dir/5_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_grt_electrical.rpt

set summary [list \
  [format "%-28s %10.1f ps" "setup WNS before repair"  $before_setup] \
  [format "%-28s %10.1f ps" "hold WNS before repair"   $before_hold] \
  [format "%-28s %10.1f ps" "setup WNS (slow)" [sta::worst_slack -scene slow -max]] \
  [format "%-28s %10.1f ps" "setup TNS (slow)" [sta::total_negative_slack -scene slow -max]] \
  [format "%-28s %10.1f ps" "hold WNS (fast)"  [sta::worst_slack -scene fast -min]] \
  [format "%-28s %10.1f ps" "hold TNS (fast)"  [sta::total_negative_slack -scene fast -min]]]
set summary_file [open $report_dir/5_grt_summary.txt w]
puts $summary_file [join $summary \n]
close $summary_file
puts [join $summary \n]

write_db $flow_dir/5_grt.odb
