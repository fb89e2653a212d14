# =============================================================================
# pins.tcl   Port placement by edge for txe
# =============================================================================

set block [ord::get_db_block]
set um    [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc port_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# -----------------------------------------------------------------------------
# Landmarks from the macro band
# -----------------------------------------------------------------------------

set band_top 0
set context  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    lappend context [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
if {[llength $context] != 2} {
  error "pins: expected two fakeram7_256x256 macros, found [llength $context]"
}
set context       [lsort -integer -index 0 $context]
set central_left  [lindex $context 0 1]
set central_right [lindex $context 1 0]
set north_centre  [expr {([$core xMin] + [$core xMax]) / 2}]

set west_edge  [expr {[$die xMin] * $um}]
set east_edge  [expr {[$die xMax] * $um}]
set north_edge [expr {[$die yMax] * $um}]

# -----------------------------------------------------------------------------
# Pass-through bus, west and east edges, M4
# -----------------------------------------------------------------------------

# Bit i of pass_in and pass_out stand at one height, bit 0 at the south end,
# spread over the whole core height on M4 tracks.
set bus_width [llength [port_names $block {pass_in*}]]
if {$bus_width == 0 || $bus_width != [llength [port_names $block {pass_out*}]]} {
  error "pins: pass_in and pass_out differ in width or are missing"
}
set m4_pitch  48
set m4_offset 12
suppress_message PPL 70
for {set bit 0} {$bit < $bus_width} {incr bit} {
  set y [expr {[$core yMin] + (2 * $bit + 1) * ([$core yMax] - [$core yMin]) / (2 * $bus_width)}]
  set y [expr {(($y - $m4_offset + $m4_pitch / 2) / $m4_pitch * $m4_pitch + $m4_offset) * $um}]
  place_pin -pin_name pass_in\[$bit\]  -layer M4 -location [list $west_edge $y] \
    -pin_size {0.240 0.024} -force_to_die_boundary
  place_pin -pin_name pass_out\[$bit\] -layer M4 -location [list $east_edge $y] \
    -pin_size {0.240 0.024} -force_to_die_boundary
}

# -----------------------------------------------------------------------------
# Clock, reset and scan
# -----------------------------------------------------------------------------

# clk enters at the north centre, where the core tree is rooted. rst_n, the
# core domain's reset, stands beside it.
set m5_pitch  48
set m5_offset 12
set x [expr {($north_centre - $m5_offset) / $m5_pitch * $m5_pitch + $m5_offset}]
place_pin -pin_name clk   -layer M5 -location [list [expr {$x * $um}] $north_edge] \
  -pin_size {0.024 0.240} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {($x + 40 * $m5_pitch) * $um}] $north_edge] \
  -pin_size {0.024 0.240} -force_to_die_boundary

# Scan ports take the west edge on M6, which the pass bus leaves free on
# that layer. Chain k of the 15 core chains is stitched in the k-th band of
# flops from the south, and nearly all flops lie above the macros, so the
# ports are spread over the logic band. scan_en sits at mid-height and the
# ring chain's ports go with the ring pins.
set m6_pitch    64
set m6_offset   16
set core_chains 15
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set y [expr {$band_top + (2 * $chain + 1) * ([$core yMax] - $band_top) / (2 * $core_chains)}]
  set y [expr {($y - $m6_offset) / $m6_pitch * $m6_pitch + $m6_offset}]
  place_pin -pin_name scan_in\[$chain\]  -layer M6 -location [list $west_edge [expr {($y - 10 * $m6_pitch) * $um}]] \
    -pin_size {0.240 0.032} -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer M6 -location [list $west_edge [expr {($y + 10 * $m6_pitch) * $um}]] \
    -pin_size {0.240 0.032} -force_to_die_boundary
}
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set y [expr {($y - $m6_offset) / $m6_pitch * $m6_pitch + $m6_offset + 5 * $m6_pitch}]
place_pin -pin_name scan_en -layer M6 -location [list $west_edge [expr {$y * $um}]] \
  -pin_size {0.240 0.032} -force_to_die_boundary

# -----------------------------------------------------------------------------
# Interfaces by edge
# -----------------------------------------------------------------------------

set_io_pin_constraint -region top:[expr {[$core xMin] * $um}]-[expr {$north_centre * $um}] \
  -pin_names [port_names $block {host_db_* host_rreq_* host_rdata_*}]
set_io_pin_constraint -region top:[expr {$north_centre * $um}]-[expr {[$core xMax] * $um}] \
  -pin_names [port_names $block {host_wr_* host_wack_*}]

# The east interface stands beside the completion unit and walker, which
# fill the logic band above the macros.
set_io_pin_constraint -region right:[expr {$band_top * $um}]-[expr {[$core yMax] * $um}] \
  -pin_names [port_names $block {tx_*}]

# The ring node sits north of the central channel, and its wires run down
# the channel to the south edge.
set_io_pin_constraint -region bottom:[expr {$central_left * $um}]-[expr {$central_right * $um}] \
  -pin_names [concat [port_names $block {ring_*}] {scan_in[15] scan_out[15]}]

# Ports one track apart packed the 512 read-data bits into 25 um of the
# north edge, and the router could not clear the cells beneath them. Four
# tracks spread them over about 100 um.
place_pins -hor_layers M6 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# Fixed pins keep their places through any later pin placement.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
