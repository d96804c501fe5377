// Backbone port unit testbench
module bb_port_tb;

  parameter int SEED = 1;

  localparam int SECTORS = 24;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         bb_sector_valid;
  logic [9:0]   bb_sector_voxels;
  logic         bb_sector_done = 1'b0;
  logic         bb_req_valid = 1'b0;
  logic         bb_req_ready;
  logic [8:0]   bb_req_id = '0;
  logic         bb_rsp_valid;
  logic         bb_rsp_ready = 1'b0;
  logic [8:0]   bb_rsp_id;
  logic [127:0] bb_rsp_feature;
  logic [31:0]  bb_rsp_coord;
  logic [1:0]   coord_write = '0;
  logic         coord_set = 1'b0;
  logic [15:0]  coord_addr = '0;
  logic [63:0]  coord_data = '0;
  logic         feature_write = 1'b0;
  logic         feature_set = 1'b0;
  logic [8:0]   feature_id = '0;
  logic [127:0] feature_data = '0;
  logic         offer_valid = 1'b0;
  logic         offer_set = 1'b0;
  logic [9:0]   offer_voxels = '0;
  logic         released;

  always #5 clk = ~clk;

  bb_port dut (
    .clk              (clk),
    .rst              (rst),
    .rst_early        (rst),
    .scan_en          (1'b0),
    .bb_sector_valid  (bb_sector_valid),
    .bb_sector_voxels (bb_sector_voxels),
    .bb_sector_done   (bb_sector_done),
    .bb_req_valid     (bb_req_valid),
    .bb_req_ready     (bb_req_ready),
    .bb_req_id        (bb_req_id),
    .bb_rsp_valid     (bb_rsp_valid),
    .bb_rsp_ready     (bb_rsp_ready),
    .bb_rsp_id        (bb_rsp_id),
    .bb_rsp_feature   (bb_rsp_feature),
    .bb_rsp_coord     (bb_rsp_coord),
    .coord_write      (coord_write),
    .coord_set        (coord_set),
    .coord_addr       (coord_addr),
    .coord_data       (coord_data),
    .feature_write    (feature_write),
    .feature_set      (feature_set),
    .feature_id       (feature_id),
    .feature_data     (feature_data),
    .offer_valid      (offer_valid),
    .offer_set        (offer_set),
    .offer_voxels     (offer_voxels),
    .released         (released)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // Contents of the feature and coordinate memories
  logic [127:0] feature_memory [2][512];
  logic [31:0]  coord_memory [2][512];

  int   cycle = 0;
  logic reset_before = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_before <= rst;
  end

  // Outputs stay low while the reset is applied
  always @(posedge clk) begin
    if (reset_before) begin
      if (bb_req_ready || bb_sector_valid || bb_rsp_valid || released) begin
        fail("an output is high during reset");
      end
    end
  end

  // Fill sectors and offer them in order, as the writers and sector control do
  typedef struct {
    int set;
    int voxels;
  } sector_t;

  sector_t ready_queue [$];
  sector_t offered;
  logic    set_busy [2];
  int      fill_index;
  int      fill_state;
  int      fill_set;
  int      fill_voxels;
  int      next_even;
  int      next_odd;
  int      next_feature;
  int      settle;
  int      sectors_released = 0;

  always @(posedge clk) begin
    coord_write <= 2'b00;
    coord_set <= $urandom;
    coord_addr <= $urandom;
    coord_data <= {$urandom, $urandom};
    feature_write <= 1'b0;
    feature_set <= $urandom;
    feature_id <= $urandom;
    feature_data <= {$urandom, $urandom, $urandom, $urandom};

    if (rst) begin
      fill_index = 0;
      fill_state = 0;
      set_busy = '{1'b0, 1'b0};
      ready_queue.delete();
      offer_valid <= 1'b0;
    end else begin
      case (fill_state)
        0: begin
          fill_set = fill_index % 2;
          if (!set_busy[fill_set]) begin
            set_busy[fill_set] = 1'b1;
            fill_voxels = ($urandom_range(0, 5) == 0) ? $urandom_range(0, 3) : $urandom_range(1, 511);
            next_even = 0;
            next_odd = 1;
            next_feature = 0;
            fill_state = 1;
          end
        end
        1: begin
          automatic logic [1:0] halves = 2'b00;
          automatic logic [15:0] addresses = $urandom;
          automatic logic [63:0] words = {$urandom, $urandom};
          if (next_even < fill_voxels && $urandom_range(0, 1)) begin
            halves[0] = 1'b1;
            addresses[7:0] = next_even / 2;
            coord_memory[fill_set][next_even] = words[31:0];
            next_even += 2;
          end
          if (next_odd < fill_voxels && $urandom_range(0, 1)) begin
            halves[1] = 1'b1;
            addresses[15:8] = next_odd / 2;
            coord_memory[fill_set][next_odd] = words[63:32];
            next_odd += 2;
          end
          if (halves != 2'b00) begin
            coord_write <= halves;
            coord_set <= fill_set[0];
            coord_addr <= addresses;
            coord_data <= words;
          end
          if (next_feature < fill_voxels && $urandom_range(0, 3) != 0) begin
            automatic logic [127:0] word = {$urandom, $urandom, $urandom, $urandom};
            feature_memory[fill_set][next_feature] = word;
            feature_write <= 1'b1;
            feature_set <= fill_set[0];
            feature_id <= next_feature;
            feature_data <= word;
            next_feature++;
          end
          if (next_even >= fill_voxels && next_odd >= fill_voxels && next_feature >= fill_voxels) begin
            settle = $urandom_range(4, 12);
            fill_state = 2;
          end
        end
        default: begin
          settle--;
          if (settle == 0) begin
            ready_queue.push_back('{set: fill_set, voxels: fill_voxels});
            fill_index++;
            fill_state = 0;
          end
        end
      endcase

      if (released) begin
        if (!offer_valid) begin
          fail("released with no offer");
        end else begin
          offer_valid <= 1'b0;
          set_busy[offered.set] = 1'b0;
          void'(ready_queue.pop_front());
          sectors_released++;
        end
      end else if (!offer_valid && ready_queue.size() > 0) begin
        offered = ready_queue[0];
        offer_valid <= 1'b1;
        offer_set <= offered.set[0];
        offer_voxels <= offered.voxels;
      end
    end
  end

  // Backbone: read the offered sector and release it
  typedef struct {
    int           id;
    logic [127:0] feature;
    logic [31:0]  coord;
    int           accepted;
  } response_t;

  response_t owed [$];
  int        backbone_state;
  int        requests_left;
  int        request_chance;
  int        active_set;
  int        active_voxels;
  int        offer_cycle;
  int        release_due;
  int        after_done;
  int        ready_mode = 0;
  int        requests_total = 0;
  int        zeros_requested = 0;
  int        spurious_done = 0;
  int        late_requests = 0;
  int        stream_drops = 0;
  int        stream_cycles = 0;
  int        offers_seen = 0;

  task automatic pick_request(int chance);
    if ($urandom_range(0, 99) < chance) begin
      bb_req_valid <= 1'b1;
      if (active_voxels == 0 || $urandom_range(0, 4) == 0) begin
        bb_req_id <= $urandom_range(active_voxels < 511 ? active_voxels : 0, 511);
      end else begin
        bb_req_id <= $urandom_range(0, active_voxels - 1);
      end
    end else begin
      bb_req_valid <= 1'b0;
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      backbone_state = 0;
      release_due = -1;
      bb_req_valid <= 1'b0;
      bb_sector_done <= 1'b0;
    end else begin
      bb_sector_done <= 1'b0;

      // Note each accepted request and what it must return
      if (bb_req_valid && bb_req_ready) begin
        automatic response_t item;
        item.id = bb_req_id;
        item.accepted = cycle;
        if (bb_req_id < active_voxels) begin
          item.feature = feature_memory[active_set][bb_req_id];
          item.coord = coord_memory[active_set][bb_req_id];
        end else begin
          item.feature = '0;
          item.coord = '0;
          zeros_requested++;
        end
        owed.push_back(item);
        requests_total++;
        requests_left--;
        if (backbone_state == 3) late_requests++;
      end

      // Check the release that a done must cause
      if (bb_sector_done && bb_sector_valid && release_due < 0) begin
        release_due = cycle + 2;
      end
      if (released && cycle != release_due) begin
        fail("released without a done");
      end
      if (release_due >= 0 && cycle == release_due) begin
        if (!released) fail("no release after done");
        if (bb_sector_valid || bb_req_ready) fail("offer or ready still high after release");
        release_due = -1;
      end
      if (!bb_sector_valid && bb_req_ready) begin
        fail("request ready with no offer");
      end

      case (backbone_state)
        0: begin
          if (bb_sector_valid) begin
            active_set = offered.set;
            active_voxels = offered.voxels;
            if (bb_sector_voxels != active_voxels) fail("wrong voxel count offered");
            offers_seen++;
            if (offers_seen % 3 == 0) begin
              requests_left = $urandom_range(60, 160);
              request_chance = 100;
              ready_mode = 0;
            end else begin
              requests_left = $urandom_range(10, 160);
              request_chance = $urandom_range(30, 100);
              ready_mode = $urandom_range(1, 3);
            end
            offer_cycle = cycle;
            backbone_state = 1;
            pick_request(request_chance);
          end else if (!offer_valid && $urandom_range(0, 19) == 0) begin
            bb_sector_done <= 1'b1;
            spurious_done++;
          end
        end
        1: begin
          if (ready_mode == 0 && request_chance == 100 && cycle - offer_cycle > 12) begin
            stream_cycles++;
            if (!bb_req_ready) stream_drops++;
          end
          if (bb_req_valid && !bb_req_ready) begin
            // Hold the request until it is taken
          end else if (requests_left > 0) begin
            pick_request(request_chance);
          end else begin
            bb_sector_done <= 1'b1;
            after_done = $urandom_range(0, 2);
            pick_request(after_done == 0 ? 0 : 100);
            backbone_state = 2;
          end
        end
        2: begin
          // Send one more request in the cycle after done, which is still answered
          if (after_done == 2 && !(bb_req_valid && !bb_req_ready)) begin
            pick_request(100);
          end else if (!(bb_req_valid && !bb_req_ready)) begin
            bb_req_valid <= 1'b0;
          end
          backbone_state = 3;
        end
        default: begin
          bb_req_valid <= 1'b0;
          if (!bb_sector_valid && release_due < 0) backbone_state = 0;
        end
      endcase
    end
  end

  // Drive the response ready in the mode of the sector and check every response
  int ready_hold = 0;
  int last_taken = -100;
  logic head_seen = 1'b0;
  int responses = 0;

  always @(posedge clk) begin
    if (rst) begin
      owed.delete();
      head_seen = 1'b0;
      last_taken = -100;
      bb_rsp_ready <= $urandom;
    end else begin
      if (bb_rsp_valid) begin
        if (owed.size() == 0) begin
          fail("response with nothing owed");
        end else begin
          automatic response_t head = owed[0];
          automatic int due = (head.accepted + 6 > last_taken + 1) ? head.accepted + 6 : last_taken + 1;
          if (!head_seen) begin
            if (cycle != due) fail($sformatf("response for ID %0d seen at %0d, due at %0d", head.id, cycle, due));
            head_seen = 1'b1;
          end
          if (bb_rsp_ready) begin
            if (bb_rsp_id != head.id) fail($sformatf("response ID %0d, expected %0d", bb_rsp_id, head.id));
            if (bb_rsp_feature !== head.feature) fail($sformatf("features of ID %0d differ", head.id));
            if (bb_rsp_coord !== head.coord) fail($sformatf("coordinate of ID %0d differs", head.id));
            void'(owed.pop_front());
            last_taken = cycle;
            head_seen = 1'b0;
            responses++;
          end
        end
      end

      case (ready_mode)
        0: bb_rsp_ready <= 1'b1;
        1: begin
          if (ready_hold > 0) begin
            ready_hold--;
          end else if ($urandom_range(0, 9) == 0) begin
            ready_hold = $urandom_range(1, 8);
            bb_rsp_ready <= 1'b0;
          end else begin
            bb_rsp_ready <= 1'b1;
          end
        end
        2: begin
          if (ready_hold > 0) begin
            ready_hold--;
          end else if ($urandom_range(0, 29) == 0) begin
            ready_hold = $urandom_range(20, 40);
            bb_rsp_ready <= 1'b0;
          end else begin
            bb_rsp_ready <= 1'b1;
          end
        end
        default: bb_rsp_ready <= $urandom;
      endcase
    end
  end

  // Apply a reset for a number of cycles
  task automatic apply_reset(int length);
    @(negedge clk);
    rst = 1'b1;
    repeat (length) @(negedge clk);
    rst = 1'b0;
  endtask

  initial begin
    void'($urandom(SEED));
    $display("bb_port_tb: seed %0d", SEED);
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Reset in mid-traffic while responses are owed
    wait (sectors_released >= 5);
    wait (bb_sector_valid && owed.size() > 3);
    repeat ($urandom_range(0, 3)) @(negedge clk);
    $display("reset with %0d responses owed, after %0d sectors", owed.size(), sectors_released);
    apply_reset($urandom_range(1, 4));

    // Reset in the first cycle of an offer
    wait (sectors_released >= 9);
    @(posedge bb_sector_valid);
    $display("reset at an offer, after %0d sectors", sectors_released);
    apply_reset(1);

    wait (sectors_released >= SECTORS);
    wait (owed.size() == 0);
    repeat (20) @(negedge clk);

    $display("%0d sectors released, %0d requests, %0d responses, %0d above the count",
             sectors_released, requests_total, responses, zeros_requested);
    $display("%0d ignored dones, %0d requests after done, %0d ready drops in %0d cycles of streaming",
             spurious_done, late_requests, stream_drops, stream_cycles);
    if (stream_drops != 0) fail("request ready fell while responses flowed");
    if (zeros_requested == 0 || spurious_done == 0 || late_requests == 0 || stream_cycles == 0) fail("a corner case was not reached");
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #5000000;
    $display("UNIT FAIL timeout after %0d sectors", sectors_released);
    $finish;
  end

endmodule
