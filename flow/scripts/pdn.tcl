# =============================================================================
# pdn.tcl   Power grid from M1 rails to M9 straps
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# M9 straps are the block's supply pins. Each net repeats every 20 um on M9,
# so feed points on a 40 um grid land on straps of their own net.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# The feed points stand in rows at y = 20.980 um and every 40 um above. A
# VDD M8 strap is centred on each row and a VSS strap lies 1.175 um above
# it, so no feed is more than 2 um of M9 from an M8 strap of its net. With
# M8 every 20 um, VDD feeds ran 12 um of M9 and lost 25 mV there alone. The
# offset follows the outline.

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0     -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0     -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 5.40  -offset 0.300 -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.40  -offset 0.513 -spacing 0.096
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.80 -offset 1.000 -spacing 4.856
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 10.00 -offset 8.820 -spacing 1.175 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 20.00 -offset 2.000 -spacing 8.400

# Above M6 the default via arrays break the cut spacing of V6 and V8, so the
# cut pitch is set by hand.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their whole width. The core
# M5 stripes pass over them and take them with M4 to M5 vias.
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# -----------------------------------------------------------------------------
# Upper layer resistance
# -----------------------------------------------------------------------------

# The technology LEF gives M8 and M9 no resistance, which stops the flow's
# drop analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
