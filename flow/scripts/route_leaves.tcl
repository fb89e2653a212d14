# =============================================================================
# route_leaves.tcl   Clock leaf splits on the routed database
# =============================================================================

# clock_leaves.tcl splits the leaves whose clock pins are slow at TT, and
# this step legalises the clones, routes the changed nets globally and
# writes 5_leaves.odb, whose changed nets have guides and no wires. The
# repair reads it in a session of its own: with the split nets estimated and
# the other nets read from the SPEF, repair_design stopped on EST-0104
# (inconsistent parasitics state) in run E11, and in the same session after
# the global route had ended, the resizer found the global routes of
# untouched nets broken (RSZ-0074, run E12). The detailed route of the
# changed nets is left to the repair step.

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
set eco_stage leaves
set eco_spef  5_leaves.spef

set route_db $flow_dir/5_route.odb
read_db $route_db
source $script_dir/common.tcl
source $script_dir/route_eco.tcl
extract_and_read
elapsed "extraction"

snapshot
set kept_guides [keep_guides]
global_route -start_incremental
set cells_before [llength [$block getInsts]]
source $script_dir/clock_leaves.tcl
if {[llength [$block getInsts]] > $cells_before} {
  set reroute [settle "clock leaves"]
  end_incremental leaves $kept_guides $reroute
} else {
  global_route -end_incremental
  puts "leaves: no leaf split"
}
elapsed "clock leaves"
write_db $flow_dir/5_leaves.odb
