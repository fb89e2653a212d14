# =============================================================================
# clock_gates.tcl   Clock gates moved beside their registers
# =============================================================================

# Each ICG goes to the centre of the clock pins that it drives, so that the
# tree reaches a gated group at the same depth as a free one. The enable
# nets change length, and the setup repair after the tree takes them up.
set block     [ord::get_db_block]
set gates     0
set distances {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr loads
  }
  if {$loads == 0} {
    error "clock_gates: [$inst getName] drives no register"
  }

  set master [$inst getMaster]
  set box    [$inst getBBox]
  set old_x  [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set old_y  [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set new_x  [expr {$sum_x / $loads}]
  set new_y  [expr {$sum_y / $loads}]
  $inst setLocation [expr {round($new_x - [$master getWidth] / 2.0)}] [expr {round($new_y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  lappend distances [expr {abs($new_x - $old_x) + abs($new_y - $old_y)}]
  incr gates
}

if {$gates == 0} {
  error "clock_gates: the design has no clock gate"
}
detailed_placement -max_displacement {60 60}

set dbu       [$block getDbUnitsPerMicron]
set distances [lsort -real $distances]
puts [format "clock_gates: %d gates moved, median %.1f um, longest %.1f um" $gates \
  [expr {[lindex $distances [expr {$gates / 2}]] / $dbu}] [expr {[lindex $distances end] / $dbu}]]
