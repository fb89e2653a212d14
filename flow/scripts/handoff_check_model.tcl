# =============================================================================
# handoff_check_model.tcl   Port slack of the timing model against the block
# =============================================================================

set out_dir      $::env(HANDOFF_OUT)
set work_dir     $::env(HANDOFF_WORK)
set corner       $::env(HANDOFF_CORNER)
set mode         $::env(HANDOFF_MODE)
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set name         check_${mode}_$corner

# The model takes each port net as a lumped load on the top's driver, where
# flat timing has the driver's resistance on the net, and it interpolates
# its tables. A larger gap than this is a fault of the model.
set tolerance 10.0

# =============================================================================
# Model in a one-cell top
# =============================================================================

# The abstract and the model must agree on every pin for the top to link.
# The RVT buffers hold the port driver of the SDC.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $out_dir/txe.lef

set process [dict get {slow SS typical TT fast FF} $corner]
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
read_liberty -max $out_dir/txe_$corner.lib
read_liberty -min $out_dir/txe_${corner}_min.lib
read_verilog $work_dir/check_wrapper.v
link_design txe_top
read_sdc $work_dir/$name.model.sdc

# =============================================================================
# Comparison
# =============================================================================

# The resets are bounded by set_max_delay -ignore_clock_latency, which the
# model holds as a plain setup check, and scan_en is held by case analysis
# in both modes, so neither is compared.
set skipped {rst_n ring_rst_n scan_en}

set block [open $work_dir/$name.block.tsv]
set rows  [split [string trim [read $block]] \n]
close $block
if {[llength $rows] < 2000} {
  error "handoff_check_model.tcl: $work_dir/$name.block.tsv holds [llength $rows] ports"
}

proc slack_ps {value} {
  if {[string match *INF* $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

set groups   {}
set faults   {}
set compared 0
set pairs    [open $work_dir/$name.model.tsv w]
foreach row $rows {
  lassign [split $row \t] port block_setup block_hold
  if {$port in $skipped} {
    continue
  }
  set object [get_ports -quiet $port]
  if {$object eq ""} {
    lappend faults "$port is not a port of the model"
    continue
  }
  set model_setup [get_property $object slack_max]
  set model_hold  [get_property $object slack_min]
  puts $pairs [join [list $port $block_setup $model_setup $block_hold $model_hold] \t]
  regexp {^([a-z]+)_} $port -> interface
  set group "$interface [get_property $object direction]"

  foreach check {setup hold} {
    set flat  [slack_ps [set block_$check]]
    set model [slack_ps [set model_$check]]
    if {$flat eq "" && $model eq ""} {
      continue
    }
    if {$flat eq "" || $model eq ""} {
      lappend faults "$port $check is timed in the [expr {$flat eq "" ? "model" : "block"}] alone"
      continue
    }
    incr compared
    set gap [expr {$model - $flat}]
    if {abs($gap) > $tolerance} {
      lappend faults "$port $check slack [format %.1f $model] ps in the model, [format %.1f $flat] ps in the block"
    }
    foreach {key value} [list $check,flat $flat $check,model $model] {
      if {![dict exists $groups $group $key] || $value < [dict get $groups $group $key]} {
        dict set groups $group $key $value
      }
    }
    if {![dict exists $groups $group gap] || abs($gap) > abs([dict get $groups $group gap])} {
      dict set groups $group gap $gap
    }
  }
}

close $pairs

# =============================================================================
# Report
# =============================================================================

proc cell {facts key} {
  return [expr {[dict exists $facts $key] ? [format %.1f [dict get $facts $key]] : "-"}]
}

set report [open $work_dir/$name.txt w]
puts $report [format "%-6s %-8s %-16s %12s %12s %12s %12s %10s" mode corner interface \
                setup_block setup_model hold_block hold_model gap_ps]
foreach group [lsort [dict keys $groups]] {
  set facts [dict get $groups $group]
  puts $report [format "%-6s %-8s %-16s %12s %12s %12s %12s %10s" $mode $corner $group \
                  [cell $facts setup,flat] [cell $facts setup,model] [cell $facts hold,flat] [cell $facts hold,model] \
                  [cell $facts gap]]
}
set arrivals [open $work_dir/$name.reference.tsv]
foreach row [split [string trim [read $arrivals]] \n] {
  lassign [split $row \t] clock latest earliest
  puts $report [format "%-6s %-8s reference arrival of %-8s %7.1f ps latest, %7.1f ps earliest" $mode $corner $clock $latest $earliest]
}
close $arrivals
foreach fault [lrange $faults 0 19] {
  puts $report "FAIL  $fault"
}
if {[llength $faults] > 20} {
  puts $report "FAIL  and [expr {[llength $faults] - 20}] more"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts $report "$verdict  $mode at $corner: $compared slacks compared, [llength $faults] apart by more than $tolerance ps or timed on one side"
close $report

