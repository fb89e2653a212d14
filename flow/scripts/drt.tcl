# =============================================================================
# drt.tcl   Detailed routing
# =============================================================================

set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file normalize [file join $script_dir .. .. build flow]]
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set flow_dir [file normalize $::env(FLOW_BUILD_DIR)]
}
set report_dir [file join $flow_dir reports]
file mkdir $report_dir

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

read_db $flow_dir/5_grt.odb
source $script_dir/common.tcl
if {![grt::have_routes]} {
  error "drt: 5_grt.odb holds no global routes"
}

# =============================================================================
# Detailed routing
# =============================================================================

# Signals stop at M7, so the track grids above it are removed before the
# router reads the design. On a 50 um window of R10, routed back to back
# with and without them, the first iteration took 18% less time and 10%
# less memory, and left 4,618 markers against 4,622.
set block [ord::get_db_block]
foreach name {M8 M9 Pad} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $name]]
  if {$grid ne "NULL"} {
    odb::dbTrackGrid_destroy $grid
  }
}

# The router runs to its own end. ROUTE_END_ITER bounds it for a trial:
# -droute_end_iter N runs iterations 0 to N.
set bound {}
if {[info exists ::env(ROUTE_END_ITER)]} {
  set bound [list -droute_end_iter $::env(ROUTE_END_ITER)]
}
detailed_route {*}$bound \
  -drc_report_iter_step 5 \
  -output_drc           $report_dir/5_route_drc.rpt \
  -verbose              1

write_db $flow_dir/5_route.odb
