// Voxel record merge
module record_merge (
  input  wire [95:0] left,
  input  wire [95:0] right,
  output wire [95:0] merged
);

  // Saturate the count at 255
  wire [8:0] count = {1'b0, left[7:0]} + {1'b0, right[7:0]};
  assign merged[7:0] = count[7:0] | {8{count[8]}};

  // Saturate the four sums at 65535
  genvar field;
  generate
    for (field = 0; field < 4; field = field + 1) begin : sum
      wire [16:0] total = {1'b0, left[8+16*field +: 16]} + {1'b0, right[8+16*field +: 16]};
      assign merged[8+16*field +: 16] = total[15:0] | {16{total[16]}};
    end

    // Keep the larger of each maximum
    for (field = 0; field < 3; field = field + 1) begin : maximum
      wire [7:0] left_value = left[72+8*field +: 8];
      wire [7:0] right_value = right[72+8*field +: 8];
      assign merged[72+8*field +: 8] = (left_value > right_value) ? left_value : right_value;
    end
  endgenerate

endmodule
