// Point input buffer testbench
module point_in_tb;

  parameter int LANES = 2;

  localparam int SECTORS = 3000;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic [255:0]          s_axis_tdata = '0;
  logic                  s_axis_tvalid = 1'b0;
  logic                  s_axis_tlast = 1'b0;
  logic                  s_axis_tready;
  logic                  group_valid;
  logic [LANES-1:0]      group_lane_valid;
  logic [64*LANES-1:0]   group_points;
  logic                  group_first;
  logic                  group_last;
  logic                  group_stop = 1'b0;

  point_in #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .rst_early        (rst),
    .scan_en          (1'b0),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .group_valid      (group_valid),
    .group_lane_valid (group_lane_valid),
    .group_points     (group_points),
    .group_first      (group_first),
    .group_last       (group_last),
    .group_stop       (group_stop)
  );

  always #1 clk = ~clk;

  typedef struct {
    logic [63:0] point;
    logic        last;
  } point_t;

  point_t expected [$];
  int     errors = 0;
  int     groups_seen = 0;
  int     points_seen = 0;
  int     beats_sent = 0;
  int     cycle = 0;
  int     last_group_cycle = -100;
  logic   stop_before = 1'b0;
  logic   first_due = 1'b1;
  int     reset_edges = 0;
  int     stall_percent = 0;
  int     stop_percent = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("error at cycle %0d: %s", cycle, message);
    end
  endtask

  // Check every group against the points that were accepted
  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      reset_edges++;
    end else begin
      reset_edges = 0;
    end
    // The registers take the reset at its first edge, so check from the second
    if (rst && reset_edges > 1) begin
      if (s_axis_tready !== 1'b0) begin
        fail("s_axis_tready high during reset");
      end
      if (group_valid !== 1'b0) begin
        fail("group during reset");
      end
    end else if (!rst) begin
      if (s_axis_tvalid && s_axis_tready) begin
        for (int index = 0; index < 4; index++) begin
          expected.push_back('{point: s_axis_tdata[64*index +: 64], last: s_axis_tlast && index == 3});
        end
        beats_sent++;
      end
      if (group_valid) begin
        int     take;
        logic   ends;
        groups_seen++;
        if (stop_before) begin
          fail("group sent after a cycle with group_stop high");
        end
        if (group_first !== first_due) begin
          fail($sformatf("group_first %0b, expected %0b", group_first, first_due));
        end
        if (group_first && cycle - last_group_cycle < 4) begin
          fail($sformatf("first group %0d cycles after the last one", cycle - last_group_cycle));
        end
        take = 0;
        ends = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (!ends && expected.size() > take) begin
            take++;
            ends = expected[take - 1].last;
          end
        end
        if (take < LANES && !ends) begin
          fail("group formed before enough points were accepted");
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (group_lane_valid[lane] !== (lane < take)) begin
            fail($sformatf("lane %0d valid %0b, expected %0b", lane, group_lane_valid[lane], lane < take));
          end else if (lane < take && group_points[64*lane +: 64] !== expected[lane].point) begin
            fail($sformatf("lane %0d point %h, expected %h", lane, group_points[64*lane +: 64], expected[lane].point));
          end
        end
        if (group_last !== ends) begin
          fail($sformatf("group_last %0b, expected %0b", group_last, ends));
        end
        for (int lane = 0; lane < take; lane++) begin
          void'(expected.pop_front());
        end
        points_seen += take;
        first_due = group_last;
        if (group_last) begin
          last_group_cycle = cycle;
        end
      end else if (group_lane_valid !== '0 || group_first || group_last) begin
        fail("group flags without group_valid");
      end
    end
    stop_before = group_stop;
  end

  // Drive the stop input
  always @(posedge clk) begin
    group_stop <= ($urandom_range(0, 99) < stop_percent);
  end

  // Send one sector of beats
  task automatic send_sector(input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      logic [255:0] data;
      for (int word = 0; word < 8; word++) begin
        data[32*word +: 32] = $urandom;
      end
      while ($urandom_range(0, 99) < stall_percent) begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= 'x;
        @(posedge clk);
      end
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= data;
      s_axis_tlast <= beat == beats - 1;
      @(posedge clk);
      while (!s_axis_tready) begin
        @(posedge clk);
      end
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
  endtask

  task automatic drain();
    int wait_cycles;
    wait_cycles = 0;
    while (expected.size() != 0 && wait_cycles < 200) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d points never left the buffer", expected.size()));
    end
  endtask

  initial begin
    int seed;
    int start_cycle;
    int run_groups;
    int run_cycles;
    int beats;
    real rate;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("point_in_tb: LANES %0d, seed %0d", LANES, seed);

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // Full rate: long sectors, source always valid, no stop
    start_cycle = cycle;
    run_groups = groups_seen;
    repeat (20) send_sector(50);
    drain();
    run_cycles = cycle - start_cycle;
    rate = real'(groups_seen - run_groups) / real'(run_cycles);
    $display("point_in_tb: full rate, %0d groups in %0d cycles (%.3f per cycle)", groups_seen - run_groups, run_cycles, rate);
    if (rate < 0.95) begin
      fail("full-rate run gave fewer than 0.95 groups per cycle");
    end

    // Short sectors back to back
    repeat (200) send_sector($urandom_range(1, 3));
    drain();
    $display("point_in_tb: short sectors done, %0d groups, %0d errors", groups_seen, errors);

    // Random stalls on both sides
    for (int sector = 0; sector < SECTORS; sector++) begin
      stall_percent = $urandom_range(0, 60);
      stop_percent = $urandom_range(0, 70);
      beats = ($urandom_range(0, 9) == 0) ? $urandom_range(10, 40) : $urandom_range(1, 5);
      send_sector(beats);
      if (sector % 1000 == 999) begin
        $display("point_in_tb: %0d stalled sectors sent, %0d groups, %0d errors", sector + 1, groups_seen, errors);
      end
    end
    stop_percent = 0;
    drain();

    // Reset in mid-traffic, then a beat in the first cycle after it
    stop_percent = 100;
    fork
      send_sector(6);
    join_none
    repeat (7) @(posedge clk);
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    disable fork;
    s_axis_tvalid <= 1'b1;
    s_axis_tlast <= 1'b1;
    s_axis_tdata <= {8{32'h5a5a_0001}};
    repeat (2) @(posedge clk);
    expected.delete();
    first_due = 1'b1;
    stop_percent = 0;
    rst <= 1'b0;
    @(posedge clk);
    while (!s_axis_tready) begin
      @(posedge clk);
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
    drain();
    send_sector(2);
    drain();

    $display("point_in_tb: %0d beats, %0d groups, %0d points checked", beats_sent, groups_seen, points_seen);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL point_in: %0d errors", errors);
    end
    $finish;
  end

endmodule
