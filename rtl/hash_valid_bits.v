// Hash slot valid bits
module hash_valid_bits #(
  parameter LANES = 2
) (
  input  wire                clk,
  input  wire                rst,
  input  wire [7:0]          clear,
  input  wire [LANES-1:0]    set_valid,
  input  wire [10*LANES-1:0] set_slot,
  input  wire [10*LANES-1:0] lookup_slot,
  output wire [LANES-1:0]    lookup_bit
);

  reg     [1023:0] valid;
  reg     [1023:0] set_mask;
  integer          lane;
  integer          slot;

  // Decode the inserts of the previous cycle
  always @(*) begin
    set_mask = 1024'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (set_valid[lane]) begin
        set_mask[set_slot[10*lane +: 10]] = 1'b1;
      end
    end
  end

  // Each clear copy drives one eighth of the bits
  always @(posedge clk) begin
    if (rst) begin
      valid <= 1024'd0;
    end else begin
      for (slot = 0; slot < 1024; slot = slot + 1) begin
        valid[slot] <= ~clear[slot / 128] & (valid[slot] | set_mask[slot]);
      end
    end
  end

  genvar port;
  generate
    for (port = 0; port < LANES; port = port + 1) begin : lookup
      assign lookup_bit[port] = valid[lookup_slot[10*port +: 10]];
    end
  endgenerate

endmodule
