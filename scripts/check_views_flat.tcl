# Flat timing of the hand-off netlist and parasitics
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] views_ports.tcl]

set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
file delete $out

foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
puts "Reading the netlist $::env(CHECK_NETLIST)"
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
puts "Reading the parasitics $::env(CHECK_SPEF)"
read_spef $::env(CHECK_SPEF)
puts "Reading the constraints $::env(CHECK_SDC), budgets counted from the clock pins"
set constraints [file rootname $out].sdc
port_constraints $::env(CHECK_SDC) $constraints 0
read_sdc $constraints

# Move a held scan enable to the scan flops' SE pins
# OpenSTA passes no clock edge through a clock gate whose SE pin is held at 1, so in shift most registers would
# have no clock. The scan flops take the constant on their own pins instead, and the clock gates' SE pins stay free.
set stream [open $constraints]
set held [expr {"set_case_analysis 1 \[get_ports {$scan_enable_port}\]" in [split [read $stream] "\n"]}]
close $stream
if {$held} {
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ ${scan_flop_base}*"]
  set enables [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  set high [llength [lsearch -all -exact [lmap pin $enables {sta::pin_sim_logic_value $pin}] 1]]
  puts "Scan enable held at 1: $high of [llength $enables] scan flop SE pins read 1"
  if {$high != [llength $enables] || $high == 0} {
    puts "Error: the scan flops' SE pins do not all follow $scan_enable_port"
    exit 1
  }
  unset_case_analysis [get_ports $scan_enable_port]
  set_case_analysis 1 $enables
}

set stream [open $out w]

# Record every port with its direction, for the wrapper of the model
foreach port [get_ports *] {
  puts $stream [list port [get_full_name $port] [get_property $port direction]]
}

# Count the drivers without parasitics that have a load
# Unused outputs of adder cells have no net, and so no parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set loaded 0
foreach name [regexp -all -inline {\S+/\S+} $annotation] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded
  }
}
puts $stream [list unannotated $loaded]
puts "Drivers with a load and without parasitics: $loaded"

# Measure each port group
foreach {group setup hold untimed} [group_slacks] {
  puts $stream [list slack $group $setup $hold $untimed]
  if {$setup eq "none"} {
    puts [format "%-13s no timed port of %d" $group $untimed]
  } else {
    puts [format "%-13s setup %8.1f ps, hold %8.1f ps, untimed ports %d" $group $setup $hold $untimed]
  }
}

# Measure the clock insertion at the registers, for the top's balancing
foreach clock {clk ring_clk} {
  set values {}
  set unclocked 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[is_timed $early] && [is_timed $late]} {
      lappend values [expr {($early + $late) / 2.0}]
    } else {
      incr unclocked
    }
  }
  puts $stream [list unclocked $clock $unclocked]
  puts "Clock pins of $clock without a clock arrival: $unclocked"
  if {[llength $values] == 0} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $stream [list insertion $clock $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  puts [format "insertion of %s: mean %.1f, min %.1f, max %.1f ps over %d clock pins" $clock $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}
close $stream
puts "Wrote $out"
