// H3 slot of a voxel key
module hash_slot (
  input  wire [24:0] key,
  output reg  [9:0]  slot
);

  // Columns H[24] down to H[0]
  localparam [249:0] COLUMNS = {
    10'h2ec, 10'h0cb, 10'h336, 10'h1f5, 10'h118,
    10'h017, 10'h315, 10'h148, 10'h17f, 10'h2f1,
    10'h30a, 10'h3dd, 10'h1e2, 10'h259, 10'h2a7,
    10'h096, 10'h001, 10'h026, 10'h10c, 10'h30d,
    10'h1f1, 10'h053, 10'h34a, 10'h24c, 10'h32d
  };

  integer key_bit;

  always @(*) begin
    slot = 10'd0;
    for (key_bit = 0; key_bit < 25; key_bit = key_bit + 1) begin
      if (key[key_bit]) begin
        slot = slot ^ COLUMNS[10*key_bit +: 10];
      end
    end
  end

endmodule
