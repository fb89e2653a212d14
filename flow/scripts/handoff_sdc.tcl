# =============================================================================
# handoff_sdc.tcl   Self-contained SDC of one mode
# =============================================================================

set out_dir    $::env(HANDOFF_OUT)
set mode       $::env(HANDOFF_MODE)
set parasitics $::env(HANDOFF_PARASITICS)

if {$parasitics ni {extracted placement}} {
  error "handoff_sdc.tcl: HANDOFF_PARASITICS is '$parasitics', expected extracted or placement"
}

read_db $::env(HANDOFF_DB)
source [file join [file dirname [info script]] common.tcl]

# =============================================================================
# Parasitics
# =============================================================================

# The port budgets count from the mean clock arrival at the registers, so
# the parasitics must be in place before the SDC is read.
if {$parasitics eq "extracted"} {
  read_spef -corner slow $out_dir/txe_slow.spef
  read_spef -corner fast $out_dir/txe_fast.spef
} else {
  estimate_parasitics -placement
}

# =============================================================================
# Constraints
# =============================================================================

set ::clock_tree_built 1
read_sdc $project_root/flow/sdc/txe_$mode.sdc

# write_sdc resolves every at_mean_arrival into an explicit -reference_pin,
# so the file needs neither /opt/signoff/sdc.tcl nor the flag above.
write_sdc -no_timestamp $out_dir/txe_${mode}_standalone.sdc.tmp
file rename -force $out_dir/txe_${mode}_standalone.sdc.tmp $out_dir/txe_${mode}_standalone.sdc
