# =============================================================================
# route_repair.tcl   Timing and electrical repair on the routed database
# =============================================================================

set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file normalize [file join $script_dir .. .. build flow]]
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set flow_dir [file normalize $::env(FLOW_BUILD_DIR)]
}
set report_dir [file join $flow_dir reports]
file mkdir $report_dir

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# REPAIR_DB names another routed database, for example a filled one of an
# earlier pass; REPAIR_UNTIL=legalise stops before the incremental route.
set route_db $flow_dir/5_route.odb
if {[info exists ::env(REPAIR_DB)]} {
  set route_db [file normalize $::env(REPAIR_DB)]
}
set until [expr {[info exists ::env(REPAIR_UNTIL)] ? $::env(REPAIR_UNTIL) : ""}]
if {$until ni {"" legalise}} {
  error "route_repair: REPAIR_UNTIL must be legalise or unset, not $until"
}

set start [clock seconds]
proc elapsed {step} {
  puts [format "route_repair: %-28s %6d s" $step [expr {[clock seconds] - $::start}]]
}

read_db $route_db
source $script_dir/common.tcl
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "route_repair: $route_db has no routed signal net"
}
if {![grt::have_routes]} {
  error "route_repair: $route_db holds no global routes"
}

set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fillers
  }
}
if {$fillers} {
  remove_fillers
}
puts "route_repair: $routed routed signal nets, $fillers fillers removed"
elapsed "database read"

# =============================================================================
# Parasitics
# =============================================================================

# The routed nets are extracted as sign-off extracts them, with the kit's one
# rule set at both corners. The estimate from the global routes is made first
# only to give the resizer that source for the nets it changes, and the SPEF
# then replaces it on every routed net.
set spef $flow_dir/5_route.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
file delete -force txe.totCap
estimate_parasitics -global_routing
read_spef -corner slow $spef
read_spef -corner fast $spef
elapsed "extraction"

# The port budgets count from a register clock pin near the mean clock
# arrival, which the constraints pick when they are read, so they are read
# after the SPEF, as sign-off reads them. Read before it on R10, they
# showed +2.0 ps of hold at the fast corner where this order shows -13.1 ps.
set ::clock_tree_built 1
read_sdc $sdc_file

proc electrical_count {} {
  set counts {}
  foreach kind {max_slew max_capacitance} {
    tee -variable text -quiet [list report_check_types -$kind -violators]
    lappend counts [regexp -all -line {\(VIOLATED\)$} $text]
  }
  return $counts
}

proc figures {} {
  lassign [electrical_count] slews caps
  return [dict create \
    setup_wns [sta::worst_slack -scene slow -max] \
    setup_tns [sta::total_negative_slack -scene slow -max] \
    hold_wns  [sta::worst_slack -scene fast -min] \
    hold_tns  [sta::total_negative_slack -scene fast -min] \
    slews     $slews \
    caps      $caps]
}

set before [figures]
puts "route_repair: before repair $before"

# =============================================================================
# Netlist and placement before repair
# =============================================================================

# Each cell's master and place, and each net's pins, are kept so that the
# nets whose pins change or move can be found afterwards.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set old_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set old_nets [$net getName] [net_pins $net]
  }
}

# =============================================================================
# Repair
# =============================================================================

global_route -start_incremental

# Clock leaves are split by clock_leaves.tcl, which is not run here yet:
# after it split four leaves of R11, repair_design stopped on EST-0104
# (inconsistent parasitics state), also with the global-route estimate and
# the SPEF read again after the step (run E11).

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

# =============================================================================
# Legalisation
# =============================================================================

# Cells that repair left alone are locked, so that only new and resized
# cells move and the routed wires of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name] || [$inst isFixed]} {
    continue
  }
  if {[lindex [dict get $old_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {50 50}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
elapsed "legalisation"

# =============================================================================
# Wires of changed nets
# =============================================================================

set changed_cells [dict create]
set added   0
set resized 0
set moved   0
set added_masters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name]} {
    dict set changed_cells $name 1
    dict incr added_masters [[$inst getMaster] getName]
    incr added
    continue
  }
  lassign [dict get $old_cells $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    dict set changed_cells $name 1
    incr resized
  } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    dict set changed_cells $name 1
    incr moved
  }
}
set removed [expr {[dict size $old_cells] - ([llength [$block getInsts]] - $added)}]

set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    lappend reroute $net
  }
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
set unrouted [destroy_wires $reroute]
set still_routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr still_routed
  }
}
puts "route_repair: $added cells added, $removed removed, $resized resized, $moved moved by legalisation"
puts "route_repair: added [lrange [lsort -stride 2 -index 1 -integer -decreasing $added_masters] 0 11]"
puts "route_repair: [llength $reroute] nets changed, $unrouted of them still had wires, $still_routed nets keep theirs"
elapsed "wires destroyed"

if {$until eq "legalise"} {
  set after [figures]
  puts "route_repair: after repair, before routing (estimates on changed nets) $after"
  elapsed "stopped before routing"
  exit
}

global_route -end_incremental -congestion_report_file $report_dir/5_repair_congestion.rpt
elapsed "incremental global route"

# =============================================================================
# Incremental detailed route
# =============================================================================

# The router can stop on a pin without an access point (DRT-1231) on a net
# that repair did not touch but whose neighbours moved. The wires of the
# nets of the pins it names are destroyed and the route is run again, at
# most three times.
set drc_report $report_dir/5_repair_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -variable route_log [list detailed_route -output_drc $drc_report -verbose 1]} message]} {
    break
  }
  if {$attempt > 3 || ![regexp {DRT-1231} "$message $route_log"]} {
    error "route_repair: detailed_route failed on attempt $attempt: $message"
  }
  set stuck {}
  foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $route_log] {
    foreach {-> inst_name term_name} [regexp -all -inline {([^\s/()]+)/([^\s/().]+)} $line] {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $inst_name]
      }
      if {$inst ne "NULL" && [set iterm [$inst findITerm $term_name]] ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend stuck [$iterm getNet]
      }
    }
  }
  if {![llength $stuck]} {
    error "route_repair: DRT-1231 names no pin that can be found: $message"
  }
  puts "route_repair: DRT-1231 on attempt $attempt, [destroy_wires $stuck] more nets lose their wires"
}
elapsed "incremental detailed route"

set markers 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set markers [regexp -all -line {^violation type:} [read $report]]
  close $report
}

# =============================================================================
# Reports
# =============================================================================

# Timing is read once more from a fresh extraction of the final wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
file delete -force txe.totCap
read_spef -corner slow $spef
read_spef -corner fast $spef
read_sdc $sdc_file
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
  [format "%-24s %10d" "cells added"     $added] \
  [format "%-24s %10d" "cells resized"   $resized] \
  [format "%-24s %10d" "nets rerouted"   [llength $reroute]] \
  [format "%-24s %10d" "router markers"  $markers] \
  [format "%-24s %10d s" "run time"      [expr {[clock seconds] - $start}]]
set summary_file [open $report_dir/5_repair_summary.txt w]
puts $summary_file [format "%-24s %10s %10s" "" before after]
puts $summary_file [join $summary \n]
close $summary_file
puts [join $summary \n]

write_db $flow_dir/5_repair.odb
