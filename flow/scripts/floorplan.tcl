# =============================================================================
# floorplan.tcl   Outline, macro band, rows and taps of txe
# =============================================================================

set script_dir   [file dirname [file normalize [info script]]]
set flow_dir     [file normalize [file join $script_dir .. .. build flow]]
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set flow_dir [file normalize $::env(FLOW_BUILD_DIR)]
}
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]

set_thread_count 4

# =============================================================================
# Netlist
# =============================================================================

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeregfile_128x64 fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
  read_lef $platform_dir/lef/$macro.lef
}

read_verilog $flow_dir/1_synth.v
link_design txe

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Synthesis buffers are removed before the outline is sized, so that the
# utilization counts the logic that placement sees. Repair rebuilds the
# buffering on placed wires.
source $script_dir/liberty.tcl
remove_buffers

source $script_dir/scan_swap.tcl

# =============================================================================
# Outline
# =============================================================================

set site       [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# The swap has run, so every flop counts at its SDFH area.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was sized at RTL freeze (506c4c6) from the area after the
# swap, at 54%, with the die at 1.6:1, and is held for later RTL changes, so
# that the grid and its feed points stay where they are. The utilization
# printed below shows how far the present netlist has moved from 54%.
set core_width  [expr {5904 * $site_width}]
set core_height [expr {732 * $row_height}]

# A margin of 2.16 um is 8 rows, 40 sites and 45 tracks of M4 and M5, so the
# core origin keeps rows, sites and macro pins on their grids.
set margin      2160
set core_left   $margin
set core_bottom $margin
set core_right  [expr {$margin + $core_width}]
set core_top    [expr {$margin + $core_height}]

initialize_floorplan -site [$site getName] \
  -die_area  [list 0 0 [expr {($core_right + $margin) / double($dbu)}] [expr {($core_top + $margin) / double($dbu)}]] \
  -core_area [list [expr {$core_left / double($dbu)}] [expr {$core_bottom / double($dbu)}] \
                   [expr {$core_right / double($dbu)}] [expr {$core_top / double($dbu)}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, utilization %.2f%%, die aspect %.4f" \
  [expr {$core_width / double($dbu)}] [expr {$core_height / double($dbu)}] \
  [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / $core_width / $core_height}] \
  [expr {double($core_width + 2 * $margin) / ($core_height + 2 * $margin)}]]

# =============================================================================
# Macro band
# =============================================================================

# Columns from west to east, banks south first. Pins sit on the west edge in
# R0 and on the east edge in MY, and a channel follows every column marked 1.
set columns {
  fakeram7_256x32    avail   {0 1} MY 1
  fakeram7_256x32    avail   {2 3} R0 0
  fakeram_256x128    desc    {0}   MY 1
  fakeram_256x128    desc    {1}   R0 0
  fakeram_256x128    desc    {2}   MY 1
  fakeram_256x128    desc    {3}   R0 0
  fakeram7_256x256   context {0}   MY 1
  fakeram7_256x256   context {1}   R0 0
  fakeregfile_128x64 run     {0 1} MY 1
  fakeregfile_128x64 run     {2 3} R0 0
  fakeram_256x64     cq      {0 1} MY 0
}

# -----------------------------------------------------------------------------
# Macros by kind and bank
# -----------------------------------------------------------------------------

# The bank number follows the kind (u_cq_bank1) or, where the wrapper sits in
# a generate loop, is the only index in the path (g_bank[2].u_desc_bank).
set macro_masters [lsort -unique [lmap {master kind banks orient channel} $columns {set master}]]
set macros   [dict create]
set problems {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $macro_masters $master] < 0} {
    if {[[$inst getMaster] isBlock]} {
      lappend problems "[$inst getName] is a $master, which no column takes"
    }
    continue
  }

  set path    [string map {\\ {}} [$inst getName]]
  set matches [regexp -all -inline {(?:^|[./])u_(avail|desc|context|run|cq)_bank([0-9]*)(?=$|[./])} $path]
  if {[llength $matches] != 3} {
    lappend problems "$path ($master) names [expr {[llength $matches] / 3}] macro kinds, one expected"
    continue
  }
  lassign $matches -> kind bank
  if {$bank eq ""} {
    set indices [regexp -all -inline {\[([0-9]+)\]} $path]
    if {[llength $indices] != 2} {
      lappend problems "$path ($master) has no single bank index"
      continue
    }
    set bank [lindex $indices 1]
  }

  set key [list $kind [scan $bank %d]]
  if {[dict exists $macros $key]} {
    lappend problems "$path and [[dict get $macros $key] getName] are both $kind bank $bank"
    continue
  }
  dict set macros $key $inst
}

# Every column must find its banks, and every macro a column.
set assigned [dict create]
foreach {master kind banks orient channel} $columns {
  foreach bank $banks {
    set key [list $kind $bank]
    if {![dict exists $macros $key]} {
      lappend problems "column $kind bank $bank ($master) has no macro"
      continue
    }
    set inst [dict get $macros $key]
    if {[[$inst getMaster] getName] ne $master} {
      lappend problems "[$inst getName] is a [[$inst getMaster] getName], column $kind takes $master"
    }
    dict set assigned $key 1
  }
}
dict for {key inst} $macros {
  if {![dict exists $assigned $key]} {
    lappend problems "[$inst getName] ([lindex $key 0] bank [lindex $key 1]) is in no column"
  }
}
if {[llength $problems]} {
  foreach problem $problems {
    puts "floorplan: $problem"
  }
  error "floorplan: [llength $problems] faults in the macro assignment"
}

set column_sum    0
set channel_count 0
foreach {master kind banks orient channel} $columns {
  set column_sum [expr {$column_sum + [[$db findMaster $master] getWidth]}]
  incr channel_count $channel
}

# Macro origins step on a 0.432 um grid, the common multiple of the site
# width and the M5 pitch. Snapping can add up to one step a column.
set keepout     6048
set grid        432
set channel_min 8000
set snap_slack  [expr {[llength $columns] / 5 * $grid}]
set band_need   [expr {$column_sum + ($channel_count + 1) * $channel_min + 2 * $keepout}]
if {$band_need + $snap_slack > $core_width} {
  error [format "floorplan: the macro band needs %.1f um (%d columns, %d channels and the east pin channel of 8 um, two %.1f um columns) but the core is %.1f um wide" \
    [expr {($band_need + $snap_slack) / double($dbu)}] [expr {[llength $columns] / 5}] $channel_count \
    [expr {$keepout / double($dbu)}] [expr {$core_width / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# Channel widths from the pins that face them
# -----------------------------------------------------------------------------

# No logic stands beside the band, so every macro wire leaves through a
# channel and then runs north over the macros, where M5 and M7 are free;
# over the macros only M6 runs east to west. Each channel, and the completion
# queue's pin channel in the east column, is 8 um wide plus a share of the
# width left over in proportion to the signal pins that face it.
proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

set column_pins {}
foreach {master kind banks orient channel} $columns {
  lappend column_pins [expr {[llength $banks] * [signal_pins [$db findMaster $master]]}]
}
set facing_pins {}
set index 0
foreach {master kind banks orient channel} $columns {
  if {$channel} {
    lappend facing_pins [expr {[lindex $column_pins $index] + [lindex $column_pins [expr {$index + 1}]]}]
  }
  incr index
}
lassign [lrange $columns end-4 end] last_master last_kind last_banks last_orient
set east_pins [expr {$last_orient eq "MY" ? [lindex $column_pins end] : 0}]

set spare      [expr {$core_width - $band_need - $snap_slack}]
set total_pins [expr {[tcl::mathop::+ {*}$facing_pins] + $east_pins}]
set channel_widths [lmap pins $facing_pins {
  expr {$channel_min + $spare * $pins / $total_pins / $grid * $grid}
}]

# Banks of a stack stand 0.096 um apart, two M4 tracks, so that the upper
# bank keeps its pins on the track grid. Every macro's M4 obstruction is
# wide, so M4 needs 0.072 um to it, and the supply bar on an upper bank's
# south edge starts at the edge itself. Stacked flush, the lowest signal pin
# stood 0.048 um from the bank below and the router left three spacing
# markers there (R11).
set stack_gap 96

# Place columns
set x        [expr {$core_left + $keepout}]
set band_top $core_bottom
set channels {}
set used     0
set index    0
foreach {master kind banks orient has_channel} $columns {
  set width [[$db findMaster $master] getWidth]
  set y     $core_bottom
  foreach bank $banks {
    set inst [dict get $macros [list $kind $bank]]
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    $inst setPlacementStatus LOCKED
    set top [expr {$y + [[$inst getMaster] getHeight]}]
    set y   [expr {$top + $stack_gap}]
    incr used
  }
  set band_top [expr {max($band_top, $top)}]
  set right    [expr {$x + $width}]
  set x        $right
  if {$has_channel} {
    set x [expr {$x + [lindex $channel_widths $index]}]
    incr index
  }
  set x [expr {($x + $grid - 1) / $grid * $grid}]
  if {$has_channel} {
    lappend channels $right $x
  }
}
if {$used != [dict size $macros]} {
  error "floorplan: [dict size $macros] macros found, $used placed"
}
if {$core_right - $right < $keepout} {
  error [format "floorplan: the east column is %.3f um wide, under the %.3f um keep-out" \
    [expr {($core_right - $right) / double($dbu)}] [expr {$keepout / double($dbu)}]]
}

puts [format "floorplan: band %.3f um tall, west column %.3f um, east column %.3f um" \
  [expr {($band_top - $core_bottom) / double($dbu)}] [expr {$keepout / double($dbu)}] \
  [expr {($core_right - $right) / double($dbu)}]]
foreach {channel_left channel_right} $channels {
  puts [format "floorplan: channel %8.3f to %8.3f um, %.3f um wide" \
    [expr {$channel_left / double($dbu)}] [expr {$channel_right / double($dbu)}] \
    [expr {($channel_right - $channel_left) / double($dbu)}]]
}

# =============================================================================
# Blockages, rows and taps
# =============================================================================

# The placer would fill the channels with logic and crowd their mouths, so
# each channel and 10 um above it take only repair buffers.
set mouth 10000
foreach {channel_left channel_right} $channels {
  set blockage [odb::dbBlockage_create $block $channel_left $core_bottom $channel_right [expr {$band_top + $mouth}]]
  $blockage setSoft
}

# The completion queue's pin channel, between its column and the east
# pass-through column, is kept the same way.
if {$east_pins} {
  set blockage [odb::dbBlockage_create $block $right $core_bottom [expr {$core_right - $keepout}] [expr {$band_top + $mouth}]]
  $blockage setSoft
}

# The kit's TAPCELL is also the endcap, so every row segment beside a macro
# ends in a tap, however short it is.
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   2 \
  -halo_width_y   2

# =============================================================================
# Pins, grid and database
# =============================================================================

source $script_dir/pins.tcl
source $script_dir/pdn.tcl

write_db $flow_dir/2_floorplan.odb
