# =============================================================================
# route_extract.tcl   Extraction of a routed database in a session of its own
# =============================================================================

# OpenRCX's extract_parasitics removes the router's patch shapes (the RECT
# entries of a routed net) from the wires it reads: R11's routed database has
# 279,362 of them, and none are left after an extraction (run E15). A database
# written after it broke V1 enclosure and M2 and M3 spacing at 44,035 places
# in the GDS of E13 (run F4). The steps on the routed database therefore
# extract in this session, which writes only the SPEF, and read that.
#
# EXTRACT_DB names the database and EXTRACT_SPEF the SPEF to write.

read_db $::env(EXTRACT_DB)
source [file join [file dirname [file normalize [info script]]] common.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
file delete -force txe.totCap
