# =============================================================================
# handoff_spef.tcl   Extracted parasitics of the routed block
# =============================================================================

set out_dir $::env(HANDOFF_OUT)
set rules   [file join $::env(FLOW_HOME) platforms asap7 rcx_patterns.rules]

read_db $::env(HANDOFF_DB)

# =============================================================================
# Routed and loadless nets
# =============================================================================

# A macro output bit that the logic never reads (the unused read-data bits
# of the queue context, descriptor cache and completion queue) is a net with
# its driver alone. The router leaves it without wires and OpenRCX writes no
# D_NET for it, which left 212 drivers unannotated in run F1. Such nets get
# an empty D_NET below. A net with two or more pins and no wire is open, and
# stops the hand-off.
set routed   0
set loadless {}
set open     {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins == 1} {
    lappend loadless $net
  } elseif {$pins > 1} {
    lappend open [$net getName]
  }
}
if {$routed == 0} {
  error "handoff_spef.tcl: $::env(HANDOFF_DB) has no routed signal net"
}
if {[llength $open]} {
  error "handoff_spef.tcl: [llength $open] nets with pins have no wire, among them [lrange $open 0 9]"
}
puts "handoff: $routed routed signal nets, [llength $loadless] nets with a driver alone"

# =============================================================================
# Extraction
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out_dir/txe_slow.spef.tmp
file delete -force txe.totCap

# =============================================================================
# Loadless nets
# =============================================================================

# The name map of write_spef holds every net and instance, escaped. It is
# read back with the escapes removed, as are the database names.
set spef  [open $out_dir/txe_slow.spef.tmp]
set index {}
set nets  0
while {[gets $spef line] >= 0} {
  if {[regexp {^(\*\d+) (.+)$} $line -> id name]} {
    dict set index [string map {\\ {}} $name] $id
  } elseif {[string match {\*D_NET *} $line]} {
    incr nets
  }
}
close $spef
if {$nets != $routed} {
  error "handoff_spef.tcl: the SPEF holds $nets nets, the database $routed routed ones"
}

proc spef_name {index name} {
  set plain [string map {\\ {}} $name]
  if {[dict exists $index $plain]} {
    return [dict get $index $plain]
  }
  return [regsub -all {([^A-Za-z0-9_\[\]])} $plain {\\\1}]
}

set spef [open $out_dir/txe_slow.spef.tmp a]
foreach net $loadless {
  puts $spef "\n*D_NET [spef_name $index [$net getName]] 0\n\n*CONN"
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    set kind   [expr {[$iterm isOutputSignal] ? "O" : ([$iterm isInputSignal] ? "I" : "B")}]
    puts $spef "*I [spef_name $index [$inst getName]]:$pin $kind *D $master"
  }
  foreach bterm [$net getBTerms] {
    set kind [dict get {INPUT I OUTPUT O INOUT B FEEDTHRU B} [$bterm getIoType]]
    puts $spef "*P [spef_name $index [$bterm getName]] $kind"
  }
  puts $spef "\n*END"
}
close $spef

# The kit ships one rule set, so every corner gets the same extraction. The
# three files keep each corner's read_spef -corner apart for the reader.
file copy -force $out_dir/txe_slow.spef.tmp $out_dir/txe_typical.spef.tmp
file copy -force $out_dir/txe_slow.spef.tmp $out_dir/txe_fast.spef.tmp
foreach corner {slow typical fast} {
  file rename -force $out_dir/txe_$corner.spef.tmp $out_dir/txe_$corner.spef
}
