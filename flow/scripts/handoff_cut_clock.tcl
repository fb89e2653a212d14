# =============================================================================
# handoff_cut_clock.tcl   Database copy with one macro clock open
# =============================================================================

read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend names [$inst getName]
  }
}

set cut ""
foreach name [lsort $names] {
  set iterm [[$block findInst $name] findITerm clk]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    $iterm disconnect
    set cut $name/clk
    break
  }
}
if {$cut eq ""} {
  error "handoff_cut_clock.tcl: no macro has a connected clk pin"
}
puts "handoff: disconnected $cut"

write_db $::env(HANDOFF_CUT_DB)
