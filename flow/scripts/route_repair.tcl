# =============================================================================
# route_repair.tcl   Timing and electrical repair on the routed database
# =============================================================================

# The step reads 5_leaves.odb, the routed database with the clock leaves
# split, repairs slew, capacitance, setup and hold on extracted parasitics,
# routes in detail the nets that it changed (or, with REPAIR_ROUTE=full,
# the whole block from its guides) and writes 5_repair.odb.

set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file normalize [file join $script_dir .. .. build flow]]
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set flow_dir [file normalize $::env(FLOW_BUILD_DIR)]
}

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

set start [clock seconds]
proc elapsed {step} {
  puts [format "%s: %-28s %6d s" $::eco_stage $step [expr {[clock seconds] - $::start}]]
}
set eco_stage route_repair
set eco_spef  5_repair.spef

# REPAIR_DB names another routed database, for example a filled one of an
# earlier pass; REPAIR_UNTIL=legalise stops before the incremental route.
set route_db $flow_dir/5_leaves.odb
if {[info exists ::env(REPAIR_DB)]} {
  set route_db [file normalize $::env(REPAIR_DB)]
}
set until [expr {[info exists ::env(REPAIR_UNTIL)] ? $::env(REPAIR_UNTIL) : ""}]
if {$until ni {"" legalise}} {
  error "route_repair: REPAIR_UNTIL must be legalise or unset, not $until"
}

read_db $route_db
source $script_dir/common.tcl
source $script_dir/route_eco.tcl
extract_and_read
elapsed "extraction"

set before [figures]
puts "route_repair: before repair $before"

set totals [dict create added 0 resized 0 removed 0 nets 0]

# =============================================================================
# Repair
# =============================================================================

snapshot
set kept_guides [keep_guides]
elapsed "guides kept"
global_route -start_incremental

# scan_en is a constant in each mode but switches between them, so its net
# is repaired for slew like any other, with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
elapsed "repair_design"

# The edited nets are estimated from their global routes, which read better
# than extraction, so setup aims 10 ps above zero.
repair_timing -setup -setup_margin 10 -repair_tns 30 -verbose
elapsed "setup repair"

# Hold with scan_en free, as in the earlier stages. scan_en only selects
# between D and SI and is never timed as data, so paths from it are false.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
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
  puts [format "%s: hold round %d, worst %.1f ps, total %.1f ps" route_repair $round $slack $total]
  if {$slack >= $hold_margin || ($slack <= $hold_slack && $total <= $hold_total)} {
    break
  }
  set hold_slack $slack
  set hold_total $total
}
read_sdc $sdc_file
elapsed "hold repair"

set reroute [settle repair]
elapsed "legalisation"

if {$until eq "legalise"} {
  set after [figures]
  puts "route_repair: after repair, before routing (estimates on changed nets) $after"
  elapsed "stopped before routing"
  exit
}

end_incremental repair $kept_guides $reroute
elapsed "incremental global route"

# =============================================================================
# Detailed route
# =============================================================================

# REPAIR_ROUTE=full (the default) destroys every signal wire and routes the
# whole block again from its guides, as E13 and E19 did; part of the
# repair's gain can be lost to the new wires.
#
# REPAIR_ROUTE=changed routes only the nets without wires: those that the
# leaf step or the repair changed. The router routes every net that has
# guides, so the guides of the routed nets are set aside for the route and
# put back after it, and their wires, with the router's patch shapes, stay
# as they are. It stopped on a kept net's pin without an access point
# (DRT-1231, run E18), so it is not used.
set route_mode [expr {[info exists ::env(REPAIR_ROUTE)] ? $::env(REPAIR_ROUTE) : "full"}]
if {$route_mode ni {changed full}} {
  error "route_repair: REPAIR_ROUTE must be changed or full, not $route_mode"
}
set set_aside [dict create]
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {$route_mode eq "full"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  } else {
    dict set set_aside [$net getName] [guide_list $net]
    $net clearGuides
  }
}
puts "route_repair: $route_mode route: wires of $destroyed nets destroyed,\
 guides of [dict size $set_aside] routed nets set aside"
# The database before the route is kept as 5_repair_eco.odb.
write_db $flow_dir/5_repair_eco.odb
elapsed "database before the route"

set drc_report $report_dir/5_repair_drc.rpt
detailed_route \
  -drc_report_iter_step 5 \
  -output_drc           $drc_report \
  -verbose              1
elapsed "detailed route"

set markers 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set markers [regexp -all -line {^violation type:} [read $report]]
  close $report
}

# =============================================================================
# Reports
# =============================================================================

# The database is written before the final wires are extracted, which keeps
# the router's patch shapes in it. Timing is then read once more from an
# extraction of that database, which takes its final name once the reports
# are written.
set routed_db $flow_dir/5_repair_routed.odb
write_db $routed_db
set route_db $routed_db

# Every net that kept its wires must still have them, and every other
# signal net with two pins or more must now have wires. The routed database
# is written first, so that a failure here leaves it to be read.
if {$route_mode eq "changed"} {
  puts "route_repair: guides of [restore_guides $set_aside [dict create]] routed nets put back"
}
set lost 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[dict exists $set_aside [$net getName]]} {
      incr lost
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
}
puts "route_repair: after the route, $lost kept nets without wires, $unrouted other nets without wires"
if {$lost || $unrouted} {
  error "route_repair: the route left nets without wires; its database is $routed_db"
}

extract_and_read
set after [figures]

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} \
  > $report_dir/5_repair_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $report_dir/5_repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_repair_electrical.rpt

set summary {}
foreach {key label unit} {
  setup_wns "setup WNS (slow)"    ps
  setup_tns "setup TNS (slow)"    ps
  hold_wns  "hold WNS (fast)"     ps
  hold_tns  "hold TNS (fast)"     ps
  slews     "slew violations"     pins
  caps      "capacitance violations" pins
} {
  lappend summary [format "%-24s %10.1f %10.1f %s" $label [dict get $before $key] [dict get $after $key] $unit]
}
lappend summary \
  [format "%-24s %10d" "cells added"     [dict get $totals added]] \
  [format "%-24s %10d" "cells resized"   [dict get $totals resized]] \
  [format "%-24s %10d" "nets rerouted"   [dict get $totals nets]] \
  [format "%-24s %10d" "router markers"  $markers] \
  [format "%-24s %10d s" "run time"      [expr {[clock seconds] - $start}]]
set summary_file [open $report_dir/5_repair_summary.txt w]
puts $summary_file [format "%-24s %10s %10s" "" before after]
puts $summary_file [join $summary \n]
close $summary_file
puts [join $summary \n]

file rename -force $routed_db $flow_dir/5_repair.odb
