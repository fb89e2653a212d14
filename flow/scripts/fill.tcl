# =============================================================================
# fill.tcl   Fillers and the final database
# =============================================================================

set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file normalize [file join $script_dir .. .. build flow]]
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set flow_dir [file normalize $::env(FLOW_BUILD_DIR)]
}

set_thread_count 4

# The routed database after the repair, the threshold-voltage swaps and the
# slew buffers.
read_db $flow_dir/5_slew.odb
source $script_dir/common.tcl

# Filler cells carry only the M1 rails, so they go in after routing. The
# placer fills each cell's threshold-voltage class with fillers of its own
# class (DPL-0050 with the LVT fillers alone), so all three are given.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db  $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
