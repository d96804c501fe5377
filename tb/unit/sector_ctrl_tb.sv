// Sector control unit testbench
module sector_ctrl_tb;

  parameter int SEED = 1;

  localparam int SECTORS = 300;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic       sector_start = 1'b0;
  logic       sector_start_set = 1'b0;
  logic       sector_end = 1'b0;
  logic       sector_end_set = 1'b0;
  logic [9:0] sector_end_voxels = '0;
  logic       flushed = 1'b0;
  logic       flushed_set = 1'b0;
  logic       encode_done = 1'b0;
  logic       released = 1'b0;
  logic [1:0] set_free;
  logic       encode_start;
  logic       encode_set;
  logic [9:0] encode_voxels;
  logic       offer_valid;
  logic       offer_set;
  logic [9:0] offer_voxels;
  logic       sector_count;
  logic       busy;

  always #5 clk = ~clk;

  sector_ctrl dut (
    .clk               (clk),
    .rst               (rst),
    .sector_start      (sector_start),
    .sector_start_set  (sector_start_set),
    .sector_end        (sector_end),
    .sector_end_set    (sector_end_set),
    .sector_end_voxels (sector_end_voxels),
    .flushed           (flushed),
    .flushed_set       (flushed_set),
    .encode_done       (encode_done),
    .released          (released),
    .set_free          (set_free),
    .encode_start      (encode_start),
    .encode_set        (encode_set),
    .encode_voxels     (encode_voxels),
    .offer_valid       (offer_valid),
    .offer_set         (offer_set),
    .offer_voxels      (offer_voxels),
    .sector_count      (sector_count),
    .busy              (busy)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Voxel count and event times of every sector
  int voxels_of [SECTORS];
  int flush_edge [SECTORS];
  int done_edge [SECTORS];
  int release_edge [SECTORS];

  // Events seen so far
  int flushes;
  int dones;
  int releases;
  int encodes;
  int offers;
  int counted;

  // Timing profile, changed every few sectors
  int pace = 0;

  function automatic int delay(int shortest, int longest);
    case (pace)
      0: return shortest;
      1: return $urandom_range(shortest, shortest + 3);
      default: return $urandom_range(shortest, longest);
    endcase
  endfunction

  // Hash unit: start on a free set, end after a while, and the file flushes the set later
  typedef struct {
    int set;
    int due;
  } flush_t;

  flush_t flush_queue [$];
  int     hash_sector;
  int     hash_state;
  int     hash_wait;
  int     last_flush_due;

  always @(posedge clk) begin
    sector_start <= 1'b0;
    sector_end <= 1'b0;
    flushed <= 1'b0;
    sector_end_voxels <= $urandom;
    flushed_set <= $urandom;
    if (rst) begin
      hash_sector = 0;
      hash_state = 0;
      hash_wait = 0;
      last_flush_due = 0;
      flush_queue.delete();
    end else begin
      case (hash_state)
        0: begin
          if (hash_wait > 0) begin
            hash_wait--;
          end else if (hash_sector < SECTORS && set_free[hash_sector % 2]) begin
            sector_start <= 1'b1;
            sector_start_set <= hash_sector % 2;
            hash_wait = delay(0, 40);
            hash_state = 1;
          end
        end
        default: begin
          if (hash_wait > 0) begin
            hash_wait--;
          end else begin
            automatic int due = cycle + 1 + delay(1, 120);
            sector_end <= 1'b1;
            sector_end_set <= hash_sector % 2;
            sector_end_voxels <= voxels_of[hash_sector];
            if (due <= last_flush_due) due = last_flush_due + 1;
            last_flush_due = due;
            flush_queue.push_back('{set: hash_sector % 2, due: due});
            hash_sector++;
            hash_wait = delay(0, 20);
            hash_state = 0;
          end
        end
      endcase

      if (flush_queue.size() > 0 && flush_queue[0].due <= cycle) begin
        flushed <= 1'b1;
        flushed_set <= flush_queue[0].set;
        void'(flush_queue.pop_front());
      end
    end
  end

  // Encoder: done some time after each start
  logic encoder_busy;
  int   encoder_left;

  always @(posedge clk) begin
    encode_done <= 1'b0;
    if (rst) begin
      encoder_busy = 1'b0;
    end else begin
      if (encode_start) begin
        if (encoder_busy) fail("encode_start while the encoder is busy");
        encoder_busy = 1'b1;
        encoder_left = delay(0, 150);
      end else if (encoder_busy) begin
        if (encoder_left == 0) begin
          encode_done <= 1'b1;
          encoder_busy = 1'b0;
        end else begin
          encoder_left--;
        end
      end
    end
  end

  // Backbone port: release each offer after a while
  int port_state;
  int stray_releases = 0;
  int port_wait;

  always @(posedge clk) begin
    released <= 1'b0;
    if (rst) begin
      port_state = 0;
    end else begin
      case (port_state)
        0: begin
          if (offer_valid) begin
            port_wait = delay(0, 100);
            port_state = 1;
          end else if (encoder_busy && encoder_left > 2 && offers == dones && $urandom_range(0, 9) == 0) begin
            // A release with no offer must be ignored
            released <= 1'b1;
            stray_releases++;
          end
        end
        1: begin
          if (port_wait > 0) begin
            port_wait--;
          end else begin
            released <= 1'b1;
            port_state = 2;
          end
        end
        2: port_state = 3;
        default: begin
          if (offer_valid) fail("offer_valid not low in the cycle after released");
          port_state = 0;
        end
      endcase
    end
  end

  // Scoreboard
  logic     offer_before;
  logic [1:0] model_free;
  int       queued_flushes = 0;
  int       waiting_offers = 0;
  int       quick_offers = 0;
  int       last_fall = -10;
  logic       held_set;
  logic [9:0] held_voxels;

  function automatic int later(int a, int b);
    return a > b ? a : b;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      flushes = 0;
      dones = 0;
      releases = 0;
      encodes = 0;
      offers = 0;
      counted = 0;
      offer_before = 1'b0;
      model_free = 2'b11;
    end else begin
      // Compare the set flags with the sets in use
      if (set_free !== model_free) fail($sformatf("set_free %b, expected %b", set_free, model_free));
      if (busy !== (model_free != 2'b11)) fail("busy wrong");

      if (encode_start) begin
        automatic int due = later(flush_edge[encodes], encodes > 0 ? done_edge[encodes - 1] : 0) + 2;
        if (encodes >= flushes) fail($sformatf("sector %0d encoded before its flush", encodes));
        else if (cycle != due) fail($sformatf("sector %0d encode started at %0d, due %0d", encodes, cycle, due));
        if (encode_set !== encodes[0]) fail("encode_set wrong");
        if (encode_voxels != voxels_of[encodes]) fail("encode_voxels wrong");
        encodes++;
      end

      if (offer_valid && !offer_before) begin
        automatic int due = later(done_edge[offers], offers > 0 ? release_edge[offers - 1] : 0) + 2;
        if (offers >= dones) fail($sformatf("sector %0d offered before it was encoded", offers));
        else if (cycle != due) fail($sformatf("sector %0d offered at %0d, due %0d", offers, cycle, due));
        if (offer_set !== offers[0]) fail("offer_set wrong");
        if (offer_voxels != voxels_of[offers]) fail("offer_voxels wrong");
        if (cycle - last_fall == 1) quick_offers++;
        offers++;
      end
      if (offer_valid && offer_before && (offer_set !== held_set || offer_voxels !== held_voxels)) begin
        fail("offer changed while valid");
      end
      if (!offer_valid && offer_before) last_fall = cycle;
      offer_before = offer_valid;
      held_set = offer_set;
      held_voxels = offer_voxels;

      if (sector_count) begin
        if (counted >= releases || cycle != release_edge[counted] + 1) fail("sector_count not in the cycle after release");
        counted++;
      end

      // Note the events that the unit samples at this edge
      if (flushed) begin
        if (flushed_set !== flushes[0]) fail("test flushes out of order");
        if (flushes > dones) queued_flushes++;
        flush_edge[flushes] = cycle;
        flushes++;
      end
      if (encode_done) begin
        if (dones > releases) waiting_offers++;
        done_edge[dones] = cycle;
        dones++;
      end
      if (released && offer_valid) begin
        release_edge[releases] = cycle;
        model_free[releases % 2] = 1'b1;
        releases++;
      end
      if (sector_start) begin
        model_free[sector_start_set] = 1'b0;
      end
    end
  end

  logic reset_done = 1'b0;

  initial begin
    void'($urandom(SEED));
    $display("sector_ctrl_tb: seed %0d", SEED);
    for (int k = 0; k < SECTORS; k++) begin
      voxels_of[k] = $urandom_range(0, 511);
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Change the pace every few sectors
    while (releases < SECTORS) begin
      repeat (200) @(negedge clk);
      pace = $urandom_range(0, 3);
      if (!reset_done && releases > 60) begin
        reset_done = 1'b1;
        $display("reset at cycle %0d after %0d sectors", cycle, releases);
        rst = 1'b1;
        repeat ($urandom_range(1, 4)) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        if (set_free !== 2'b11 || offer_valid || busy) fail("state left after reset");
      end
    end
    repeat (10) @(negedge clk);

    $display("%0d sectors released, %0d flushes queued behind encoding, %0d encodes waiting for an offer",
             releases, queued_flushes, waiting_offers);
    $display("%0d offers one cycle after a release, %0d stray releases ignored", quick_offers, stray_releases);
    if (queued_flushes == 0 || waiting_offers == 0 || quick_offers == 0 || stray_releases == 0) fail("a timing case was not reached");
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000000;
    $display("UNIT FAIL timeout after %0d sectors", releases);
    $finish;
  end

endmodule
