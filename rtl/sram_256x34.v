// SRAM wrapper, 256x34
module sram_256x34 (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [33:0]  wdata,
  output wire [33:0]  rdata
);

  wire macro_clk;

  // Gate the macro clock with its chip enable, since the macro's view charges energy on every edge
  clock_gate gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x34 macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
