# Liberty model against flat timing
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] views_ports.tcl]

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set model $::env(CHECK_LIBERTY)
set top $::env(CHECK_TOP)
set work $::env(CHECK_WORK)
set tolerance $::env(CHECK_TOLERANCE_PS)
set failures 0

proc check {passed text} {
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc finish {} {
  if {$::failures > 0} {
    puts "FAIL: $::failures checks of [file tail $::model] failed"
    exit 1
  }
  puts "PASS: [file tail $::model] agrees with flat timing"
  exit 0
}

# Read the flat figures
if {[catch {open $::env(CHECK_FLAT)} stream]} {
  check 0 "flat timing of $mode at the $corner corner: $stream"
  finish
}
set ports {}
set flat [dict create]
set unclocked [dict create]
while {[gets $stream line] >= 0} {
  switch [lindex $line 0] {
    port {lappend ports [lrange $line 1 2]}
    unannotated {set unannotated [lindex $line 1]}
    slack {dict set flat [lindex $line 1] [lrange $line 2 4]}
    unclocked {dict set unclocked [lindex $line 1] [lindex $line 2]}
  }
}
close $stream
check [expr {[info exists unannotated] && $unannotated == 0}] "parasitics cover every loaded net of the netlist at the $corner corner"
check [expr {[dict size $unclocked] == 2 && [tcl::mathop::+ {*}[dict values $unclocked]] == 0}] \
  "every register clock pin has a clock in flat timing of $mode at the $corner corner: unclocked $unclocked"
check [expr {[dict size $flat] == [llength $port_groups] / 2}] \
  "flat timing of $mode gives every port group at the $corner corner"

# Read the clock ports' driver and the model
foreach lib [set ${corner}_libs] {
  if {[string match *INVBUF_RVT* $lib]} {
    read_liberty $lib
  }
}
puts "Reading $model"
if {[catch {read_liberty $model} message]} {
  check 0 "OpenSTA reads [file tail $model]: $message"
  finish
}
set cell [get_lib_cells -quiet */$top]
check [expr {[llength $cell] == 1}] "OpenSTA reads [file tail $model] with one cell $top"
if {[llength $cell] != 1} {
  finish
}
# Place the model in a wrapper with the block's ports
set buses [dict create]
foreach entry $ports {
  lassign $entry name direction
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict set buses $base [list $direction [expr {max($index, [dict exists $buses $base] ? [lindex [dict get $buses $base] 1] : 0)}]]
  } else {
    dict set buses $name [list $direction -1]
  }
}
set wrapper $work/wrapper_${mode}_$corner.v
set stream [open $wrapper w]
puts $stream "module ${top}_wrapper ([join [dict keys $buses] {, }]);"
dict for {name entry} $buses {
  lassign $entry direction high
  puts $stream "  $direction [expr {$high >= 0 ? "\[$high:0\] " : ""}]$name;"
}
puts $stream "  $top u_$top ([join [lmap name [dict keys $buses] {string cat ".$name" "($name)"}] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design ${top}_wrapper
set model_bits [llength [get_pins u_$top/*]]
check [expr {$model_bits == [llength $ports]}] "model pins: $model_bits, netlist ports: [llength $ports]"

# Give the wrapper the constraints of the flat timing
set wrapper_sdc $work/wrapper_${mode}_$corner.sdc
port_constraints $::env(CHECK_SDC) $wrapper_sdc 1
read_sdc $wrapper_sdc

# Compare each port group
# The model's setup and hold checks hold the block's derating, but its delay arcs do not, so the wrapper
# derates them as flat timing derates the cells they stand for. Without -cell_check the checks stay as written.
foreach {group setup hold untimed} [group_slacks] {
  if {![dict exists $flat $group]} {
    check 0 "$group in $mode at $corner: no flat figure"
    continue
  }
  lassign [dict get $flat $group] flat_setup flat_hold flat_untimed
  if {$untimed != 0 || $flat_untimed != 0 || $setup eq "none" || $flat_setup eq "none"} {
    check 0 "$group in $mode at $corner: untimed ports, model $untimed, flat $flat_untimed"
    continue
  }
  set setup_difference [expr {$setup - $flat_setup}]
  set hold_difference [expr {$hold - $flat_hold}]
  check [expr {abs($setup_difference) <= $tolerance && abs($hold_difference) <= $tolerance}] \
    [format "%-13s in %-5s at %-4s setup model %7.1f flat %7.1f (%+5.1f), hold model %7.1f flat %7.1f (%+5.1f) ps, within %s" \
      $group $mode $corner $setup $flat_setup $setup_difference $hold $flat_hold $hold_difference $tolerance]
}

finish
