// Voxelizer and voxel feature encoder
module vfe #(
  parameter LANES = 2
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire [255:0] s_axis_tdata,
  input  wire         s_axis_tvalid,
  input  wire         s_axis_tlast,
  output wire         s_axis_tready,
  output wire         bb_sector_valid,
  output wire [9:0]   bb_sector_voxels,
  input  wire         bb_sector_done,
  input  wire         bb_req_valid,
  output wire         bb_req_ready,
  input  wire [8:0]   bb_req_id,
  output wire         bb_rsp_valid,
  input  wire         bb_rsp_ready,
  output wire [8:0]   bb_rsp_id,
  output wire [127:0] bb_rsp_feature,
  output wire [31:0]  bb_rsp_coord,
  output wire [15:0]  stat_drop_outside,
  output wire [15:0]  stat_drop_probe,
  output wire [15:0]  stat_drop_full,
  output wire [15:0]  stat_sectors,
  output wire         stat_busy,
  input  wire         ring_sin,
  input  wire         ring_shift,
  input  wire         ring_update,
  output wire         ring_sout,
  output wire         ring_busy,
  input  wire         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Scan inputs stay open until the layout flow stitches the chains.
  input  wire [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [15:0]  scan_out
);

  // Reset copies, one for each core unit
  localparam RST_POINT_IN = 0;
  localparam RST_HASH = 1;
  localparam RST_SORT = 2;
  localparam RST_SEGMENT = 3;
  localparam RST_FILE = 4;
  localparam RST_SECTOR = 5;
  localparam RST_ENCODER = 6;
  localparam RST_BACKBONE = 7;
  localparam RST_CONFIG = 8;
  localparam RST_STATUS = 9;
  localparam RST_LANE = 10;
  localparam RST_COPIES = RST_LANE + LANES;

  wire [RST_COPIES-1:0] rst;
  wire                  ring_rst;
  wire                  rst_early;
  wire                  ring_rst_early;

  // Input buffer to quantizer
  wire                  group_valid;
  wire [LANES-1:0]      group_lane_valid;
  wire [64*LANES-1:0]   group_points;
  wire                  group_first;
  wire                  group_last;
  wire                  group_stop;

  // Quantizer to hash insert
  // verilator lint_off UNUSEDSIGNAL
  // The lanes run in lockstep, so only lane 0's group and last flags are used.
  wire [LANES-1:0]      lane_group;
  wire [LANES-1:0]      lane_last;
  // verilator lint_on UNUSEDSIGNAL
  wire [LANES-1:0]      lane_valid;
  wire [LANES-1:0]      lane_outside;
  wire [25*LANES-1:0]   lane_key;
  wire [40*LANES-1:0]   lane_payload;

  // Quantizer configuration
  wire [15:0]           origin_x;
  wire [15:0]           origin_y;
  wire [15:0]           origin_z;
  wire [15:0]           recip_x;
  wire [15:0]           recip_y;
  wire [15:0]           recip_z;

  // Sector events
  wire [1:0]            set_free;
  wire                  sector_start;
  wire                  sector_start_set;
  wire                  sector_end;
  wire                  sector_end_set;
  wire [9:0]            sector_end_voxels;

  // Hash insert to sort window
  wire [LANES-1:0]      point_valid;
  wire [9*LANES-1:0]    point_id;
  wire [40*LANES-1:0]   point_payload;
  wire                  point_end;
  wire                  point_set;
  wire                  point_ready;

  // Coordinate writes
  wire [1:0]            coord_write;
  wire                  coord_set;
  wire [15:0]           coord_addr;
  wire [63:0]           coord_data;

  // Drop events
  wire [LANES-1:0]      drop_probe;
  wire [LANES-1:0]      drop_full;

  // Sort window to segment reduce
  wire                  window_valid;
  wire [8*LANES-1:0]    window_entry_valid;
  wire [72*LANES-1:0]   window_id;
  wire [320*LANES-1:0]  window_payload;
  wire                  window_end;
  wire                  window_set;
  wire                  window_ready;

  // Segment reduce to accumulator file
  wire [2*LANES-1:0]    update_valid;
  wire [18*LANES-1:0]   update_id;
  wire [192*LANES-1:0]  update_record;
  wire                  update_end;
  wire                  update_set;
  wire                  update_ready;

  // Accumulator file to sector control and encoder
  wire                  flushed;
  wire                  flushed_set;
  wire                  read_valid;
  wire                  read_set;
  wire [8:0]            read_id;
  wire [95:0]           read_record;

  // Sector control
  wire                  encode_start;
  wire                  encode_set;
  wire [9:0]            encode_voxels;
  wire                  encode_done;
  wire                  offer_valid;
  wire                  offer_set;
  wire [9:0]            offer_voxels;
  wire                  released;
  wire                  sector_count;
  wire                  busy;

  // Encoder to backbone port
  wire                  feature_write;
  wire                  feature_set;
  wire [8:0]            feature_id;
  wire [127:0]          feature_data;

  // Encoder configuration
  wire [1279:0]         weight;
  wire [255:0]          bias;
  wire [255:0]          scale;
  wire [79:0]           shift;

  // Configuration handshake
  wire [1967:0]         ring_fields;
  wire                  ring_request;
  wire                  core_acknowledge;

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = 16'd0;

  // Synchronize the resets
  // The port units also take the synchronizer's output, so that their ready and valid outputs are
  // low from the edge where the internal reset is asserted.
  reset_sync #(
    .COPIES (RST_COPIES)
  ) core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_early (rst_early),
    .rst       (rst)
  );

  reset_sync #(
    .COPIES (1)
  ) ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .rst_early (ring_rst_early),
    .rst       (ring_rst)
  );

  // Input buffer
  point_in #(
    .LANES (LANES)
  ) u_point_in (
    .clk              (clk),
    .rst              (rst[RST_POINT_IN]),
    .rst_early        (rst_early),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .group_valid      (group_valid),
    .group_lane_valid (group_lane_valid),
    .group_points     (group_points),
    .group_first      (group_first),
    .group_last       (group_last),
    .group_stop       (group_stop)
  );

  // Quantizer lanes
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : quantizer
      quant_lane u_quant_lane (
        .clk         (clk),
        .rst         (rst[RST_LANE + lane]),
        .scan_en     (scan_en),
        .in_group    (group_valid),
        .in_valid    (group_lane_valid[lane]),
        .in_last     (group_last),
        .in_point    (group_points[64*lane +: 64]),
        .origin_x    (origin_x),
        .origin_y    (origin_y),
        .origin_z    (origin_z),
        .recip_x     (recip_x),
        .recip_y     (recip_y),
        .recip_z     (recip_z),
        .out_group   (lane_group[lane]),
        .out_valid   (lane_valid[lane]),
        .out_outside (lane_outside[lane]),
        .out_last    (lane_last[lane]),
        .out_key     (lane_key[25*lane +: 25]),
        .out_payload (lane_payload[40*lane +: 40])
      );
    end
  endgenerate

  // Hash insert
  hash_insert #(
    .LANES (LANES)
  ) u_hash_insert (
    .clk               (clk),
    .rst               (rst[RST_HASH]),
    .scan_en           (scan_en),
    .in_group          (lane_group[0]),
    .in_last           (lane_last[0]),
    .in_valid          (lane_valid),
    .in_key            (lane_key),
    .in_payload        (lane_payload),
    .group_stop        (group_stop),
    .set_free          (set_free),
    .sector_start      (sector_start),
    .sector_start_set  (sector_start_set),
    .sector_end        (sector_end),
    .sector_end_set    (sector_end_set),
    .sector_end_voxels (sector_end_voxels),
    .point_valid       (point_valid),
    .point_id          (point_id),
    .point_payload     (point_payload),
    .point_end         (point_end),
    .point_set         (point_set),
    .point_ready       (point_ready),
    .coord_write       (coord_write),
    .coord_set         (coord_set),
    .coord_addr        (coord_addr),
    .coord_data        (coord_data),
    .drop_probe        (drop_probe),
    .drop_full         (drop_full)
  );

  // Sort and segment
  sort_window #(
    .LANES (LANES)
  ) u_sort_window (
    .clk                (clk),
    .rst                (rst[RST_SORT]),
    .scan_en            (scan_en),
    .point_valid        (point_valid),
    .point_id           (point_id),
    .point_payload      (point_payload),
    .point_end          (point_end),
    .point_set          (point_set),
    .point_ready        (point_ready),
    .window_valid       (window_valid),
    .window_entry_valid (window_entry_valid),
    .window_id          (window_id),
    .window_payload     (window_payload),
    .window_end         (window_end),
    .window_set         (window_set),
    .window_ready       (window_ready)
  );

  segment_reduce #(
    .LANES (LANES)
  ) u_segment_reduce (
    .clk                (clk),
    .rst                (rst[RST_SEGMENT]),
    .scan_en            (scan_en),
    .window_valid       (window_valid),
    .window_entry_valid (window_entry_valid),
    .window_id          (window_id),
    .window_payload     (window_payload),
    .window_end         (window_end),
    .window_set         (window_set),
    .window_ready       (window_ready),
    .update_valid       (update_valid),
    .update_id          (update_id),
    .update_record      (update_record),
    .update_end         (update_end),
    .update_set         (update_set),
    .update_ready       (update_ready)
  );

  // Accumulator file
  acc_file #(
    .LANES (LANES)
  ) u_acc_file (
    .clk              (clk),
    .rst              (rst[RST_FILE]),
    .scan_en          (scan_en),
    .update_valid     (update_valid),
    .update_id        (update_id),
    .update_record    (update_record),
    .update_end       (update_end),
    .update_set       (update_set),
    .update_ready     (update_ready),
    .sector_start     (sector_start),
    .sector_start_set (sector_start_set),
    .flushed          (flushed),
    .flushed_set      (flushed_set),
    .read_valid       (read_valid),
    .read_set         (read_set),
    .read_id          (read_id),
    .read_record      (read_record)
  );

  // Sector control
  sector_ctrl u_sector_ctrl (
    .clk               (clk),
    .rst               (rst[RST_SECTOR]),
    .sector_start      (sector_start),
    .sector_start_set  (sector_start_set),
    .sector_end        (sector_end),
    .sector_end_set    (sector_end_set),
    .sector_end_voxels (sector_end_voxels),
    .flushed           (flushed),
    .flushed_set       (flushed_set),
    .encode_done       (encode_done),
    .released          (released),
    .set_free          (set_free),
    .encode_start      (encode_start),
    .encode_set        (encode_set),
    .encode_voxels     (encode_voxels),
    .offer_valid       (offer_valid),
    .offer_set         (offer_set),
    .offer_voxels      (offer_voxels),
    .sector_count      (sector_count),
    .busy              (busy)
  );

  // Encoder
  encoder #(
    .LANES (LANES)
  ) u_encoder (
    .clk           (clk),
    .rst           (rst[RST_ENCODER]),
    .scan_en       (scan_en),
    .encode_start  (encode_start),
    .encode_set    (encode_set),
    .encode_voxels (encode_voxels),
    .encode_done   (encode_done),
    .read_valid    (read_valid),
    .read_set      (read_set),
    .read_id       (read_id),
    .read_record   (read_record),
    .feature_write (feature_write),
    .feature_set   (feature_set),
    .feature_id    (feature_id),
    .feature_data  (feature_data),
    .weight        (weight),
    .bias          (bias),
    .scale         (scale),
    .shift         (shift)
  );

  // Backbone port
  bb_port u_bb_port (
    .clk              (clk),
    .rst              (rst[RST_BACKBONE]),
    .rst_early        (rst_early),
    .scan_en          (scan_en),
    .bb_sector_valid  (bb_sector_valid),
    .bb_sector_voxels (bb_sector_voxels),
    .bb_sector_done   (bb_sector_done),
    .bb_req_valid     (bb_req_valid),
    .bb_req_ready     (bb_req_ready),
    .bb_req_id        (bb_req_id),
    .bb_rsp_valid     (bb_rsp_valid),
    .bb_rsp_ready     (bb_rsp_ready),
    .bb_rsp_id        (bb_rsp_id),
    .bb_rsp_feature   (bb_rsp_feature),
    .bb_rsp_coord     (bb_rsp_coord),
    .coord_write      (coord_write),
    .coord_set        (coord_set),
    .coord_addr       (coord_addr),
    .coord_data       (coord_data),
    .feature_write    (feature_write),
    .feature_set      (feature_set),
    .feature_id       (feature_id),
    .feature_data     (feature_data),
    .offer_valid      (offer_valid),
    .offer_set        (offer_set),
    .offer_voxels     (offer_voxels),
    .released         (released)
  );

  // Configuration
  cfg_ring u_cfg_ring (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_rst_early   (ring_rst_early),
    .scan_en          (scan_en),
    .ring_sin         (ring_sin),
    .ring_shift       (ring_shift),
    .ring_update      (ring_update),
    .ring_sout        (ring_sout),
    .ring_busy        (ring_busy),
    .ring_fields      (ring_fields),
    .ring_request     (ring_request),
    .core_acknowledge (core_acknowledge)
  );

  cfg_core u_cfg_core (
    .clk              (clk),
    .rst              (rst[RST_CONFIG]),
    .scan_en          (scan_en),
    .ring_fields      (ring_fields),
    .ring_request     (ring_request),
    .core_acknowledge (core_acknowledge),
    .group_valid      (group_valid),
    .group_first      (group_first),
    .encode_start     (encode_start),
    .origin_x         (origin_x),
    .origin_y         (origin_y),
    .origin_z         (origin_z),
    .recip_x          (recip_x),
    .recip_y          (recip_y),
    .recip_z          (recip_z),
    .weight           (weight),
    .bias             (bias),
    .scale            (scale),
    .shift            (shift)
  );

  // Status
  status #(
    .LANES (LANES)
  ) u_status (
    .clk               (clk),
    .rst               (rst[RST_STATUS]),
    .drop_outside      (lane_outside),
    .drop_probe        (drop_probe),
    .drop_full         (drop_full),
    .sector_count      (sector_count),
    .busy              (busy),
    .stat_drop_outside (stat_drop_outside),
    .stat_drop_probe   (stat_drop_probe),
    .stat_drop_full    (stat_drop_full),
    .stat_sectors      (stat_sectors),
    .stat_busy         (stat_busy)
  );

endmodule
