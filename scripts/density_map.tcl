# =============================================================================
# density_map.tcl   Standard-cell area per tile of a txe database
# =============================================================================
#
# Prints, for 20 um tiles, north up, the standard-cell area whose centre lies
# in the tile as a percentage of the tile's area outside macros. Tiles that
# are over 80% macro print as --. Taps, clock and hold buffers count.
#
#   DENSITY_DB=build/flow/5_grt.odb openroad -no_init -exit scripts/density_map.tcl

if {![info exists ::env(DENSITY_DB)]} {
  error "density_map.tcl: DENSITY_DB is not set"
}
read_db $::env(DENSITY_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]
set tile  20.0
set cols  [expr {int(ceil($die_w / $tile))}]
set rows  [expr {int(ceil($die_h / $tile))}]

array set cell_area  {}
array set macro_area {}

proc add {name key value} {
  upvar 1 $name sums
  if {![info exists sums($key)]} {
    set sums($key) 0.0
  }
  set sums($key) [expr {$sums($key) + $value}]
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0  [expr {[$box xMin] / double($dbu)}]
  set y0  [expr {[$box yMin] / double($dbu)}]
  set x1  [expr {[$box xMax] / double($dbu)}]
  set y1  [expr {[$box yMax] / double($dbu)}]
  if {[[$inst getMaster] isBlock]} {
    # A macro's area is shared out over the tiles that it covers.
    for {set c [expr {int($x0 / $tile)}]} {$c * $tile < $x1} {incr c} {
      for {set r [expr {int($y0 / $tile)}]} {$r * $tile < $y1} {incr r} {
        set dx [expr {min($x1, ($c + 1) * $tile) - max($x0, $c * $tile)}]
        set dy [expr {min($y1, ($r + 1) * $tile) - max($y0, $r * $tile)}]
        if {$dx > 0 && $dy > 0} {
          add macro_area $c,$r [expr {$dx * $dy}]
        }
      }
    }
  } else {
    set c [expr {int(($x0 + $x1) / 2 / $tile)}]
    set r [expr {int(($y0 + $y1) / 2 / $tile)}]
    add cell_area $c,$r [expr {($x1 - $x0) * ($y1 - $y0)}]
  }
}

puts "cell area per [expr {int($tile)}] um tile, percent of the tile outside macros (--: over 80% macro)"
set header "      "
for {set c 0} {$c < $cols} {incr c} {
  append header [format %6d [expr {int($c * $tile)}]]
}
puts $header
for {set r [expr {$rows - 1}]} {$r >= 0} {incr r -1} {
  set line [format %6d [expr {int($r * $tile)}]]
  for {set c 0} {$c < $cols} {incr c} {
    set tile_w [expr {min($die_w, ($c + 1) * $tile) - $c * $tile}]
    set tile_h [expr {min($die_h, ($r + 1) * $tile) - $r * $tile}]
    set macro  [expr {[info exists macro_area($c,$r)] ? $macro_area($c,$r) : 0.0}]
    set cells  [expr {[info exists cell_area($c,$r)] ? $cell_area($c,$r) : 0.0}]
    set free   [expr {$tile_w * $tile_h - $macro}]
    if {$free < 0.2 * $tile_w * $tile_h} {
      append line [format %6s --]
    } else {
      append line [format %6d [expr {int(round(100 * $cells / $free))}]]
    }
  }
  puts $line
}
