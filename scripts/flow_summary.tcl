# Flow summary for the gate
source [file join [file dirname [info script]] .. flow settings.tcl]

set mode $::env(SUMMARY_MODE)
set corner $::env(SUMMARY_CORNER)
set out $::env(SUMMARY_OUT)

# Load the final layout at one corner and in one mode
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $::env(SUMMARY_DB)
source $::env(FLOW_TIMING_HOOK)

# Read the final extraction before the constraints, as sign-off does, so that the port budgets count from the routed tree
read_spef $::env(SUMMARY_SPEF)
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(FLOW_SDC)
} else {
  read_sdc $::env(FLOW_SHIFT_SDC)
}

# Append the worst slack of the check that this corner judges, in ps
set stream [open $out a]
if {$corner eq "slow"} {
  set slack [sta::worst_slack_cmd max]
  puts $stream [format "setup_%s_ss_ps %.1f" $mode [expr {$slack * 1e12}]]
} else {
  set slack [sta::worst_slack_cmd min]
  puts $stream [format "hold_%s_ff_ps %.1f" $mode [expr {$slack * 1e12}]]
}

# Count the pins over Liberty's slew and capacitance limits
puts $stream [format "slew_cap_violations_%s_%s %d" $mode $corner \
  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]

# Count what the layout itself gets wrong, once
if {$mode eq "func" && $corner eq "slow"} {
  set block [ord::get_db_block]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts $stream "unrouted_nets $unrouted"

  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  puts $stream "unconnected_supply_pins $unconnected"

  set failed 0
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts "Grid check of $net failed: $message"
      incr failed
    }
  }
  puts $stream "supply_nets_failed $failed"

  if {[catch {check_placement -verbose} message]} {
    puts "Placement check failed: $message"
    puts $stream "placement_violations 1"
  } else {
    puts $stream "placement_violations 0"
  }
}
close $stream
