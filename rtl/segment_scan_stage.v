// Segmented scan stage
module segment_scan_stage #(
  parameter CHUNK = 4,
  parameter DISTANCE = 1,
  parameter COUNT_BITS = 5,
  parameter SUM_BITS = 12
) (
  input  wire                                    clk,
  input  wire                                    rst,
  input  wire                                    scan_en,
  input  wire                                    advance,
  input  wire                                    in_valid,
  input  wire [CHUNK-1:0]                        in_head,
  input  wire [CHUNK-1:0]                        in_end,
  input  wire [9*CHUNK-1:0]                      in_id,
  input  wire [(COUNT_BITS+4*SUM_BITS+24)*CHUNK-1:0] in_record,
  input  wire                                    in_marker,
  input  wire                                    in_set,
  output reg                                     out_valid,
  output reg  [CHUNK-1:0]                        out_head,
  output reg  [CHUNK-1:0]                        out_end,
  output reg  [9*CHUNK-1:0]                      out_id,
  output reg  [(COUNT_BITS+4*SUM_BITS+24)*CHUNK-1:0] out_record,
  output reg                                     out_marker,
  output reg                                     out_set
);

  localparam RECORD_BITS = COUNT_BITS + 4 * SUM_BITS + 24;

  // Add the partial record DISTANCE positions back unless a run starts here
  wire [CHUNK-1:0]             head_next;
  wire [RECORD_BITS*CHUNK-1:0] record_next;

  genvar position;
  generate
    for (position = 0; position < CHUNK; position = position + 1) begin : combine
      if (position < DISTANCE) begin : pass
        assign head_next[position] = in_head[position];
        assign record_next[RECORD_BITS*position +: RECORD_BITS] = in_record[RECORD_BITS*position +: RECORD_BITS];
      end else begin : add
        wire [RECORD_BITS-1:0] merged;

        partial_merge #(
          .COUNT_BITS (COUNT_BITS),
          .SUM_BITS   (SUM_BITS)
        ) merge (
          .left   (in_record[RECORD_BITS*(position-DISTANCE) +: RECORD_BITS]),
          .right  (in_record[RECORD_BITS*position +: RECORD_BITS]),
          .merged (merged)
        );

        assign head_next[position] = in_head[position] | in_head[position-DISTANCE];
        assign record_next[RECORD_BITS*position +: RECORD_BITS] = in_head[position] ?
                                                                  in_record[RECORD_BITS*position +: RECORD_BITS] : merged;
      end
    end
  endgenerate

  // Register the stage
  wire stage_clk;

  clock_gate gate (
    .clk         (clk),
    .enable      ((advance & in_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  always @(posedge stage_clk) begin
    out_head <= head_next;
    out_end <= in_end;
    out_id <= in_id;
    out_record <= record_next;
    out_marker <= in_marker;
    out_set <= in_set;
  end

endmodule
