# Scan chain stitching
source [file join [file dirname [info script]] load.tcl]
open_stage 4_global_place

set db [ord::get_db]
set block [ord::get_db_block]

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Follow a clock net back through buffers and clock gates to its port
proc clock_port {net} {
  set start $net
  if {[info exists ::clock_port_of($start)]} {
    return $::clock_port_of($start)
  }
  set port ""
  while {$net ne "NULL"} {
    set port [input_port_of $net]
    if {$port ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set next [$cell findITerm CLK]
    if {$next eq "NULL"} {
      set next [$cell findITerm A]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  set ::clock_port_of($start) $port
  return $port
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order registers east along the upper half of their band and back west along the lower half
proc snake {insts} {
  set placed {}
  foreach inst $insts {
    lappend placed [concat [list $inst] [centre $inst]]
  }
  set by_y [lsort -integer -index 2 $placed]
  set half [expr {[llength $by_y] / 2}]
  set lower [lrange $by_y 0 [expr {$half - 1}]]
  set upper [lrange $by_y $half end]
  set order {}
  foreach item [lsort -integer -index 1 $upper] {
    lappend order [lindex $item 0]
  }
  foreach item [lsort -integer -decreasing -index 1 $lower] {
    lappend order [lindex $item 0]
  }
  return $order
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove the buffers and tie cells that drove a net which now has no load
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      return
    }
  }
  if {$driver ne "NULL"} {
    set cell [$driver getInst]
    if {![regexp {^(BUF|HB|TIE)} [[$cell getMaster] getName]]} {
      return
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "Removing [$cell getName] ([[$cell getMaster] getName])"
    odb::dbInst_destroy $cell
    foreach input $inputs {
      remove_dangling $input
    }
  }
  odb::dbNet_destroy $net
}

# Sort the scan flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match ${scan_flop_base}* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq $core_clock_port} {
    lappend core_flops $inst
  } elseif {$port eq $ring_clock_port} {
    lappend ring_flops $inst
  } else {
    error "[$inst getName] is clocked from '$port', on no scan clock"
  }
}
puts "[llength $core_flops] $core_clock_port flops, [llength $ring_flops] $ring_clock_port flops"

# Cut the core flops into bands of equal count from south to north
set by_y {}
foreach inst $core_flops {
  lappend by_y [list $inst [lindex [centre $inst] 1]]
}
set by_y [lsort -integer -index 1 $by_y]
set chains {}
set count [llength $by_y]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  dict set chains $chain [snake [lmap item [lrange $by_y $first $last] {lindex $item 0}]]
}
dict set chains $ring_chain [snake $ring_flops]

# Stitch scan_in through SI and QN to scan_out
set report [open $report_dir/scan_chains.txt w]
dict for {chain members} $chains {
  set tail [lindex $members end]
  if {[string match $sync_first_stage_pattern [$tail getName]]} {
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
      if {![string match $sync_first_stage_pattern [[lindex $members $index] getName]]} {
        break
      }
    }
    set moved [lindex $members $index]
    set members [concat [lreplace $members $index $index] [list $moved]]
    puts "Chain $chain ends on [$moved getName] instead of a synchronizer's first stage"
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  if {$old ne "NULL"} {
    remove_dangling $old
  }
  $out connect $previous

  set length [llength $members]
  set clock [expr {$chain == $ring_chain ? $ring_clock_port : $core_clock_port}]
  set polarity [expr {$length % 2 ? "inverting" : "non-inverting"}]
  puts "Chain $chain: $length flops on $clock, $polarity"
  puts $report "chain $chain clock $clock length $length $polarity"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
}
close $report

# Build the scan enable tree, by location, from the leaves up
set enable_net [port_net $scan_enable_port]
set loads {}
foreach iterm [$enable_net getITerms] {
  lappend loads $iterm
}
foreach inst [concat $core_flops $ring_flops] {
  lappend loads [$inst findITerm SE]
}
set buffer_master [$db findMaster $scan_enable_buffer]
set level 0
while {[llength $loads] > 1 || $level == 0} {
  set placed {}
  foreach iterm $loads {
    lappend placed [concat [list $iterm] [centre [$iterm getInst]]]
  }
  set groups [expr {([llength $placed] + $scan_enable_fanout - 1) / $scan_enable_fanout}]
  set aspect [expr {double([[$block getCoreArea] dx]) / [[$block getCoreArea] dy]}]
  set columns [expr {min($groups, max(1, round(sqrt($groups * $aspect))))}]
  set by_x [lsort -integer -index 1 $placed]
  set parents {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * [llength $by_x] / $columns}]
    set last [expr {($column + 1) * [llength $by_x] / $columns - 1}]
    set column_loads [lsort -integer -index 2 [lrange $by_x $first $last]]
    for {set start 0} {$start < [llength $column_loads]} {incr start $scan_enable_fanout} {
      set group [lrange $column_loads $start [expr {$start + $scan_enable_fanout - 1}]]
      set name "scan_enable_${level}_[llength $parents]"
      set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend parents [$buffer findITerm A]
    }
  }
  puts "Scan enable level $level: [llength $parents] buffers"
  set loads $parents
  incr level
}
[lindex $loads 0] connect $enable_net

connect_supplies
save_stage 5_scan_stitch
