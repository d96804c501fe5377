// Sort pipeline stage
module sort_stage #(
  parameter ENTRIES = 16,
  parameter LOG_SIZE = 4,
  parameter FIRST_LAYER = 0,
  parameter LAYER_COUNT = 2
) (
  input  wire                   clk,
  input  wire                   rst,
  input  wire                   scan_en,
  input  wire                   load,
  input  wire [9*ENTRIES-1:0]   in_id,
  input  wire [40*ENTRIES-1:0]  in_payload,
  input  wire                   in_end,
  input  wire                   in_set,
  output wire [9*ENTRIES-1:0]   sorted_id,
  output reg  [9*ENTRIES-1:0]   out_id,
  output reg  [40*ENTRIES-1:0]  out_payload,
  output reg                    out_end,
  output reg                    out_set
);

  // Find the merge block and distance of a layer of the network
  function integer layer_block;
    input integer layer;
    integer block;
    integer distance;
    integer count;
    begin
      layer_block = 2;
      count = 0;
      for (block = 2; block <= (1 << LOG_SIZE); block = block * 2) begin
        for (distance = block / 2; distance >= 1; distance = distance / 2) begin
          if (count == layer) begin
            layer_block = block;
          end
          count = count + 1;
        end
      end
    end
  endfunction

  function integer layer_distance;
    input integer layer;
    integer block;
    integer distance;
    integer count;
    begin
      layer_distance = 1;
      count = 0;
      for (block = 2; block <= (1 << LOG_SIZE); block = block * 2) begin
        for (distance = block / 2; distance >= 1; distance = distance / 2) begin
          if (count == layer) begin
            layer_distance = distance;
          end
          count = count + 1;
        end
      end
    end
  endfunction

  wire [9*ENTRIES*(LAYER_COUNT+1)-1:0]  layer_id;
  wire [40*ENTRIES*(LAYER_COUNT+1)-1:0] layer_payload;

  assign layer_id[9*ENTRIES-1:0] = in_id;
  assign layer_payload[40*ENTRIES-1:0] = in_payload;

  // Chain the layers of this stage
  genvar step;
  generate
    for (step = 0; step < LAYER_COUNT; step = step + 1) begin : layer
      sort_layer #(
        .ENTRIES  (ENTRIES),
        .BLOCK    (layer_block(FIRST_LAYER + step)),
        .DISTANCE (layer_distance(FIRST_LAYER + step))
      ) exchange (
        .in_id       (layer_id[9*ENTRIES*step +: 9*ENTRIES]),
        .in_payload  (layer_payload[40*ENTRIES*step +: 40*ENTRIES]),
        .out_id      (layer_id[9*ENTRIES*(step+1) +: 9*ENTRIES]),
        .out_payload (layer_payload[40*ENTRIES*(step+1) +: 40*ENTRIES])
      );
    end
  endgenerate

  assign sorted_id = layer_id[9*ENTRIES*LAYER_COUNT +: 9*ENTRIES];

  // Register the stage
  wire stage_clk;

  clock_gate gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    out_id <= sorted_id;
    out_payload <= layer_payload[40*ENTRIES*LAYER_COUNT +: 40*ENTRIES];
    out_end <= in_end;
    out_set <= in_set;
  end

endmodule
