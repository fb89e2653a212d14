# =============================================================================
# route_vt_apply.tcl   Threshold-voltage swaps applied to the routed database
# =============================================================================

# Run by route_vt.tcl in a session of its own. It reads the routed database,
# makes the swaps that route_vt.tcl chose with the database's own master
# swap, which keeps every wire, checks that no net lost its wires, and
# writes the database. It then reads the extraction that route_vt.tcl made
# of the same wires and writes the timing figures and reports.

set script_dir [file dirname [file normalize [info script]]]
foreach name {VT_DB VT_SWAPS VT_OUT VT_SPEF VT_FIGURES FLOW_BUILD_DIR} {
  if {![info exists ::env($name)]} {
    error "route_vt_apply: $name is not set"
  }
}
set flow_dir [file normalize $::env(FLOW_BUILD_DIR)]

set start [clock seconds]
proc elapsed {step} {
  puts [format "%s: %-28s %6d s" $::eco_stage $step [expr {[clock seconds] - $::start}]]
}
set eco_stage route_vt_apply
set eco_spef  5_vt.spef
set route_db  $::env(VT_DB)

read_db $route_db
source $script_dir/common.tcl
source $script_dir/route_eco.tcl

# Signal nets with two pins or more, and whether each has wires
proc wire_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set state [$net getName] [expr {[$net getWire] ne "NULL"}]
    }
  }
  return $state
}
set wires_before [wire_state]

set db      [ord::get_db]
set swapped 0
set handle  [open $::env(VT_SWAPS)]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "route_vt_apply: no cell $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "route_vt_apply: $name is a [[$inst getMaster] getName], not $old"
  }
  set master [$db findMaster $new]
  if {$master eq "NULL"} {
    error "route_vt_apply: no master $new"
  }
  if {[$master getWidth] != [[$inst getMaster] getWidth] || [$master getHeight] != [[$inst getMaster] getHeight]} {
    error "route_vt_apply: $new differs in size from $old"
  }
  if {![$inst swapMaster $master]} {
    error "route_vt_apply: $name could not be swapped to $new"
  }
  incr swapped
}
close $handle

# VT_SELFTEST_CUT plants a fault for the self-test of the check below: the
# wires of the first routed net on the last swapped cell are destroyed.
if {[info exists ::env(VT_SELFTEST_CUT)] && $swapped > 0} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "route_vt_apply: self-test: wires of [$net getName] destroyed"
      break
    }
  }
}

set wires_after [wire_state]
if {$wires_after ne $wires_before} {
  set lost [dict keys [dict filter $wires_after script {name wired} {
    expr {!$wired && [dict get $wires_before $name]}
  }]]
  error "route_vt_apply: the swaps changed the wires of [llength $lost] nets, among them [lrange $lost 0 9]"
}
puts "route_vt_apply: $swapped cells swapped, every net keeps its wires"
write_db $::env(VT_OUT)
elapsed "database written"

# The extraction of the same wires, read as extract_and_read reads it
read_spef -corner slow $::env(VT_SPEF)
read_spef -corner fast $::env(VT_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set after [figures]
set handle [open $::env(VT_FIGURES) w]
puts $handle $after
close $handle
puts "route_vt_apply: after the swaps $after"

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} \
  > $report_dir/5_vt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $report_dir/5_vt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_vt_electrical.rpt
elapsed "reports"
