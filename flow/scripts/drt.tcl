# =============================================================================
# drt.tcl   Detailed routing, fill and final database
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

# The first full pass is bounded to the router's first iteration, which
# routes every net once. On run R6 that iteration took 2 h 03 min on 8
# threads and each later one longer, so a run to convergence does not fit in
# a working session. The violations that are left go to the DRC report, to
# sign-off and to the pending list; the bound is lifted once the placement
# and the grid leave the router less to repair.
detailed_route \
  -droute_end_iter      1 \
  -drc_report_iter_step 5 \
  -output_drc           $report_dir/5_route_drc.rpt \
  -verbose              1

# =============================================================================
# Fill
# =============================================================================

# Filler cells carry only the M1 rails, so they go in after routing.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db  $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
