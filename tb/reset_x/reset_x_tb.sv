// Four-state reset testbench
`timescale 1ps/1ps

module reset_x_tb;

  localparam integer CLK_PERIOD = 714;
  localparam integer RING_PERIOD = 10000;
  localparam integer RUN_AFTER_RELEASE = 30;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  wire         s_axis_tready;
  wire         bb_sector_valid;
  wire [9:0]   bb_sector_voxels;
  wire         bb_req_ready;
  wire         bb_rsp_valid;
  wire [8:0]   bb_rsp_id;
  wire [127:0] bb_rsp_feature;
  wire [31:0]  bb_rsp_coord;
  wire [15:0]  stat_drop_outside;
  wire [15:0]  stat_drop_probe;
  wire [15:0]  stat_drop_full;
  wire [15:0]  stat_sectors;
  wire         stat_busy;
  wire         ring_sout;
  wire         ring_busy;
  wire [15:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Every input is idle, so the functional clock-gate enables stay low and the
  // only term that can open a gate during reset is the synchronized reset itself.
  vfe dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .s_axis_tdata      (256'd0),
    .s_axis_tvalid     (1'b0),
    .s_axis_tlast      (1'b0),
    .s_axis_tready     (s_axis_tready),
    .bb_sector_valid   (bb_sector_valid),
    .bb_sector_voxels  (bb_sector_voxels),
    .bb_sector_done    (1'b0),
    .bb_req_valid      (1'b0),
    .bb_req_ready      (bb_req_ready),
    .bb_req_id         (9'd0),
    .bb_rsp_valid      (bb_rsp_valid),
    .bb_rsp_ready      (1'b0),
    .bb_rsp_id         (bb_rsp_id),
    .bb_rsp_feature    (bb_rsp_feature),
    .bb_rsp_coord      (bb_rsp_coord),
    .stat_drop_outside (stat_drop_outside),
    .stat_drop_probe   (stat_drop_probe),
    .stat_drop_full    (stat_drop_full),
    .stat_sectors      (stat_sectors),
    .stat_busy         (stat_busy),
    .ring_sin          (1'b0),
    .ring_shift        (1'b0),
    .ring_update       (1'b0),
    .ring_sout         (ring_sout),
    .ring_busy         (ring_busy),
    .scan_en           (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out)
  );

  integer clk_edges = 0;
  integer ring_edges = 0;
  integer core_x_count = 0;
  integer ring_x_count = 0;
  time    first_core_x = 0;
  time    first_ring_x = 0;
  reg     core_checking = 1'b0;
  reg     ring_checking = 1'b0;
  reg     ring_sout_known = 1'b1;
  reg     done = 1'b0;

  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge ring_clk) ring_edges <= ring_edges + 1;

  wire [104:0] core_controls = {s_axis_tready, bb_sector_valid, bb_sector_voxels, bb_req_ready,
                                bb_rsp_valid, stat_drop_outside, stat_drop_probe, stat_drop_full,
                                stat_sectors, stat_busy};

  // Name each control output that holds X or Z
  task report_core_controls;
    begin
      if ($isunknown(s_axis_tready)) $display("  s_axis_tready = %b", s_axis_tready);
      if ($isunknown(bb_sector_valid)) $display("  bb_sector_valid = %b", bb_sector_valid);
      if ($isunknown(bb_sector_voxels)) $display("  bb_sector_voxels = %b", bb_sector_voxels);
      if ($isunknown(bb_req_ready)) $display("  bb_req_ready = %b", bb_req_ready);
      if ($isunknown(bb_rsp_valid)) $display("  bb_rsp_valid = %b", bb_rsp_valid);
      if ($isunknown(stat_drop_outside)) $display("  stat_drop_outside = %b", stat_drop_outside);
      if ($isunknown(stat_drop_probe)) $display("  stat_drop_probe = %b", stat_drop_probe);
      if ($isunknown(stat_drop_full)) $display("  stat_drop_full = %b", stat_drop_full);
      if ($isunknown(stat_sectors)) $display("  stat_sectors = %b", stat_sectors);
      if ($isunknown(stat_busy)) $display("  stat_busy = %b", stat_busy);
    end
  endtask

  // Check the core outputs between edges, from the fourth clk edge after the fall
  always @(negedge clk) begin
    if (core_checking && !done && $isunknown(core_controls)) begin
      if (core_x_count == 0) begin
        first_core_x = $time;
        $display("[%0t] core control output unknown after clk edge %0d:", $time, clk_edges);
        report_core_controls;
      end
      core_x_count = core_x_count + 1;
    end
  end

  // Check ring_busy the same way from the fourth ring_clk edge
  always @(negedge ring_clk) begin
    if (ring_checking && !done) begin
      if ($isunknown(ring_busy)) begin
        if (ring_x_count == 0) begin
          first_ring_x = $time;
          $display("[%0t] ring_busy = %b after ring_clk edge %0d", $time, ring_busy, ring_edges);
        end
        ring_x_count = ring_x_count + 1;
      end
      if ($isunknown(ring_sout)) ring_sout_known = 1'b0;
    end
  end

  // Start checking once the reset values are due
  initial begin
    repeat (4) @(posedge clk);
    #1 core_checking = 1'b1;
    $display("[%0t] checking core controls from clk edge 4", $time);
  end

  initial begin
    repeat (4) @(posedge ring_clk);
    #1 ring_checking = 1'b1;
    $display("[%0t] checking ring_busy from ring_clk edge 4", $time);
  end

  // Hold rst_n for its minimum length of 8 clk and 3 ring_clk cycles
  initial begin
    $display("[%0t] rst_n and ring_rst_n asserted, every input idle", $time);
    repeat (3) @(posedge ring_clk);
    if (clk_edges < 8) begin
      wait (clk_edges >= 8);
    end
    @(negedge clk);
    rst_n = 1'b1;
    $display("[%0t] rst_n released after %0d clk and %0d ring_clk edges", $time, clk_edges, ring_edges);
  end

  // Hold ring_rst_n for its minimum length of 4 ring_clk and 8 clk cycles
  initial begin
    repeat (4) @(posedge ring_clk);
    if (clk_edges < 8) begin
      wait (clk_edges >= 8);
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("[%0t] ring_rst_n released after %0d ring_clk and %0d clk edges", $time, ring_edges, clk_edges);
  end

  // Run on after both releases, then give the verdict
  initial begin
    wait (rst_n && ring_rst_n);
    repeat (RUN_AFTER_RELEASE) @(posedge ring_clk);
    @(negedge ring_clk);
    #1 done = 1'b1;
    $display("[%0t] end of run at clk edge %0d, ring_clk edge %0d", $time, clk_edges, ring_edges);
    $display("  s_axis_tready %b  bb_sector_valid %b  bb_sector_voxels %0d  bb_req_ready %b  bb_rsp_valid %b",
             s_axis_tready, bb_sector_valid, bb_sector_voxels, bb_req_ready, bb_rsp_valid);
    $display("  stat_drop_outside %0d  stat_drop_probe %0d  stat_drop_full %0d  stat_sectors %0d  stat_busy %b",
             stat_drop_outside, stat_drop_probe, stat_drop_full, stat_sectors, stat_busy);
    $display("  ring_busy %b  ring_sout %b (data, %s at every ring_clk check)", ring_busy, ring_sout,
             ring_sout_known ? "known" : "not known");
    if (core_x_count == 0 && ring_x_count == 0) begin
      $display("reset-x outputs: PASS");
    end else begin
      $display("reset-x outputs: FAIL (%0d core and %0d ring checks unknown, first at %0t and %0t)",
               core_x_count, ring_x_count, first_core_x, first_ring_x);
      $error("control output unknown after reset");
    end

    // Leave time for the gated-register report of the RTL run
    #10 $finish;
  end

endmodule
