# =============================================================================
# handoff_corner.tcl   Liberty and wire RC of a single corner
# =============================================================================

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set corner       $::env(HANDOFF_CORNER)

if {[ord::get_db_block] eq "NULL"} {
  error "handoff_corner.tcl: no design is loaded"
}
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  error "handoff_corner.tcl: unknown corner '$corner', expected slow, typical or fast"
}

# =============================================================================
# Liberty
# =============================================================================

# The same views as liberty.tcl, one corner only. Typical is TT at 0.70 V
# and 25 C. The macros have a typical view only, which serves every corner.
source $platform_dir/liberty_suppressions.tcl
set process [dict get {slow SS typical TT fast FF} $corner]

foreach vt {LVT RVT SLVT} {
  foreach {group release suffix} {AO 211120 lib.gz INVBUF 220122 lib.gz OA 211120 lib.gz SIMPLE 211120 lib.gz SEQ 220123 lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.$suffix
  }
}

foreach macro {fakeram7_256x256 fakeregfile_128x64 fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# =============================================================================
# Wire RC for placement estimates
# =============================================================================

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
