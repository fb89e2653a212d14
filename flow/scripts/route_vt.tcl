# =============================================================================
# route_vt.tcl   Threshold-voltage swaps on the routed database
# =============================================================================

# The step reads 5_repair.odb, the repaired and routed database, and closes
# what is left of setup and slew by swapping cells to a faster threshold
# voltage. The kit draws each cell's R, L and SL variants alike but for the
# threshold-voltage layers, so a swap keeps every pin and every routed wire,
# and the database needs no new route. The extraction of the wires stays
# valid, and only the pin capacitances of the swapped cells change.
#
# The resizer destroys the wires of every net on a cell that it swaps (run
# E20 lost those of 7 nets for 5 swaps), so this session only chooses the
# swaps. route_vt_apply.tcl, in a session of its own, makes them on a fresh
# copy of the routed database with the database's own master swap, which
# keeps the wires, reads the same extraction, and writes 5_vt.odb.

set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file normalize [file join $script_dir .. .. build flow]]
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set flow_dir [file normalize $::env(FLOW_BUILD_DIR)]
}

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

set start [clock seconds]
proc elapsed {step} {
  puts [format "%s: %-28s %6d s" $::eco_stage $step [expr {[clock seconds] - $::start}]]
}
set eco_stage route_vt
set eco_spef  5_vt.spef

# VT_DB names another routed database, for a trial.
set route_db $flow_dir/5_repair.odb
if {[info exists ::env(VT_DB)]} {
  set route_db [file normalize $::env(VT_DB)]
}
set out_db $flow_dir/5_vt.odb
if {[info exists ::env(VT_OUT)]} {
  set out_db [file normalize $::env(VT_OUT)]
}

read_db $route_db
source $script_dir/common.tcl
source $script_dir/route_eco.tcl
extract_and_read
elapsed "extraction"

set before [figures]
puts "route_vt: before the swaps $before"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# =============================================================================
# Variants
# =============================================================================

# Each cell's faster variant has the same name with _R turned into _L and _L
# into _SL. A swap must keep the cell's outline and pins, which is checked
# on the LEF views, and the faster cell must be allowed to the resizer.
proc faster_master {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base vt]} {
    return NULL
  }
  set next [dict get {R L L SL} $vt]
  set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
  if {$faster eq "NULL"} {
    return NULL
  }
  if {[$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} {
    return NULL
  }
  set cell [get_lib_cells -quiet */[$faster getName]]
  if {[llength $cell] == 0} {
    return NULL
  }
  if {[get_property [lindex $cell 0] dont_use]} {
    return NULL
  }
  return $faster
}

# Swaps each named cell that has a faster variant, and gives the count.
# The names come from the timer, which drops the escapes that the database
# keeps in names such as addr\[36\], so each cell is found through the timer.
proc swap_faster {names} {
  set swapped 0
  foreach name $names {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "route_vt: no cell $name"
    }
    set inst [sta::sta_to_db_inst $cell]
    set faster [faster_master [$inst getMaster]]
    if {$faster ne "NULL"} {
      replace_cell [get_cells $name] [$faster getName]
      incr swapped
    }
  }
  return $swapped
}

# =============================================================================
# Setup
# =============================================================================

# The resizer's own threshold-voltage move alone, aiming 5 ps above zero,
# since sign-off extracts the same wires with the same rules.
set vt_margin 5
repair_timing -setup -sequence vt_swap -setup_margin $vt_margin -repair_tns 100 -verbose
elapsed "setup swaps"

# =============================================================================
# Slew
# =============================================================================

# The driver of each pin over its slew limit is swapped to its faster
# variant, in rounds while any driver can still be swapped.
proc slew_pins {} {
  tee -variable text -quiet {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

set slew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set drivers [dict create]
  foreach name [lsort -unique [slew_pins]] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set swapped [swap_faster [dict keys $drivers]]
  puts [format "route_vt: slew round %d, %d of %d drivers swapped, %d pins over" \
    $round $swapped [dict size $drivers] [llength [slew_pins]]]
  incr slew_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
elapsed "slew swaps"

# =============================================================================
# Clock leaves
# =============================================================================

# The specification allows 350 ps of clk insertion at SS with 5% OCV, so
# arrivals are read with the constraints' late derates. The buffer that
# drives each register clock pin arriving later than 347 ps is swapped to its
# faster variant, in rounds, so the latest leaves of the tree arrive sooner
# while the rest keep their arrival.
set insertion_aim 347.0
proc late_leaves {aim} {
  set worst   0.0
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e5} {
      continue
    }
    set worst [expr {max($worst, $arrival)}]
    if {$arrival > $aim} {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  return [list $worst [dict keys $drivers]]
}

set clock_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  lassign [late_leaves $insertion_aim] worst drivers
  set swapped [swap_faster $drivers]
  puts [format "route_vt: clock round %d, latest sink %.1f ps, %d of %d leaf drivers swapped" \
    $round $worst $swapped [llength $drivers]]
  incr clock_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
lassign [late_leaves $insertion_aim] worst drivers
puts [format "route_vt: latest clock sink %.1f ps with derates, %d leaf drivers later than %.1f ps" \
  $worst [llength $drivers] $insertion_aim]
elapsed "clock swaps"

# =============================================================================
# Check and write
# =============================================================================

# Every change must be a swap between variants of one cell; any other
# change would leave the routed wires behind.
set swap_list {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "route_vt: $name was added"
  }
  set old [dict get $masters $name]
  set new [[$inst getMaster] getName]
  if {$old ne $new} {
    regsub {_ASAP7_75t_(R|L|SL)$} $old {} old_base
    regsub {_ASAP7_75t_(R|L|SL)$} $new {} new_base
    if {$old_base ne $new_base} {
      error "route_vt: $name changed from $old to $new"
    }
    lappend swap_list [list $name $old $new]
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "route_vt: cells were removed"
}
set swaps [llength $swap_list]
set swap_file $report_dir/5_vt_swaps.txt
set handle [open $swap_file w]
foreach swap $swap_list {
  puts $handle $swap
}
close $handle

set figures_file $report_dir/5_vt_after.txt
file delete -force $out_db $figures_file
set log $flow_dir/5_vt_apply.log
if {[catch {exec env VT_DB=$route_db VT_SWAPS=$swap_file VT_OUT=$out_db VT_SPEF=$spef \
              VT_FIGURES=$figures_file FLOW_BUILD_DIR=$flow_dir \
              openroad -no_init -exit -threads 1 $script_dir/route_vt_apply.tcl >& $log} message]} {
  error "route_vt: the swaps could not be applied, see $log: $message"
}
if {![file exists $out_db] || ![file exists $figures_file]} {
  error "route_vt: route_vt_apply.tcl wrote no database or figures, see $log"
}
set handle [open $figures_file]
set after [read $handle]
close $handle
elapsed "swaps applied"

# The swaps must not cost hold.
if {[dict get $after hold_wns] < 0 && [dict get $after hold_wns] < [dict get $before hold_wns]} {
  error "route_vt: the swaps take hold at FF from [dict get $before hold_wns] to [dict get $after hold_wns] ps"
}

set summary {}
foreach {key label unit} {
  setup_wns "setup WNS (slow)"    ps
  setup_tns "setup TNS (slow)"    ps
  hold_wns  "hold WNS (fast)"     ps
  hold_tns  "hold TNS (fast)"     ps
  slews     "slew violations"     pins
  caps      "capacitance violations" pins
} {
  lappend summary [format "%-24s %10.1f %10.1f %s" $label [dict get $before $key] [dict get $after $key] $unit]
}
lappend summary \
  [format "%-24s %10d" "cells swapped"      $swaps] \
  [format "%-24s %10d" "swaps for slew"     $slew_swaps] \
  [format "%-24s %10d" "swaps for the clock" $clock_swaps] \
  [format "%-24s %10d s" "run time"         [expr {[clock seconds] - $start}]]
set summary_file [open $report_dir/5_vt_summary.txt w]
puts $summary_file [format "%-24s %10s %10s" "" before after]
puts $summary_file [join $summary \n]
close $summary_file
puts [join $summary \n]
