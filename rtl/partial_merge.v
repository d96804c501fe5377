// Merge of two partial run records
module partial_merge #(
  parameter COUNT_BITS = 5,
  parameter SUM_BITS = 12
) (
  input  wire [COUNT_BITS+4*SUM_BITS+23:0] left,
  input  wire [COUNT_BITS+4*SUM_BITS+23:0] right,
  output wire [COUNT_BITS+4*SUM_BITS+23:0] merged
);

  localparam MAX_BASE = COUNT_BITS + 4 * SUM_BITS;

  // Widths hold a whole window, so no field can overflow
  assign merged[COUNT_BITS-1:0] = left[COUNT_BITS-1:0] + right[COUNT_BITS-1:0];

  genvar field;
  generate
    for (field = 0; field < 4; field = field + 1) begin : sum
      assign merged[COUNT_BITS+SUM_BITS*field +: SUM_BITS] = left[COUNT_BITS+SUM_BITS*field +: SUM_BITS] +
                                                            right[COUNT_BITS+SUM_BITS*field +: SUM_BITS];
    end
    for (field = 0; field < 3; field = field + 1) begin : maximum
      wire [7:0] left_value = left[MAX_BASE+8*field +: 8];
      wire [7:0] right_value = right[MAX_BASE+8*field +: 8];
      assign merged[MAX_BASE+8*field +: 8] = (left_value > right_value) ? left_value : right_value;
    end
  endgenerate

endmodule
