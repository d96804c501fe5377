// Simulation model of fakeram7_256x34 with plain writes

// Reads of every instance together, which the testbench compares with the
// reference model's count of hash bank reads
package fakeram7_256x34_activity;
  longint reads = 0;
endpackage

module fakeram7_256x34 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [33:0]  wd_in,
  output reg  [33:0] rd_out
);

  reg [33:0] mem [0:255];

  // Read the old word on a write, as the macro does
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        fakeram7_256x34_activity::reads = fakeram7_256x34_activity::reads + 1;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
