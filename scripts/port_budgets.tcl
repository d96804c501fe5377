# Slack of each port group in flat timing of the hand-off netlist and parasitics, under the func
# constraints as the block was closed (budgets counted from the -reference_pin register near the mean
# clock arrival), for the port budget table of the integration guide
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] views_ports.tcl]

set corner $::env(CHECK_CORNER)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

set stream [open $::env(CHECK_OUT) w]
puts $stream [format "# port group slacks at the %s corner, ps: setup (worst port) hold (worst port)" $corner]
foreach {group patterns} $port_groups {
  set row {}
  foreach property {slack_max slack_min} {
    set worst ""
    foreach port [get_ports $patterns] {
      set slack [get_property $port $property]
      # An unconstrained port reads an infinite slack, which Tcl takes as a double
      if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e6} {
        puts "FAIL: no $property for the port [get_full_name $port] of the group $group"
        exit 1
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set name [get_full_name $port]
      }
    }
    if {$worst eq ""} {
      puts "FAIL: the port group $group has no port"
      exit 1
    }
    lappend row [format "%8.1f %-22s" $worst $name]
  }
  puts $stream [format "%-13s %s %s" $group {*}$row]
}
close $stream
puts "Wrote $::env(CHECK_OUT)"
