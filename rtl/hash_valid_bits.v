// Hash slot valid bits
module hash_valid_bits #(
  parameter LANES = 2
) (
  input  wire                clk,
  input  wire                rst,
  input  wire                scan_en,
  input  wire [7:0]          clear,
  input  wire [LANES-1:0]    set_valid,
  input  wire [10*LANES-1:0] set_slot,
  input  wire [10*LANES-1:0] lookup_slot,
  output wire [LANES-1:0]    lookup_bit
);

  localparam GROUPS = 32;
  localparam GROUP_BITS = 1024 / GROUPS;

  // Split the bits into groups, each written on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  reg     [1023:0]     valid;
  /* verilator lint_on MULTIDRIVEN */
  reg     [1023:0]     set_mask;
  reg     [GROUPS-1:0] group_set;
  integer              lane;
  integer              group_index;

  // Decode the inserts of the previous cycle
  always @(*) begin
    set_mask = 1024'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (set_valid[lane]) begin
        set_mask[set_slot[10*lane +: 10]] = 1'b1;
      end
    end
  end

  // Decode the groups from the upper slot bits alone, to keep the enables short
  always @(*) begin
    group_set = {GROUPS{1'b0}};
    for (group_index = 0; group_index < GROUPS; group_index = group_index + 1) begin
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        if (set_valid[lane] && set_slot[10*lane+5 +: 5] == group_index[4:0]) begin
          group_set[group_index] = 1'b1;
        end
      end
    end
  end

  // Clock each group of 32 bits only for an insert, its clear copy or the reset.
  // Each clear copy drives four groups, one eighth of the bits.
  genvar group;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : bit_group
      wire group_clk;

      clock_gate gate (
        .clk         (clk),
        .enable      (group_set[group] | clear[group / 4] | rst),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always @(posedge group_clk) begin
        if (rst) begin
          valid[GROUP_BITS*group +: GROUP_BITS] <= {GROUP_BITS{1'b0}};
        end else begin
          valid[GROUP_BITS*group +: GROUP_BITS] <= {GROUP_BITS{~clear[group / 4]}} &
                                                   (valid[GROUP_BITS*group +: GROUP_BITS] | set_mask[GROUP_BITS*group +: GROUP_BITS]);
        end
      end
    end
  endgenerate

  genvar port;
  generate
    for (port = 0; port < LANES; port = port + 1) begin : lookup
      assign lookup_bit[port] = valid[lookup_slot[10*port +: 10]];
    end
  endgenerate

endmodule
