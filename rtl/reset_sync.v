// Reset synchronizer
module reset_sync #(
  parameter COPIES = 1
) (
  input  wire              clk,
  input  wire              rst_n,
  output wire              rst_early,
  output reg  [COPIES-1:0] rst
);

  wire pin_asserted;

  assign pin_asserted = ~rst_n;

  sync_2ff #(
    .WIDTH (1)
  ) pin_sync (
    .clk (clk),
    .d   (pin_asserted),
    .q   (rst_early)
  );

  // Replicate the last stage, one copy for each unit
  always @(posedge clk) begin
    rst <= {COPIES{rst_early}};
  end

endmodule
