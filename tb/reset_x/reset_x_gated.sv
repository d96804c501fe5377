// Gated registers with reset values
`timescale 1ps/1ps

// The configuration copies and ring fields are the only registers that take a
// reset value through a clock gate. No control output shows them while the inputs
// are idle, so they are read here by name. This top runs with the RTL only.
module reset_x_gated;

  wire [1967:0] ring_fields = reset_x_tb.dut.u_cfg_ring.ring_fields;
  wire [95:0]   quantizer = {reset_x_tb.dut.u_cfg_core.recip_z, reset_x_tb.dut.u_cfg_core.recip_y,
                             reset_x_tb.dut.u_cfg_core.recip_x, reset_x_tb.dut.u_cfg_core.origin_z,
                             reset_x_tb.dut.u_cfg_core.origin_y, reset_x_tb.dut.u_cfg_core.origin_x};
  wire [1279:0] weight = reset_x_tb.dut.u_cfg_core.weight;
  wire [255:0]  bias = reset_x_tb.dut.u_cfg_core.bias;
  wire [255:0]  scale = reset_x_tb.dut.u_cfg_core.scale;
  wire [79:0]   shift = reset_x_tb.dut.u_cfg_core.shift;

  // Count the unknown bits of one group
  function integer unknown_bits(input [1967:0] value, input integer width);
    integer bit_index;
    begin
      unknown_bits = 0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        if ($isunknown(value[bit_index])) unknown_bits = unknown_bits + 1;
      end
    end
  endfunction

  integer total;
  integer count;

  // Read every group once the run ends
  initial begin
    wait (reset_x_tb.done);
    total = 0;
    count = unknown_bits(ring_fields, 1968);
    $display("  ring fields: %0d of 1968 bits unknown", count);
    total = total + count;
    count = unknown_bits(quantizer, 96);
    $display("  quantizer copy: %0d of 96 bits unknown", count);
    total = total + count;
    count = unknown_bits(weight, 1280);
    $display("  encoder weights: %0d of 1280 bits unknown", count);
    total = total + count;
    count = unknown_bits(bias, 256) + unknown_bits(scale, 256) + unknown_bits(shift, 80);
    $display("  encoder bias, scale and shift: %0d of 592 bits unknown", count);
    total = total + count;
    if (total == 0) begin
      $display("reset-x gated registers: PASS");
    end else begin
      $display("reset-x gated registers: FAIL (%0d bits unknown)", total);
      $error("gated register unknown after reset");
    end
  end

endmodule
