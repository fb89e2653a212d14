# =============================================================================
# common.tcl   Kit views, corners and parasitics for every stage
# =============================================================================

set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set sdc_file     [file join $project_root flow sdc txe_func.sdc]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]

source [file join [file dirname [info script]] liberty.tcl]

# =============================================================================
# Parasitics and routing layers
# =============================================================================

source $platform_dir/setRC.tcl

# Clock wires are estimated on M5, where the trunk is routed, in place of the
# platform's mixed figure of 51 ohm per um.
set_wire_rc -clock -layer M5

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
