# Floorplan and scan check
source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0

proc fail {rule message} {
  puts "FAIL $rule: $message"
  incr ::failures
}

proc pass {rule message} {
  puts "PASS $rule: $message"
}

proc microns {value} {
  return [expr {$value / double($::units)}]
}

proc dbu {value} {
  return [expr {round($value * $::units)}]
}

proc is_cell {master} {
  return [expr {![$master isBlock] && [$master getType] eq "CORE"}]
}

# Read the placed design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# Start utilization, from the synthesized netlist and the core
set cell_area 0.0
set macro_area 0.0
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> master_name]} {
    continue
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
close $netlist
set utilization [expr {($cell_area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]
set figures [format "%.1f %% at the start, from %.0f um2 of cells and %.0f um2 of macros" \
  [expr {100 * $utilization}] $cell_area $macro_area]
if {[llength $frozen_core] == 2} {
  if {abs([microns [$core dx]] - [lindex $frozen_core 0]) > $site_width
      || abs([microns [$core dy]] - [lindex $frozen_core 1]) > $row_height} {
    fail utilization "the core is not the frozen [join $frozen_core { x }] um"
  } else {
    pass utilization "$figures, in the frozen core"
  }
} elseif {abs($utilization - $start_utilization) <= $utilization_tolerance} {
  pass utilization $figures
} else {
  fail utilization "$figures, not [expr {round(100 * $start_utilization)}] %"
}

# Outline
set width [microns [$core dx]]
set height [microns [$core dy]]
set aspect [expr {$width / $height}]
if {$height < $core_height_min} {
  fail outline [format "core is %.3f um tall, under %.1f um" $height $core_height_min]
} elseif {$height > $core_height_min + $row_height && abs($aspect - $outline_aspect) > $aspect_tolerance} {
  fail outline [format "aspect %.2f, not %.1f" $aspect $outline_aspect]
} else {
  pass outline [format "core %.3f x %.3f um, aspect %.2f" $width $height $aspect]
}
if {[$core dx] % [dbu $site_width] || [$core dy] % [dbu $row_height]} {
  fail outline "core is not a whole number of sites and rows"
}
set margins [list [expr {$core_x0 - [$die xMin]}] [expr {$core_y0 - [$die yMin]}] \
  [expr {[$die xMax] - $core_x1}] [expr {[$die yMax] - $core_y1}]]
if {[lsort -unique $margins] ne [list [dbu $die_margin]]} {
  fail outline "die margins [lmap margin $margins {microns $margin}] um, not $die_margin um"
}

# Macro orientation, edges and order
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set flush [dbu $macro_pin_pitch]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail orientation "$name is $orient"
  }
  if {[$box xMin] < $core_x0 || [$box xMax] > $core_x1 || [$box yMin] < $core_y0 || [$box yMax] > $core_y1} {
    fail macro_edge "$name lies outside the core"
  }
  if {[$box yMin] - $core_y0 >= $flush && $core_y1 - [$box yMax] >= $flush} {
    fail macro_edge "$name is flush with neither the north nor the south core edge"
  }
  foreach other $macros {
    if {$other ne $inst && [[$other getBBox] xMax] > [$box xMin] && [[$other getBBox] xMin] < [$box xMax]
        && [[$other getBBox] yMax] > [$box yMin] && [[$other getBBox] yMin] < [$box yMax]} {
      fail macro_edge "$name overlaps [$other getName]"
    }
  }
}
set roles [dict create]
foreach {role query} $macro_roles {
  lassign $query master_name pattern
  set names {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  dict set roles $role [lsort -dictionary $names]
}
set previous_x1 $core_x0
foreach entry $strip {
  lassign $entry kind role indices orientation
  if {$kind ne "macro"} {
    continue
  }
  foreach index $indices {
    set name [lindex [dict get $roles $role] $index]
    if {$name eq ""} {
      fail strip "no $role macro with index $index"
      continue
    }
    set inst [$block findInst $name]
    if {[$inst getOrient] ne $orientation} {
      fail orientation "$name is [$inst getOrient], the strip has $orientation"
    }
    if {[[$inst getBBox] xMin] < $previous_x1} {
      fail strip "$name stands west of the macro before it in the strip"
    }
  }
  set previous_x1 [[[$block findInst [lindex [dict get $roles $role] [lindex $indices 0]]] getBBox] xMax]
}
if {$failures == 0} {
  pass macros "[llength $macros] macros, R0 or MY, flush and in strip order"
}

# Pin edges face a channel, and short gaps hold no cells
set channel_failures $failures
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
set cells {}
foreach inst [$block getInsts] {
  if {[is_cell [$inst getMaster]]} {
    lappend cells [$inst getBBox]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set west $core_x0
  set east $core_x1
  set south $core_y0
  set north $core_y1
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
      if {[$other_box xMax] <= $x0} {
        set west [expr {max($west, [$other_box xMax])}]
      }
      if {[$other_box xMin] >= $x1} {
        set east [expr {min($east, [$other_box xMin])}]
      }
    }
    if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0} {
      if {[$other_box yMax] <= $y0} {
        set south [expr {max($south, [$other_box yMax])}]
      }
      if {[$other_box yMin] >= $y1} {
        set north [expr {min($north, [$other_box yMin])}]
      }
    }
  }
  set channel [expr {[$inst getOrient] eq "MY" ? $east - $x1 : $x0 - $west}]
  if {$channel < [dbu $pin_channel_min]} {
    fail channel [format "%s faces %.3f um of channel at its pins" [$inst getName] [microns $channel]]
  }
  foreach {gx0 gy0 gx1 gy1 across} [list \
      $west $y0 $x0 $y1 [expr {$x0 - $west}] $x1 $y0 $east $y1 [expr {$east - $x1}] \
      $x0 $south $x1 $y0 [expr {$y0 - $south}] $x0 $y1 $x1 $north [expr {$north - $y1}]] {
    if {$across < [dbu $row_height] || $across >= [dbu $gap_keepout]} {
      continue
    }
    set covered 0
    foreach blockage $blockages {
      if {[$blockage xMin] <= $gx0 && [$blockage yMin] <= $gy0 && [$blockage xMax] >= $gx1 && [$blockage yMax] >= $gy1} {
        set covered 1
      }
    }
    if {!$covered} {
      fail keepout [format "gap of %.3f um beside %s has no placement blockage" [microns $across] [$inst getName]]
    }
    foreach cell $cells {
      if {[$cell xMax] > $gx0 && [$cell xMin] < $gx1 && [$cell yMax] > $gy0 && [$cell yMin] < $gy1} {
        fail keepout [format "a cell stands in the gap of %.3f um beside %s" [microns $across] [$inst getName]]
        break
      }
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < [dbu $row_length_min]} {
    fail keepout [format "row %s is %.3f um long" [$row getName] [microns [$box dx]]]
  }
}
if {$failures == $channel_failures} {
  pass keepout "every pin edge faces a channel of $pin_channel_min um or more, and no short gap or row holds cells"
}

# Pin sides by interface
set pin_failures $failures

# Find the span of a logic region between the macros of the strip
proc region_span {region} {
  set x0 [[$::block getCoreArea] xMin]
  set start ""
  foreach entry $::strip {
    lassign $entry kind role indices
    if {$kind eq "logic" && $role eq $region} {
      set start $x0
    }
    if {$kind ne "macro"} {
      continue
    }
    set box [[$::block findInst [lindex [dict get $::roles $role] [lindex $indices 0]]] getBBox]
    if {$start ne ""} {
      return [list $start [$box xMin]]
    }
    set x0 [$box xMax]
  }
  return [list $start [[$::block getCoreArea] xMax]]
}
set north_span [region_span $north_pin_region]
set south_span [region_span $south_pin_region]
set pin_top [[[[ord::get_db] getTech] findLayer $signal_layer_top] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {edge patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= [$die xMin]} {
        set edge left
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge right
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge bottom
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge top
      } else {
        set edge inside
      }
      if {$edge ne $expected} {
        fail pin_side "$name is on the $edge edge, not on the $expected edge"
      } elseif {$edge eq "top" && ($x < [lindex $north_span 0] || $x > [lindex $north_span 1])} {
        fail pin_side [format "%s is at x %.3f um, outside region %s" $name [microns $x] $north_pin_region]
      } elseif {$edge eq "bottom" && ($x < [lindex $south_span 0] || $x > [lindex $south_span 1])} {
        fail pin_side [format "%s is at x %.3f um, outside region %s" $name [microns $x] $south_pin_region]
      }
      if {[[$box getTechLayer] getRoutingLevel] > $pin_top} {
        fail layers "$name is on [[$box getTechLayer] getName]"
      }
    }
  }
}
if {$failures == $pin_failures} {
  pass pin_side "every signal pin on its interface's edge, the point stream over region $north_pin_region, the backbone and status under region $south_pin_region"
}

# Routing and supply layers
set layer_failures $failures
foreach layers [list $signal_layers $clock_layers] {
  set top [lindex [split $layers -] end]
  if {[[[[ord::get_db] getTech] findLayer $top] getRoutingLevel] > $pin_top} {
    fail layers "routing layers $layers reach above $signal_layer_top"
  }
}
# Via stacks leave short pads on the layers between, so only longer shapes count as straps
set strap_length_min 2.0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > [dbu $strap_length_min]
          && [[$wire getTechLayer] getName] ni $supply_layers} {
        fail layers "[$net getName] has a strap on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
}
if {$failures == $layer_failures} {
  pass layers "signals on M1 to $signal_layer_top, supply straps on [join $supply_layers {, }]"
}

# Scan chains
set chain_failures $failures

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Follow a net through buffers and inverters to scan inputs and ports
proc scan_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend sinks $bterm
    }
  }
  foreach iterm [loads_of $net] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend sinks $iterm
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set sinks [concat $sinks [scan_sinks [$output getNet]]]
        }
      }
    }
  }
  return $sinks
}

proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match $plain_flop_pattern $master_name]} {
    fail chains "[$inst getName] is still a plain flop"
  }
  if {[string match ${scan_flop_base}* $master_name]} {
    set chain_of($inst) ""
    lappend scan_flops $inst
  }
}
set lengths {}
set chain_count [expr {max($core_chains, $ring_chain + 1)}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected_clock [expr {$chain == $ring_chain ? $ring_clock_port : $core_clock_port}]
  set in [$block findBTerm "scan_in\[$chain\]"]
  set net [$in getNet]
  set length 0
  set last ""
  while {1} {
    if {$net eq "NULL"} {
      fail chains "chain $chain is open after $length flops"
      break
    }
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      fail chains "chain $chain forks or ends after $length flops ([llength $sinks] scan sinks)"
      break
    }
    set sink [lindex $sinks 0]
    if {[string match *BTerm* $sink]} {
      if {[$sink getName] ne "scan_out\[$chain\]"} {
        fail chains "chain $chain ends on [$sink getName]"
      }
      break
    }
    set inst [$sink getInst]
    if {$chain_of($inst) ne ""} {
      fail chains "[$inst getName] is on chains $chain_of($inst) and $chain"
      break
    }
    set chain_of($inst) $chain
    if {[clock_port [[$inst findITerm CLK] getNet]] ne $expected_clock} {
      fail chains "[$inst getName] on chain $chain is not clocked by $expected_clock"
    }
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$last ne "" && [string match $sync_first_stage_pattern [$last getName]]} {
    fail chains "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
foreach inst $scan_flops {
  if {$chain_of($inst) eq ""} {
    fail chains "[$inst getName] is on no chain"
  }
}
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
if {$longest > $shortest * (1 + $chain_balance_tolerance)} {
  fail chains "core chains hold $shortest to $longest flops"
}

# Scan enable reaches every scan flop through a buffer tree
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {[llength [loads_of $enable_net]] > $scan_enable_fanout} {
  fail chains "$scan_enable_port drives [llength [loads_of $enable_net]] pins unbuffered"
}
foreach inst $scan_flops {
  set net [[$inst findITerm SE] getNet]
  set inversions 0
  while {$net ne "NULL" && $net ne $enable_net} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      set net "NULL"
      break
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne $enable_net || $inversions % 2} {
    fail chains "the SE pin of [$inst getName] is not driven from $scan_enable_port through buffers"
    break
  }
}
if {$failures == $chain_failures} {
  pass chains "[llength $scan_flops] scan flops on $chain_count chains of [join $lengths {, }] flops"
}

if {$failures > 0} {
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: all passed"
