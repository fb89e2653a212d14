# =============================================================================
# swap_to_slvt.tcl   Every cell moved to SLVT, a bad targets input
# =============================================================================

read_db $::env(CHECKS_DB)
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "swap_to_slvt: $swapped cells moved to SLVT"

write_db $::env(CHECKS_OUT_DB)
