# =============================================================================
# spread_leaf.tcl   Bad-input case for clock_leaves.tcl
# =============================================================================

# Run on a copy of a database with a clock tree, never on the flow's own:
#   LEAF_CASE_DB=<copy>/4_cts.odb LEAF_CASE_DIR=<scratch folder> \
#     openroad -no_init -exit tests/cases/clock_leaves/spread_leaf.tcl
# The sinks of one leaf are spread over 120 x 48 um, which puts them far
# over 60 ps at TT, and the step must split that leaf at the default limit.
# A leaf net that does not exist must stop the step.
set case_db  [file normalize $::env(LEAF_CASE_DB)]
set flow_dir [file normalize $::env(LEAF_CASE_DIR)]
set case_net [expr {[info exists ::env(LEAF_CASE_NET)] ? $::env(LEAF_CASE_NET) : "clk_leaf_1024_net"}]
set scripts  [file normalize [file join [file dirname [info script]] .. .. .. flow scripts]]
file mkdir $flow_dir

read_db $case_db
set block [ord::get_db_block]
set net   [$block findNet $case_net]
if {$net eq "NULL"} {
  error "spread_leaf: $case_net is not in $case_db"
}

# Sinks on a grid of six columns 24 um apart and rows 16 um apart
lassign [[[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst] getLocation] leaf_x leaf_y
set count 0
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  [$iterm getInst] setLocation [expr {$leaf_x + int((($count % 6) - 2.5) * 24000)}] \
                               [expr {$leaf_y + int((($count / 6) - 1.5) * 16000)}]
  incr count
}
puts "spread_leaf: $count sinks of $case_net spread"

source $scripts/common.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# A missing net
set ::env(CLOCK_LEAF_NETS) no_such_leaf_net
if {![catch {source $scripts/clock_leaves.tcl} message]} {
  error "spread_leaf: the step ran with a leaf net that does not exist"
}
puts "spread_leaf: missing net stopped the step: $message"
unset ::env(CLOCK_LEAF_NETS)

# The spread leaf
unset -nocomplain ::env(CLOCK_LEAF_SLEW)
source $scripts/clock_leaves.tcl
if {![dict exists $split_nets $case_net]} {
  error "spread_leaf: $case_net was not split"
}
if {[pins_over $slews 60.0] > 0} {
  error "spread_leaf: [pins_over $slews 60.0] clock pins are still over 60 ps at TT"
}
puts "spread_leaf: PASS, $case_net split into [llength [dict get $split_nets $case_net]] more leaves"
