# =============================================================================
# handoff.tcl   Abstract LEF and netlists of the block
# =============================================================================

set out_dir $::env(HANDOFF_OUT)

read_db $::env(HANDOFF_DB)

# Only the cell names are needed from Liberty, so the slow views serve.
set ::env(HANDOFF_CORNER) slow
source [file join [file dirname [info script]] handoff_corner.tcl]

# =============================================================================
# Abstract
# =============================================================================

# Every layer that the block uses is blocked whole, so the top routes
# across the block only on layers it leaves free.
write_abstract_lef -bloat_occupied_layers $out_dir/txe.lef.tmp

# =============================================================================
# Netlists
# =============================================================================

# Taps, fillers and decaps have no Liberty cell and no signal pin. They stay
# in the netlist with supplies, for LVS, and are left out of the other,
# which is read by STA and simulation. A cell with signal pins but no
# Liberty view would not link there, so it stops the hand-off.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}

set physical_only {}
set unmodelled    {}
dict for {name master} $masters {
  if {[get_lib_cells -quiet */$name] ne ""} {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins} {
    lappend unmodelled $name
  } else {
    lappend physical_only $name
  }
}
if {[llength $unmodelled]} {
  error "handoff.tcl: cells with signal pins but no Liberty view: $unmodelled"
}
puts "handoff: physical-only cells left out of txe.v: [lsort $physical_only]"

write_verilog -remove_cells $physical_only $out_dir/txe.v.tmp
write_verilog -include_pwr_gnd $out_dir/txe_pg.v.tmp

foreach view {txe.lef txe.v txe_pg.v} {
  file rename -force $out_dir/$view.tmp $out_dir/$view
}
