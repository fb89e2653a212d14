# =============================================================================
# handoff_check_block.tcl   Port slack of the flat block, one mode and corner
# =============================================================================

set out_dir    $::env(HANDOFF_OUT)
set work_dir   $::env(HANDOFF_WORK)
set corner     $::env(HANDOFF_CORNER)
set mode       $::env(HANDOFF_MODE)
set parasitics $::env(HANDOFF_PARASITICS)
set scripts    [file dirname [info script]]
set name       check_${mode}_$corner

if {$parasitics ni {extracted placement}} {
  error "handoff_check_block.tcl: HANDOFF_PARASITICS is '$parasitics', expected extracted or placement"
}

# =============================================================================
# Block as sign-off times it
# =============================================================================

# One corner, the committed SDC of the mode with its drivers and loads, and
# propagated clocks, as in the sign-off timing sessions.
read_db $::env(HANDOFF_DB)
source $scripts/handoff_corner.tcl

if {$parasitics eq "extracted"} {
  read_spef $out_dir/txe_$corner.spef
} else {
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc [file normalize $scripts/../sdc/txe_$mode.sdc]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# would leave the gated registers untimed in shift. Shift is timed with
# scan_en free, as in the clock report, since every gate is open anyway.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# =============================================================================
# Reference arrivals
# =============================================================================

# at_mean_arrival names one register clock pin for each clock. OpenSTA counts
# an input delay and an output delay with -max from that pin's latest rise,
# and with -min from its earliest.
set reference {}
foreach key [array names ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  set pin   $::clock_arrival::chosen($key)
  dict set reference $clock max [get_property $pin arrival_max_rise]
  dict set reference $clock min [get_property $pin arrival_min_rise]
}
set arrivals [open $work_dir/$name.reference.tsv w]
foreach clock {clk ring_clk} {
  if {![dict exists $reference $clock]} {
    error "handoff_check_block.tcl: no reference pin was chosen for $clock"
  }
  puts $arrivals [join [list $clock [dict get $reference $clock max] [dict get $reference $clock min]] \t]
}
close $arrivals

# =============================================================================
# Port slack
# =============================================================================

set ports [open $work_dir/$name.block.tsv.tmp w]
set block [ord::get_db_block]
foreach object [get_ports *] {
  set port [get_full_name $object]
  if {$port ni {clk ring_clk} && [[$block findBTerm $port] getSigType] ni {POWER GROUND}} {
    puts $ports [join [list $port [get_property $object slack_max] [get_property $object slack_min]] \t]
  }
}
close $ports

# =============================================================================
# Input slews
# =============================================================================

# The port driver's slew at each input, clocks too. The timing model is
# written with these slews and without the driver, whose delay the top
# supplies.
set slews [open $work_dir/$name.slews w]
foreach object [all_inputs] {
  set pin [sta::get_port_pin $object]
  puts $slews [join [list [get_full_name $object] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] \t]
}
close $slews

# =============================================================================
# Constraints for the model
# =============================================================================

# The model session reads the same constraints with every reference pin
# replaced by its arrival, since the model has no internal pins. The derates
# of the macros are left out, and the global derates apply to the model's
# delays as to any cell. The clock driver stays, as the top would have one,
# and propagated clocks reach the model's clock pin through it.
write_sdc -no_timestamp $work_dir/$name.block.sdc

set source [open $work_dir/$name.block.sdc]
set lines  [split [read $source] \n]
close $source

set model [open $work_dir/$name.model.sdc w]
foreach line $lines {
  if {[regexp {^current_design|^set_timing_derate.*get_lib_cells} $line]} {
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$} \
         $line -> command delay clock side rest target]} {
    set arrival [dict get $reference $clock $side]
    set delay   [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    set line    "$command [format %.4f $delay] -clock \[get_clocks {$clock}\] -$side $rest$target"
  } elseif {[string match *-reference_pin* $line]} {
    error "handoff_check_block.tcl: unparsed reference pin in $line"
  }
  puts $model $line
}
close $model

# =============================================================================
# Wrapper netlist
# =============================================================================

# The top of the model session holds one txe cell, with each port of the
# block on a port of the same name.
set widths {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set port [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[regexp {^(.+)\[(\d+)\]$} $port -> bus bit]} {
    dict set widths $bus direction $direction
    set msb [expr {[dict exists $widths $bus msb] ? [dict get $widths $bus msb] : 0}]
    dict set widths $bus msb [expr {max($bit, $msb)}]
  } else {
    dict set widths $port direction $direction
  }
}

set declarations {}
set connections  {}
dict for {port facts} $widths {
  set range [expr {[dict exists $facts msb] ? "\[[dict get $facts msb]:0\] " : ""}]
  lappend declarations "  [dict get $facts direction] $range$port;"
  lappend connections  "    .$port\($port\)"
}

set wrapper [open $work_dir/check_wrapper.v w]
puts $wrapper "module txe_top ([join [dict keys $widths] {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  txe u_txe (\n[join $connections ,\n]\n  );"
puts $wrapper "endmodule"
close $wrapper

file rename -force $work_dir/$name.block.tsv.tmp $work_dir/$name.block.tsv
