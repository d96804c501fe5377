// Core reset sweep testbench
`timescale 1ns/1ps

module reset_sweep_tb;

  localparam real RING_PERIOD_NS = 10.0;
  localparam int  CONFIG_BITS = 1968;
  localparam int  RESET_CYCLES = 43;
  localparam int  BUSY_BEATS = 24;
  localparam int  CHECK_BEATS = 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #0.357 clk = ~clk;

  // Keep the ring clock's edges off the core clock's
  initial begin
    #1.301;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  wire          s_axis_tready;
  wire          bb_sector_valid;
  wire  [9:0]   bb_sector_voxels;
  logic         bb_sector_done = 1'b0;
  logic         bb_req_valid = 1'b0;
  wire          bb_req_ready;
  logic [8:0]   bb_req_id = '0;
  wire          bb_rsp_valid;
  wire  [8:0]   bb_rsp_id;
  wire  [127:0] bb_rsp_feature;
  wire  [31:0]  bb_rsp_coord;
  wire  [15:0]  stat_drop_outside;
  wire  [15:0]  stat_drop_probe;
  wire  [15:0]  stat_drop_full;
  wire  [15:0]  stat_sectors;
  wire          stat_busy;
  logic         ring_sin = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  wire          ring_sout;
  wire          ring_busy;
  wire  [15:0]  scan_out;

  vfe dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .bb_sector_valid   (bb_sector_valid),
    .bb_sector_voxels  (bb_sector_voxels),
    .bb_sector_done    (bb_sector_done),
    .bb_req_valid      (bb_req_valid),
    .bb_req_ready      (bb_req_ready),
    .bb_req_id         (bb_req_id),
    .bb_rsp_valid      (bb_rsp_valid),
    .bb_rsp_ready      (1'b1),
    .bb_rsp_id         (bb_rsp_id),
    .bb_rsp_feature    (bb_rsp_feature),
    .bb_rsp_coord      (bb_rsp_coord),
    .stat_drop_outside (stat_drop_outside),
    .stat_drop_probe   (stat_drop_probe),
    .stat_drop_full    (stat_drop_full),
    .stat_sectors      (stat_sectors),
    .stat_busy         (stat_busy),
    .ring_sin          (ring_sin),
    .ring_shift        (ring_shift),
    .ring_update       (ring_update),
    .ring_sout         (ring_sout),
    .ring_busy         (ring_busy),
    .scan_en           (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out)
  );

  int errors = 0;
  int cycle = 0;
  int checked_edges = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Count core edges from each change of rst_n
  int edges_since_fall = -1;
  int edges_since_rise = -1;

  always @(posedge clk) begin
    cycle++;
    if (edges_since_fall >= 0) edges_since_fall++;
    if (edges_since_rise >= 0) edges_since_rise++;
  end

  // Hold every port that takes or offers a transfer low from the fourth edge after the fall to the third after the rise
  always @(negedge clk) begin
    if (edges_since_fall >= 4 && edges_since_rise <= 3) begin
      checked_edges++;
      if (s_axis_tready !== 1'b0) fail($sformatf("s_axis_tready high at edge %0d after the fall", edges_since_fall));
      if (bb_req_ready !== 1'b0) fail($sformatf("bb_req_ready high at edge %0d after the fall", edges_since_fall));
      if (bb_sector_valid !== 1'b0) fail($sformatf("bb_sector_valid high at edge %0d after the fall", edges_since_fall));
      if (bb_rsp_valid !== 1'b0) fail($sformatf("bb_rsp_valid high at edge %0d after the fall", edges_since_fall));
      if (stat_busy !== 1'b0 || stat_sectors !== 16'd0 || stat_drop_outside !== 16'd0)
        fail($sformatf("status not cleared at edge %0d after the fall", edges_since_fall));
    end
  end

  // Shift a configuration into the ring, from bit 0
  task automatic ring_load(input bit [CONFIG_BITS-1:0] value);
    @(negedge ring_clk);
    for (int index = 0; index < CONFIG_BITS; index++) begin
      ring_sin = value[index];
      ring_shift = 1'b1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_sin = 1'b0;
  endtask

  // Ask for an update unless one still waits, and wait until the core surely sees it
  task automatic ring_request();
    repeat (8) @(negedge ring_clk);
    if (!ring_busy) begin
      ring_update = 1'b1;
      @(negedge ring_clk);
      ring_update = 1'b0;
      if (!ring_busy) fail("ring_update not accepted");
    end
    repeat (10) @(negedge clk);
  endtask

  // Points of voxel column k: x = 64 k + offset, so that recip_x of 1/64 gives i_x = k. The check sector
  // puts beat b in column b and drops the last point of every even beat outside the grid.
  function automatic [63:0] point(input int column, input bit outside);
    logic [15:0] x;
    x = outside ? -16'sd5 : 16'(64 * column + $urandom_range(0, 63));
    return {8'd0, 8'($urandom), 16'($urandom_range(0, 500)), 16'($urandom_range(0, 500)), x};
  endfunction

  bit abort_traffic = 0;

  // Send a sector, beat by beat, until it ends or a reset aborts it. Ready is registered, so its value at a
  // falling edge says whether the next rising edge takes the beat.
  task automatic send_sector(input int beats, input bit check);
    @(negedge clk);
    for (int beat = 0; beat < beats && !abort_traffic; beat++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tlast = beat == beats - 1;
      for (int index = 0; index < 4; index++) begin
        s_axis_tdata[64*index +: 64] = check ? point(beat % 8, index == 3 && beat % 2 == 0) : point($urandom_range(0, 15), 0);
      end
      while (!s_axis_tready && !abort_traffic) @(negedge clk);
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Read every voxel of the offered sector and one ID past it, then release it
  int          voxels_seen;
  bit [31:0]   coords [$];

  task automatic read_sector(output bit released);
    int requests;
    released = 0;
    coords.delete();
    while (!bb_sector_valid && !abort_traffic) @(negedge clk);
    if (abort_traffic) return;
    voxels_seen = bb_sector_voxels;
    requests = voxels_seen + 1;
    for (int id = 0; id < requests && !abort_traffic; id++) begin
      bb_req_valid = 1'b1;
      bb_req_id = 9'(id);
      while (!bb_req_ready && !abort_traffic) @(negedge clk);
      @(negedge clk);
    end
    bb_req_valid = 1'b0;
    while (coords.size() < requests && !abort_traffic) @(negedge clk);
    if (abort_traffic) return;
    bb_sector_done = 1'b1;
    @(negedge clk);
    bb_sector_done = 1'b0;
    released = 1;
  endtask

  // Take every response, which the next rising edge accepts
  always @(negedge clk) begin
    if (bb_rsp_valid && rst_n) coords.push_back(bb_rsp_coord);
  end

  task automatic pulse_reset();
    @(negedge clk);
    rst_n = 1'b0;
    abort_traffic = 1;
    bb_req_valid = 1'b0;
    bb_sector_done = 1'b0;
    edges_since_fall = 0;
    edges_since_rise = -1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    edges_since_rise = 0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    repeat (4) @(negedge clk);
    edges_since_fall = -1;
    edges_since_rise = -1;
    abort_traffic = 0;
  endtask

  // After a reset the core must take the update, run a sector and offer it with one voxel per column
  task automatic check_sector();
    bit       released;
    int       deadline;
    bit [7:0] columns;
    ring_request();
    fork
      send_sector(CHECK_BEATS, 1);
      read_sector(released);
    join
    if (!released) fail("the check sector was not offered");
    if (voxels_seen != 8) fail($sformatf("check sector offered %0d voxels, expected 8", voxels_seen));
    columns = '0;
    for (int id = 0; id < coords.size(); id++) begin
      if (id < voxels_seen) begin
        if (coords[id][31] !== 1'b1 || coords[id][30:10] !== '0 || coords[id][9:0] >= 8)
          fail($sformatf("ID %0d has coordinate %h", id, coords[id]));
        else columns[coords[id][2:0]] = 1'b1;
      end else if (coords[id] !== 32'd0) begin
        fail($sformatf("ID %0d past the count has coordinate %h", id, coords[id]));
      end
    end
    if (columns !== 8'hff) fail($sformatf("check sector covered columns %b", columns));
    repeat (4) @(negedge clk);
    if (stat_drop_outside !== 16'd4) fail($sformatf("stat_drop_outside %0d after the check sector, expected 4", stat_drop_outside));
    if (stat_sectors !== 16'd1) fail($sformatf("stat_sectors %0d after the check sector, expected 1", stat_sectors));

    // The handshake must close, so ring_busy falls
    deadline = 0;
    while (ring_busy && deadline < 20) begin
      @(negedge ring_clk);
      deadline++;
    end
    if (ring_busy) fail("ring_busy still high after the check sector");
  endtask

  // Run a busy sector alone and count its cycles from the first beat to its release
  task automatic busy_sector(output int length);
    bit released;
    int start;
    start = cycle;
    fork
      send_sector(BUSY_BEATS, 0);
      read_sector(released);
    join
    length = cycle - start;
  endtask

  initial begin
    int busy_length;
    int trials = 0;
    bit [CONFIG_BITS-1:0] settings;
    $display("reset_sweep_tb: resets of %0d cycles", RESET_CYCLES);

    // Leave both resets and load a grid of 64 cm columns along x (recip_x at bits 63:48)
    repeat (50) @(negedge clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    settings = '0;
    settings[63:48] = 16'h0400;
    ring_load(settings);
    check_sector();
    busy_sector(busy_length);
    $display("reset_sweep_tb: a busy sector lasts %0d cycles", busy_length);

    // Reset in each cycle of an idle ring period
    for (int offset = 0; offset < 14; offset++) begin
      repeat (offset) @(negedge clk);
      pulse_reset();
      check_sector();
      trials++;
    end
    $display("reset_sweep_tb: %0d resets of an idle block, %0d edges checked", trials, checked_edges);

    // Reset in each cycle of a busy sector, from its first beat to one cycle past its release
    for (int offset = 0; offset <= busy_length + 1; offset++) begin
      fork
        begin
          int ignored;
          busy_sector(ignored);
        end
        begin
          repeat (offset) @(posedge clk);
          pulse_reset();
        end
      join
      check_sector();
      trials++;
      if (offset % 50 == 49) $display("reset_sweep_tb: %0d resets in a busy sector", offset + 1);
    end
    $display("reset_sweep_tb: %0d resets in all, %0d edges checked", trials, checked_edges);

    if (errors == 0) $display("UNIT PASS reset_sweep");
    else $display("UNIT FAIL reset_sweep: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("UNIT FAIL reset_sweep: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
