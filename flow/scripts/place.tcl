# =============================================================================
# place.tcl   Global placement, scan chains, repair and legalisation
# =============================================================================

set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file normalize [file join $script_dir .. .. build flow]]
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set flow_dir [file normalize $::env(FLOW_BUILD_DIR)]
}
set report_dir [file join $flow_dir reports]
file mkdir $report_dir

set_thread_count 8

read_db $flow_dir/2_floorplan.odb
source $script_dir/common.tcl

# A constraint that names a missing object is only a warning in the timer,
# so the stage stops on any warning while the constraints are read.
tee -variable sdc_log [list read_sdc $sdc_file]
if {[regexp {WARNING STA-[0-9]+} $sdc_log]} {
  error "place: reading $sdc_file gave warnings"
}

# =============================================================================
# Stage checks
# =============================================================================

# Fails on a port without a delay, an endpoint that no clock or bound
# reaches, and a cell whose supply pin is unconnected. The timer lists the
# asynchronous resets and their synchroniser inputs too, although their
# set_max_delay times them, so a listed input counts only if no timed path
# starts there, and a listed endpoint only if its slack is not finite.
proc check_stage {stage} {
  tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay}
  set unconstrained {}
  foreach line [split $setup_log \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "output"} {
      lappend unconstrained $name
      continue
    }
    if {$port ne ""} {
      if {[llength [find_timing_paths -from $port -path_delay max]] == 0} {
        lappend unconstrained $name
      }
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || abs([get_property $pin slack_max]) > 1e20} {
      lappend unconstrained $name
    }
  }

  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }

  puts [format "%s: %d unconstrained ports or endpoints, %d unconnected supply pins" \
    $stage [llength $unconstrained] [llength $floating]]
  if {[llength $unconstrained] || [llength $floating]} {
    puts "  [lrange [concat $unconstrained $floating] 0 19]"
    error "$stage: stage check failed"
  }
}

# =============================================================================
# Ties
# =============================================================================

repair_tie_fanout -separation 1 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 1 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# =============================================================================
# Port registers
# =============================================================================

# The register on a port, found through buffers and inverters: the one that
# an input drives, or the one that drives an output.
proc port_register {bterm} {
  set net   [$bterm getNet]
  set flops {}
  for {set depth 0} {$depth < 4 && [llength $flops] == 0 && $net ne "NULL"} {incr depth} {
    if {[$bterm getIoType] eq "INPUT"} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      foreach iterm $loads {
        if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
          lappend flops [$iterm getInst]
        }
      }
      set first [lindex $loads 0 ]
      if {[llength $loads] == 1 && [regexp {^(BUF|INV)} [[[$first getInst] getMaster] getName]]} {
        set net [[[$first getInst] findITerm Y] getNet]
      } else {
        set net NULL
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        lappend flops [$driver getInst]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set net [[[$driver getInst] findITerm A] getNet]
      } else {
        break
      }
    }
  }
  if {[llength $flops] != 1} {
    error "place: port [$bterm getName] reaches [llength $flops] registers"
  }
  return [lindex $flops 0]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# =============================================================================
# Pass-through stages
# =============================================================================

# Stage 1 of the pass-through stands in the west column and stage 2 in the
# east column (plan section 7.4), each register in the free row nearest its
# pin, and the global placement takes them as fixed. Left to the placer, the
# stages spread over the core: in R12, 306 of the 576 registers of stage 1
# stood by the east edge, and the wire from a pin's buffer to its register
# ran up to 197 um, which gave the worst slew pins of R11 and R12 and the
# port nets of 22 to 31 fF that the hand-off models do not follow.
set block       [ord::get_db_block]
set core        [$block getCoreArea]
set site_width  [[lindex [$block getRows] 0] getSite]
set site_width  [$site_width getWidth]
set pass_flops  {}
foreach {pattern side} {pass_in* west pass_out* east} {
  # Rows that reach the column, by their lower edge
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {($side eq "west" && [$box xMin] <= [$core xMin] + $site_width) ||
        ($side eq "east" && [$box xMax] >= [$core xMax] - $site_width)} {
      dict set rows [$box yMin] [list [$row getOrient] [$box xMin] [$box xMax]]
    }
  }
  set row_ys [lsort -integer [dict keys $rows]]
  if {[llength $row_ys] == 0} {
    error "place: no row reaches the $side column"
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Registers in the order of their pins, each in the nearest row above the
  # row of the one before
  set order {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend order [list [lindex [pin_centre $bterm] 1] [port_register $bterm]]
    }
  }
  set last -1
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry pin_y flop
    set index 0
    while {$index < [llength $row_ys] - 1 && [lindex $row_ys [expr {$index + 1}]] <= $pin_y - $row_height / 2} {
      incr index
    }
    if {$index <= $last} {
      set index [expr {$last + 1}]
    }
    if {$index >= [llength $row_ys]} {
      error "place: the $side column has no row left for [$flop getName]"
    }
    set last  $index
    set row_y [lindex $row_ys $index]
    lassign [dict get $rows $row_y] orient row_left row_right
    set width [[$flop getMaster] getWidth]
    # Two sites in from the tap that ends each row
    if {$side eq "west"} {
      set x [expr {max($row_left, [$core xMin]) + 2 * $site_width}]
    } else {
      set x [expr {min($row_right, [$core xMax]) - 2 * $site_width - $width}]
      set x [expr {$x - ($x - $row_left) % $site_width}]
    }
    $flop setOrient $orient
    $flop setLocation $x $row_y
    $flop setPlacementStatus FIRM
    lappend pass_flops $flop
  }
}
puts "place: [llength $pass_flops] pass-through registers in their columns"

# =============================================================================
# Global placement
# =============================================================================

# The target density takes a tenth of the room left above the uniform
# density. A quarter packed the logic to 60 to 80% of its tiles once the
# tree and hold buffers were in, and the router could not clear them.
set uniform [gpl::get_global_placement_uniform_density]
set density [expr {$uniform + 0.10 * (1.0 - $uniform)}]
puts [format "place: uniform density %.3f, target density %.3f" $uniform $density]

global_placement -timing_driven -routability_driven -density $density

# The pass-through registers are legalised with the rest from here on.
foreach flop $pass_flops {
  $flop setPlacementStatus PLACED
}

# =============================================================================
# Ring port registers
# =============================================================================

# The soft blockage over the central channel keeps the placer out of it, so
# the registers on ring_in and ring_out were pushed as far as the east
# column of the macro band, and one ring_clk leaf spanned 90 um. They are
# moved down the channel beside their ports, where the ring clock has its
# own small tree, and detailed placement legalises them there.
set core_bottom [[$block getCoreArea] yMin]
set ring_flops  {}
foreach bterm [$block getBTerms] {
  if {![string match {ring_in*} [$bterm getName]] && ![string match {ring_out*} [$bterm getName]]} {
    continue
  }
  set flop [port_register $bterm]
  $flop setLocation [expr {[lindex [pin_centre $bterm] 0] - [[$flop getMaster] getWidth] / 2}] $core_bottom
  $flop setPlacementStatus PLACED
  lappend ring_flops $flop
}
puts "place: [llength $ring_flops] ring port registers moved beside their ports"

# =============================================================================
# Scan chains
# =============================================================================

# The chains are stitched ahead of the global placement database, so that the
# checks on it see the chains and the scan ports driven.
source $script_dir/scan_stitch.tcl

estimate_parasitics -placement
global_connect
check_stage gpl
puts [format "gpl: setup WNS %.1f ps, TNS %.1f ps (slow)" \
  [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max]]
write_db $flow_dir/3_gpl.odb

# Continuous integration stops here
if {[info exists ::env(PLACE_UNTIL)] && $::env(PLACE_UNTIL) eq "gpl"} {
  exit
}

# =============================================================================
# Port buffers and electrical repair
# =============================================================================

# scan_en is constant in every sign-off mode, but it switches between them,
# so its port needs a buffer and its net a repair like any other. The case
# analysis is lifted while buffer_ports and repair_design run, and the timing
# reports see functional mode again afterwards.
unset_case_analysis [get_ports scan_en]

# Every switching port gets its own buffer, the scan ports at the chain ends
# included. The case analysis change leaves the estimate stale, and the
# resizer stops on it (EST-0104), so the estimate is rebuilt first.
estimate_parasitics -placement
buffer_ports

estimate_parasitics -placement
repair_design

set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Input buffers
# =============================================================================

# A timing model takes an input's whole port net as a lumped load on the
# top's driver. In E26 four host_rdata_data inputs ran 73 to 102 um to their
# wire buffers, and the models read up to 21 ps from flat timing there. A
# buffer that is the only load of an input is moved beside the input's pin,
# so that it drives the long wire, and it is held there while the detailed
# placement improves the wire length.
set dbu_per_um  [$block getDbUnitsPerMicron]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_buffers {}
set moved       0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set master [$buffer getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  lappend pin_buffers $buffer
  lassign [pin_centre $bterm] pin_x pin_y
  lassign [$buffer getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) < 10 * $dbu_per_um} {
    continue
  }
  set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y - $row_height / 2, [$core yMin]), [$core yMax] - $row_height)}]
  $buffer setLocation $x $y
  incr moved
}
puts "place: $moved of [llength $pin_buffers] input buffers moved beside their pins"

# =============================================================================
# Detailed placement
# =============================================================================

# Repair can drop a wire buffer over the middle of the 84 um macro band, up to
# 42 um from the nearest row and beyond the default search of 100 rows
# (DPL-0036), so the search reaches 50 um.
detailed_placement -max_displacement {50 50}
foreach buffer $pin_buffers {
  $buffer setPlacementStatus FIRM
}
improve_placement
optimize_mirroring
foreach buffer $pin_buffers {
  $buffer setPlacementStatus PLACED
}
check_placement -verbose

global_connect
estimate_parasitics -placement
check_stage place

# =============================================================================
# Reports
# =============================================================================

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} \
  > $report_dir/3_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $report_dir/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.rpt
report_design_area > $report_dir/3_place_area.rpt

set setup_wns [sta::worst_slack -scene slow -max]
set setup_tns [sta::total_negative_slack -scene slow -max]
set hold_wns  [sta::worst_slack -scene fast -min]
set hold_tns  [sta::total_negative_slack -scene fast -min]

# Cell counts by flavour, taps left out
set counts [dict create L 0 R 0 SL 0]
set cells  0
set flops  0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    error "place: $name has no threshold flavour"
  }
  dict incr counts $flavour
  incr cells
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    incr flops
  }
}

set summary [list \
  [format "%-24s %10.1f ps" "setup WNS (slow)" $setup_wns] \
  [format "%-24s %10.1f ps" "setup TNS (slow)" $setup_tns] \
  [format "%-24s %10.1f ps" "hold WNS (fast, ideal)" $hold_wns] \
  [format "%-24s %10.1f ps" "hold TNS (fast, ideal)" $hold_tns] \
  [format "%-24s %10d"      "standard cells"   $cells] \
  [format "%-24s %10d"      "flops"            $flops]]
foreach flavour {L R SL} {
  lappend summary [format "%-24s %10d %6.1f%%" "cells ${flavour}VT" [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
set summary_file [open $report_dir/3_place_summary.txt w]
puts $summary_file [join $summary \n]
close $summary_file
puts [join $summary \n]

write_db $flow_dir/3_place.odb

# =============================================================================
# Picture
# =============================================================================

# The image is drawn without a display. Power nets are hidden, the detailed
# view draws every standard cell, and 400 pixels keep the file under 150 kB.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} \
  $flow_dir/3_place.png
