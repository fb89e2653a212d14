# =============================================================================
# clock_leaves.tcl   Leaf splits for clock pins slow at TT
# =============================================================================

set block [ord::get_db_block]

# Leaves whose worst clock pin is above 55 ps at TT are split. The 5 ps
# under the specification's 60 ps is kept for what can still raise a leaf
# left whole, chiefly the load of clones on its parent (runs/clock_leaves.rst).
# CLOCK_LEAF_NETS names leaf nets to split whatever their slew.
set leaf_slew_limit [expr {[info exists ::env(CLOCK_LEAF_SLEW)] ? $::env(CLOCK_LEAF_SLEW) : 55.0}]
set named_leaves    [expr {[info exists ::env(CLOCK_LEAF_NETS)] ? $::env(CLOCK_LEAF_NETS) : {}}]
set leaf_rounds     3
set leaf_start      [clock seconds]
set leaf_dir        [file join $flow_dir clock_leaves]
file mkdir $leaf_dir

# =============================================================================
# Clock tree
# =============================================================================

# The tree is walked from the clock ports through buffers and clock gates.
# Every net gets a short name for the typical session, and every cell the
# pins it has on the tree.
proc walk_tree {} {
  set ::tree_nets   {}
  set ::tree_cells  [dict create]
  set ::sink_pins   [dict create]
  set ::sink_objects [dict create]
  set ::short_names [dict create]
  set pending {}
  foreach port {clk ring_clk} {
    set pin [sta::get_port_pin_error port $port]
    set net [get_nets $port]
    dict set ::short_names [get_full_name $net] $port
    lappend pending [list $net $pin]
  }
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net driver
    set pending [lrange $pending 1 end]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell   [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set port   [get_property $pin lib_pin_name]
      set name   [get_full_name $cell]
      if {![dict exists $::tree_cells $name]} {
        dict set ::tree_cells $name [list i[dict size $::tree_cells] $master {}]
      }
      set cell_entry [dict get $::tree_cells $name]
      if {[string match BUF* $master] || ([string match ICG* $master] && $port eq "CLK")} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set next   [get_nets -of_objects $output]
        set next_name n[dict size $::short_names]
        dict set ::short_names [get_full_name $next] $next_name
        lset cell_entry 2 [list $port [dict get $::short_names [get_full_name $net]] \
          [get_property $output lib_pin_name] $next_name]
        lappend pending [list $next $output]
      } else {
        lset cell_entry 2 [concat [lindex $cell_entry 2] [list $port [dict get $::short_names [get_full_name $net]]]]
        dict set ::sink_pins [get_full_name $pin] [get_full_name $net]
        dict set ::sink_objects [get_full_name $pin] $pin
      }
      dict set ::tree_cells $name $cell_entry
      lappend loads $pin
    }
    lappend ::tree_nets [list $net $driver $loads]
  }
}

proc short_pin {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  return [lindex [dict get $::tree_cells $cell] 0]/[get_property $pin lib_pin_name]
}

# =============================================================================
# Typical session
# =============================================================================

# Repair times every scene of the session, and the estimator keeps wire RC
# only for the scenes that existed when common.tcl was read, so a typical
# scene cannot be added here. The tree is written out instead, with each
# net's pi model and Elmore delays as this session reduces them, and
# timed by OpenSTA on its own at one corner.
proc write_tree {} {
  set verilog [open $::leaf_dir/tree.v w]
  puts $verilog "module clock_tree (clk, ring_clk);"
  puts $verilog "  input clk;\n  input ring_clk;"
  foreach short [dict values $::short_names] {
    if {$short ni {clk ring_clk}} {
      puts $verilog "  wire $short;"
    }
  }
  dict for {name cell} $::tree_cells {
    lassign $cell short master pins
    set ports [lmap {port net} $pins {format ".%s(%s)" $port $net}]
    puts $verilog "  $master $short ([join $ports {, }]);"
  }
  puts $verilog "endmodule"
  close $verilog

  set parasitics [open $::leaf_dir/tree_rc.tcl w]
  foreach tree_net $::tree_nets {
    lassign $tree_net net driver loads
    set pi [sta::find_pi_elmore $driver rise max]
    if {[llength $pi] != 3} {
      continue
    }
    set elmores {}
    foreach load $loads {
      set elmore [lindex [sta::find_elmore $driver $load rise max] 0]
      if {[string is double -strict $elmore]} {
        lappend elmores [short_pin $load] $elmore
      }
    }
    puts $parasitics [list net_rc [short_pin $driver] {*}$pi $elmores]
  }
  close $parasitics
}

proc corner_views {process} {
  set views {}
  foreach vt {LVT RVT SLVT} {
    foreach {group release suffix} {AO 211120 lib.gz INVBUF 220122 lib.gz OA 211120 lib.gz SIMPLE 211120 lib.gz SEQ 220123 lib} {
      lappend views $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.$suffix
    }
  }
  foreach macro $::macros {
    lappend views $::platform_dir/lib/NLDM/$macro.lib
  }
  return $views
}

# Slews of the sink pins at one corner (SS or TT), in ps, by full pin name
proc corner_slews {process} {
  set script [open $::leaf_dir/time_$process.tcl w]
  foreach view [corner_views $process] {
    puts $script [list read_liberty $view]
  }
  puts $script [list read_verilog $::leaf_dir/tree.v]
  puts $script "link_design clock_tree"

  # The constraints drive every input, the clocks too, with this cell.
  puts $script "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[get_ports {clk ring_clk}\]"
  puts $script {
proc net_rc {driver c2 rpi c1 elmores} {
  set driver_pin [sta::get_port_pin_error driver $driver]
  foreach edge {rise fall} {
    sta::set_pi_model_cmd $driver_pin $edge all $c2 $rpi $c1
    foreach {load elmore} $elmores {
      sta::set_elmore_cmd $driver_pin [sta::get_port_pin_error load $load] $edge all $elmore
    }
  }
}}
  puts $script [list source $::leaf_dir/tree_rc.tcl]
  puts $script [list set out_file $::leaf_dir/slews_$process.txt]
  puts $script {set out [open $out_file w]}
  puts $script {foreach pin [get_pins */*] {
  if {[get_property $pin direction] eq "input"} {
    puts $out "[get_full_name $pin] [get_property $pin slew_max]"
  }
}
close $out}
  close $script

  file delete -force $::leaf_dir/slews_$process.txt
  if {[catch {exec sta -no_init -no_splash -threads 1 -exit $::leaf_dir/time_$process.tcl >& $::leaf_dir/time_$process.log} message]} {
    error "clock_leaves: OpenSTA at $process failed, see $::leaf_dir/time_$process.log: $message"
  }
  if {![file exists $::leaf_dir/slews_$process.txt]} {
    error "clock_leaves: OpenSTA at $process wrote no slews, see $::leaf_dir/time_$process.log"
  }

  set by_short [dict create]
  set file [open $::leaf_dir/slews_$process.txt]
  foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "clock_leaves: unreadable line in slews_$process.txt: $line"
    }
    dict set by_short {*}$line
  }
  close $file

  set slews [dict create]
  dict for {pin_name pin} $::sink_objects {
    set short [short_pin $pin]
    if {![dict exists $by_short $short]} {
      error "clock_leaves: OpenSTA at $process gave no slew for $pin_name"
    }
    dict set slews $pin_name [dict get $by_short $short]
  }
  return $slews
}

# =============================================================================
# Leaf nets
# =============================================================================

# Leaf nets are tree nets (named clk_*_net or ring_clk_*_net) driven by a
# buffer, whose loads are all register or macro clock pins.
proc leaf_nets {} {
  set leaves {}
  foreach tree_net $::tree_nets {
    lassign $tree_net net driver loads
    set name [get_full_name $net]
    if {![regexp {^(ring_)?clk_.+_net$} $name] || [get_property $driver is_port]} {
      continue
    }
    set leaf 1
    foreach load $loads {
      if {![dict exists $::sink_pins [get_full_name $load]]} {
        set leaf 0
      }
    }
    if {$leaf && [string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
      lappend leaves $name
    }
  }
  return $leaves
}

# Worst sink slew of each leaf net
proc leaf_worst {slews} {
  set worst [dict create]
  dict for {pin_name slew} $slews {
    set net [dict get $::sink_pins $pin_name]
    if {![dict exists $worst $net] || $slew > [dict get $worst $net]} {
      dict set worst $net $slew
    }
  }
  return $worst
}

proc pins_over {slews limit} {
  return [llength [lmap slew [dict values $slews] {expr {$slew > $limit ? 1 : [continue]}}]]
}

proc iterm_place {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# =============================================================================
# Split
# =============================================================================

# The sinks are cut at the median across the longer side of their box, and
# a clone of the leaf buffer on the same parent net takes the half farther
# from the buffer, so every sink keeps its number of stages.
proc split_leaf {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    } else {
      lappend sinks [list {*}[iterm_place $iterm] $iterm]
    }
  }
  if {[llength $sinks] < 2} {
    return ""
  }

  set xs    [lmap sink $sinks {lindex $sink 0}]
  set ys    [lmap sink $sinks {lindex $sink 1}]
  set axis  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sinks [lsort -integer -index $axis $sinks]
  set half  [expr {[llength $sinks] / 2}]
  set parts [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]]

  set box      [$leaf getBBox]
  set leaf_x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set leaf_y   [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance -1
  foreach part $parts {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $part {lindex $sink 0}]] / double([llength $part]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / double([llength $part]))}]
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > $distance} {
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      set far      $part
      set far_x    $x
      set far_y    $y
    }
  }

  # New names end in _split, and a net never takes the name of a cell.
  set base  [$leaf getName]_split
  set name  $base
  set count 1
  while {[$::block findInst $name] ne "NULL" || [$::block findNet ${name}_net] ne "NULL" ||
         [$::block findNet $name] ne "NULL" || [$::block findInst ${name}_net] ne "NULL"} {
    set name ${base}_[incr count]
  }

  set master [$leaf getMaster]
  set clone  [odb::dbInst_create $::block $master $name]
  $clone setLocation [expr {$far_x - [$master getWidth] / 2}] [expr {$far_y - [$master getHeight] / 2}]
  $clone setPlacementStatus PLACED
  set clone_net [odb::dbNet_create $::block ${name}_net]
  $clone_net setSigType CLOCK

  foreach iterm [$leaf getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
      [$clone findITerm $pin] connect $parent
    } elseif {[$iterm isOutputSignal]} {
      [$clone findITerm $pin] connect $clone_net
    }
  }
  foreach sink $far {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $clone_net
  }
  return [list $clone_net $parent]
}

# =============================================================================
# Measurement check
# =============================================================================

# The slow corner timed on its own must give the slews of this session's
# slow scene, or the written tree and its parasitics are not the design's.
# Each sink may differ by 0.5 ps or 1.5% of the session's slew, whichever is
# larger. Below 100 ps the two agree within 0.01 ps. On a leaf of pass 11
# routed on M2 to M4 (Elmore delays of 39 to 43 ps, slews of 101 to 110 ps),
# the tree timed on its own read up to 1.21 ps (1.1%) less at 9 sinks
# (runs/storm_and_slots.rst, section 7); such a leaf is split either way.
walk_tree
write_tree
set leaves [leaf_nets]
if {[llength $leaves] == 0} {
  error "clock_leaves: no leaf net of a clock tree in the design"
}
foreach name $named_leaves {
  if {$name ni $leaves} {
    error "clock_leaves: $name is not a leaf net of the clock tree"
  }
}

set check_slews [corner_slews SS]
set check_worst 0.0
set check_over  {}
dict for {pin_name slew} $check_slews {
  set session [get_property [dict get $sink_objects $pin_name] slew_max]
  set check_worst [expr {max($check_worst, abs($session - $slew))}]
  if {abs($session - $slew) > max(0.5, 0.015 * $session)} {
    lappend check_over [format "%s %.2f ps against %.2f ps" $pin_name $slew $session]
  }
}
if {[llength $check_over] > 0} {
  error [format "clock_leaves: the tree timed on its own is off the slow scene at %d sinks, first %s" \
    [llength $check_over] [lindex $check_over 0]]
}
puts [format "clock_leaves: %d sinks at SS within %.3f ps of the slow scene" [dict size $check_slews] $check_worst]

# =============================================================================
# Rounds
# =============================================================================

set slews_before [corner_slews TT]
puts [format "clock_leaves: %d leaf nets, %d sinks, worst %.1f ps at TT, %d over %.1f ps, %d over 60 ps" \
  [llength $leaves] [dict size $slews_before] [tcl::mathfunc::max {*}[dict values $slews_before]] \
  [pins_over $slews_before $leaf_slew_limit] $leaf_slew_limit [pins_over $slews_before 60.0]]

set split_nets   [dict create]
set slews        $slews_before
set owner_before $sink_pins
for {set round 1} {$round <= $leaf_rounds} {incr round} {
  set chosen [expr {$round == 1 ? $named_leaves : {}}]
  dict for {name worst} [leaf_worst $slews] {
    if {$worst > $leaf_slew_limit && $name in $leaves && $name ni $chosen} {
      lappend chosen $name
    }
  }

  set changed {}
  foreach name $chosen {
    set result [split_leaf [$block findNet $name]]
    if {$result eq ""} {
      puts "clock_leaves: $name has one sink and stays as it is"
      continue
    }
    lassign $result clone_net parent
    dict lappend split_nets $name [$clone_net getName]
    lappend changed $name [$clone_net getName] [$parent getName]
  }
  set split_count [expr {[llength $changed] / 3}]
  if {[llength $changed] == 0} {
    break
  }

  # The changed nets are estimated on Steiner trees, whatever the source of
  # the other parasitics, and read low against their later routes.
  foreach name [lsort -unique $changed] {
    est::estimate_parasitic_net [sta::find_net $name]
  }
  walk_tree
  write_tree
  set leaves [leaf_nets]
  set slews  [corner_slews TT]
  puts "clock_leaves: round $round split $split_count leaves"
}

# =============================================================================
# Report
# =============================================================================

# Each split leaf is listed with its sinks, their slews before and after,
# and the net that drives each sink now.
dict for {name clones} $split_nets {
  puts "clock_leaves: $name split, [join $clones {, }] added"
  set rows {}
  foreach pin_name [dict keys [dict filter $owner_before value $name]] {
    lappend rows [list $pin_name [dict get $slews_before $pin_name] [dict get $slews $pin_name] [dict get $sink_pins $pin_name]]
  }
  foreach row [lsort -real -decreasing -index 1 $rows] {
    puts [format "clock_leaves:   %-72s %6.1f %6.1f ps  %s" {*}$row]
  }
}

# Sinks of leaves left whole change only through the added load on their
# parent, which the margin under 60 ps has to cover.
set shift 0.0
dict for {pin_name net} $sink_pins {
  if {[dict exists $owner_before $pin_name] && [dict get $owner_before $pin_name] eq $net && ![dict exists $split_nets $net]} {
    set shift [expr {max($shift, [dict get $slews $pin_name] - [dict get $slews_before $pin_name])}]
  }
}

puts [format "clock_leaves: %d leaves split, %d leaf nets, worst %.1f ps at TT, %d over %.1f ps, %d over 60 ps, %.2f ps worst rise on leaves left whole, split nets estimated (%d s)" \
  [llength [concat {*}[dict values $split_nets]]] [llength $leaves] [tcl::mathfunc::max {*}[dict values $slews]] \
  [pins_over $slews $leaf_slew_limit] $leaf_slew_limit [pins_over $slews 60.0] $shift [expr {[clock seconds] - $leaf_start}]]
