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

# The driver's slew stays, as measured at each input by the flat session
# of the same corner. Without it the clock tree of the model ran about
# 8 ps faster than flat timing from the clk pin.
set slews [open $work_dir/check_func_$corner.slews]
set transitions {}
foreach row [split [string trim [read $slews]] \n] {
  lassign [split $row \t] port rise fall
  lappend transitions "set_input_transition -rise $rise \[get_ports {$port}\]"
  lappend transitions "set_input_transition -fall $fall \[get_ports {$port}\]"
}
close $slews
if {[llength $transitions] < 2000} {
  error "handoff_liberty.tcl: $work_dir/check_func_$corner.slews holds [llength $transitions] slews"
}
set kept [concat $transitions $kept]

set model_sdc $work_dir/txe_func_model_$corner.sdc
set sdc_file  [open $model_sdc w]
puts $sdc_file [join $kept \n]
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

set model [open $out_dir/$library.lib.tmp]
set lines [split [read $model] \n]
close $model

# =============================================================================
# Setup and hold of the inputs with the derates
# =============================================================================

# write_timing_model leaves the SDC's derates out. R10's models read 25 to
# 35 ps more slack at the inputs than flat timing, about 5% of the data path
# and of the clock tree. Each setup and hold value of an input is therefore
# set again from this session's derated slack, which counts from the clock
# pin, since the session has no clock driver. The delays of the model stay
# underated, and a top derates them as any cell.
set uncertainty {}
set sdc_file [open $model_sdc]
foreach line [split [read $sdc_file] \n] {
  if {[regexp {^\s*set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+\[get_clocks\s+(\S+)\]} $line -> check value clock]} {
    dict set uncertainty $clock $check $value
  }
}
close $sdc_file

set window {}
foreach clock {clk ring_clk} {
  if {![dict exists $uncertainty $clock setup] || ![dict exists $uncertainty $clock hold]} {
    error "handoff_liberty.tcl: no setup and hold uncertainty for $clock in $model_sdc"
  }
  dict set window $clock [expr {[get_property [get_clocks $clock] period] - [dict get $uncertainty $clock setup]}]
}

proc finite {value} {
  return [expr {![string match *INF* $value] && abs($value) < 1e9}]
}

set pin      ""
set related  ""
set check    ""
set edge     ""
set changed  0
set shift    {setup_rising 0.0 hold_rising 0.0}
set patched  {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set port [get_ports -quiet $pin]
    set related ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> check]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(([^)]*)\)} $line -> edge table]} {
    if {$check in {setup_rising hold_rising} && $table ne "scalar"} {
      error "handoff_liberty.tcl: $pin has a $check table on $table, a scalar was expected"
    }
  } elseif {$check in {setup_rising hold_rising} && $pin ni {rst_n ring_rst_n} \
              && [regexp {^(\s*values\(")([-+0-9.eE]+)("\);.*)$} $line -> head value tail]} {
    if {$port eq ""} {
      error "handoff_liberty.tcl: the model has a $check check on $pin, which is no port of the block"
    }
    # A port has no arrival property, its pin has.
    if {$check eq "setup_rising"} {
      set slack   [get_property $port slack_max_$edge]
      set arrival [get_property [sta::get_port_pin $port] arrival_max_$edge]
      set update  [expr {[finite $slack] ? [dict get $window $related] - $arrival - $slack : ""}]
    } else {
      set slack   [get_property $port slack_min_$edge]
      set arrival [get_property [sta::get_port_pin $port] arrival_min_$edge]
      set update  [expr {[finite $slack] ? $arrival - [dict get $uncertainty $related hold] - $slack : ""}]
    }
    if {$update ne ""} {
      dict set shift $check [expr {max([dict get $shift $check], abs($update - $value))}]
      set line [format "%s%.5f%s" $head $update $tail]
      incr changed
    }
  }
  lappend patched $line
}
if {$changed == 0} {
  error "handoff_liberty.tcl: no setup or hold value of an input was set"
}
puts [format "handoff: %d input checks set from derated slack, largest change %.1f ps setup, %.1f ps hold" \
  $changed [dict get $shift setup_rising] [dict get $shift hold_rising]]

# =============================================================================
# Earliest clock to output
# =============================================================================

# The model holds one delay for each arc, the latest, so a top would read
# hold at the outputs from the latest clock to output (up to 30 ps more
# slack than flat timing in R10 at SS). A second library, for min analysis,
# moves each output arc by the gap between the earliest and the latest
# arrival at the port with the derates removed. Both paths end in the same
# port buffer, so the load term of the table is the same.
unset_timing_derate

set earliest {}
set pin      ""
set check    ""
set moved    0
foreach line $patched {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set port [get_ports -quiet $pin]
    set gap  {}
    if {$port ne "" && [get_property $port direction] eq "output"} {
      foreach edge {rise fall} {
        set latest [get_property [sta::get_port_pin $port] arrival_max_$edge]
        set first  [get_property [sta::get_port_pin $port] arrival_min_$edge]
        if {[finite $latest] && [finite $first]} {
          dict set gap $edge [expr {$first - $latest}]
        }
      }
    }
    set check ""
    set edge  ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> check]} {
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
  } elseif {[regexp {^\s*\w+_(transition|constraint)\(} $line]} {
    set edge ""
  } elseif {$check eq "rising_edge" && $edge ne "" && [dict exists $gap $edge] && [regexp {^\s*values\(} $line]} {
    if {![regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
      error "handoff_liberty.tcl: an arc of $pin spans several lines, one was expected"
    }
    set shifted [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + [dict get $gap $edge]}]}]
    set line    "$head[join $shifted {,}]$tail"
    incr moved
  }
  lappend earliest $line
}
if {$moved == 0} {
  error "handoff_liberty.tcl: no output arc was moved to its earliest delay"
}
puts "handoff: $moved output arcs moved to the earliest clock to output"

# =============================================================================
# Libraries
# =============================================================================

# The library comment records the corner, the parasitics and the use.
set process [dict get {slow SS typical TT fast FF} $corner]
foreach {name lines use} [list $library $patched "latest delays, for max analysis" \
                               ${library}_min $earliest "earliest delays, for min analysis"] {
  set text [join $lines \n]
  set note "TXE at $corner ($process), func mode, propagated clocks, $use, input checks with the SDC derates, delays underated, parasitics $origin"
  if {[regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text] != 1} {
    error "handoff_liberty.tcl: no empty library comment in $name.lib"
  }
  if {[regsub {^(\s*library\s*\()\s*[^)]+\)} $text "\\1$name)" text] != 1} {
    error "handoff_liberty.tcl: no library name in $name.lib"
  }
  set model [open $out_dir/$name.lib.tmp w]
  puts -nonewline $model $text
  close $model
}
file rename -force $out_dir/${library}_min.lib.tmp $out_dir/${library}_min.lib
file rename -force $out_dir/$library.lib.tmp $out_dir/$library.lib
