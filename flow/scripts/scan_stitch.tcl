# =============================================================================
# scan_stitch.tcl   Scan chains stitched by location after placement
# =============================================================================

set block      [ord::get_db_block]
set stitch_dir [file dirname [file normalize [info script]]]
set chain_file [file normalize [file join $stitch_dir .. .. build flow scan_chains.txt]]
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set chain_file [file join [file normalize $::env(FLOW_BUILD_DIR)] scan_chains.txt]
}

set core_chains  15
set chain_limit  1000
set bucket_width 5400
set by_clock_net [expr {[info exists ::scan_by_clock_net] && $::scan_by_clock_net}]

# -----------------------------------------------------------------------------
# Clock domain of every scan flop
# -----------------------------------------------------------------------------

# Each CLK net is traced back through clock gates, buffers and inverters to
# its port. Nets already traced are remembered by name.
set port_of_net [dict create]
set domain      [dict create]
set flops       {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  if {![string match SDFH* $master]} {
    error "scan_stitch: $master ([$inst getName]) is not a rising-edge scan flop"
  }
  lappend flops $inst

  set net   [[$inst findITerm CLK] getNet]
  set trail {}
  set port  ""
  while {$port eq ""} {
    if {$net eq "NULL"} {
      error "scan_stitch: the clock of [$inst getName] is not connected"
    }
    if {[dict exists $port_of_net [$net getName]]} {
      set port [dict get $port_of_net [$net getName]]
      break
    }
    lappend trail [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set gate      [$driver getInst]
    set gate_type [[$gate getMaster] getName]
    if {[string match ICG* $gate_type]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $gate_type]} {
      set net [[$gate findITerm A] getNet]
    } else {
      error "scan_stitch: the clock of [$inst getName] passes $gate_type [$gate getName]"
    }
  }
  foreach name $trail {
    dict set port_of_net $name $port
  }
  if {$port ne "clk" && $port ne "ring_clk"} {
    error "scan_stitch: [$inst getName] is clocked from port $port"
  }
  dict set domain [$inst getName] $port
}

# -----------------------------------------------------------------------------
# Synchroniser first stages
# -----------------------------------------------------------------------------

# A first stage takes D from a reset port or from a flop of the other clock,
# through buffers at most. txe_sync also names its first flop meta.
set first_stage [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {[regexp {(^|[./])meta[^./]*$} $name]} {
    dict set first_stage $name 1
    continue
  }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {rst_n ring_rst_n}} {
        dict set first_stage $name 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source      [$driver getInst]
    set source_type [[$source getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $source_type]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    if {[dict exists $domain [$source getName]] &&
        [dict get $domain [$source getName]] ne [dict get $domain $name]} {
      dict set first_stage $name 1
    }
    break
  }
}

# -----------------------------------------------------------------------------
# Chain membership
# -----------------------------------------------------------------------------

# Core flops are cut into 15 bands of equal count from south to north, so
# chain k runs at the height of its scan ports on the west edge.
set core_flops {}
set ring_flops {}
foreach inst $flops {
  set box   [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[dict get $domain [$inst getName]] eq "clk"} {
    lappend core_flops $entry
  } else {
    lappend ring_flops $entry
  }
}
set core_flops [lsort -integer -index 2 [lsort -integer -index 1 $core_flops]]

# Once the tree is built, the bands are cut by the centre of each leaf
# instead, so that a leaf seldom spreads over several chains. Each link
# between two leaves can cross a skew and need hold delay, and a leaf in
# one chain adds one such link where one spread over three adds three.
if {$by_clock_net} {
  set leaf_y [dict create]
  foreach entry $core_flops {
    dict lappend leaf_y [[[lindex $entry 0] findITerm CLK] getNet] [lindex $entry 2]
  }
  set keyed {}
  foreach entry $core_flops {
    set net     [[[lindex $entry 0] findITerm CLK] getNet]
    set heights [dict get $leaf_y $net]
    lappend keyed [list [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}] [$net getName] $entry]
  }
  set core_flops [lmap item [lsort -real -index 0 [lsort -index 1 $keyed]] {lindex $item 2}]
}

set members {}
set start   0
set count   [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {$count / $core_chains + ($chain < $count % $core_chains ? 1 : 0)}]
  lappend members [lrange $core_flops $start [expr {$start + $length - 1}]]
  incr start $length
}
lappend members $ring_flops

# The chains stay balanced when the flops outgrow the target length, and
# check_floorplan.py reports the excess, so the placement can go on.
set longest 0
foreach group $members {
  if {[llength $group] == 0} {
    error "scan_stitch: a chain has no flops"
  }
  set longest [expr {max($longest, [llength $group])}]
}
if {$longest > $chain_limit} {
  puts "scan_stitch: longest chain $longest flops, over the target of $chain_limit"
}

# -----------------------------------------------------------------------------
# Order within a chain
# -----------------------------------------------------------------------------

# The south half of a band runs east and the north half returns west, so
# both ends of a chain come back to its ports. Within a half the flops are
# swept in columns 5.4 um wide, up and down in turn.
proc chain_sweep {entries bucket_width direction} {
  set columns [dict create]
  foreach entry $entries {
    dict lappend columns [expr {[lindex $entry 1] / $bucket_width}] $entry
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$direction eq "west"} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set column [lsort -integer -index 2 [dict get $columns $key]]
    if {!$upward} {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set upward [expr {!$upward}]
  }
  return $order
}

proc pin_distance {box entry} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {abs($x - [lindex $entry 1]) + abs($y - [lindex $entry 2])}]
}

set chains {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set group [lsort -integer -index 2 [lindex $members $chain]]
  set half  [expr {[llength $group] / 2}]
  set order [concat \
    [chain_sweep [lrange $group 0 [expr {$half - 1}]] $bucket_width east] \
    [chain_sweep [lrange $group $half end] $bucket_width west]]

  # Once the tree is built, the flops of one leaf net are kept together in
  # the order of the sweep, so that only the links between leaves see skew.
  if {$by_clock_net} {
    set leaves [dict create]
    foreach entry $order {
      dict lappend leaves [[[lindex $entry 0] findITerm CLK] getNet] $entry
    }
    set order [concat {*}[dict values $leaves]]
  }

  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: port scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set in_box  [[lindex [$scan_in getBPins] 0] getBBox]
  set out_box [[lindex [$scan_out getBPins] 0] getBBox]
  set forward  [expr {[pin_distance $in_box [lindex $order 0]] + [pin_distance $out_box [lindex $order end]]}]
  set backward [expr {[pin_distance $in_box [lindex $order end]] + [pin_distance $out_box [lindex $order 0]]}]
  if {$backward < $forward} {
    set order [lreverse $order]
  }

  # The last flop drives scan_out, so it must not be a synchroniser's first
  # stage, and its QN must not already drive a port.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index 0]
    set output [[$inst findITerm QN] getNet]
    if {![dict exists $first_stage [$inst getName]] && [llength [$output getBTerms]] == 0} {
      break
    }
  }
  if {$index < 0} {
    error "scan_stitch: chain $chain has no flop that can end it"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  lappend chains [list $chain $scan_in $scan_out $order]
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

set report {}
foreach entry $chains {
  lassign $entry chain scan_in scan_out order

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }

  # After the tree the chain starts behind the port buffer that placement
  # gave scan_in, as scan_out keeps its own below. Without it the port
  # drove the first flop directly, and hold repair left those inputs.
  if {$by_clock_net && [llength [$previous getITerms]] == 1} {
    set port_load [lindex [$previous getITerms] 0]
    if {[string match BUF* [[[$port_load getInst] getMaster] getName]]} {
      set previous [[[$port_load getInst] findITerm Y] getNet]
    }
  }
  set dead {}
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_data [$inst findITerm SI]
    if {[$scan_data getNet] ne "NULL"} {
      lappend dead [$scan_data getNet]
    }
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out is tied low in the RTL, through a tie cell and often a buffer.
  # Once the port moves to the chain's last QN, that logic drives nothing
  # and is removed, net by net back to the tie, as is whatever drove the
  # scan inputs before. When the chains are stitched again after the tree,
  # the port keeps the buffer that placement gave it, and only its input
  # moves to the new last flop.
  set port_net    [$scan_out getNet]
  set port_buffer "NULL"
  if {$by_clock_net && $port_net ne "NULL" && [llength [$port_net getITerms]] == 1} {
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set port_buffer [$driver getInst]
    }
  }
  if {$port_buffer ne "NULL"} {
    set buffer_input [$port_buffer findITerm A]
    lappend dead [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    if {$by_clock_net} {
      error "scan_stitch: scan_out\[$chain\] has no port buffer"
    }
    lappend dead $port_net
    $scan_out disconnect
    $scan_out connect $previous
  }
  set dead [lsort -unique $dead]
  while {[llength $dead] > 0} {
    set net  [lindex $dead 0]
    set dead [lrange $dead 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    set loads   0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach driver $drivers {
      if {![regexp {^(TIE|BUF|HB|INV)} [[$driver getMaster] getName]]} {
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend dead [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  set length   [llength $order]
  set clock    [dict get $domain [[lindex $order 0 0] getName]]
  set inverted [expr {$length % 2}]
  lappend report [list $chain $clock $length $inverted [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}

# -----------------------------------------------------------------------------
# Chain file
# -----------------------------------------------------------------------------

# SDFH has only QN, so the bit seen at scan_out after a chain's length of
# shifts is the bit shifted in, inverted when the length is odd.
file mkdir [file dirname $chain_file]
set handle [open $chain_file w]
puts $handle "# chain  clock     flops  inverted  first flop / last flop"
foreach line $report {
  lassign $line chain clock length inverted first last
  puts $handle [format "%-7d  %-8s  %5d  %8d  %s %s" $chain $clock $length $inverted $first $last]
  puts [format "scan_stitch: chain %2d  %-8s  %4d flops  inverted %d" $chain $clock $length $inverted]
}
close $handle
puts "scan_stitch: [llength $flops] flops in [llength $report] chains, [dict size $first_stage] synchroniser first stages"
