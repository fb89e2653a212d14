# =============================================================================
# cts.tcl   Clock trees, macro clocks and timing repair
# =============================================================================

set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file normalize [file join $script_dir .. .. build flow]]
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set flow_dir [file normalize $::env(FLOW_BUILD_DIR)]
}
set report_dir [file join $flow_dir reports]
file mkdir $report_dir

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

read_db $flow_dir/3_place.odb
source $script_dir/common.tcl
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Macro clock pins off the tree
# =============================================================================

# The tree builder would give the 16 macros a tree of their own, balanced
# against nothing. They are taken off before the build and hung on the
# register tree afterwards, one level above its leaves.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "clk"} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not clocked by clk"
    }
    $iterm disconnect
    lappend pins $iterm
  }
  if {[llength $pins] == 0} {
    error "cts: [$inst getName] has no clock pin"
  }
  lappend macro_clock_pins $pins
}
puts "cts: clock pins of [llength $macro_clock_pins] macros taken off clk"

# =============================================================================
# Tree
# =============================================================================

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

clock_tree_synthesis \
  -root_buf     BUFx12_ASAP7_75t_L \
  -buf_list     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 50 \
  -dont_use_dummy_load \
  -repair_clock_nets

# On one placement the latency balancing left a clock gate's CLK pin
# unconnected. Such a gate joins the net of the nearest connected gate,
# whose place in the tree matches its own.
set gates     {}
set orphans   {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] eq "NULL"} {
    lappend orphans $inst
  } else {
    lappend gates $inst
  }
}
foreach orphan $orphans {
  lassign [$orphan getLocation] x y
  set nearest ""
  set nearest_distance 1e30
  foreach gate $gates {
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $gate
      set nearest_distance $distance
    }
  }
  set net [[$nearest findITerm CLK] getNet]
  [$orphan findITerm CLK] connect $net
  puts [format "cts: %s had no clock after the build, joined %s of %s (%.1f um away)" \
    [$orphan getName] [$net getName] [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] eq "NULL"} {
    error "cts: [$inst getName] has no clock after the build"
  }
}

# =============================================================================
# Macro clock pins on the tree
# =============================================================================

# Each macro gets its own BUFx4 beside its clock pin. Its input is taken
# from the tree net near the macro whose arrival puts the macro about 20 ps
# ahead of the median flop, so that the read path out of the macro gains a
# little and hold into it stays safe. Only nets with buffers alone between
# them and the clk port qualify, so that no macro lands behind a clock gate
# or on ring_clk.
proc on_free_clock {net} {
  while {1} {
    if {[$net getName] eq "clk"} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUFx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The timer's pins of the tree buffers and macros, by database name
proc timer_pins {} {
  set pins [dict create]
  set macros [get_cells -filter "ref_name =~ fake*" *]
  foreach pin [concat [get_pins -hierarchical clkbuf*/A] [get_pins -of_objects $macros]] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
  }
  return $pins
}

proc rise_arrival {iterm} {
  set pin [dict get $::timer_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree buffer inputs on the free clock, with their places
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![string match BUFx* [[$inst getMaster] getName]]} {
    continue
  }
  set input [$inst findITerm A]
  if {[on_free_clock [$input getNet]]} {
    lappend taps [list $input {*}[$inst getLocation]]
  }
}

set flop_arrivals {}
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq "clk"} {
      lappend flop_arrivals [get_property $pin arrival_max_rise]
    }
  }
}
set flop_arrivals [lsort -real $flop_arrivals]
set median_arrival [lindex $flop_arrivals [expr {[llength $flop_arrivals] / 2}]]
set macro_target   [expr {$median_arrival - 20.0}]
puts [format "cts: median flop arrival %.1f ps, macro target %.1f ps" $median_arrival $macro_target]

# A first hook-up of every macro on its nearest tap measures the delay of
# the macro's own buffer and wire. The second picks, among taps within
# 80 um, the one whose arrival plus that delay comes nearest the target.
# One extra BUFx4 load on a tree net barely moves its arrival, so both
# rounds read one estimate each.
set ::timer_pins [timer_pins]
set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set reach        [expr {80 * $dbu}]
set hookups {}
set index 0
foreach pins $macro_clock_pins {
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set near {}
  foreach tap $taps {
    lassign $tap input x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    lappend near [list $distance $input]
  }
  set near [lsort -real -index 0 $near]

  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net    [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set first [lindex $near 0 1]
  [$buffer findITerm A] connect [$first getNet]
  lappend hookups [list $pins $buffer $near $first]
  incr index
}
estimate_parasitics -placement

set choices {}
foreach hookup $hookups {
  lassign $hookup pins buffer near first
  set own_delay [expr {[rise_arrival [lindex $pins 0]] - [rise_arrival $first]}]
  set best $first
  set best_error 1e30
  foreach candidate $near {
    lassign $candidate distance input
    if {$distance > $reach} {
      break
    }
    set error [expr {abs([rise_arrival $input] + $own_delay - $macro_target)}]
    if {$error < $best_error} {
      set best $input
      set best_error $error
    }
  }
  lappend choices [list $pins $buffer $best]
}
foreach choice $choices {
  lassign $choice pins buffer best
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [$best getNet]
}
estimate_parasitics -placement
foreach choice $choices {
  lassign $choice pins buffer best
  puts [format "cts: %s on %s, arrival %.1f ps" [[[lindex $pins 0] getInst] getName] [[$best getNet] getName] \
    [rise_arrival [lindex $pins 0]]]
}

global_connect
detailed_placement -max_displacement {50 50}

# =============================================================================
# Scan chains by leaf
# =============================================================================

# The chains are stitched again with the flops of each leaf net together.
# On a trial tree this cut the shift-path hold misses from 4,850 to 816.
set ::scan_by_clock_net 1
source $script_dir/scan_stitch.tcl

# =============================================================================
# Propagated clocks
# =============================================================================

# The port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

report_clock_skew -setup -scenes slow > $report_dir/4_cts_skew.rpt
report_clock_skew -hold  -scenes fast >> $report_dir/4_cts_skew.rpt
report_clock_latency -scenes slow     > $report_dir/4_cts_latency.rpt

# =============================================================================
# Timing repair
# =============================================================================

# Setup is repaired in functional mode. Hold is repaired with scan_en free,
# so that the shift paths into the SI pins are repaired too. scan_en itself
# only selects, and is never timed as data here, since both modes hold it
# constant.
repair_timing -setup -setup_margin 5 -repair_tns 30 -verbose

unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin 12 -verbose
read_sdc $sdc_file

detailed_placement -max_displacement {50 50}
check_placement -verbose
global_connect
estimate_parasitics -placement

# =============================================================================
# Reports
# =============================================================================

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} \
  > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $report_dir/4_cts_hold.rpt

# Clock pin slews at the slow corner, macros included, a bound on
# sign-off's limit at TT
set clock_slews {}
foreach pin [all_registers -clock_pins] {
  lappend clock_slews [get_property $pin slew_max]
}
set clock_slews [lsort -real -decreasing $clock_slews]
set slow_clock_pins [llength [lmap slew $clock_slews {expr {$slew > 60.0 ? 1 : [continue]}}]]

set summary [list \
  [format "%-24s %10.1f ps" "worst clock pin slew"    [lindex $clock_slews 0]] \
  [format "%-24s %10d"      "clock pins over 60 ps"   $slow_clock_pins] \
  [format "%-24s %10.1f ps" "setup WNS (slow)" [sta::worst_slack -scene slow -max]] \
  [format "%-24s %10.1f ps" "setup TNS (slow)" [sta::total_negative_slack -scene slow -max]] \
  [format "%-24s %10.1f ps" "hold WNS (fast)"  [sta::worst_slack -scene fast -min]] \
  [format "%-24s %10.1f ps" "hold TNS (fast)"  [sta::total_negative_slack -scene fast -min]]]
set summary_file [open $report_dir/4_cts_summary.txt w]
puts $summary_file [join $summary \n]
close $summary_file
puts [join $summary \n]

write_db $flow_dir/4_cts.odb
