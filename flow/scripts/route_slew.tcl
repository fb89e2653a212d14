# =============================================================================
# route_slew.tcl   Buffers for the slew misses left on the routed database
# =============================================================================

# The step reads 5_vt.odb and mends each pin that is still over its slew
# limit at the slow corner. Such a pin is a load at the far end of a long
# net from a weak driver that has no faster variant of the same outline, so
# the threshold-voltage step cannot mend it. A buffer beside the driver
# takes over the late loads: the driver and its near loads keep their pins,
# and only the two nets of each split are routed again. Every other net
# keeps its wires and its guides, and the router works around them. The
# step writes 5_slew.odb, and with no pin over its limit it copies the
# database unchanged.

set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file normalize [file join $script_dir .. .. build flow]]
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set flow_dir [file normalize $::env(FLOW_BUILD_DIR)]
}

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

set start [clock seconds]
proc elapsed {step} {
  puts [format "%s: %-28s %6d s" $::eco_stage $step [expr {[clock seconds] - $::start}]]
}
set eco_stage route_slew
set eco_spef  5_slew.spef

set route_db $flow_dir/5_vt.odb
read_db $route_db
source $script_dir/common.tcl
source $script_dir/route_eco.tcl
extract_and_read
elapsed "extraction"

set before [figures]
puts "route_slew: before the buffers $before"
set totals [dict create added 0 resized 0 removed 0 nets 0]

# =============================================================================
# Pins over their limit
# =============================================================================

# The report names each pin once, with its slew and limit in ps. A pin name
# is the cell's name and the pin's, and the database escapes the brackets
# of a cell's name.
proc slew_misses {} {
  tee -variable text -quiet {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text \n] {
    if {![string match "*(VIOLATED)" $line]} {
      continue
    }
    if {![regexp {^(\S+)/(\w+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> cell pin]} {
      error "route_slew: unparsed line of the slew report: $line"
    }
    lappend pins [list $cell $pin]
  }
  return $pins
}

set misses [slew_misses]
puts "route_slew: [llength $misses] pins over their slew limit"

set block [ord::get_db_block]
set loads_of [dict create]
foreach miss $misses {
  lassign $miss cell pin
  set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
  if {$inst eq "NULL"} {
    error "route_slew: no cell $cell in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "route_slew: $cell/$pin has no net"
  }
  if {![$iterm isInputSignal]} {
    error "route_slew: $cell/$pin is a driver, which this step does not mend"
  }
  dict lappend loads_of [[$iterm getNet] getName] $iterm
}

# =============================================================================
# Buffers
# =============================================================================

# The buffer stands a fifth of the way from the driver to the mean of the
# late loads, where the placer finds room, and takes every load of the net
# that is nearer to the late loads than to the driver. The slew after the
# route is read from a fresh extraction, and the step fails on any pin
# still over its limit.
set buffer_cell BUFx4f_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
snapshot
set kept_guides [keep_guides]
global_route -start_incremental
set number 0
dict for {name late} $loads_of {
  set net    [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "route_slew: net $name has no driving cell"
  }
  lassign [$driver getAvgXY] ok dx dy
  set lx 0.0
  set ly 0.0
  foreach iterm $late {
    lassign [$iterm getAvgXY] ok x y
    set lx [expr {$lx + double($x) / [llength $late]}]
    set ly [expr {$ly + double($y) / [llength $late]}]
  }
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {hypot($x - $lx, $y - $ly) < hypot($x - $dx, $y - $dy)} {
      lappend far $iterm
    }
  }
  set bx [expr {round($dx + 0.2 * ($lx - $dx))}]
  set by [expr {round($dy + 0.2 * ($ly - $dy))}]
  incr number
  set loads [expr {[llength [$net getITerms]] - 1}]
  # The buffer is made in the database, whose changes the timer follows,
  # since the resizer's insert_buffer stopped in the placer's legal-position
  # search (signal 8 in dpl::Opendp::pointOffMacro) in a session after
  # extraction and the start of the incremental route. The legalisation
  # below places it.
  foreach kind {Inst Net} object [list slew_buffer_$number slew_net_$number] {
    if {[$block find$kind $object] ne "NULL"} {
      error "route_slew: the database already holds $object"
    }
  }
  set buffer  [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] slew_buffer_$number]
  set new_net [odb::dbNet_create $block slew_net_$number]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  puts [format "route_slew: %s: %s at (%.1f, %.1f) um for %d of %d loads, driver %s" \
    $name [$buffer getName] [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}] [llength $far] $loads \
    [[$driver getInst] getName]]
}

if {$number == 0} {
  global_route -end_incremental
  file copy -force $route_db $flow_dir/5_slew.odb
  puts "route_slew: no pin over its limit, 5_vt.odb copied"
  exit
}

set reroute [settle slew]
end_incremental slew $kept_guides $reroute
elapsed "incremental global route"

# =============================================================================
# Detailed route
# =============================================================================

# Every other net keeps its wires and its guides, so the router takes its
# wires as they are and routes the nets without wires. The router can stop
# on a pin without an access point (DRT-1231) on a net that the step did not
# touch (run E18, where the kept nets had no guides). The wires of the nets
# of the pins that it names are then destroyed and the route runs again, at
# most three times.
set drc_report $report_dir/5_slew_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  set route_log ""
  if {![catch {tee -variable route_log [list detailed_route -drc_report_iter_step 5 \
                 -output_drc $drc_report -verbose 1]} message]} {
    break
  }
  if {$attempt > 3 || ![regexp {DRT-1231} "$message $route_log"]} {
    error "route_slew: detailed_route failed on attempt $attempt: $message"
  }
  set stuck {}
  foreach line [regexp -all -inline -line {^.*DRT-1231.*$} "$message\n$route_log"] {
    foreach {-> inst_name term_name} [regexp -all -inline {([^\s/()]+)/([^\s/().]+)} $line] {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [set iterm [$inst findITerm $term_name]] ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend stuck [$iterm getNet]
      }
    }
  }
  if {![llength $stuck]} {
    error "route_slew: DRT-1231 names no pin that can be found: $message"
  }
  puts "route_slew: DRT-1231 on attempt $attempt, [destroy_wires $stuck] more nets lose their wires"
}
elapsed "detailed route"

set markers 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set markers [regexp -all -line {^violation type:} [read $report]]
  close $report
}

set routed_db $flow_dir/5_slew_routed.odb
write_db $routed_db
set route_db $routed_db

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "route_slew: $net [$net getName] has no wires"
    incr unrouted
  }
}
if {$unrouted || $markers} {
  error "route_slew: $unrouted nets without wires and $markers router markers; the database is $routed_db"
}

# =============================================================================
# Reports
# =============================================================================

extract_and_read
set after [figures]

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} \
  > $report_dir/5_slew_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $report_dir/5_slew_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_slew_electrical.rpt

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
  [format "%-24s %10d" "buffers added"   [dict get $totals added]] \
  [format "%-24s %10d" "nets rerouted"   [dict get $totals nets]] \
  [format "%-24s %10d" "router markers"  $markers] \
  [format "%-24s %10d s" "run time"      [expr {[clock seconds] - $start}]]
set summary_file [open $report_dir/5_slew_summary.txt w]
puts $summary_file [format "%-24s %10s %10s" "" before after]
puts $summary_file [join $summary \n]
close $summary_file
puts [join $summary \n]

if {[dict get $after slews] || [dict get $after caps]} {
  error "route_slew: [dict get $after slews] slew and [dict get $after caps] capacitance misses are left; the database is $routed_db"
}
file rename -force $routed_db $flow_dir/5_slew.odb
