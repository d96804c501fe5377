# Layout settings for vfe

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} {string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set macro_masters {fakeram7_256x34 fakeram_256x128 fakeram7_256x32}
set macro_lefs [lmap name $macro_masters {string cat $platform_dir/lef/$name.lef}]
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# Slow corner libraries, cells of every Vt and then the macros
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend slow_libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$stamp
  }
}
foreach name $macro_masters {
  lappend slow_libs $lib_dir/$name.lib
}

# Fast and typical corner libraries
# The SRAMs have a typical view alone, which serves every corner under the SDC's derate.
foreach {corner tag} {fast FF typical TT} {
  set ${corner}_libs {}
  foreach vt {LVT RVT SLVT} {
    foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend ${corner}_libs $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$stamp
    }
  }
  foreach name $macro_masters {
    lappend ${corner}_libs $lib_dir/$name.lib
  }
}

# Timing scenes from the clock tree on: name, mode and corner
set timing_scenes {
  func_slow  func  slow
  func_fast  func  fast
  shift_slow shift slow
  shift_fast shift fast
}

# Floorplan: outline
# Keep the core measured at RTL freeze: width and height in microns
set frozen_core {495.288 110.430}
set start_utilization 0.62
set utilization_tolerance 0.01
set outline_aspect 4.5
set aspect_tolerance 0.2
set core_height_min 98.0
set die_margin 2.16
set row_height 0.27
set site_width 0.054
set macro_pin_pitch 0.048

# Floorplan: macro keep-outs
# Rows stop macro_halo short of a macro, and tapcell drops a row segment shorter
# than row_length_min, since it would get no tap. A channel between two macros
# is therefore wider than both together, with some sites to spare for snapping.
set macro_halo 1.08
set row_length_min 14.0
set gap_keepout 14.0
set pin_channel_min 10.0
set pin_channel 17.28

# Floorplan: units of each region, by the first level of the instance names
set region_units {
  A {u_point_in quantizer* u_cfg_ring core_reset ring_reset}
  B {u_hash_insert}
  C {u_sort_window u_segment_reduce}
  D {u_acc_file u_sector_ctrl}
  E {u_encoder u_cfg_core}
  F {u_bb_port u_status}
}
set unit_fanout_limit 32

# Floorplan: macro roles, by master and instance name
set macro_roles {
  hash_bank  {fakeram7_256x34 u_hash_insert.*}
  record     {fakeram_256x128 u_acc_file.*}
  feature    {fakeram_256x128 u_bb_port.*}
  coordinate {fakeram7_256x32 u_bb_port.*}
}

# Floorplan: the strip from west to east
# A macro entry names its role, the indices of its instances in name order
# (set times two plus parity), its orientation and where it stands. A stack
# holds its first index on the south edge and its second on the north edge.
# A channel names the region whose cells it holds.
set strip {
  {logic A}
  {macro hash_bank {0 1} MY stack}
  {logic B}
  {macro hash_bank {2 3} R0 stack}
  {channel B}
  {macro record 0 MY north}
  {channel C}
  {macro record 1 MY south}
  {logic C}
  {logic D}
  {macro record 2 R0 north}
  {channel D}
  {macro record 3 R0 south}
  {logic E}
  {macro feature 0 MY north}
  {channel E}
  {macro feature 1 MY south}
  {logic F}
  {macro feature 2 R0 north}
  {channel F}
  {macro feature 3 R0 south}
  {channel F}
  {macro coordinate {0 1} R0 stack}
  {channel F}
  {macro coordinate {2 3} R0 stack}
}

# Pins
set pin_edges {
  top    {s_axis_*}
  bottom {bb_* stat_*}
  left   {clk rst_n ring_* scan_*}
}
set north_pin_region A
set south_pin_region F
set pin_spacing_tracks 2
set pin_corner_avoidance 2.16
set pin_places [file join [file dirname [info script]] pin_places.tcl]
set clock_pin_window 4.0
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set signal_layer_top M7
set supply_layers {M1 M2 M8 M9}

# Power grid
set rail_width 0.018
set rail_pitch [expr {2 * $row_height}]
set m9_width 0.8
set m9_pitch 28.8
set m9_clearance 1.0
set ring_width 0.4
set ring_spacing 0.5
set ring_offset 0.6
set stack_cut_pitch 0.114
set stack_columns 4
set m8_width 0.08
set m8_pitch 10.8

# Stop macro halos at the core's edge, so that the ring keeps its corners beside the east stack, which stands
# flush with that edge. Off in releases 1.0 and 1.0.1, whose VSS ring lost both east corners.
set macro_grid_halo_in_core 1

# Scan
set plain_flop_pattern DFFHQN*
set scan_flop_base SDFH
set core_chains 15
set ring_chain 15
set chain_balance_tolerance 0.05
set core_clock_port clk
set ring_clock_port ring_clk
set sync_first_stage_pattern {*.first_stage*}
set scan_enable_port scan_en
set scan_enable_fanout 24
set scan_enable_buffer BUFx4f_ASAP7_75t_L

# Placement
set place_density 0.60
set setup_margin 0.0

# Clock tree
set clock_wire_layer M5
set clock_gate_pattern ICG*
set clock_trunk_taps 4
set clock_trunk_repeaters 1
set clock_trunk_centre_buffers 0
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_tap_buffer BUFx12f_ASAP7_75t_SL
set clock_trunk_width {M6:M7 *2}
set clock_trunk_spacing {M6:M7 *2}
# Below the taps the builder takes SLVT buffers, and LVT ones of the two smallest sizes as delays that
# balance free registers against gated ones. SLVT alone left free registers up to 30 ps early.
set clock_buffers [concat [lmap size {2 3 4 4f 6f 8 12} {string cat BUFx${size}_ASAP7_75t_SL}] \
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L]
set ring_clock_buffers {BUFx12f_ASAP7_75t_SL}
set ring_clock_root_buffer BUFx24_ASAP7_75t_SL
set ring_clock_lead_buffers 1
set ring_clock_lead_buffer BUFx6f_ASAP7_75t_L
set clock_leaf_root_buffer BUFx12_ASAP7_75t_SL
set clock_leaf_fanout 32
# A skew bound of 30 ps made the builder pad the early branches of clk, which added 666 leaf buffers and
# 31 ps to its latency on the netlist of release 1.2. From 45 ps up the builder leaves the same tree.
set clock_max_skew 45
set clock_max_slew 70

# Repair margins, derived in the floorplan document
# The SRAM inputs get their margin through the clock uncertainty of the SRAM clock pins, which
# replaces the constraints' hold uncertainty there while timing is repaired.
set hold_uncertainty 8.0
set hold_margin 5.0
set sram_hold_margin 15.0

# Routing
# Global routing keeps a quarter of each layer's tracks in hand for the detailed route.
set route_adjustment 0.25
set route_bottom_layer M2
set detail_route_setup_floor -5.0

# Post-route repair
set eco_setup_margin 5.0

# Finish
# Fillers carry a Vt implant, so each gap takes the flavor of its neighbours.
set filler_masters {}
foreach vt {L R SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Reports: insertion at the slow corner, port registers about the mean,
# sign-off's clock-pin slew at the typical corner, and the Vt mix
set clock_cell_pattern {^(BUF|INV|CKINV|ICG)}
set clock_insertion_limit 400
set port_register_window 30
set clock_pin_slew_limit 60
set slvt_share_limit 25

# Picture
set picture_render_width 2400
