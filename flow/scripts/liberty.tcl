# =============================================================================
# liberty.tcl   Slow and fast corner views and cells kept out
# =============================================================================

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]

set flavours {L R SL}
set macros   {fakeram7_256x256 fakeregfile_128x64 fakeram_256x128 fakeram7_256x32 fakeram_256x64}

# Every stage reads its netlist or database first, since the commands below
# need a linked design.
if {[ord::get_db_block] eq "NULL"} {
  error "liberty.tcl: no design is loaded"
}

# =============================================================================
# Liberty
# =============================================================================

# Slow is SS at 0.63 V and 100 C, fast is FF at 0.77 V and 25 C. The macros
# have a typical view only, which serves both corners.
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast

foreach flavour $flavours {
  set vt [dict get {L LVT R RVT SL SLVT} $flavour]
  foreach {corner process} {slow SS fast FF} {
    foreach {group release suffix} {AO 211120 lib.gz INVBUF 220122 lib.gz OA 211120 lib.gz SIMPLE 211120 lib.gz SEQ 220123 lib} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.$suffix
    }
  }
}

foreach macro $macros {
  read_liberty -corner slow $platform_dir/lib/NLDM/$macro.lib
  read_liberty -corner fast $platform_dir/lib/NLDM/$macro.lib
}

# =============================================================================
# Cells kept out of repair
# =============================================================================

# The platform's list, plus DFFHQx4, which has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
