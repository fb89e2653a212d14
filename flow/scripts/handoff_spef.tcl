# =============================================================================
# handoff_spef.tcl   Extracted parasitics of the routed block
# =============================================================================

set out_dir $::env(HANDOFF_OUT)
set rules   [file join $::env(FLOW_HOME) platforms asap7 rcx_patterns.rules]

read_db $::env(HANDOFF_DB)

# =============================================================================
# Routed nets
# =============================================================================

# On an unrouted database extract_parasitics and write_spef only warn and
# write no file, so the wires are counted first.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "handoff_spef.tcl: $::env(HANDOFF_DB) has no routed signal net"
}
puts "handoff: $routed routed signal nets"

# =============================================================================
# Extraction
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out_dir/txe_slow.spef.tmp
file delete -force txe.totCap

set spef [open $out_dir/txe_slow.spef.tmp]
set nets 0
while {[gets $spef line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr nets
  }
}
close $spef
if {$nets != $routed} {
  error "handoff_spef.tcl: the SPEF holds $nets nets, the database $routed routed ones"
}

# The kit ships one rule set, so every corner gets the same extraction. The
# three files keep each corner's read_spef -corner apart for the reader.
file copy -force $out_dir/txe_slow.spef.tmp $out_dir/txe_typical.spef.tmp
file copy -force $out_dir/txe_slow.spef.tmp $out_dir/txe_fast.spef.tmp
foreach corner {slow typical fast} {
  file rename -force $out_dir/txe_$corner.spef.tmp $out_dir/txe_$corner.spef
}
