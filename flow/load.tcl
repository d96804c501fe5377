# Stage loading
source [file join [file dirname [info script]] settings.tcl]

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

proc read_slow_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc open_stage {name} {
  puts "Opening $name"
  read_slow_libraries
  read_db $::flow_dir/$name.odb
  read_sdc $::env(FLOW_SDC)
  source $::rc_script
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Open a stage in both modes at the slow and the fast corner, each pair a scene of its own
proc open_stage_scenes {name} {
  puts "Opening $name in every scene"
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  foreach lib $::fast_libs {
    if {$lib ni $::slow_libs} {
      read_liberty $lib
    }
  }
  read_db $::flow_dir/$name.odb
  read_sdc -mode func $::env(FLOW_SDC)
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
  foreach {scene mode corner} $::timing_scenes {
    define_scene $scene -mode $mode -liberty [set ::${corner}_libs]
  }
  set_mode func
  source $::rc_script
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Read the constraints of both modes again, once the tree is built, so that port budgets follow it
proc reread_constraints {} {
  set ::clock_tree_built 1
  read_sdc -mode func $::env(FLOW_SDC)
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
  set_mode func
}

# Hold the SRAM inputs to their own margin while timing is repaired
proc add_sram_hold_margin {} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "is_clock == 1"]
  set uncertainty [expr {$::hold_uncertainty + $::sram_hold_margin - $::hold_margin}]
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold $uncertainty $pins
  }
  set_mode func
}

proc save_stage {name} {
  puts "Saving $name"
  write_db $::flow_dir/$name.odb
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Give every cell the unit of its instance name, or else of the nearest named cell by
# connection, since synthesis keeps hierarchical names on registers alone
proc assign_units {block} {
  array unset ::unit_of
  set queue {}
  foreach inst [$block getInsts] {
    set parts [split [$inst getName] .]
    if {[llength $parts] > 1} {
      set ::unit_of($inst) [lindex $parts 0]
      lappend queue $inst
    }
  }
  array unset seen
  while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [info exists seen($net)]} {
          continue
        }
        set seen($net) 1
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::unit_fanout_limit} {
          continue
        }
        foreach other_iterm [$net getITerms] {
          set other [$other_iterm getInst]
          if {![info exists ::unit_of($other)]} {
            set ::unit_of($other) $::unit_of($inst)
            lappend next $other
          }
        }
      }
    }
    set queue $next
  }
}

proc unit_of {inst} {
  if {[info exists ::unit_of($inst)]} {
    return $::unit_of($inst)
  }
  return (top)
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
