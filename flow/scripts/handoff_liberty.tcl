# =============================================================================
# handoff_liberty.tcl   Timing model of the block at one corner
# =============================================================================

set out_dir    $::env(HANDOFF_OUT)
set work_dir   $::env(HANDOFF_WORK)
set corner     $::env(HANDOFF_CORNER)
set parasitics $::env(HANDOFF_PARASITICS)

if {$parasitics ni {extracted placement}} {
  error "handoff_liberty.tcl: HANDOFF_PARASITICS is '$parasitics', expected extracted or placement"
}

# =============================================================================
# Constraints without the port environment
# =============================================================================

# write_timing_model adds the port driver of the SDC to every arc from an
# input, the clock ports too. With a SPEF read, it also adds the output load
# to the load axis of every arc to an output, which moved clock-to-output by
# 12 ps at slow. The model is written from a run-time copy of the functional
# SDC without both.
set sdc_file [open $::env(HANDOFF_SDC)]
set kept     [split [read $sdc_file] \n]
close $sdc_file

foreach command {set_driving_cell set_load} {
  set before  [llength $kept]
  set kept    [lsearch -all -inline -not -regexp $kept "^\\s*$command\\s"]
  set removed [expr {$before - [llength $kept]}]
  if {$removed != 1} {
    error "handoff_liberty.tcl: expected one $command in $::env(HANDOFF_SDC), found $removed"
  }
}

set model_sdc $work_dir/txe_func_model_$corner.sdc
set sdc_file  [open $model_sdc w]
puts -nonewline $sdc_file [join $kept \n]
close $sdc_file

# =============================================================================
# Design and parasitics
# =============================================================================

read_db $::env(HANDOFF_DB)
source [file join [file dirname [info script]] handoff_corner.tcl]

if {$parasitics eq "extracted"} {
  read_spef $out_dir/txe_$corner.spef
  set origin "extracted (txe_$corner.spef)"
} else {
  estimate_parasitics -placement
  set origin "estimated from placement"
}

set ::clock_tree_built 1
read_sdc $model_sdc

# =============================================================================
# Model
# =============================================================================

set library txe_$corner
write_timing_model -library_name $library -cell_name txe $out_dir/$library.lib.tmp

# The library comment records the corner and the parasitics.
set model [open $out_dir/$library.lib.tmp]
set text  [read $model]
close $model

set note "TXE at $corner ([dict get {slow SS typical TT fast FF} $corner]), func mode, propagated clocks, SDC derates included, parasitics $origin"
if {[regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text] != 1} {
  error "handoff_liberty.tcl: no empty library comment in $library.lib"
}

set model [open $out_dir/$library.lib.tmp w]
puts -nonewline $model $text
close $model
file rename -force $out_dir/$library.lib.tmp $out_dir/$library.lib
