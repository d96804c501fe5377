# Brooklime-VFE functional mode

# Clocks
create_clock -name clk -period 714 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Capture runs at speed with the chains closed, so scan_en is held low in this mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] vfe_common.sdc]

# Point stream, north edge
set core [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -max 290 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 290 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# Backbone port, south edge
set backbone_inputs [get_ports {bb_sector_done bb_req_valid bb_req_id[*] bb_rsp_ready}]
set backbone_outputs [get_ports {bb_sector_valid bb_sector_voxels[*] bb_req_ready bb_rsp_valid bb_rsp_id[*] bb_rsp_feature[*] bb_rsp_coord[*]}]
set_input_delay {*}$core -max 360 $backbone_inputs
set_input_delay {*}$core -min 0 $backbone_inputs
set_output_delay {*}$core -max 360 $backbone_outputs
set_output_delay {*}$core -min 0 $backbone_outputs

# Status, south edge
set status_outputs [get_ports {stat_drop_outside[*] stat_drop_probe[*] stat_drop_full[*] stat_sectors[*] stat_busy}]
set_output_delay {*}$core -max 360 $status_outputs
set_output_delay {*}$core -min 0 $status_outputs

# Configuration ring, west edge
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_sin ring_shift ring_update}]
set ring_outputs [get_ports {ring_sout ring_busy}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan ports
# The chains carry nothing in this mode. Their ports get 100 ps outside the block so that the chain ends need not sit at the pins.
set ring_scan [get_ports {scan_in[15] scan_out[15]}]
set core_scan_in [delete_from_list [get_ports {scan_in[*]}] $ring_scan]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] $ring_scan]
set_input_delay {*}$core -max 100 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 100 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 100 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# Reset pins
# The reset pins are asynchronous and enter the first stage of a synchronizer. Their zero input delay only starts a timed path at the pin, and the bounds below replace the setup check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# Bound the wire from rst_n to its synchronizer to one core period.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
# The core reset pin has no hold relation to clk, so its hold check is dropped.
set_false_path -hold -from [get_ports rst_n]
# Bound the wire from ring_rst_n to its synchronizer to one ring period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring reset pin has no hold relation to ring_clk, so its hold check is dropped.
set_false_path -hold -from [get_ports ring_rst_n]

# Ring to core crossing
# The core copies the ring fields two synchronizer stages after it sees the request, and the fields hold still until the acknowledge falls. Bounding every ring to core path to one core period keeps the fields ahead of the synchronized request.
set_max_delay 714 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks have no phase relation, so the hold check between them is dropped.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring crossing
# Only the acknowledge crosses this way, into a synchronizer. One core period keeps its delay small against a ring cycle.
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks have no phase relation, so the hold check between them is dropped.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
