# Global placement
source [file join [file dirname [info script]] load.tcl]
open_stage 3_scan_swap

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1

save_stage 4_global_place
