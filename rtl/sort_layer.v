// Compare-exchange layer
module sort_layer #(
  parameter ENTRIES = 16,
  parameter BLOCK = 2,
  parameter DISTANCE = 1
) (
  input  wire [9*ENTRIES-1:0]  in_id,
  input  wire [40*ENTRIES-1:0] in_payload,
  output wire [9*ENTRIES-1:0]  out_id,
  output wire [40*ENTRIES-1:0] out_payload
);

  // The first step of each merge compares mirrored positions, so every exchange sorts upwards.
  // A partner at or beyond ENTRIES is padding that always holds the largest key, so the entry stays.
  genvar index;
  generate
    for (index = 0; index < ENTRIES; index = index + 1) begin : position
      localparam PARTNER = (2 * DISTANCE == BLOCK) ? (index ^ (BLOCK - 1)) : (index ^ DISTANCE);
      if (PARTNER >= ENTRIES) begin : pass
        assign out_id[9*index +: 9] = in_id[9*index +: 9];
        assign out_payload[40*index +: 40] = in_payload[40*index +: 40];
      end else if (PARTNER > index) begin : exchange
        wire [8:0]  low_id = in_id[9*index +: 9];
        wire [8:0]  high_id = in_id[9*PARTNER +: 9];
        wire        swap = low_id > high_id;
        assign out_id[9*index +: 9] = swap ? high_id : low_id;
        assign out_id[9*PARTNER +: 9] = swap ? low_id : high_id;
        assign out_payload[40*index +: 40] = swap ? in_payload[40*PARTNER +: 40] : in_payload[40*index +: 40];
        assign out_payload[40*PARTNER +: 40] = swap ? in_payload[40*index +: 40] : in_payload[40*PARTNER +: 40];
      end
    end
  endgenerate

endmodule
