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
set db    [ord::get_db]

source $script_dir/clock_gates.tcl

# =============================================================================
# Tree plan
# =============================================================================

# The tree is built here level by level from the leaves up, rather than by
# clock_tree_synthesis, so that every clk register sits behind the same
# number of cells. A clock gate takes the place of a region buffer and
# drives one gate buffer beside it. A gate whose registers spread over
# several groups takes its clock a level higher, up to the trunk, since
# its wires are as long as those of that level. The macro pins hang one
# cell higher than the flops, so their clock leads by about a leaf delay.
#
#   free register    root trunk2 trunk1 branch region group       leaf
#   gated register   root trunk2 trunk1 branch gate   gate buffer leaf
#   spread gate      root trunk2 trunk1 gate   gate buffer  gate group leaf
#   macro clock pin  root trunk2 trunk1 branch region macro buffer
#
# Spans are half-perimeters in um, loads in fF at the slow corner.
set leaf_sinks      32
set leaf_span       45.0
set group_fanout    8
set group_span      70.0
set region_fanout   8
set region_span     110.0
set branch_fanout   10
set branch_span     120.0
set trunk_fanout    12
set top_fanout      4
set trunk_pull      0.25
set top_pull        0.5

# The clock nets are estimated on M5 (common.tcl), 0.172 fF per um.
set wire_cap_per_um 0.172

# Buffer for a load, each near 30 ps at the slow corner. The root is the
# largest whatever its load.
set buffer_loads {
  BUFx8_ASAP7_75t_SL     20
  BUFx12f_ASAP7_75t_SL   45
  BUFx16f_ASAP7_75t_SL   70
  BUFx24_ASAP7_75t_SL    1e9
}
set root_buffer BUFx24_ASAP7_75t_SL

# =============================================================================
# Tree procedures
# =============================================================================

# Items are {x y weight payload}, in database units. A set is cut at its
# weighted median across its longer side, into parts of nearly equal
# weight, until each part fits the weight and the span.
proc split_groups {items max_weight max_span} {
  set weight 0
  set x_min 1e30
  set x_max -1e30
  set y_min 1e30
  set y_max -1e30
  foreach item $items {
    lassign $item x y item_weight
    set weight [expr {$weight + $item_weight}]
    set x_min  [expr {min($x_min, $x)}]
    set x_max  [expr {max($x_max, $x)}]
    set y_min  [expr {min($y_min, $y)}]
    set y_max  [expr {max($y_max, $y)}]
  }
  set span [expr {($x_max - $x_min + $y_max - $y_min) / $::dbu}]
  if {[llength $items] == 1 || ($weight <= $max_weight && $span <= $max_span)} {
    return [list $items]
  }

  set parts  [expr {max(2, int(ceil(double($weight) / $max_weight)))}]
  set target [expr {double($weight) * ($parts / 2) / $parts}]
  set axis   [expr {($x_max - $x_min) >= ($y_max - $y_min) ? 0 : 1}]
  set items  [lsort -real -index $axis $items]
  set sum    0
  set cut    0
  while {$cut < [llength $items] - 1 && $sum + [lindex $items $cut 2] <= $target} {
    set sum [expr {$sum + [lindex $items $cut 2]}]
    incr cut
  }
  set cut [expr {max(1, $cut)}]
  return [concat [split_groups [lrange $items 0 [expr {$cut - 1}]] $max_weight $max_span] \
                 [split_groups [lrange $items $cut end] $max_weight $max_span]]
}

proc new_node {kind x y children} {
  set id [incr ::node_count]
  set ::node_kind($id)     $kind
  set ::node_x($id)        $x
  set ::node_y($id)        $y
  set ::node_children($id) $children
  return $id
}

proc node_items {ids} {
  return [lmap id $ids {list $::node_x($id) $::node_y($id) 1 $id}]
}

proc mean_place {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
}

proc iterm_place {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One node for each group, at the mean place of its members
proc level_nodes {kind groups} {
  set ids {}
  foreach group $groups {
    lappend ids [new_node $kind {*}[mean_place $group] [lmap item $group {lindex $item 3}]]
  }
  return $ids
}

proc pin_cap {master pin} {
  if {![info exists ::pin_caps($master/$pin)]} {
    set cap 0.0
    foreach lib_pin [get_lib_pins -quiet */$master/$pin] {
      set cap [expr {max($cap, [get_property $lib_pin capacitance])}]
    }
    if {$cap == 0.0} {
      error "cts: no capacitance for $master/$pin"
    }
    set ::pin_caps($master/$pin) $cap
  }
  return $::pin_caps($master/$pin)
}

# Wire of a net from its driver at x y to its loads, as the half-perimeter
# or, for many loads, the expected Steiner length over their box.
proc wire_cap {x y points} {
  set x_min $x
  set x_max $x
  set y_min $y
  set y_max $y
  foreach point $points {
    lassign $point px py
    set x_min [expr {min($x_min, $px)}]
    set x_max [expr {max($x_max, $px)}]
    set y_min [expr {min($y_min, $py)}]
    set y_max [expr {max($y_max, $py)}]
  }
  set width  [expr {double($x_max - $x_min) / $::dbu}]
  set height [expr {double($y_max - $y_min) / $::dbu}]
  set length [expr {max($width + $height, 0.75 * sqrt(([llength $points] + 1) * $width * $height))}]
  return [expr {$length * $::wire_cap_per_um}]
}

proc pick_buffer {load} {
  foreach {master limit} $::buffer_loads {
    if {$load <= $limit} {
      return $master
    }
  }
}

proc make_buffer {name master x y} {
  if {[$::block findInst $name] ne "NULL"} {
    error "cts: instance $name exists already"
  }
  set cell [$::db findMaster $master]
  set inst [odb::dbInst_create $::block $cell $name]
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc make_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "cts: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc move_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# =============================================================================
# Sinks
# =============================================================================

set node_count 0
set clock_net  [$block findNet clk]
set ring_net   [$block findNet ring_clk]
if {$clock_net eq "NULL" || $ring_net eq "NULL"} {
  error "cts: net clk or ring_clk is missing"
}

set free_items  {}
set gate_insts  {}
set macro_pins  [dict create]
foreach iterm [$clock_net getITerms] {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  if {[string match ICG* $master] && $pin eq "CLK"} {
    lappend gate_insts $inst
  } elseif {[[$inst getMaster] isBlock] && $pin in {clk rclk wclk}} {
    dict lappend macro_pins [$inst getName] $iterm
  } elseif {[string match SDFH* $master] && $pin eq "CLK"} {
    lappend free_items [list {*}[iterm_place $iterm] 1 $iterm]
  } else {
    error "cts: clk reaches $master [$inst getName]/$pin"
  }
}

set ring_items {}
foreach iterm [$ring_net getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {![string match SDFH* $master] || [[$iterm getMTerm] getName] ne "CLK"} {
    error "cts: ring_clk reaches $master [[$iterm getInst] getName]"
  }
  lappend ring_items [list {*}[iterm_place $iterm] 1 $iterm]
}

# =============================================================================
# Leaves, gates and macro buffers
# =============================================================================

set free_leaves [level_nodes leaf [split_groups $free_items $leaf_sinks $leaf_span]]

set gate_tiers  [dict create 0 {} 1 {} 2 {} 3 {}]
set leaf_tiers  [dict create 0 {} 1 {} 2 {} 3 {}]
foreach gate $gate_insts {
  set items {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      error "cts: [$gate getName] drives [[$iterm getInst] getName]"
    }
    lappend items [list {*}[iterm_place $iterm] 1 $iterm]
  }
  set leaves  [level_nodes leaf [split_groups $items $leaf_sinks $leaf_span]]
  set groups  [split_groups [node_items $leaves] $group_fanout $group_span]
  set tier    0
  set below   $leaves
  if {[llength $groups] > 1} {
    set tier    1
    set below   [level_nodes gate_group $groups]
    set regions [split_groups [node_items $below] $region_fanout $region_span]
    if {[llength $regions] > 1} {
      set tier     2
      set below    [level_nodes gate_region $regions]
      set branches [split_groups [node_items $below] $branch_fanout $branch_span]
      if {[llength $branches] > 1} {
        set tier  3
        set below [level_nodes gate_branch $branches]
      }
    }
  }

  # The gate buffer stands just east of the gate.
  set box    [$gate getBBox]
  set driver [new_node gate_buffer [expr {[$box xMax] + 2 * [$box getDY]}] [expr {([$box yMin] + [$box yMax]) / 2}] $below]
  set node   [new_node gate {*}[iterm_place [$gate findITerm CLK]] [list $driver]]
  set node_inst($node) $gate
  dict lappend gate_tiers $tier $node
  dict lappend leaf_tiers $tier {*}$leaves
}

set macro_nodes {}
dict for {name pins} $macro_pins {
  lappend macro_nodes [new_node macro {*}[mean_place [lmap pin $pins {iterm_place $pin}]] $pins]
}

# =============================================================================
# Upper levels
# =============================================================================

set group_nodes  [level_nodes group  [split_groups [node_items $free_leaves] $group_fanout $group_span]]
set region_nodes [level_nodes region [split_groups [node_items [concat $group_nodes $macro_nodes]] $region_fanout $region_span]]
set branch_nodes [level_nodes branch [split_groups [node_items [concat $region_nodes [dict get $gate_tiers 0]]] $branch_fanout $branch_span]]
set trunk_nodes  [level_nodes trunk1 [split_groups [node_items [concat $branch_nodes [dict get $gate_tiers 1]]] $trunk_fanout 1e9]]

# Gates of tiers 2 and 3 join the trunk one and two levels above trunk1.
set top_nodes    $trunk_nodes
set trunk_levels 1
while {1} {
  set tier      [expr {$trunk_levels + 1}]
  set top_nodes [concat $top_nodes [expr {$tier <= 3 ? [dict get $gate_tiers $tier] : {}}]]
  set later     [expr {$tier < 3 && [llength [dict get $gate_tiers 3]] > 0}]
  if {[llength $top_nodes] <= $top_fanout && !$later} {
    break
  }
  incr trunk_levels
  set top_nodes [level_nodes trunk$trunk_levels [split_groups [node_items $top_nodes] $top_fanout 1e9]]
}

# The root stands at the port.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core     [$block getCoreArea]
set root_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y   [expr {min([$core yMax] - 2000, ([$port_box yMin] + [$port_box yMax]) / 2)}]
set root     [new_node root $root_x $root_y $top_nodes]

# The trunk nets are the longest, and a trunk buffer at the centre of its
# loads leaves the net above it longer still. So trunk buffers, and the
# upper buffers of a spread gate, are drawn toward their parents from the
# top down, which shares the wire out between the two nets.
set pending [list $root]
while {[llength $pending] > 0} {
  set parent  [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach child $node_children($parent) {
    switch -glob $node_kind($child) {
      trunk1 - gate_branch - gate_region {
        set pull $trunk_pull
      }
      trunk* {
        set pull $top_pull
      }
      gate - gate_buffer {
        set pull 0.0
      }
      default {
        continue
      }
    }

    # A gate on the root or on trunk2 moves too, with its gate buffer,
    # since its weak input would otherwise end the longest wire.
    if {$node_kind($child) eq "gate" && ($node_kind($parent) eq "root" || [regexp {^trunk[2-9]} $node_kind($parent)])} {
      set pull $top_pull
    }
    set move_x [expr {round($pull * ($node_x($parent) - $node_x($child)))}]
    set move_y [expr {round($pull * ($node_y($parent) - $node_y($child)))}]
    set node_x($child) [expr {$node_x($child) + $move_x}]
    set node_y($child) [expr {$node_y($child) + $move_y}]
    if {$node_kind($child) eq "gate" && ($move_x != 0 || $move_y != 0)} {
      lassign [$node_inst($child) getLocation] gate_x gate_y
      $node_inst($child) setLocation [expr {$gate_x + $move_x}] [expr {$gate_y + $move_y}]
      set driver [lindex $node_children($child) 0]
      set node_x($driver) [expr {$node_x($driver) + $move_x}]
      set node_y($driver) [expr {$node_y($driver) + $move_y}]
    }
    lappend pending $child
  }
}

# ring_clk has a root at its port and leaves, all in channel 4.
set ring_leaves [level_nodes ring_leaf [split_groups $ring_items $leaf_sinks $leaf_span]]
set port_box    [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_root   [new_node ring_root [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
                   [expr {max([$core yMin] + 2000, ([$port_box yMin] + [$port_box yMax]) / 2)}] $ring_leaves]

# =============================================================================
# Buffer sizes
# =============================================================================

# Children are made before their parents, so one pass in order of creation
# sizes every buffer against the input pins of its loads.
for {set id 1} {$id <= $node_count} {incr id} {
  set kind $node_kind($id)
  if {$kind eq "gate"} {
    set node_master($id) [[$node_inst($id) getMaster] getName]
    set node_input($id)  [pin_cap $node_master($id) CLK]
    continue
  }
  set load   0.0
  set points {}
  if {$kind in {leaf ring_leaf macro}} {
    foreach iterm $node_children($id) {
      set load [expr {$load + [pin_cap [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
      lappend points [iterm_place $iterm]
    }
  } else {
    foreach child $node_children($id) {
      set load [expr {$load + $node_input($child)}]
      lappend points [list $node_x($child) $node_y($child)]
    }
  }
  set load [expr {$load + [wire_cap $node_x($id) $node_y($id) $points]}]
  set node_load($id)   $load
  set node_master($id) [expr {$kind eq "root" ? $root_buffer : [pick_buffer $load]}]
  set node_input($id)  [pin_cap $node_master($id) A]
}

# =============================================================================
# Instances and nets
# =============================================================================

# A net must not share its name with an instance: a SPEF names the inner
# nodes of net N as N:1, N:2 and so on, and a reader takes N:1 for pin 1
# of instance N, which leaves the net unannotated.
set serial [dict create]
for {set id 1} {$id <= $node_count} {incr id} {
  set kind $node_kind($id)
  if {$kind eq "gate"} {
    set node_net($id) [[$node_inst($id) findITerm GCLK] getNet]
    continue
  }
  if {$kind in {root ring_root}} {
    set name [dict get {root clk_root ring_root ring_clk_root} $kind]
  } else {
    dict incr serial $kind
    set prefix [expr {[string match ring_* $kind] ? "ring_clk_[string range $kind 5 end]" : "clk_$kind"}]
    set name "${prefix}_[dict get $serial $kind]"
  }
  set node_inst($id) [make_buffer $name $node_master($id) $node_x($id) $node_y($id)]
  set node_net($id)  [make_net ${name}_net]
  [$node_inst($id) findITerm Y] connect $node_net($id)
}

for {set id 1} {$id <= $node_count} {incr id} {
  set kind $node_kind($id)
  if {$kind in {leaf ring_leaf macro}} {
    foreach iterm $node_children($id) {
      move_pin $iterm $node_net($id)
    }
    continue
  }
  foreach child $node_children($id) {
    set pin [expr {$node_kind($child) eq "gate" ? "CLK" : "A"}]
    move_pin [$node_inst($child) findITerm $pin] $node_net($id)
  }
}
[$node_inst($root) findITerm A] connect $clock_net
[$node_inst($ring_root) findITerm A] connect $ring_net

foreach net [list $clock_net $ring_net] {
  if {[llength [$net getITerms]] != 1} {
    error "cts: [$net getName] still has [llength [$net getITerms]] pins"
  }
}

global_connect

# =============================================================================
# Sizes and balance
# =============================================================================

# Estimated loads leave some nets slow, so every buffer whose loads see a
# slew over slew_goal at the slow corner grows one size, for three rounds.
#
# The remaining spread is taken up from the top down: each buffer moves to
# LVT or RVT, keeping its footprint, as far as its latest leaf stays at or
# before the latest leaf of the tree (macro buffers aim macro_lead before
# it). A swap drops the wire estimate of the nets at the cell, so the added
# delay is predicted from the measured cell delay (LVT 1.18 and RVT 1.48
# times SLVT in the kit's tables, plus 15%), and the tree is measured again
# between the two passes.
set slew_goal      45.0
set macro_lead     20.0
set size_steps     {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set flavour_delay  {SL 1.0 L 1.18 R 1.48}

set ::clock_tree_built 1
read_sdc $sdc_file
unset_timing_derate

proc sta_pin {inst pin} {
  return [get_pins "[$inst getName]/$pin"]
}

proc load_pins {id} {
  if {$::node_kind($id) in {leaf ring_leaf macro}} {
    return [lmap iterm $::node_children($id) {sta_pin [$iterm getInst] [[$iterm getMTerm] getName]}]
  }
  return [lmap child $::node_children($id) {
    sta_pin $::node_inst($child) [expr {$::node_kind($child) eq "gate" ? "CLK" : "A"}]
  }]
}

for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set grown 0
  for {set id 1} {$id <= $node_count} {incr id} {
    if {$node_kind($id) eq "gate"} {
      continue
    }
    set slew 0.0
    foreach pin [load_pins $id] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set step [lsearch $size_steps $node_master($id)]
    if {$slew > $slew_goal && $step >= 0 && $step < [llength $size_steps] - 1} {
      set node_master($id) [lindex $size_steps [expr {$step + 1}]]
      $node_inst($id) swapMaster [$db findMaster $node_master($id)]
      incr grown
    }
  }
  puts "cts: size round $round, $grown buffers grown"
  if {$grown == 0} {
    break
  }
}
detailed_placement -max_displacement {50 50}
estimate_parasitics -placement

# Ends are the leaf and macro buffers, each judged by its output arrival
# plus its own wire to its latest sink.
set ends {}
for {set id 1} {$id <= $node_count} {incr id} {
  set ends_below($id) {}
  if {$node_kind($id) in {leaf macro}} {
    lappend ends $id
    set ends_below($id) [list $id]
  }
}
for {set id 1} {$id <= $node_count} {incr id} {
  if {$node_kind($id) ni {leaf macro ring_leaf}} {
    foreach child $node_children($id) {
      lappend ends_below($id) {*}$ends_below($child)
    }
  }
}

proc measure_ends {} {
  foreach id $::ends {
    set output [get_property [sta_pin $::node_inst($id) Y] arrival_max_rise]
    set latest $output
    foreach pin [load_pins $id] {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    set ::end_arrival($id) $latest
  }
}

proc flavour {master} {
  regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour
  return $flavour
}

measure_ends
set target 0.0
foreach id $ends {
  if {$node_kind($id) eq "leaf"} {
    set target [expr {max($target, $end_arrival($id))}]
  }
}

set swaps 0
for {set pass 1} {$pass <= 2} {incr pass} {
  if {$pass > 1} {
    estimate_parasitics -placement
    measure_ends
  }
  set pending [lmap child $node_children($root) {list $child 0.0}]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] id added
    set pending [lrange $pending 1 end]
    set room 1e9
    foreach end $ends_below($id) {
      set aim  [expr {$node_kind($end) eq "macro" ? $target - $macro_lead : $target}]
      set room [expr {min($room, $aim - $end_arrival($end) - $added)}]
    }

    # The slowest flavour whose extra delay fits the room, or the fastest
    # where even that is late
    if {$node_kind($id) ne "gate"} {
      set master  $node_master($id)
      set current [flavour $master]
      set delay   [expr {[get_property [sta_pin $node_inst($id) Y] arrival_max_rise] - \
                         [get_property [sta_pin $node_inst($id) A] arrival_max_rise]}]
      set base    [expr {$delay / [dict get $flavour_delay $current]}]
      set choice  SL
      set change  [expr {1.15 * $base * (1.0 - [dict get $flavour_delay $current])}]
      foreach option {L R} {
        set option_change [expr {1.15 * $base * ([dict get $flavour_delay $option] - [dict get $flavour_delay $current])}]
        if {$option_change <= $room} {
          set choice $option
          set change $option_change
        }
      }
      if {$choice ne $current} {
        set node_master($id) [regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$choice"]
        $node_inst($id) swapMaster [$db findMaster $node_master($id)]
        set added [expr {$added + $change}]
        incr swaps
      }
    }
    if {$node_kind($id) ni {leaf macro}} {
      foreach child $node_children($id) {
        lappend pending [list $child $added]
      }
    }
  }
}
puts [format "cts: %d flavour swaps toward the latest leaf at %.1f ps" $swaps $target]

# Level table of the tree report
set levels [dict create]
for {set id 1} {$id <= $node_count} {incr id} {
  dict lappend levels $node_kind($id) $id
}
set tree_lines [list [format "%-12s %6s %9s %9s  %s" level nodes "mean load" "max load" "cells"]]
set kinds [list root]
for {set level $trunk_levels} {$level >= 1} {incr level -1} {
  lappend kinds trunk$level
}
foreach kind [concat $kinds {branch region gate group gate_buffer gate_branch gate_region gate_group leaf macro ring_root ring_leaf}] {
  if {![dict exists $levels $kind]} {
    continue
  }
  set ids    [dict get $levels $kind]
  set loads  [lmap id $ids {expr {[info exists node_load($id)] ? $node_load($id) : [continue]}}]
  set counts [dict create]
  foreach id $ids {
    dict incr counts $node_master($id)
  }
  set cells [join [lmap {master count} $counts {format "%s %d" [regsub {_ASAP7_75t_} $master _] $count}] ", "]
  if {[llength $loads] > 0} {
    set mean [expr {[tcl::mathop::+ {*}$loads] / [llength $loads]}]
    lappend tree_lines [format "%-12s %6d %9.1f %9.1f  %s" $kind [llength $ids] $mean [tcl::mathfunc::max {*}$loads] $cells]
  } else {
    lappend tree_lines [format "%-12s %6d %9s %9s  %s" $kind [llength $ids] - - $cells]
  }
}
puts [join $tree_lines \n]

# =============================================================================
# Scan chains by leaf
# =============================================================================

# The chains are stitched again with the flops of each leaf net together,
# and with the bands cut by leaf. On P8 the bands by leaf took the hold
# buffers from 6,706 to 3,798 (T18, T19).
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

# Hold is repaired in rounds. The repairer ends a call once a pass seems to
# add fewer buffers than the pass before, and its count goes back to zero
# whenever it takes out a buffer that cost setup on a tight path, so on P8
# it stopped after two passes with 375 endpoints short (T10, RSZ-0064). A
# new call counts afresh, and rounds go on while they gain.
set hold_margin 12.0
proc hold_figures {} {
  return [list [expr {min([sta::worst_slack -scene slow -min], [sta::worst_slack -scene fast -min])}] \
               [expr {[sta::total_negative_slack -scene slow -min] + [sta::total_negative_slack -scene fast -min]}]]
}
lassign [hold_figures] hold_slack hold_total
for {set round 1} {$round <= 6} {incr round} {
  repair_timing -hold -hold_margin $hold_margin -verbose
  lassign [hold_figures] slack total
  puts [format "cts: hold round %d, worst %.1f ps, total %.1f ps" $round $slack $total]
  if {$slack >= $hold_margin || ($slack <= $hold_slack && $total <= $hold_total)} {
    break
  }
  set hold_slack $slack
  set hold_total $total
}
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

set setup_slack [sta::worst_slack -scene slow -max]
set setup_total [sta::total_negative_slack -scene slow -max]
set hold_slack  [sta::worst_slack -scene fast -min]
set hold_total  [sta::total_negative_slack -scene fast -min]

# Hold buffers are counted in the database, since the repairer's own count
# restarts whenever it takes a buffer out.
set hold_buffers 0
set hold_area    0.0
set cell_area    0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}

# Clock pin arrivals and slews at the slow corner, by sink group, with the
# constraints' 5% OCV as in the targets. Macros count every clock pin, the
# register files' wclk too.
set sink_group [dict create]
foreach {tier group} {0 gated 1 wide 2 wide 3 wide} {
  foreach id [dict get $leaf_tiers $tier] {
    dict set sink_group [$node_net($id) getName] $group
  }
}
foreach id $free_leaves {
  dict set sink_group [$node_net($id) getName] free
}
foreach id $macro_nodes {
  dict set sink_group [$node_net($id) getName] macros
}
foreach id $ring_leaves {
  dict set sink_group [$node_net($id) getName] ring_clk
}

set sinks [dict create]
set macros [get_cells -filter "ref_name =~ fake*" *]
foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects $macros -filter "is_clock == 1"]] {
  set iterm [sta::sta_to_db_pin $pin]
  set key   "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $sinks $key]} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || ![dict exists $sink_group [$net getName]]} {
    error "cts: $key is not on a leaf of the tree"
  }
  dict set sinks $key [list [dict get $sink_group [$net getName]] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}

set groups [dict create]
dict for {key sink} $sinks {
  lassign $sink group arrival slew
  dict lappend groups $group [list $arrival $slew]
  if {$group ne "ring_clk"} {
    dict lappend groups clk [list $arrival $slew]
  }
}
set clock_lines [list [format "%-10s %6s %9s %9s %9s %9s %9s %8s" group sinks "min ps" "median ps" "max ps" \
  "skew ps" "slew ps" "over 60"]]
foreach group {free gated wide macros clk ring_clk} {
  set arrivals [lsort -real [lmap sink [dict get $groups $group] {lindex $sink 0}]]
  set slews    [lsort -real [lmap sink [dict get $groups $group] {lindex $sink 1}]]
  set over     [llength [lmap slew $slews {expr {$slew > 60.0 ? 1 : [continue]}}]]
  lappend clock_lines [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %8d" $group [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals [expr {[llength $arrivals] / 2}]] [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [lindex $slews end] $over]
  if {$group eq "clk"} {
    set clock_insertion [lindex $arrivals end]
    set clock_skew      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    set slow_clock_pins $over
    set worst_slew      [lindex $slews end]
  }
}
set tree_file [open $report_dir/4_cts_tree.rpt w]
puts $tree_file "Tree levels, estimated loads in fF\n\n[join $tree_lines \n]\n"
puts $tree_file "Clock pins at the slow corner, placement parasitics, 5% OCV\n\n[join $clock_lines \n]"
close $tree_file
puts [join $clock_lines \n]

set summary [list \
  [format "%-28s %10.1f ps" "clk insertion (slow)"         $clock_insertion] \
  [format "%-28s %10.1f ps" "clk skew (slow)"              $clock_skew] \
  [format "%-28s %10.1f ps" "worst clk pin slew (slow)"    $worst_slew] \
  [format "%-28s %10d"      "clk pins over 60 ps (slow)"   $slow_clock_pins] \
  [format "%-28s %10.1f ps" "setup WNS (slow)"             $setup_slack] \
  [format "%-28s %10.1f ps" "setup TNS (slow)"             $setup_total] \
  [format "%-28s %10.1f ps" "hold WNS (fast)"              $hold_slack] \
  [format "%-28s %10.1f ps" "hold TNS (fast)"              $hold_total] \
  [format "%-28s %10d"      "hold buffers"                 $hold_buffers] \
  [format "%-28s %10.2f %%" "hold buffer area"             [expr {100.0 * $hold_area / $cell_area}]]]
set summary_file [open $report_dir/4_cts_summary.txt w]
puts $summary_file [join $summary \n]
close $summary_file
puts [join $summary \n]

write_db $flow_dir/4_cts.odb
