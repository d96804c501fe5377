# Scan flop swap
source [file join [file dirname [info script]] load.tcl]
open_stage 2_power_grid

set db [ord::get_db]
set block [ord::get_db_block]

# Refuse registers that have no scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match $plain_flop_pattern [$master getName]]
      && ![string match ${scan_flop_base}* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "[$inst getName] is a [$master getName], which has no scan twin"
  }
}

# Swap every plain flop for the scan flop of the same drive and Vt
# The scan pins stay open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match $plain_flop_pattern $master_name]} {
    continue
  }
  regsub {^DFFHQN} $master_name $scan_flop_base scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "no scan flop $scan_name for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

connect_supplies
save_stage 3_scan_swap
