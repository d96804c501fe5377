# Brooklime-VFE scan shift mode

# Clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# Every register shifts, and the clock gates are held open through their test enable.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] vfe_common.sdc]

# Port budgets
# The tester drives and samples every port at 2 ns of the 5 ns period, counted from the mean clock arrival.
# Chains 0 to 14 and the functional ports of the core are on clk, chain 15 and the ring ports on ring_clk.
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set ring_scan [get_ports {scan_in[15] scan_out[15]}]

# Core inputs
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast bb_sector_done bb_req_valid bb_req_id[*] bb_rsp_ready}]
set core_inputs [concat $core_inputs [delete_from_list [get_ports {scan_in[*]}] $ring_scan]]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

# Core outputs
set core_outputs [get_ports {s_axis_tready bb_sector_valid bb_sector_voxels[*] bb_req_ready bb_rsp_valid bb_rsp_id[*] bb_rsp_feature[*] bb_rsp_coord[*] stat_*}]
set core_outputs [concat $core_outputs [delete_from_list [get_ports {scan_out[*]}] $ring_scan]]
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ring inputs and outputs
set ring_inputs [get_ports {ring_sin ring_shift ring_update scan_in[15]}]
set ring_outputs [get_ports {ring_sout ring_busy scan_out[15]}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Reset pins
# The reset pins are asynchronous and enter the first stage of a synchronizer. Their zero input delay only starts a timed path at the pin, and the bounds below replace the setup check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# Bound the wire from rst_n to its synchronizer to one shift period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
# The core reset pin has no hold relation to clk, so its hold check is dropped.
set_false_path -hold -from [get_ports rst_n]
# Bound the wire from ring_rst_n to its synchronizer to one shift period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring reset pin has no hold relation to ring_clk, so its hold check is dropped.
set_false_path -hold -from [get_ports ring_rst_n]

# Ring to core crossing
# Both clocks run at 5 ns here but stay asynchronous, and each chain holds one clock, so only functional paths cross. Bound them to one period.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks have no phase relation, so the hold check between them is dropped.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring crossing
# Only the acknowledge crosses this way, into a synchronizer. Bound it to one period.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks have no phase relation, so the hold check between them is dropped.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
