# =============================================================================
# handoff_annotation.tcl   Every driver of the block in the SPEF
# =============================================================================

read_db $::env(HANDOFF_DB)

set ::env(HANDOFF_CORNER) slow
source [file join [file dirname [info script]] handoff_corner.tcl]

read_spef $::env(HANDOFF_SPEF_FILE)

# =============================================================================
# Annotation
# =============================================================================

sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
puts $text

if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "handoff_annotation.tcl: no count of unannotated drivers in the report"
}
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "handoff_annotation.tcl: no count of partially annotated drivers in the report"
}
if {$unannotated || $partial} {
  error "handoff_annotation.tcl: $unannotated unannotated and $partial partially annotated drivers in $::env(HANDOFF_SPEF_FILE)"
}
puts "handoff: every driver is annotated in $::env(HANDOFF_SPEF_FILE)"
