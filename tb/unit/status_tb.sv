// Status counters testbench
`timescale 1ps/1ps

module status_tb #(
  parameter int LANES = 2
);

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [LANES-1:0] drop_outside = '0;
  logic [LANES-1:0] drop_probe = '0;
  logic [LANES-1:0] drop_full = '0;
  logic             sector_count = 1'b0;
  logic             busy = 1'b0;
  wire  [15:0]      stat_drop_outside;
  wire  [15:0]      stat_drop_probe;
  wire  [15:0]      stat_drop_full;
  wire  [15:0]      stat_sectors;
  wire              stat_busy;

  status #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .drop_outside      (drop_outside),
    .drop_probe        (drop_probe),
    .drop_full         (drop_full),
    .sector_count      (sector_count),
    .busy              (busy),
    .stat_drop_outside (stat_drop_outside),
    .stat_drop_probe   (stat_drop_probe),
    .stat_drop_full    (stat_drop_full),
    .stat_sectors      (stat_sectors),
    .stat_busy         (stat_busy)
  );

  initial begin
    forever #357 clk = ~clk;
  end

  // Reference counters, two cycles behind the pulses
  int               errors = 0;
  bit               checking = 1'b0;
  logic [LANES-1:0] seen_outside = '0;
  logic [LANES-1:0] seen_probe = '0;
  logic [LANES-1:0] seen_full = '0;
  logic             seen_sector = 1'b0;
  logic             seen_busy = 1'b0;
  int               model_outside = 0;
  int               model_probe = 0;
  int               model_full = 0;
  int               model_sectors = 0;
  logic             model_busy = 1'b0;

  function automatic int add_saturating(input int count, input int events);
    return (count + events > 65535) ? 65535 : count + events;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      model_outside = 0;
      model_probe = 0;
      model_full = 0;
      model_sectors = 0;
      model_busy = 1'b0;
      seen_outside = '0;
      seen_probe = '0;
      seen_full = '0;
      seen_sector = 1'b0;
      seen_busy = 1'b0;
    end else begin
      model_outside = add_saturating(model_outside, $countones(seen_outside));
      model_probe = add_saturating(model_probe, $countones(seen_probe));
      model_full = add_saturating(model_full, $countones(seen_full));
      model_sectors = add_saturating(model_sectors, int'(seen_sector));
      model_busy = seen_busy;
      seen_outside = drop_outside;
      seen_probe = drop_probe;
      seen_full = drop_full;
      seen_sector = sector_count;
      seen_busy = busy;
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      if (stat_drop_outside != model_outside[15:0] || stat_drop_probe != model_probe[15:0] ||
          stat_drop_full != model_full[15:0] || stat_sectors != model_sectors[15:0] ||
          stat_busy != model_busy) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR at %0t: counters %0d %0d %0d %0d %b, expected %0d %0d %0d %0d %b", $time,
                   stat_drop_outside, stat_drop_probe, stat_drop_full, stat_sectors, stat_busy,
                   model_outside, model_probe, model_full, model_sectors, model_busy);
        end
      end
    end
  end

  // Drive random pulses
  task automatic traffic(input int cycles, input int percent);
    repeat (cycles) begin
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        drop_outside[lane] = $urandom_range(0, 99) < percent;
        drop_probe[lane] = $urandom_range(0, 99) < percent;
        drop_full[lane] = $urandom_range(0, 99) < percent;
      end
      sector_count = $urandom_range(0, 99) < percent;
      busy = $urandom_range(0, 99) < 50;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("status_tb: LANES %0d, seed %0d", LANES, seed);

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    checking = 1'b1;

    $display("status_tb: random pulses");
    traffic(3000, 30);

    $display("status_tb: reset in mid-traffic");
    @(negedge clk);
    rst = 1'b1;
    traffic(3, 50);
    @(negedge clk);
    rst = 1'b0;
    traffic(1000, 50);

    $display("status_tb: saturation");
    traffic(70000, 100);
    traffic(200, 40);
    if (stat_drop_outside != 16'hffff || stat_drop_probe != 16'hffff || stat_drop_full != 16'hffff ||
        stat_sectors != 16'hffff) begin
      errors++;
      $display("ERROR: counters did not saturate");
    end

    $display("status_tb: clear");
    traffic(1, 0);
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    traffic(2, 0);
    repeat (2) @(negedge clk);
    if (stat_drop_outside != 0 || stat_sectors != 0) begin
      errors++;
      $display("ERROR: counters not cleared by reset");
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
