# =============================================================================
# scan_swap.tcl   Swap DFFHQN flops for their SDFH scan twins
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Scan enable net
# -----------------------------------------------------------------------------

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan_swap: port scan_en is missing from the netlist"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# dbInst swapMaster refuses masters with other pins, so each flop is rebuilt
# under its own name and the old instance is destroyed. SI is joined to the
# flop's own QN until scan_stitch.tcl orders the chains, which keeps a tie net
# with one load per flop out of global placement.
set swapped [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$twin eq "NULL"} {
    error "scan_swap: SDFHx${drive}_ASAP7_75t_${flavour} is not loaded"
  }

  set inst_name [$inst getName]
  set module    [$inst getModule]
  set nets      [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${inst_name}__dffhqn

  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_flop
  }
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${inst_name}__qn]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  odb::dbInst_destroy $inst

  dict incr swapped "$name -> [$twin getName]"
}

# -----------------------------------------------------------------------------
# Counts and remaining flops
# -----------------------------------------------------------------------------

set total 0
dict for {pair count} $swapped {
  puts [format "scan_swap: %-52s %6d" $pair $count]
  incr total $count
}
puts [format "scan_swap: %-52s %6d" "flops swapped" $total]

# Every other sequential cell of the kit lacks a scan twin in this flow:
# negative-edge and Q-output flops, flops with set or reset, and latches.
set unswapped [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $name]} {
    dict incr unswapped $name
  }
}
dict for {name count} $unswapped {
  puts [format "scan_swap: no scan twin for %-36s %6d" $name $count]
}
if {[dict size $unswapped] > 0} {
  error "scan_swap: flops without a scan twin remain"
}
if {$total == 0} {
  error "scan_swap: the netlist holds no DFFHQN flop"
}
