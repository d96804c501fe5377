# Clock tree report
source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(REPORT_CORNER)
set libs [set ${corner}_libs]
set failures 0

proc check {passed text} {
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
  puts $::report "[expr {$passed ? {PASS} : {FAIL}}] $text"
}

# Take a clock pin's latency midway between its early and late rising arrival
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_macro {inst} {
  return [expr {[get_property $inst ref_name] in $::macro_masters}]
}

# Find the worst slew of a list of pins and count those over the limit
proc worst_slew {pins} {
  set worst 0.0
  set worst_name ""
  set over 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_name [get_full_name $pin]
    }
    if {$slew > $::clock_pin_slew_limit} {
      incr over
    }
  }
  return [list $worst $worst_name $over]
}

# Load the layout in both modes at one corner
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
define_scene func -mode func -liberty $libs
define_scene shift -mode shift -liberty $libs
source $rc_script
if {$::env(REPORT_PARASITICS) eq "estimate"} {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} else {
  source $::env(FLOW_TIMING_HOOK)
  foreach scene {func shift} {
    read_spef -corner $scene $::env(REPORT_PARASITICS)
  }
}

set report [open $::env(REPORT_OUT) w]
puts $report "Clock tree at the $corner corner, [file tail $::env(REPORT_DB)]"

# Collect every pin of each clock tree, from the port through buffers and gates
set tree_pins [dict create]
foreach clock_port [list $core_clock_port $ring_clock_port] {
  set sinks {}
  set inner {}
  set nets [get_nets -of_objects [get_ports $clock_port]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set inst [$pin instance]
        if {[regexp $clock_cell_pattern [get_property $inst ref_name]]} {
          lappend inner $pin
          lappend next {*}[get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
        } else {
          lappend sinks $pin
        }
      }
    }
    set nets $next
  }
  dict set tree_pins $clock_port [list $sinks $inner]
}

# Find the registers on port paths
set port_registers [dict create]
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_name $port}] "^($core_clock_port|$ring_clock_port)\$"]
foreach pin [get_fanout -from [get_ports $data_inputs] -endpoints_only -flat] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[$pin instance] ne "NULL"} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}

foreach mode {func shift} {
  set_mode $mode

  # Report the worst setup and hold slack of the mode at this corner alone
  foreach {side check} {max setup min hold} {
    with_output_to_variable slack {report_checks -scenes $mode -path_delay $side -format slack_only -digits 1}
    set text "[string totitle $check] slack in $mode at the $corner corner\n[string trim $slack]"
    puts $report $text
    puts $text
  }

  foreach clock [list $core_clock_port $ring_clock_port] {
    puts "Measuring $clock in $mode at the $corner corner"

    # Measure the latency of every register and macro clock pin
    set registers {}
    set macros {}
    set untimed 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set value [latency $pin]
      if {$value eq ""} {
        incr untimed
        continue
      }
      if {[is_macro [$pin instance]]} {
        lappend macros [list [get_full_name $pin] $value]
      } else {
        lappend registers [list [get_full_name [$pin instance]] $value]
      }
    }
    set values [lmap entry $registers {lindex $entry 1}]
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    puts $report [format "%-6s %-9s %6d registers, latency mean %6.1f, min %6.1f, max %6.1f, skew %5.1f ps, %d untimed" \
      $mode $clock $count $mean $earliest $latest [expr {$latest - $earliest}] $untimed]
    if {$corner eq "slow" && $clock eq $core_clock_port} {
      check [expr {$latest <= $clock_insertion_limit}] \
        [format "insertion of %s in %s at %s: %.1f ps, limit %.0f" $clock $mode $corner $latest $clock_insertion_limit]
    }

    # Hold the registers on port paths to the mean
    set worst 0.0
    set worst_name ""
    set port_count 0
    foreach entry $registers {
      lassign $entry name value
      if {![dict exists $port_registers $name]} {
        continue
      }
      incr port_count
      if {abs($value - $mean) > abs($worst)} {
        set worst [expr {$value - $mean}]
        set worst_name $name
      }
    }
    if {$port_count > 0} {
      check [expr {abs($worst) <= $port_register_window}] \
        [format "port registers of %s in %s at %s: %d within %+.1f ps of the mean (%s), limit %.0f" \
          $clock $mode $corner $port_count $worst $worst_name $port_register_window]
    }

    # List the macro clock pins against the mean and against their own neighbours
    # A neighbour launches into one of the macro's inputs or captures from one of its outputs.
    foreach entry $macros {
      lassign $entry name value
      puts $report [format "  %-52s %6.1f ps, %+6.1f from the mean" $name $value [expr {$value - $mean}]]
      if {$mode ne "func"} {
        continue
      }
      set macro [[get_pins $name] instance]
      set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
      set outputs [get_pins -of_objects $macro -filter "direction == output"]
      foreach {side pins} [list launch [get_fanin -to $inputs -startpoints_only -flat] \
                               capture [get_fanout -from $outputs -endpoints_only -flat]] {
        set arrivals {}
        foreach pin $pins {
          set inst [$pin instance]
          if {$inst eq "NULL" || [is_macro $inst]} {
            continue
          }
          foreach clock_pin [get_pins -of_objects $inst -filter "is_clock == 1"] {
            set arrival [latency $clock_pin]
            if {$arrival ne ""} {
              lappend arrivals $arrival
            }
          }
        }
        if {[llength $arrivals] == 0} {
          puts $report [format "    %-7s registers: none timed" $side]
          continue
        }
        set side_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $report [format "    %-7s registers: %4d, mean %6.1f, min %6.1f, max %6.1f, macro %+6.1f from their mean" \
          $side [llength $arrivals] $side_mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
          [expr {$value - $side_mean}]]
      }
    }
  }
}

# Check the slew at every register and macro clock pin, and report it inside the trees
set_mode func
foreach {clock_port lists} $tree_pins {
  lassign $lists sinks inner
  lassign [worst_slew $sinks] worst worst_name over
  set text [format "clock-pin slew of %s at %s: worst %.1f ps at %s over %d clock pins, %d above %.0f ps" \
    $clock_port $corner $worst $worst_name [llength $sinks] $over $clock_pin_slew_limit]
  if {$corner eq "typical"} {
    check [expr {$over == 0}] $text
  } else {
    puts $report $text
  }
  lassign [worst_slew $inner] worst worst_name over
  puts $report [format "slew inside the tree of %s at %s: worst %.1f ps at %s over %d buffer and gate inputs" \
    $clock_port $corner $worst $worst_name [llength $inner]]
}

# Check hold at every SRAM input pin
if {$corner eq "fast"} {
  set worst ""
  set failing 0
  set pin_count 0
  foreach inst [get_cells -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack > 1e20} {
        continue
      }
      incr pin_count
      puts $report [format "  hold %-52s %7.1f ps" [get_full_name $pin] $slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin $pin
      }
      if {$slack < 0} {
        incr failing
      }
    }
  }
  # Show the worst SRAM hold path with its clock paths expanded
  if {$worst ne ""} {
    with_output_to_variable path {report_checks -scenes func -path_delay min -through $worst_pin \
      -format full_clock_expanded -fields {slew cap} -digits 1}
    puts $report $path
  }
  check [expr {$failing == 0}] [format "hold at %d SRAM input pins at fast in func: worst %.1f ps, %d failing" \
    $pin_count $worst $failing]
}

# Count the cells of each tree by master
set tree_cells [dict create]
foreach {clock_port lists} $tree_pins {
  set masters [dict create]
  foreach pin [lindex $lists 1] {
    set inst [$pin instance]
    dict set tree_cells [string map {\\ {}} [get_full_name $inst]] $inst
    dict incr masters [get_property $inst ref_name]
  }
  foreach master [lsort -dictionary [dict keys $masters]] {
    puts $report [format "cells of %s: %-24s %5d" $clock_port $master [dict get $masters $master]]
  }
}

# Estimate the power of the clock network under the workload's activity
# The activity file sets ::so::activity(PIN) to a rate per second and a duty, and ends by handing each
# pin whose name matches to a setter, which is defined here. Pins without a value take theirs from the
# timer's propagation, so a buffer behind a clock gate follows the gate's output.
if {[info exists ::env(REPORT_ACTIVITY)]} {
  set period_s [expr {[get_property [get_clocks $core_clock_port] period] * 1e-12}]
  set ::annotated 0
  proc sta::set_power_pin_activity {pin rate duty} {
    set_power_activity -pins $pin -activity [expr {$rate * $::period_s}] -duty $duty
    incr ::annotated
  }
  proc sta::set_power_input_port_activity {port rate duty} {
    set_power_activity -input_ports $port -activity [expr {$rate * $::period_s}] -duty $duty
    incr ::annotated
  }
  namespace eval so {}
  source $::env(REPORT_ACTIVITY)
  puts "Applied the activity of $::annotated pins and ports"
  if {$::annotated == 0} {
    puts "Error: no pin of the layout has a value in $::env(REPORT_ACTIVITY)"
    exit 1
  }
  puts $report "activity applied to $::annotated pins and ports from [file tail $::env(REPORT_ACTIVITY)]"

  with_output_to_variable text {report_power -scene func -digits 4}
  puts $report $text
  with_output_to_variable text {report_power -scene func -instances [dict values $tree_cells] -digits 4}
  set groups [dict create]
  set total 0.0
  set counted 0
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leakage cell_total name]
        || ![dict exists $tree_cells [string map {\\ {}} $name]]} {
      continue
    }
    set master [get_property [dict get $tree_cells [string map {\\ {}} $name]] ref_name]
    set group [expr {[string match $clock_gate_pattern $master] ? "clock gates" : $master}]
    if {![dict exists $groups $group]} {
      dict set groups $group {count 0 internal 0.0 switching 0.0 leakage 0.0 cell_total 0.0}
    }
    foreach field {internal switching leakage cell_total} {
      dict set groups $group $field [expr {[dict get $groups $group $field] + [set $field]}]
    }
    dict set groups $group count [expr {[dict get $groups $group count] + 1}]
    set total [expr {$total + $cell_total}]
    incr counted
  }
  if {$counted != [dict size $tree_cells]} {
    puts "Error: the power report gave $counted of [dict size $tree_cells] clock cells"
    exit 1
  }
  foreach group [lsort -dictionary [dict keys $groups]] {
    puts $report [format "clock power %-24s %5d cells, internal %7.3f, switching %7.3f, leakage %6.3f, total %7.3f mW" \
      $group [dict get $groups $group count] [expr {[dict get $groups $group internal] * 1e3}] \
      [expr {[dict get $groups $group switching] * 1e3}] [expr {[dict get $groups $group leakage] * 1e3}] \
      [expr {[dict get $groups $group cell_total] * 1e3}]]
  }
  set text [format "clock network power at %s: %.3f mW over %d cells" $corner [expr {$total * 1e3}] [dict size $tree_cells]]
  puts $report $text
  puts $text
}

close $report
puts "Wrote $::env(REPORT_OUT)"
if {$failures > 0} {
  exit 1
}
