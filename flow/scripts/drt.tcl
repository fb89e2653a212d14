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
# routes every net once. -droute_end_iter N runs iterations 0 to N: with
# N = 1, run R7 ran two iterations in 3 h 37 min on 14 threads, past 48 GB
# with swap, and left 16,123 violations; the first alone took 1 h 30 min
# and left 78,645 (R6, R7). The violations that are left go to the DRC
# report, to sign-off and to the pending list; the bound is lifted once the
# placement leaves the router less to repair.
detailed_route \
  -droute_end_iter      0 \
  -drc_report_iter_step 5 \
  -output_drc           $report_dir/5_route_drc.rpt \
  -verbose              1

# The routed database is written before anything else can fail: R7 lost
# its route to an error in the fill below.
write_db $flow_dir/5_route.odb

# =============================================================================
# Fill
# =============================================================================

# Filler cells carry only the M1 rails, so they go in after routing. The
# placer fills each cell's threshold-voltage class with fillers of its own
# class (DPL-0050 with the LVT fillers alone), so all three are given.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db  $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
