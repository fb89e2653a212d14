# =============================================================================
# write_netlist.tcl   Verilog netlist of a database for simulation
# =============================================================================

# Taps and fillers have no signal pin and no simulation model in the kit's
# flavours other than RVT, so they are left out: the netlist holds only
# cells that simulation can build. Run S1 stopped in Icarus on 181,008
# FILLER_ASAP7_75t_L instances of the routed database.
read_db $::env(CHECKS_DB)

set physical_only {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {!$signal_pins} {
    lappend physical_only [$master getName]
  }
}
puts "write_netlist: physical-only cells left out: [lsort $physical_only]"
write_verilog -remove_cells $physical_only $::env(CHECKS_NETLIST)
