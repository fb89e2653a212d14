# =============================================================================
# route_eco.tcl   Procedures of the steps on the routed database
# =============================================================================

# Sourced by route_leaves.tcl and route_repair.tcl once the database and
# common.tcl are read. It checks the database, removes fillers, and defines
# the extraction, the netlist snapshot, the guide keeping, the legalisation
# and the end of the incremental global route that both steps use.

set report_dir [file join $flow_dir reports]
file mkdir $report_dir
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "$eco_stage: $route_db has no routed signal net"
}
if {![grt::have_routes]} {
  error "$eco_stage: $route_db holds no global routes"
}

set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fillers
  }
}
if {$fillers} {
  remove_fillers
}
puts "$eco_stage: $routed routed signal nets, $fillers fillers removed"
elapsed "database read"

# =============================================================================
# Guides
# =============================================================================

# The incremental global route rewrites the guides of nets that it does not
# route again: on R11 it gave 17,664 untouched nets two more guides each,
# and the detailed router then found pins that their guides did not visit
# on 23,847 nets and stopped (run E11). Each net's guides are kept before
# a step, and those of every net that is not routed again are put back
# when its incremental global route ends. The global router keeps its own
# copy of the routes, which is not put back, so a second step on the same
# database runs in a session of its own (run E12).
proc guide_list {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  return $guides
}

proc keep_guides {} {
  set kept [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set kept [$net getName] [guide_list $net]
    }
  }
  return $kept
}

# Guides are created in the reverse of the listed order, which gives them
# back in the order that they were read.
proc restore_guides {kept rerouted} {
  set tech     [[ord::get_db] getTech]
  set block    [ord::get_db_block]
  set restored 0
  dict for {name guides} $kept {
    if {[dict exists $rerouted $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [guide_list $net] eq $guides} {
      continue
    }
    $net clearGuides
    foreach guide [lreverse $guides] {
      lassign $guide layer via x1 y1 x2 y2 congested term jumper
      set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
      set new [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer \
        [odb::Rect guide_box $x1 $y1 $x2 $y2] $congested]
      $new setIsConnectedToTerm $term
      $new setIsJumper $jumper
    }
    if {[guide_list $net] ne $guides} {
      error "$::eco_stage: the guides of $name could not be put back"
    }
    incr restored
  }
  return $restored
}

# =============================================================================
# Parasitics
# =============================================================================

# The routed nets are extracted as sign-off extracts them, with the kit's one
# rule set at both corners, by route_extract.tcl in a session of its own from
# the database that the step read, since the extraction removes the router's
# patch shapes from the wires. The estimate from the global routes is made
# first only to give the resizer that source for the nets it changes, and the
# SPEF then replaces it on every routed net. Nets without wires, such as
# those of split clock leaves, keep their estimate.
#
# The port budgets count from a register clock pin near the mean clock
# arrival, which the constraints pick when they are read, so they are read
# after the SPEF, as sign-off reads them. Read before it on R10, they
# showed +2.0 ps of hold at the fast corner where this order shows -13.1 ps.
set spef $flow_dir/$eco_spef
proc extract_and_read {} {
  set log [file rootname $::spef].log
  if {[catch {exec env EXTRACT_DB=$::route_db EXTRACT_SPEF=$::spef \
                openroad -no_init -exit -threads 1 $::script_dir/route_extract.tcl >& $log} message]} {
    error "$::eco_stage: the extraction failed, see $log: $message"
  }
  if {![file exists $::spef] || [file size $::spef] == 0} {
    error "$::eco_stage: the extraction wrote no SPEF, see $log"
  }
  estimate_parasitics -global_routing
  read_spef -corner slow $::spef
  read_spef -corner fast $::spef
  set ::clock_tree_built 1
  read_sdc $::sdc_file
}

proc electrical_count {} {
  set counts {}
  foreach kind {max_slew max_capacitance} {
    tee -variable text -quiet [list report_check_types -$kind -violators]
    lappend counts [regexp -all -line {\(VIOLATED\)$} $text]
  }
  return $counts
}

proc figures {} {
  lassign [electrical_count] slews caps
  return [dict create \
    setup_wns [sta::worst_slack -scene slow -max] \
    setup_tns [sta::total_negative_slack -scene slow -max] \
    hold_wns  [sta::worst_slack -scene fast -min] \
    hold_tns  [sta::total_negative_slack -scene fast -min] \
    slews     $slews \
    caps      $caps]
}

# =============================================================================
# Netlist and placement before repair
# =============================================================================

# Each cell's master and place, and each net's pins, are kept so that the
# nets whose pins change or move can be found afterwards.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc snapshot {} {
  set block [ord::get_db_block]
  set ::old_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::old_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  set ::old_nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::old_nets [$net getName] [net_pins $net]
    }
  }
}

# =============================================================================
# Legalisation and wires of changed nets
# =============================================================================

# Cells that a step left alone are locked, so that only new and resized
# cells move and the routed wires of the rest stay valid. A net is routed
# again where its pins changed or where one of its cells is new, resized or
# moved; its wires are destroyed, and it gets new guides when the
# incremental global route ends.
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc settle {step} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::old_cells $name] || [$inst isFixed]} {
      continue
    }
    if {[lindex [dict get $::old_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {50 50}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  set changed_cells [dict create]
  set added   0
  set resized 0
  set moved   0
  set added_masters [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::old_cells $name]} {
      dict set changed_cells $name 1
      dict incr added_masters [[$inst getMaster] getName]
      incr added
      continue
    }
    lassign [dict get $::old_cells $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
      dict set changed_cells $name 1
      incr resized
    } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      dict set changed_cells $name 1
      incr moved
    }
  }
  set removed [expr {[dict size $::old_cells] - ([llength [$block getInsts]] - $added)}]

  set reroute {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set dirty [expr {![dict exists $::old_nets $name] || [dict get $::old_nets $name] ne [net_pins $net]}]
    if {!$dirty} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
          set dirty 1
          break
        }
      }
    }
    if {$dirty} {
      lappend reroute $net
    }
  }

  set unrouted [destroy_wires $reroute]
  set still_routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr still_routed
    }
  }
  puts "$::eco_stage: $step: $added cells added, $removed removed, $resized resized, $moved moved by legalisation"
  puts "$::eco_stage: $step: added [lrange [lsort -stride 2 -index 1 -integer -decreasing $added_masters] 0 11]"
  puts "$::eco_stage: $step: [llength $reroute] nets changed, $unrouted of them still had wires, $still_routed nets keep theirs"
  dict incr ::totals added   $added
  dict incr ::totals resized $resized
  dict incr ::totals removed $removed
  dict incr ::totals nets    [llength $reroute]
  return $reroute
}

proc end_incremental {step kept reroute} {
  global_route -end_incremental -congestion_report_file $::report_dir/5_repair_congestion_$step.rpt
  set rerouted [dict create]
  foreach net $reroute {
    dict set rerouted [$net getName] 1
  }
  puts "$::eco_stage: $step: guides of [restore_guides $kept $rerouted] untouched nets put back"
}

