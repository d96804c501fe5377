// Point input buffer
module point_in #(
  parameter LANES = 2
) (
  input  wire                clk,
  input  wire                rst,
  input  wire                rst_early,
  input  wire                scan_en,
  input  wire [255:0]        s_axis_tdata,
  input  wire                s_axis_tvalid,
  input  wire                s_axis_tlast,
  output reg                 s_axis_tready,
  output reg                 group_valid,
  output reg  [LANES-1:0]    group_lane_valid,
  output reg  [64*LANES-1:0] group_points,
  output reg                 group_first,
  output reg                 group_last,
  input  wire                group_stop
);

  // Port register, loaded at every edge where s_axis_tready is high
  reg         port_valid;
  reg         port_ready;
  reg         port_stuck;
  reg [255:0] port_data;
  reg         port_last;
  wire        port_clk;

  clock_gate port_gate (
    .clk         (clk),
    .enable      (s_axis_tready | rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk) begin
    port_data <= s_axis_tdata;
    port_last <= s_axis_tlast;
  end

  wire port_holding = (port_valid & port_ready) | port_stuck;

  localparam [2:0] GROUP_SIZE = LANES[2:0];

  // Two-beat buffer, read a point at a time
  reg [255:0] slot_data_0;
  reg [255:0] slot_data_1;
  reg [1:0]   slot_last;
  reg         write_slot;
  reg         read_slot;
  reg [1:0]   slot_count;
  reg [1:0]   read_offset;

  wire [255:0] head_data = read_slot ? slot_data_1 : slot_data_0;
  wire [255:0] next_data = read_slot ? slot_data_0 : slot_data_1;
  wire [511:0] window = {next_data, head_data};

  wire       head_present = slot_count != 2'd0;
  wire       next_present = slot_count == 2'd2;
  wire       head_last = slot_last[read_slot];
  wire [2:0] head_left = 3'd4 - {1'b0, read_offset};

  // Form the next group
  reg        sector_begin;
  reg [1:0]  gap_count;

  wire       group_ready = head_present & (head_last | next_present | (head_left >= GROUP_SIZE));
  wire       group_is_last = head_last & (head_left <= GROUP_SIZE);
  wire [2:0] group_take = group_is_last ? head_left : GROUP_SIZE;
  wire       gap_hold = sector_begin & (gap_count != 2'd0);
  wire       send = group_ready & ~group_stop & ~gap_hold;

  wire [2:0] next_position = {1'b0, read_offset} + group_take;
  wire       head_free = send & next_position[2];

  wire [LANES-1:0]    take_mask;
  wire [64*LANES-1:0] take_points;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_select
      localparam [2:0] LANE_INDEX = lane;
      wire [2:0] position = {1'b0, read_offset} + LANE_INDEX;
      assign take_mask[lane] = LANE_INDEX < group_take;
      assign take_points[64*lane +: 64] = window[{position, 6'd0} +: 64];
    end
  endgenerate

  // Move the port beat into the buffer
  wire [1:0] count_after_free = slot_count - {1'b0, head_free};
  wire       move = port_holding & (count_after_free != 2'd2);
  wire [1:0] count_next = count_after_free + {1'b0, move};
  wire       stuck_next = port_holding & ~move;

  wire slot_clk_0;
  wire slot_clk_1;

  clock_gate slot_gate_0 (
    .clk         (clk),
    .enable      ((move & ~write_slot) | rst),
    .test_enable (scan_en),
    .gated_clk   (slot_clk_0)
  );

  clock_gate slot_gate_1 (
    .clk         (clk),
    .enable      ((move & write_slot) | rst),
    .test_enable (scan_en),
    .gated_clk   (slot_clk_1)
  );

  always @(posedge slot_clk_0) begin
    slot_data_0 <= port_data;
  end

  always @(posedge slot_clk_1) begin
    slot_data_1 <= port_data;
  end

  // Buffer and port control. Ready rises only where the beat it admits can
  // move on at the next edge without counting on a group leaving. It falls on
  // the synchronizer's output, so that it is already low at the edge where the
  // internal reset is asserted and no beat is taken while the buffer is in reset.
  always @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
      port_stuck <= 1'b0;
      s_axis_tready <= 1'b0;
      slot_last <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      slot_count <= 2'd0;
      read_offset <= 2'd0;
    end else begin
      port_valid <= s_axis_tvalid;
      port_ready <= s_axis_tready;
      port_stuck <= stuck_next;
      s_axis_tready <= ~rst_early & ((count_next != 2'd2) | (~stuck_next & ~s_axis_tready));
      if (move) begin
        slot_last[write_slot] <= port_last;
        write_slot <= ~write_slot;
      end
      if (head_free) begin
        read_slot <= ~read_slot;
      end
      slot_count <= count_next;
      if (send) begin
        read_offset <= next_position[1:0];
      end
    end
  end

  // Sector boundary and group register
  wire group_clk;

  clock_gate group_gate (
    .clk         (clk),
    .enable      (send | rst),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always @(posedge group_clk) begin
    group_points <= take_points;
  end

  always @(posedge clk) begin
    if (rst) begin
      sector_begin <= 1'b1;
      gap_count <= 2'd0;
      group_valid <= 1'b0;
      group_lane_valid <= {LANES{1'b0}};
      group_first <= 1'b0;
      group_last <= 1'b0;
    end else begin
      if (send) begin
        sector_begin <= group_is_last;
      end
      // Hold the next sector's first group three more cycles, so that it
      // enters the quantizer four cycles after this sector's last group
      if (send & group_is_last) begin
        gap_count <= 2'd3;
      end else if (gap_count != 2'd0) begin
        gap_count <= gap_count - 2'd1;
      end
      group_valid <= send;
      group_lane_valid <= send ? take_mask : {LANES{1'b0}};
      group_first <= send & sector_begin;
      group_last <= send & group_is_last;
    end
  end

endmodule
