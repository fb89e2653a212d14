# =============================================================================
# write_netlist.tcl   Verilog netlist of a database for simulation
# =============================================================================

read_db $::env(CHECKS_DB)
write_verilog $::env(CHECKS_NETLIST)
