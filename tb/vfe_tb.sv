// Brooklime-VFE top-level testbench
`timescale 1ns/1ps

module vfe_tb;
  import vfe_tb_pkg::*;

  localparam real RING_PERIOD_NS = 10.0;
  localparam int ERROR_LIMIT = 20;

  // Take a sector's first group as past the quantizer once 64 more beats
  // have been taken, which the input buffer of two beats and a small point
  // FIFO cannot hold.
  localparam int PAST_BEATS = 64;

  // Leave 48 idle cycles before a beat whose order matters. A lookup takes
  // at most 8 cycles plus 3 for each probe that reads a bank.
  localparam int ORDER_GAP = 48;

  // Run settings

  real period_ns = 0.714;
  string test_name = "workload";
  int seed = 1;
  longint time_limit_ns = 300000;
  int sure_cycles = 45;

  // Clocks

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;

  // Count the edge before raising the clock, so that every process woken
  // by an edge reads that edge's number.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.714;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
    end
  end

  // Start the ring clock on an odd picosecond so that its edges never meet
  // the core clock's edges.
  initial begin
    #1.301;
    forever begin
      ring_cycle = ring_cycle + 1;
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Design under test

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire bb_sector_valid;
  wire [9:0] bb_sector_voxels;
  logic bb_sector_done = 1'b0;
  logic bb_req_valid = 1'b0;
  wire bb_req_ready;
  logic [8:0] bb_req_id = '0;
  wire bb_rsp_valid;
  logic bb_rsp_ready = 1'b0;
  wire [8:0] bb_rsp_id;
  wire [127:0] bb_rsp_feature;
  wire [31:0] bb_rsp_coord;
  wire [15:0] stat_drop_outside;
  wire [15:0] stat_drop_probe;
  wire [15:0] stat_drop_full;
  wire [15:0] stat_sectors;
  wire stat_busy;
  logic ring_sin = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  wire ring_sout;
  wire ring_busy;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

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
    .bb_rsp_ready      (bb_rsp_ready),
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
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Errors

  int errors = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  bench_random rng = null;
  config_t no_configs[$];

  // Watchdog

  longint progress_cycle = 0;
  int stall_limit = 60000;

  initial begin
    #1;
    while (!finished) begin
      #1000;
      if ($time > time_limit_ns) begin
        $display("BENCH FAIL: watchdog, test %s ran past %0d ns", test_name, time_limit_ns);
        $finish;
      end
      if (cycle - progress_cycle > longint'(stall_limit)) begin
        $display("BENCH FAIL: watchdog, no progress since cycle %0d", progress_cycle);
        $finish;
      end
    end
  end

  // Configuration log

  // Every configuration that a sector may use gets an index in time order:
  // the reset values after each core reset, and each accepted update.
  config_t config_value[$];
  longint config_time[$];
  bit config_sure[$];
  int config_base = 0;
  int last_used_config = 0;

  function automatic int add_config(config_t value, longint visible_cycle, bit sure);
    config_value.push_back(value);
    config_time.push_back(visible_cycle);
    config_sure.push_back(sure);
    return config_value.size() - 1;
  endfunction

  // Core reset state

  bit core_live = 1'b0;
  longint core_quiet_from = 5;
  longint core_quiet_to = -1;
  longint expect_first_beat = -1;
  longint expect_first_request = -1;

  // Point stream

  class beat_item;
    logic [255:0] data;
    bit last;
    int gap;
    int padding;
    sector_plan plan;
  endclass

  beat_item beat_queue[$];
  beat_item presented = null;
  int idle_cycles = 0;
  int input_stall_percent = 0;
  int sector_counter = 0;
  sector_record open_sector = null;
  sector_record sent_sectors[$];
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  longint accepted_points = 0;
  longint accepted_beats = 0;

  // Record a beat that the block took
  function automatic void beat_accepted(beat_item beat);
    accepted_beats++;
    progress_cycle = cycle;
    if (!core_live) begin
      return;
    end
    if (expect_first_beat >= 0) begin
      if (cycle != expect_first_beat) begin
        fail($sformatf("first beat after reset taken at cycle %0d, expected %0d", cycle, expect_first_beat));
      end
      expect_first_beat = -1;
    end
    if (first_accept_cycle < 0) begin
      first_accept_cycle = cycle;
    end
    last_accept_cycle = cycle;
    accepted_points += longint'(4) - longint'(beat.padding);

    foreach (sent_sectors[n]) begin
      sent_sectors[n].beats_after++;
      if (sent_sectors[n].past_cycle < 0 && sent_sectors[n].beats_after >= PAST_BEATS) begin
        sent_sectors[n].past_cycle = cycle;
      end
    end
    if (open_sector == null) begin
      open_sector = new(sector_counter, cycle);
      sector_counter++;
      open_sector.plan = beat.plan;
    end else begin
      open_sector.beats_after++;
      if (open_sector.past_cycle < 0 && open_sector.beats_after >= PAST_BEATS) begin
        open_sector.past_cycle = cycle;
      end
    end
    for (int p = 0; p < 4; p++) begin
      open_sector.points.push_back(beat.data[64 * p +: 64]);
    end
    open_sector.beats++;
    if (beat.last) begin
      sent_sectors.push_back(open_sector);
      open_sector = null;
    end
  endfunction

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      beat_accepted(presented);
      presented = null;
      idle_cycles = 0;
      s_axis_tvalid <= 1'b0;
    end else if (!s_axis_tvalid) begin
      idle_cycles++;
    end

    // Present the next beat once its gap has passed
    if (presented == null && beat_queue.size() > 0) begin
      if (idle_cycles >= beat_queue[0].gap && !(input_stall_percent > 0 && rng.chance(input_stall_percent))) begin
        presented = beat_queue.pop_front();
        s_axis_tdata <= presented.data;
        s_axis_tlast <= presented.last;
        s_axis_tvalid <= 1'b1;
      end
    end
  end

  // Reset quiet windows

  always @(posedge clk) begin
    if (cycle >= core_quiet_from && (core_quiet_to < 0 || cycle <= core_quiet_to)) begin
      if (s_axis_tready || bb_req_ready || bb_sector_valid || bb_rsp_valid) begin
        fail($sformatf("core port active during reset: tready %0b req_ready %0b sector_valid %0b rsp_valid %0b",
                       s_axis_tready, bb_req_ready, bb_sector_valid, bb_rsp_valid));
      end
    end
  end

  // Configuration ring model

  config_t ring_model = '0;
  bit ring_live = 1'b0;
  bit ring_sout_due = 1'b0;
  logic ring_sout_expected = 1'b0;
  bit ring_busy_due = 1'b0;
  longint ring_quiet_from = 5;
  longint ring_quiet_to = -1;
  int ring_updates = 0;
  longint last_ring_accept = -1;

  always @(posedge ring_clk) begin
    if (ring_cycle >= ring_quiet_from && (ring_quiet_to < 0 || ring_cycle <= ring_quiet_to) && ring_busy) begin
      fail($sformatf("ring_busy high during ring reset, ring cycle %0d", ring_cycle));
    end
    if (ring_live) begin
      if (ring_sout_due && ring_sout !== ring_sout_expected) begin
        fail($sformatf("ring_sout %b, expected the old bit %b", ring_sout, ring_sout_expected));
      end
      if (ring_busy_due && !ring_busy) begin
        fail("ring_busy did not rise after an accepted update");
      end
      ring_sout_due = 1'b0;
      ring_busy_due = 1'b0;
      if (ring_shift && !ring_busy) begin
        ring_sout_expected = ring_model[0];
        ring_sout_due = 1'b1;
        ring_model = {ring_sin, ring_model[CONFIG_BITS-1:1]};
      end
      if (ring_update && !ring_busy) begin
        int index;
        index = add_config(ring_model, cycle, 1'b1);
        ring_updates++;
        last_ring_accept = cycle;
        ring_busy_due = 1'b1;
        note($sformatf("ring update accepted as configuration %0d", index));
      end
    end
  end

  // Backbone

  int bb_state = 0;
  int bb_request_ids[$];
  int bb_outstanding[$];
  longint bb_outstanding_cycle[$];
  bit bb_head_presented = 1'b0;
  longint bb_last_ready_low = 0;
  int bb_voxels = 0;
  feature_t bb_features[int];
  coord_t bb_coords[int];
  longint bb_done_cycle = 0;
  int bb_hold = 0;
  bit bb_pause = 1'b0;
  int bb_gap_percent = 0;
  int bb_ready_low_percent = 0;
  int bb_ready_low_left = 0;
  int bb_done_delay_max = 0;
  int bb_sweep = 0;
  int bb_sweep_phase = 0;
  int bb_sweep_length = 1;
  int bb_sweep_done_rounds = 0;
  longint bb_burst_start = 0;
  int bb_burst_left = 0;
  int released_sectors = 0;
  int checked_sectors = 0;
  int offers = 0;

  function automatic void bb_clear();
    bb_state = 0;
    bb_request_ids.delete();
    bb_outstanding.delete();
    bb_outstanding_cycle.delete();
    bb_head_presented = 1'b0;
    bb_features.delete();
    bb_coords.delete();
    bb_ready_low_left = 0;
    bb_burst_left = 0;
  endfunction

  // Build the read order of an offered sector
  function automatic void bb_plan_reads(int voxels);
    int order[$];
    order.delete();
    for (int id = 0; id < voxels; id++) begin
      order.push_back(id);
    end
    for (int n = order.size() - 1; n > 0; n--) begin
      int other;
      int value;
      other = rng.below(n + 1);
      value = order[n];
      order[n] = order[other];
      order[other] = value;
    end
    bb_request_ids.delete();
    foreach (order[n]) begin
      bb_request_ids.push_back(order[n]);
      if (rng.chance(8)) begin
        bb_request_ids.push_back(order[rng.below(n + 1)]);
      end
      if (rng.chance(2)) begin
        bb_request_ids.push_back(rng.range(voxels, 511));
      end
    end
    bb_request_ids.push_back(voxels);
    bb_request_ids.push_back(511);
    if (voxels > 0) begin
      bb_request_ids.push_back(voxels - 1);
    end
  endfunction

  // Take one response and check its ID against the request order
  function automatic void bb_take_response();
    int id;
    if (bb_outstanding.size() == 0) begin
      fail("response with no request outstanding");
      return;
    end
    id = bb_outstanding.pop_front();
    void'(bb_outstanding_cycle.pop_front());
    bb_head_presented = 1'b0;
    progress_cycle = cycle;
    if (bb_rsp_id != id[8:0]) begin
      fail($sformatf("response ID %0d, expected %0d", bb_rsp_id, id));
    end
    if (id >= bb_voxels) begin
      if (bb_rsp_feature != '0 || bb_rsp_coord != '0) begin
        fail($sformatf("ID %0d at or above the count %0d gave coord %h feature %h", id, bb_voxels, bb_rsp_coord, bb_rsp_feature));
      end
    end else if (bb_coords.exists(id)) begin
      if (bb_coords[id] != bb_rsp_coord || bb_features[id] != bb_rsp_feature) begin
        fail($sformatf("second read of ID %0d differs", id));
      end
    end else begin
      bb_coords[id] = bb_rsp_coord;
      bb_features[id] = bb_rsp_feature;
    end
  endfunction

  // Check the response timing of the oldest request
  function automatic void bb_check_latency();
    longint taken;
    if (bb_outstanding.size() == 0) begin
      if (bb_rsp_valid) begin
        fail("bb_rsp_valid with no request outstanding");
      end
      return;
    end
    taken = bb_outstanding_cycle[0];
    if (bb_rsp_valid && !bb_head_presented) begin
      if (cycle < taken + 6) begin
        fail($sformatf("response to the request of cycle %0d came %0d cycles after it", taken, cycle - taken - 1));
      end
      bb_head_presented = 1'b1;
    end
    if (!bb_rsp_valid && cycle == taken + 6 && bb_last_ready_low < taken) begin
      fail($sformatf("no response 5 cycles after the request of cycle %0d with bb_rsp_ready high", taken));
    end
  endfunction

  function automatic bit bb_ready_next();
    if (bb_sweep != 0) begin
      longint phase;
      phase = cycle + 1 - bb_burst_start;
      return !(bb_burst_left >= 0 && phase >= longint'(bb_sweep_phase) && phase < longint'(bb_sweep_phase) + longint'(bb_sweep_length));
    end
    if (bb_ready_low_left > 0) begin
      bb_ready_low_left--;
      return 1'b0;
    end
    if (bb_ready_low_percent > 0 && rng.chance(bb_ready_low_percent)) begin
      bb_ready_low_left = rng.range(0, 7);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Golden vectors

  bit golden_mode = 1'b0;
  feature_t golden_features[logic [47:0]];
  int golden_sector_voxels[$];

  // Compare a sector with the reference model's voxels
  function automatic void check_golden(int number, ref feature_t got[coord_t]);
    int expected;
    int wrong;
    expected = 0;
    wrong = 0;
    if (number >= golden_sector_voxels.size()) begin
      fail($sformatf("sector %0d has no golden voxel count", number));
      return;
    end
    if (bb_voxels != golden_sector_voxels[number]) begin
      fail($sformatf("sector %0d: %0d voxels, the golden vectors give %0d", number, bb_voxels,
                     golden_sector_voxels[number]));
    end
    foreach (golden_features[key]) begin
      coord_t coord;
      if (int'(key[47:32]) != number) begin
        continue;
      end
      expected++;
      coord = key[31:0];
      if (!got.exists(coord)) begin
        wrong++;
        $display("  golden voxel %h of sector %0d is missing", coord, number);
      end else if (got[coord] != golden_features[key]) begin
        wrong++;
        $display("  golden voxel %h of sector %0d: features %h, golden %h", coord, number, got[coord],
                 golden_features[key]);
      end
    end
    if (wrong > 0 || expected != got.size()) begin
      fail($sformatf("sector %0d differs from the golden vectors in %0d of %0d voxels", number, wrong, expected));
    end else begin
      note($sformatf("sector %0d agrees with the golden vectors", number));
    end
  endfunction

  // Sector check

  int expected_outside = 0;
  int expected_probe = 0;
  int expected_full = 0;
  int sector_outcome[$];

  function automatic int saturate_counter(int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  // Candidate configurations of a sector, oldest first
  function automatic void sector_candidates(sector_record sector, ref int candidates[$]);
    int lowest;
    int highest;
    candidates.delete();
    if (sector.plan != null && sector.plan.pinned.size() > 0) begin
      candidates = sector.plan.pinned;
      return;
    end
    lowest = config_base;
    highest = config_base;
    for (int index = config_base + 1; index < config_value.size(); index++) begin
      if (config_sure[index] && config_time[index] + longint'(sure_cycles) <= sector.first_cycle) begin
        lowest = index;
      end
      if (config_time[index] < sector.past_cycle) begin
        highest = index;
      end
    end
    if (last_used_config > lowest) begin
      lowest = last_used_config;
    end
    for (int index = lowest; index <= highest; index++) begin
      candidates.push_back(index);
    end
    if (candidates.size() == 0) begin
      candidates.push_back(lowest);
    end
  endfunction

  function automatic bit prediction_matches(sector_prediction prediction, ref feature_t got[coord_t]);
    if (prediction.voxels != bb_voxels || got.size() != prediction.features.size()) begin
      return 0;
    end
    // Test for a key before reading it, because the simulator may add a
    // missing key on a read
    foreach (prediction.features[coord]) begin
      if (!got.exists(coord)) begin
        return 0;
      end
      if (got[coord] != prediction.features[coord]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Print the layer's inputs and the outputs that differ
  function automatic void show_layer(config_t cfg, record_t rec, feature_t got_word);
    int unsigned_value[10];
    feature_t expected_word;
    feature_inputs(rec, unsigned_value);
    expected_word = encode(cfg, rec);
    $display("    inputs %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", unsigned_value[0], unsigned_value[1],
             unsigned_value[2], unsigned_value[3], unsigned_value[4], unsigned_value[5], unsigned_value[6],
             unsigned_value[7], unsigned_value[8], unsigned_value[9]);
    for (int j = 0; j < 16; j++) begin
      if (got_word[8 * j +: 8] != expected_word[8 * j +: 8]) begin
        longint sum;
        sum = longint'(bias_of(cfg, j));
        for (int i = 0; i < 10; i++) begin
          sum += longint'(weight_of(cfg, j, i)) * (longint'(unsigned_value[i]) - 128);
        end
        $display("    output %0d: got %0d, expected %0d (sum %0d, scale %0d, shift %0d)", j, got_word[8 * j +: 8],
                 expected_word[8 * j +: 8], sum, scale_of(cfg, j), shift_of(cfg, j));
      end
    end
  endfunction

  function automatic void report_mismatch(sector_record sector, int config_index, sector_prediction prediction,
                                          ref feature_t got[coord_t]);
    int shown;
    fail($sformatf("sector %0d: %0d voxels against %0d expected with configuration %0d",
                   sector.number, bb_voxels, prediction.voxels, config_index));
    shown = 0;
    foreach (prediction.features[coord]) begin
      if (shown < 4 && !got.exists(coord)) begin
        $display("  missing voxel %h (x %0d y %0d z %0d)", coord, coord[9:0], coord[19:10], coord[24:20]);
        shown++;
      end
    end
    shown = 0;
    foreach (got[coord]) begin
      if (shown < 4 && !prediction.features.exists(coord)) begin
        $display("  extra voxel %h (x %0d y %0d z %0d)", coord, coord[9:0], coord[19:10], coord[24:20]);
        shown++;
      end
    end
    shown = 0;
    foreach (prediction.features[coord]) begin
      bit differs;
      differs = 0;
      if (got.exists(coord)) begin
        differs = got[coord] != prediction.features[coord];
      end
      if (shown < 4 && differs) begin
        record_t rec;
        rec = prediction.records[coord];
        $display("  voxel %h features %h, expected %h", coord, got[coord], prediction.features[coord]);
        $display("    record count %0d sums %0d %0d %0d %0d max_oz %0d min_oz %0d min_lag %0d",
                 rec[7:0], rec[23:8], rec[39:24], rec[55:40], rec[71:56], rec[79:72], 8'(~rec[87:80]), 8'(~rec[95:88]));
        if (shown == 0) begin
          show_layer(config_value[config_index], rec, got[coord]);
        end
        shown++;
      end
    end
  endfunction

  // Compare an offered sector with the reference by coordinate record
  function automatic void check_offered_sector();
    sector_record sector;
    feature_t got[coord_t];
    int candidates[$];
    sector_prediction first_prediction;
    sector_prediction chosen_prediction;
    int chosen;
    got.delete();
    candidates.delete();
    checked_sectors++;
    if (sent_sectors.size() == 0) begin
      fail("a sector was offered before its last beat was taken");
      return;
    end
    sector = sent_sectors.pop_front();
    if (sector.past_cycle < 0) begin
      sector.past_cycle = cycle;
    end

    // Gather the voxels by coordinate
    for (int id = 0; id < bb_voxels; id++) begin
      coord_t coord;
      if (!bb_coords.exists(id)) begin
        fail($sformatf("ID %0d was never answered", id));
        continue;
      end
      coord = bb_coords[id];
      if (coord[31] !== 1'b1 || coord[30:25] !== 6'd0) begin
        fail($sformatf("sector %0d ID %0d has coordinate record %h", sector.number, id, coord));
      end
      if (got.exists(coord)) begin
        $display("BENCH FAIL: coordinate %h appears twice in sector %0d", coord, sector.number);
      end
      assert (!got.exists(coord))
      else $error("coordinate %h appears twice in sector %0d", coord, sector.number);
      got[coord] = bb_features[id];
    end

    // Try each configuration that may apply, oldest first
    sector_candidates(sector, candidates);
    first_prediction = null;
    chosen_prediction = null;
    chosen = -1;
    foreach (candidates[n]) begin
      sector_prediction prediction;
      prediction = new();
      prediction.predict(config_value[candidates[n]], sector.points, sector.plan != null && sector.plan.ordered);
      if (first_prediction == null) begin
        first_prediction = prediction;
      end
      if (!prediction.order_free) begin
        fail($sformatf("sector %0d stimulus depends on arrival order under configuration %0d (%s)",
                       sector.number, candidates[n], prediction.reason));
        continue;
      end
      if (prediction_matches(prediction, got)) begin
        chosen = candidates[n];
        chosen_prediction = prediction;
        break;
      end
    end

    if (chosen < 0) begin
      report_mismatch(sector, candidates[0], first_prediction, got);
      if (got.size() <= 16) begin
        foreach (got[coord]) begin
          $display("  voxel %h read with features %h", coord, got[coord]);
        end
      end
      chosen = candidates[0];
      chosen_prediction = first_prediction;
    end
    last_used_config = chosen;
    sector_outcome.push_back(chosen);
    if (golden_mode) begin
      check_golden(sector.number, got);
    end

    // Counters may run ahead with later sectors, never behind
    expected_outside += chosen_prediction.outside;
    expected_probe += chosen_prediction.probe;
    expected_full += chosen_prediction.full;
    if (int'(stat_drop_outside) < saturate_counter(expected_outside)
        || int'(stat_drop_probe) < saturate_counter(expected_probe)
        || int'(stat_drop_full) < saturate_counter(expected_full)) begin
      fail($sformatf("drop counters %0d %0d %0d behind the %0d %0d %0d of the sectors offered so far",
                     stat_drop_outside, stat_drop_probe, stat_drop_full, expected_outside, expected_probe, expected_full));
    end
    note($sformatf("sector %0d checked: %0d voxels, %0d points, configuration %0d, drops %0d outside %0d probe %0d full",
                   sector.number, bb_voxels, sector.points.size(), chosen,
                   chosen_prediction.outside, chosen_prediction.probe, chosen_prediction.full));
  endfunction

  // Backbone process

  always @(posedge clk) begin
    if (!core_live) begin
      bb_clear();
      bb_req_valid <= 1'b0;
      bb_sector_done <= 1'b0;
      bb_rsp_ready <= 1'b1;
    end else begin
      bit held;
      if (!bb_rsp_ready) begin
        bb_last_ready_low = cycle;
      end
      bb_check_latency();
      if (bb_rsp_valid && bb_rsp_ready) begin
        bb_take_response();
      end
      held = 1'b0;
      if (bb_req_valid && bb_req_ready) begin
        bb_outstanding.push_back(int'(bb_req_id));
        bb_outstanding_cycle.push_back(cycle);
        void'(bb_request_ids.pop_front());
        if (bb_sweep != 0) begin
          bb_burst_left--;
        end
        if (expect_first_request > 0 && cycle != expect_first_request) begin
          fail($sformatf("first request after reset taken at cycle %0d, presented at %0d", cycle, expect_first_request));
        end
        expect_first_request = -1;
      end else if (bb_req_valid) begin
        held = 1'b1;
      end
      if (bb_req_ready && !bb_sector_valid) begin
        fail("bb_req_ready high with no sector offered");
      end
      bb_sector_done <= 1'b0;

      case (bb_state)
        // Wait for an offer
        0: begin
          if (bb_sector_valid && !bb_pause) begin
            offers++;
            bb_voxels = int'(bb_sector_voxels);
            bb_features.delete();
            bb_coords.delete();
            bb_plan_reads(bb_voxels);
            bb_state = 1;
            bb_burst_start = cycle + 1;
            bb_burst_left = 6;
            progress_cycle = cycle;
          end
        end

        // Read every ID
        1: begin
          if (!bb_sector_valid) begin
            fail("bb_sector_valid fell before bb_sector_done");
            bb_state = 0;
          end else if (bb_sector_voxels != bb_voxels[9:0]) begin
            fail("bb_sector_voxels changed during the offer");
          end
          if (bb_request_ids.size() == 0 && bb_outstanding.size() == 0) begin
            check_offered_sector();
            bb_hold = rng.range(0, bb_done_delay_max);
            bb_state = 2;
          end
        end

        // Release the sector after a short hold
        2: begin
          if (bb_hold > 0) begin
            bb_hold--;
          end else begin
            bb_sector_done <= 1'b1;
            bb_done_cycle = cycle + 1;
            bb_state = 3;
          end
        end

        // See the offer fall before taking the next one
        3: begin
          if (cycle >= bb_done_cycle + 2) begin
            if (bb_sector_valid || bb_req_ready) begin
              fail("bb_sector_valid or bb_req_ready still high after the edge that follows bb_sector_done");
            end
            released_sectors++;
            bb_state = 0;
          end
        end
        default: bb_state = 0;
      endcase

      // Keep a request that was not taken, or start the next one
      if (held) begin
        bb_req_valid <= 1'b1;
      end else begin
        bb_req_valid <= 1'b0;
        if (bb_state == 1 && bb_request_ids.size() > 0) begin
          bit send;
          if (bb_sweep != 0) begin
            if (bb_burst_left <= 0 && bb_outstanding.size() == 0) begin
              bb_burst_start = cycle + 1;
              bb_burst_left = 6;
              bb_sweep_length++;
              if (bb_sweep_length > 8) begin
                bb_sweep_length = 1;
                bb_sweep_phase = (bb_sweep_phase + 1) % 8;
                bb_sweep_done_rounds++;
              end
            end
            send = bb_burst_left > 0;
          end else begin
            send = !(bb_gap_percent > 0 && rng.chance(bb_gap_percent));
          end
          if (send) begin
            bb_req_valid <= 1'b1;
            bb_req_id <= bb_request_ids[0][8:0];
            if (expect_first_request == 0) begin
              expect_first_request = cycle + 1;
            end
          end
        end
      end
      bb_rsp_ready <= bb_ready_next();
    end
  end

  // Busy flag

  int offer_cycles = 0;

  always @(posedge clk) begin
    if (core_live && bb_sector_valid) begin
      offer_cycles++;
      if (offer_cycles > 4 && !stat_busy) begin
        fail("stat_busy low while a sector is offered");
      end
    end else begin
      offer_cycles = 0;
    end
  end

  // Sequencer tasks

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Test the state through functions. The simulator was seen to leave a
  // waiting loop whose own condition held, with a beat still presented.
  function automatic bit beats_pending();
    return beat_queue.size() > 0 || presented != null;
  endfunction

  function automatic bit traffic_pending();
    return beats_pending() || open_sector != null || sent_sectors.size() > 0 || bb_state != 0;
  endfunction

  task automatic wait_beats_taken();
    while (beats_pending()) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_checked(int count);
    while (checked_sectors < count) begin
      @(negedge clk);
    end
  endtask

  function automatic void check_counters(string label);
    if (int'(stat_drop_outside) != saturate_counter(expected_outside)
        || int'(stat_drop_probe) != saturate_counter(expected_probe)
        || int'(stat_drop_full) != saturate_counter(expected_full)
        || int'(stat_sectors) != saturate_counter(released_sectors)) begin
      fail($sformatf("%s: counters outside %0d probe %0d full %0d sectors %0d, expected %0d %0d %0d %0d", label,
                     stat_drop_outside, stat_drop_probe, stat_drop_full, stat_sectors,
                     expected_outside, expected_probe, expected_full, released_sectors));
    end else begin
      note($sformatf("%s: counters outside %0d probe %0d full %0d sectors %0d as expected", label,
                     stat_drop_outside, stat_drop_probe, stat_drop_full, stat_sectors));
    end
  endfunction

  // Wait until every sector sent has been checked and released
  task automatic wait_idle(string label);
    int waited;
    while (traffic_pending()) begin
      @(negedge clk);
    end
    waited = 0;
    while (stat_busy && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (stat_busy) begin
      fail($sformatf("%s: stat_busy still high with the block idle", label));
    end
    wait_cycles(4);
    check_counters(label);
  endtask

  // Beats

  function automatic logic [63:0] padding_point();
    return {8'd0, 8'd0, 16'h8000, 16'h8000, 16'h8000};
  endfunction

  function automatic void queue_beat(logic [63:0] p0, logic [63:0] p1, logic [63:0] p2, logic [63:0] p3,
                                     bit last, int gap, sector_plan plan, int padding);
    beat_item beat;
    beat = new();
    beat.data = {p3, p2, p1, p0};
    beat.last = last;
    beat.gap = gap;
    beat.padding = padding;
    beat.plan = plan;
    beat_queue.push_back(beat);
  endfunction

  // Queue a sector, padding its last beat with points outside the grid
  function automatic void queue_sector(ref logic [63:0] points[$], input sector_plan plan, input int first_gap,
                                       input int beat_gap);
    int beats;
    beats = (points.size() + 3) / 4;
    if (beats == 0) begin
      beats = 1;
    end
    for (int b = 0; b < beats; b++) begin
      logic [63:0] lane_point[4];
      int padding;
      padding = 0;
      for (int p = 0; p < 4; p++) begin
        if (4 * b + p < points.size()) begin
          lane_point[p] = points[4 * b + p];
        end else begin
          lane_point[p] = padding_point();
          padding++;
        end
      end
      queue_beat(lane_point[0], lane_point[1], lane_point[2], lane_point[3], b == beats - 1,
                 (b == 0) ? first_gap : beat_gap, plan, padding);
    end
  endfunction

  function automatic sector_plan fresh_plan(string label);
    sector_plan plan;
    plan = new(label);
    return plan;
  endfunction

  function automatic sector_plan pinned_plan(string label, int config_index);
    sector_plan plan;
    plan = new(label);
    plan.pinned.push_back(config_index);
    return plan;
  endfunction

  // Points

  function automatic logic [63:0] make_point(config_t cfg, int ix, int iy, int iz, int fraction_x, int fraction_y,
                                             int fraction_z, int intensity, int lag);
    logic [15:0] position[3];
    logic [24:0] key;
    logic [7:0] offset_x;
    logic [7:0] offset_y;
    logic [7:0] offset_z;
    logic [63:0] point;
    if (!position_for(cfg, 0, ix, fraction_x, position[0]) || !position_for(cfg, 1, iy, fraction_y, position[1])
        || !position_for(cfg, 2, iz, fraction_z, position[2])) begin
      fail($sformatf("no point for voxel %0d %0d %0d", ix, iy, iz));
    end
    point = {lag[7:0], intensity[7:0], position[2], position[1], position[0]};
    if (!quantize(cfg, point, key, offset_x, offset_y, offset_z) || key != make_key(ix, iy, iz)) begin
      fail($sformatf("point for voxel %0d %0d %0d quantizes elsewhere", ix, iy, iz));
    end
    return point;
  endfunction

  function automatic logic [63:0] key_point(config_t cfg, logic [24:0] key);
    return make_point(cfg, int'(key[24:15]), int'(key[14:5]), int'(key[4:0]), rng.below(256), rng.below(256),
                      rng.below(256), rng.below(256), rng.below(10));
  endfunction

  function automatic logic [63:0] raw_point(int x, int y, int z, int intensity, int lag);
    return {lag[7:0], intensity[7:0], z[15:0], y[15:0], x[15:0]};
  endfunction

  // Configurations

  function automatic vfe_config grid_config(int origin_x, int origin_y, int origin_z, int size_x, int size_y,
                                            int size_z);
    vfe_config c;
    c = new();
    c.origin[0] = origin_x;
    c.origin[1] = origin_y;
    c.origin[2] = origin_z;
    c.recip[0] = (65536 + size_x / 2) / size_x;
    c.recip[1] = (65536 + size_y / 2) / size_y;
    c.recip[2] = (65536 + size_z / 2) / size_z;
    c.random_layer(rng);
    return c;
  endfunction

  // Ring

  task automatic ring_wait_free();
    @(negedge ring_clk);
    while (ring_busy || !ring_live) begin
      @(negedge ring_clk);
    end
  endtask

  // Shift bits in from bit 0 of the value
  task automatic ring_shift_bits(config_t value, int count);
    ring_wait_free();
    for (int b = 0; b < count; b++) begin
      ring_sin = value[b];
      ring_shift = 1'b1;
      @(negedge ring_clk);
      progress_cycle = cycle;
    end
    ring_shift = 1'b0;
    ring_sin = 1'b0;
  endtask

  task automatic ring_load(config_t value);
    note("shifting a configuration into the ring");
    ring_shift_bits(value, CONFIG_BITS);
  endtask

  task automatic ring_request(output int index);
    int count_before;
    ring_wait_free();
    count_before = ring_updates;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    if (ring_updates != count_before + 1) begin
      fail("ring_update was not accepted");
    end
    index = config_value.size() - 1;
    @(negedge ring_clk);
  endtask

  // Load a configuration, request it and wait until the core surely sees it
  task automatic apply_config(config_t value, output int index);
    ring_load(value);
    ring_request(index);
    wait_cycles(sure_cycles);
  endtask

  // Resets

  longint core_fall = 0;
  longint ring_fall = 0;

  function automatic void core_reset_assert();
    int index;
    rst_n = 1'b0;
    core_fall = cycle;
    core_live = 1'b0;
    core_quiet_from = cycle + 5;
    core_quiet_to = -1;
    beat_queue.delete();
    presented = null;
    s_axis_tvalid = 1'b0;
    open_sector = null;
    sent_sectors.delete();
    sector_counter = 0;
    released_sectors = 0;
    expected_outside = 0;
    expected_probe = 0;
    expected_full = 0;
    index = add_config('0, cycle, 1'b1);
    config_base = index;
    last_used_config = index;
  endfunction

  function automatic void core_reset_release();
    rst_n = 1'b1;
    core_quiet_to = cycle + 4;
    core_live = 1'b1;
  endfunction

  function automatic void ring_reset_assert();
    ring_rst_n = 1'b0;
    ring_fall = ring_cycle;
    ring_live = 1'b0;
    ring_quiet_from = ring_cycle + 5;
    ring_quiet_to = -1;
    ring_sout_due = 1'b0;
    ring_busy_due = 1'b0;
    for (int index = config_base + 1; index < config_value.size(); index++) begin
      config_sure[index] = 1'b0;
    end
  endfunction

  function automatic void ring_reset_release();
    ring_rst_n = 1'b1;
    ring_quiet_to = ring_cycle + 4;
    ring_model = '0;
  endfunction

  // Hold the ring reset for its minimum length: 4 ring_clk and 8 clk cycles
  task automatic ring_reset_pulse();
    longint core_start;
    longint release_edge;
    @(negedge ring_clk);
    ring_reset_assert();
    core_start = cycle;
    while (ring_cycle - ring_fall < 4 || cycle - core_start < 8) begin
      @(negedge ring_clk);
    end
    ring_reset_release();
    release_edge = ring_cycle;
    while (ring_cycle < release_edge + 2) begin
      @(negedge ring_clk);
    end
    ring_live = 1'b1;
    note("ring reset released");
  endtask

  // Finish

  task automatic finish_run();
    wait_idle("end of run");
    finished = 1'b1;
    $display("run %s: %0d sectors checked, %0d beats taken, %0d cycles", test_name, checked_sectors,
             accepted_beats, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // Stimulus generators

  // Highest voxel index on an axis whose points fit in 16 bits
  function automatic int index_limit(config_t cfg, int axis);
    longint reach;
    int limit;
    limit = (axis == 2) ? 31 : 1023;
    if (recip_of(cfg, axis) == 0) begin
      return 0;
    end
    reach = ((longint'(32767) - longint'(origin_of(cfg, axis))) * longint'(recip_of(cfg, axis))) / 65536 - 1;
    if (reach > 65535 * longint'(recip_of(cfg, axis)) / 65536 - 1) begin
      reach = 65535 * longint'(recip_of(cfg, axis)) / 65536 - 1;
    end
    if (reach < 0) begin
      return 0;
    end
    return (reach < longint'(limit)) ? int'(reach) : limit;
  endfunction

  // Points of a sector with a given number of voxels from an aligned
  // 32 x 32 patch, whose keys all have distinct home slots
  function automatic void patch_points(config_t cfg, int ix_high, int iy_high, int iz, int voxels, int points_per_voxel,
                                       ref logic [63:0] points[$], ref logic [24:0] spare[$]);
    logic [24:0] keys[$];
    keys.delete();
    for (int x = 0; x < 32; x++) begin
      for (int y = 0; y < 32; y++) begin
        keys.push_back(make_key(32 * ix_high + x, 32 * iy_high + y, iz));
      end
    end
    for (int n = keys.size() - 1; n > 0; n--) begin
      int other;
      logic [24:0] value;
      other = rng.below(n + 1);
      value = keys[n];
      keys[n] = keys[other];
      keys[other] = value;
    end
    for (int n = 0; n < voxels; n++) begin
      for (int p = 0; p < points_per_voxel; p++) begin
        points.push_back(key_point(cfg, keys[n]));
      end
    end
    spare.delete();
    for (int n = voxels; n < keys.size(); n++) begin
      spare.push_back(keys[n]);
    end
  endfunction

  // Random points around a corner voxel, kept free of order effects under
  // every configuration that the sector may use
  function automatic void random_points(config_t cfg, config_t others[$], int count, int voxels, int outside_percent,
                                        ref logic [63:0] points[$]);
    voxel_set sets[$];
    logic [24:0] pool[$];
    int base[3];
    int span[3];
    sets.delete();
    pool.delete();
    for (int c = 0; c <= others.size(); c++) begin
      voxel_set fresh;
      fresh = new();
      sets.push_back(fresh);
    end
    for (int axis = 0; axis < 3; axis++) begin
      int limit;
      limit = index_limit(cfg, axis);
      span[axis] = (axis == 2) ? rng.range(1, 8) : rng.range(2, 40);
      if (span[axis] > limit + 1) begin
        span[axis] = limit + 1;
      end
      base[axis] = rng.range(0, limit + 1 - span[axis]);
    end
    for (int v = 0; v < voxels; v++) begin
      pool.push_back(make_key(base[0] + rng.below(span[0]), base[1] + rng.below(span[1]), base[2] + rng.below(span[2])));
    end
    for (int n = 0; n < count; n++) begin
      logic [63:0] point;
      bit keep;
      if (rng.chance(outside_percent)) begin
        point = raw_point(rng.range(-32768, 32767), rng.range(-32768, 32767), rng.range(-32768, 32767),
                          rng.below(256), rng.below(256));
      end else if (n > 0 && rng.chance(40)) begin
        point = points[points.size() - 1];
        point[55:48] = 8'(rng.below(256));
      end else begin
        point = key_point(cfg, pool[rng.below(pool.size())]);
      end

      // Keep the point only if no configuration can overflow a probe run
      keep = 1;
      for (int c = 0; c <= others.size(); c++) begin
        config_t candidate;
        logic [24:0] key;
        logic [7:0] offset_x;
        logic [7:0] offset_y;
        logic [7:0] offset_z;
        candidate = (c == 0) ? cfg : others[c - 1];
        if (quantize(candidate, point, key, offset_x, offset_y, offset_z)) begin
          if (!sets[c].try_add(key)) begin
            keep = 0;
          end
        end
      end
      if (keep) begin
        points.push_back(point);
      end
    end
  endfunction

  // Run: workload

  // One azimuth wedge of the ten-sweep scene. Ground cells come first by
  // range, then a wall across part of the wedge and poles until the sector
  // has its voxel count.
  function automatic void workload_sector(config_t cfg, int sector_index, ref logic [63:0] points[$],
                                          output int voxel_count);
    real width;
    real start;
    int target;
    int ground_target;
    int cell_x[$];
    int cell_y[$];
    real cell_range[$];
    int order[$];
    voxel_set taken;
    int voxel_x[$];
    int voxel_y[$];
    int voxel_z[$];
    real voxel_angle[$];
    real ground_range;
    int tries;
    int ground_z;
    cell_x.delete();
    cell_y.delete();
    cell_range.delete();
    order.delete();
    voxel_x.delete();
    voxel_y.delete();
    voxel_z.delete();
    voxel_angle.delete();

    width = 2.0 * 3.14159265358979 / 16.0;
    start = 0.2 + sector_index * width;
    target = rng.range(200, 500);
    ground_target = target * 7 / 10;
    ground_z = 2;
    taken = new();

    // Collect the ground cells of the wedge
    for (int dx = -70; dx <= 70; dx++) begin
      for (int dy = -70; dy <= 70; dy++) begin
        real range_cells;
        real angle;
        range_cells = $sqrt(real'(dx * dx + dy * dy));
        if (range_cells < 12.0) begin
          continue;
        end
        angle = $atan2(real'(dy), real'(dx)) - start;
        while (angle < 0.0) begin
          angle += 2.0 * 3.14159265358979;
        end
        if (angle >= width) begin
          continue;
        end
        cell_x.push_back(dx);
        cell_y.push_back(dy);
        cell_range.push_back(range_cells);
      end
    end

    // Sort the cells by range
    for (int n = 0; n < cell_x.size(); n++) begin
      int position;
      position = order.size();
      while (position > 0 && cell_range[order[position - 1]] > cell_range[n]) begin
        position--;
      end
      order.insert(position, n);
    end

    // Take the nearest ground cells
    ground_range = 12.0;
    foreach (order[n]) begin
      int c;
      c = order[n];
      if (voxel_x.size() >= ground_target) begin
        break;
      end
      if (taken.try_add(make_key(500 + cell_x[c], 500 + cell_y[c], ground_z))) begin
        voxel_x.push_back(500 + cell_x[c]);
        voxel_y.push_back(500 + cell_y[c]);
        voxel_z.push_back(ground_z);
        ground_range = cell_range[c];
      end
    end

    // Add a wall across part of the wedge, then poles
    tries = 0;
    while (voxel_x.size() < target && tries < 4000) begin
      real angle;
      real range_cells;
      int height;
      int x;
      int y;
      tries++;
      if (tries < 200) begin
        range_cells = ground_range + 3.0;
        angle = start + width * (0.1 + 0.6 * real'(tries) / 200.0);
        height = 3 + (tries % 4);
      end else begin
        range_cells = 12.0 + real'(rng.below(int'(ground_range) - 10));
        angle = start + width * real'(rng.below(1000)) / 1000.0;
        height = rng.range(6, 10);
      end
      x = 500 + int'($floor(range_cells * $cos(angle) + 0.5));
      y = 500 + int'($floor(range_cells * $sin(angle) + 0.5));
      for (int z = ground_z + 1; z <= ground_z + height && voxel_x.size() < target; z++) begin
        logic [24:0] key;
        key = make_key(x, y, z);
        if (!taken.member.exists(key) && taken.try_add(key)) begin
          voxel_x.push_back(x);
          voxel_y.push_back(y);
          voxel_z.push_back(z);
        end
      end
    end
    voxel_count = voxel_x.size();

    // Order the voxels by azimuth, then by height
    order.delete();
    foreach (voxel_x[n]) begin
      real angle;
      int position;
      angle = $atan2(real'(voxel_y[n] - 500), real'(voxel_x[n] - 500)) - start;
      while (angle < 0.0) begin
        angle += 2.0 * 3.14159265358979;
      end
      voxel_angle.push_back(angle + 0.0001 * real'(voxel_z[n]));
      position = order.size();
      while (position > 0 && voxel_angle[order[position - 1]] > voxel_angle[n]) begin
        position--;
      end
      order.insert(position, n);
    end

    // Deliver ten sweeps, oldest first, about four points per voxel
    for (int sweep = 0; sweep < 10; sweep++) begin
      foreach (order[n]) begin
        int v;
        int count;
        int intensity;
        v = order[n];
        count = rng.range(3, 5);
        intensity = (voxel_z[v] == ground_z) ? 20 : 120;
        for (int p = 0; p < count; p++) begin
          points.push_back(make_point(cfg, voxel_x[v], voxel_y[v], voxel_z[v], rng.below(256), rng.below(256),
                                      rng.below(256), intensity + rng.below(60), 9 - sweep));
        end
      end
    end
  endfunction

  task automatic run_workload();
    vfe_config c;
    config_t cfg;
    int index;
    int sectors;
    longint window;
    real rate;
    int total_voxels;
    c = grid_config(-10000, -10000, -300, 20, 20, 25);
    cfg = c.pack();
    apply_config(cfg, index);

    sectors = 4;
    total_voxels = 0;
    for (int s = 0; s < sectors; s++) begin
      logic [63:0] points[$];
      int voxels;
      points.delete();
      workload_sector(cfg, s, points, voxels);
      total_voxels += voxels;
      note($sformatf("workload sector %0d: %0d voxels, %0d points", s, voxels, points.size()));
      queue_sector(points, pinned_plan("workload", index), 0, 0);
    end
    wait_idle("workload");
    window = last_accept_cycle - first_accept_cycle + 1;
    rate = real'(accepted_points) / real'(window);
    note($sformatf("workload: %0d points in %0d cycles, %0d voxels in %0d sectors, %0.2f points per voxel per sweep",
                   accepted_points, window, total_voxels, sectors, real'(accepted_points) / real'(10 * total_voxels)));
    $display("FIGURE points_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", window);
  endtask

  // Run: collide

  task automatic run_collide();
    vfe_config c;
    config_t cfg;
    int index;
    logic [63:0] points[$];
    logic [24:0] probe_keys[$];
    logic [24:0] exhausted_keys[$];
    logic [24:0] flush_keys[$];
    sector_plan plan;
    int home;
    c = grid_config(0, 0, 0, 8, 8, 8);
    cfg = c.pack();
    apply_config(cfg, index);

    // Clusters of new keys with one home slot, four to a beat, so that both
    // lanes meet equal slots in one cycle and one cycle apart
    for (int cluster = 0; cluster < 24; cluster++) begin
      logic [24:0] keys[$];
      bit seen[logic [24:0]];
      int size;
      keys.delete();
      seen.delete();
      home = 40 * cluster + rng.below(8);
      size = rng.range(4, 8);
      while (keys.size() < size) begin
        logic [24:0] key;
        key = key_with_slot(rng.below(32), rng.below(32), rng.below(32), home);
        if (!seen.exists(key)) begin
          seen[key] = 1;
          keys.push_back(key);
        end
      end

      // Add keys of the next slots on some clusters so that runs meet
      if (cluster % 3 == 0 && size <= 6) begin
        keys.push_back(key_with_slot(rng.below(32), rng.below(32), rng.below(32), home + 2));
      end
      for (int k = 0; k < keys.size(); k++) begin
        points.push_back(key_point(cfg, keys[k]));
      end
      for (int repeat_index = 0; repeat_index < 8; repeat_index++) begin
        points.push_back(key_point(cfg, keys[rng.below(keys.size())]));
      end
    end
    queue_sector(points, pinned_plan("collide clusters", index), 0, 0);

    // Probe limit: nine keys with one home slot, paced one new key per beat
    // so that the arrival order is the beat order
    plan = pinned_plan("collide probe limit", index);
    plan.ordered = 1;
    home = 500;
    for (int k = 0; k < 9; k++) begin
      probe_keys.push_back(key_with_slot(k, 3, 7, home));
    end
    for (int k = 0; k < 8; k++) begin
      queue_beat(key_point(cfg, probe_keys[k]), key_point(cfg, probe_keys[0]), key_point(cfg, probe_keys[k]),
                 key_point(cfg, probe_keys[0]), 0, ORDER_GAP, plan, 0);
    end

    // The ninth key needs a ninth probe and is dropped
    queue_beat(key_point(cfg, probe_keys[8]), key_point(cfg, probe_keys[8]), key_point(cfg, probe_keys[1]),
               key_point(cfg, probe_keys[2]), 0, ORDER_GAP, plan, 0);

    // A key from slot 504 lands on slot 508 at its fifth probe
    probe_keys.push_back(key_with_slot(20, 4, 9, home + 4));
    queue_beat(key_point(cfg, probe_keys[9]), key_point(cfg, probe_keys[9]), key_point(cfg, probe_keys[8]),
               key_point(cfg, probe_keys[3]), 0, ORDER_GAP, plan, 0);

    // A key from slot 509 takes its home slot
    probe_keys.push_back(key_with_slot(21, 5, 9, home + 9));
    queue_beat(key_point(cfg, probe_keys[10]), key_point(cfg, probe_keys[4]), key_point(cfg, probe_keys[5]),
               key_point(cfg, probe_keys[10]), 0, ORDER_GAP, plan, 0);

    // A key from slot 501 finds eight occupied slots and is dropped
    probe_keys.push_back(key_with_slot(22, 6, 9, home + 1));
    queue_beat(key_point(cfg, probe_keys[11]), key_point(cfg, probe_keys[11]), key_point(cfg, probe_keys[6]),
               key_point(cfg, probe_keys[7]), 0, ORDER_GAP, plan, 0);

    // A key from slot 503 takes slot 510 at exactly its eighth probe
    probe_keys.push_back(key_with_slot(23, 7, 9, home + 3));
    queue_beat(key_point(cfg, probe_keys[12]), key_point(cfg, probe_keys[12]), key_point(cfg, probe_keys[9]),
               key_point(cfg, probe_keys[10]), 0, ORDER_GAP, plan, 0);

    // Revisit every key, the dropped ones included
    for (int n = 0; n < 6; n++) begin
      queue_beat(key_point(cfg, probe_keys[rng.below(probe_keys.size())]),
                 key_point(cfg, probe_keys[rng.below(probe_keys.size())]),
                 key_point(cfg, probe_keys[8]), key_point(cfg, probe_keys[12]), n == 5, ORDER_GAP, plan, 0);
    end

    // The next sector starts with an empty table
    points.delete();
    for (int k = 0; k < 8; k++) begin
      points.push_back(key_point(cfg, probe_keys[k + 1]));
      points.push_back(key_point(cfg, probe_keys[k + 1]));
    end
    queue_sector(points, pinned_plan("collide cleared", index), 0, 0);

    // Exhaust the probes of a key. Eight keys of one home slot go in, then
    // twenty inserts elsewhere push them out of the recent-key table. A ninth
    // key of that home then reads every slot from the banks, and its eighth
    // read misses, so it comes back for a ninth probe and is dropped.
    plan = pinned_plan("collide exhausted", index);
    plan.ordered = 1;
    home = 700;
    exhausted_keys.delete();
    for (int k = 0; k < 9; k++) begin
      exhausted_keys.push_back(key_with_slot(k, 9, 11, home));
    end
    for (int k = 0; k < 8; k++) begin
      queue_beat(key_point(cfg, exhausted_keys[k]), key_point(cfg, exhausted_keys[k]), key_point(cfg, exhausted_keys[0]),
                 key_point(cfg, exhausted_keys[k]), 0, ORDER_GAP, plan, 0);
    end
    for (int n = 0; n < 20; n++) begin
      flush_keys.push_back(key_with_slot(n, 12, 13, 100 + 4 * n));
    end
    for (int b = 0; b < 5; b++) begin
      queue_beat(key_point(cfg, flush_keys[4 * b]), key_point(cfg, flush_keys[4 * b + 1]),
                 key_point(cfg, flush_keys[4 * b + 2]), key_point(cfg, flush_keys[4 * b + 3]), 0,
                 (b == 0) ? ORDER_GAP : 0, plan, 0);
    end
    queue_beat(key_point(cfg, exhausted_keys[8]), key_point(cfg, flush_keys[0]), key_point(cfg, flush_keys[1]),
               key_point(cfg, flush_keys[2]), 0, ORDER_GAP, plan, 0);

    // Send the ninth key again, with the eight rows now in the table
    queue_beat(key_point(cfg, exhausted_keys[8]), key_point(cfg, exhausted_keys[3]), key_point(cfg, exhausted_keys[8]),
               key_point(cfg, flush_keys[5]), 1, ORDER_GAP, plan, 0);
  endtask

  // Run: collide, second part: keys that meet in the hash unit

  // Add one group of two points, the first for lane 0 and the second for
  // lane 1. A padding point leaves its lane empty for that group.
  function automatic void push_group(ref logic [63:0] points[$], input logic [63:0] lane_zero,
                                     input logic [63:0] lane_one);
    points.push_back(lane_zero);
    points.push_back(lane_one);
  endfunction

  // Pick a filler for a lane between the racing points: nothing, or a key
  // that the sector already holds
  function automatic logic [63:0] race_filler(config_t cfg, ref logic [24:0] known[$]);
    if (known.size() == 0 || rng.chance(50)) begin
      return padding_point();
    end
    return key_point(cfg, known[rng.below(known.size())]);
  endfunction

  // Place one key on both lanes, on the first lane at group 0 and on the
  // other lane at group offset
  function automatic void race_pair(config_t cfg, ref logic [63:0] points[$], ref logic [24:0] known[$],
                                    input logic [24:0] key, input int first_lane, input int offset);
    for (int group = 0; group <= offset; group++) begin
      logic [63:0] lane_point[2];
      lane_point[0] = race_filler(cfg, known);
      lane_point[1] = race_filler(cfg, known);
      if (group == 0) begin
        lane_point[first_lane] = key_point(cfg, key);
      end
      if (group == offset) begin
        lane_point[1 - first_lane] = key_point(cfg, key);
      end
      push_group(points, lane_point[0], lane_point[1]);
    end
  endfunction

  // New keys that meet on both lanes, at a free home slot and at a home
  // slot that an older key holds
  task automatic race_new_keys(config_t cfg, int index);
    logic [63:0] points[$];
    logic [24:0] known[$];
    logic [24:0] churn[$];
    int home[32];

    // Give every case its own home slot, with a churn slot between
    for (int n = 0; n < 32; n++) begin
      home[n] = 32 * n + (n % 4);
    end

    // Insert the blockers of cases 16 to 31, then enough other keys that
    // none of the blockers is still in the recent-key table
    for (int n = 16; n < 32; n += 2) begin
      push_group(points, key_point(cfg, key_with_slot(1, n, 2, home[n])),
                 key_point(cfg, key_with_slot(1, n + 1, 2, home[n + 1])));
      known.push_back(key_with_slot(1, n, 2, home[n]));
      known.push_back(key_with_slot(1, n + 1, 2, home[n + 1]));
    end
    for (int n = 0; n < 24; n++) begin
      churn.push_back(key_with_slot(3, n, 4, 32 * n + 16 + (n % 4)));
    end
    for (int n = 0; n < 24; n += 2) begin
      push_group(points, key_point(cfg, churn[n]), key_point(cfg, churn[n + 1]));
    end
    foreach (churn[n]) begin
      known.push_back(churn[n]);
    end

    // Sweep the offset of the second lane from 0 to 7 groups, each lane first
    for (int n = 0; n < 32; n++) begin
      int offset;
      int first_lane;
      offset = n % 8;
      first_lane = (n / 8) % 2;
      race_pair(cfg, points, known, key_with_slot(2, n, 3, home[n]), first_lane, offset);
      if (rng.chance(50)) begin
        push_group(points, padding_point(), padding_point());
      end
    end
    note($sformatf("race: new keys, %0d points", points.size()));
    queue_sector(points, pinned_plan("race new keys", index), 0, 0);
  endtask

  // Known keys that have left the recent-key table and are read again on
  // both lanes, and twice or three times on one lane. Keys 32 to 63 sit
  // behind a blocker, so their first read misses.
  task automatic race_known_keys(config_t cfg, int index);
    logic [63:0] points[$];
    logic [24:0] known[$];
    logic [24:0] racing[64];
    int home[64];
    for (int n = 0; n < 64; n++) begin
      home[n] = 16 * n + 8 + (n % 4);
      racing[n] = key_with_slot(5 + n / 32, n % 32, 6, home[n]);
    end

    // Insert the blockers, the racing keys and 24 more keys
    for (int n = 32; n < 64; n += 2) begin
      push_group(points, key_point(cfg, key_with_slot(4, n % 32, 5, home[n])),
                 key_point(cfg, key_with_slot(4, (n + 1) % 32, 5, home[n + 1])));
      known.push_back(key_with_slot(4, n % 32, 5, home[n]));
      known.push_back(key_with_slot(4, (n + 1) % 32, 5, home[n + 1]));
    end
    for (int n = 0; n < 64; n += 2) begin
      push_group(points, key_point(cfg, racing[n]), key_point(cfg, racing[n + 1]));
    end
    for (int n = 0; n < 24; n += 2) begin
      push_group(points, key_point(cfg, key_with_slot(7, n, 7, 16 * n + (n % 4))),
                 key_point(cfg, key_with_slot(7, n + 1, 7, 16 * (n + 1) + ((n + 1) % 4))));
      known.push_back(key_with_slot(7, n, 7, 16 * n + (n % 4)));
      known.push_back(key_with_slot(7, n + 1, 7, 16 * (n + 1) + ((n + 1) % 4)));
    end

    // Meet each racing key once: across the lanes in both orders, on lane 1
    // twice, and on lane 0 then twice on lane 1
    for (int pattern = 0; pattern < 8; pattern++) begin
      for (int offset = 0; offset < 8; offset++) begin
        logic [24:0] key;
        key = racing[32 * (pattern / 4) + 8 * (pattern % 4) + offset];
        case (pattern % 4)
          0: race_pair(cfg, points, known, key, 0, offset);
          1: race_pair(cfg, points, known, key, 1, offset);
          2: begin
            push_group(points, race_filler(cfg, known), key_point(cfg, key));
            for (int group = 1; group <= offset; group++) begin
              push_group(points, race_filler(cfg, known), (group == offset) ? key_point(cfg, key)
                                                                            : race_filler(cfg, known));
            end
          end
          default: begin
            push_group(points, key_point(cfg, key), race_filler(cfg, known));
            push_group(points, race_filler(cfg, known), key_point(cfg, key));
            for (int group = 0; group <= offset; group++) begin
              push_group(points, race_filler(cfg, known), (group == offset) ? key_point(cfg, key)
                                                                            : race_filler(cfg, known));
            end
          end
        endcase
      end
    end
    note($sformatf("race: known keys, %0d points", points.size()));
    queue_sector(points, pinned_plan("race known keys", index), 0, 0);
  endtask

  // Twelve new keys fill entries 0 to 11 of the recent-key table and a
  // thirteenth fills entry 12. That key returns after the given number of
  // groups, and a new key with the same home slot follows it.
  task automatic race_recent_entry(config_t cfg, int index, int distance);
    logic [63:0] points[$];
    logic [24:0] entry_key;
    logic [24:0] second_key;

    // Keep the two inserts of a group in different banks
    for (int n = 0; n < 6; n++) begin
      push_group(points, key_point(cfg, key_with_slot(7, n, distance, 64 * n + 4)),
                 key_point(cfg, key_with_slot(8, n, distance, 64 * n + 37)));
    end
    entry_key = key_with_slot(9, distance, 8, 600 + 4 * distance + 2);
    second_key = key_with_slot(10, distance, 9, 600 + 4 * distance + 2);
    push_group(points, key_point(cfg, entry_key), padding_point());
    for (int group = 1; group < distance; group++) begin
      push_group(points, padding_point(), padding_point());
    end
    push_group(points, key_point(cfg, entry_key), key_point(cfg, entry_key));
    push_group(points, key_point(cfg, second_key), key_point(cfg, entry_key));
    push_group(points, key_point(cfg, entry_key), key_point(cfg, second_key));
    queue_sector(points, pinned_plan($sformatf("race entry 12, distance %0d", distance), index), 0, 0);
  endtask

  // A dense stream over a small set of keys, two to a home slot, that
  // moves slowly so that keys return a few groups apart
  task automatic race_mixed(config_t cfg, int index);
    logic [63:0] points[$];
    logic [24:0] pool[$];
    for (int n = 0; n < 64; n++) begin
      pool.push_back(key_with_slot(11 + n % 2, n / 2, 10, 20 * (n / 2) + 1));
    end
    for (int n = 0; n < 1200; n++) begin
      int base;
      base = (n / 24) % 48;
      points.push_back(key_point(cfg, pool[base + rng.below(16)]));
    end
    note($sformatf("race: mixed stream, %0d points", points.size()));
    queue_sector(points, pinned_plan("race mixed", index), 0, 0);
  endtask

  // Bursts of one key that has left the recent-key table, three to five
  // points within six groups on either lane, overlapping the next burst.
  // Half of the keys sit behind another key, so their first read misses and
  // the points behind it park for longer.
  task automatic race_bursts(config_t cfg, int index);
    logic [63:0] points[$];
    logic [24:0] pool[$];
    logic [63:0] lane_cell[$];
    bit cell_used[$];
    for (int n = 0; n < 64; n++) begin
      pool.push_back(key_with_slot(13 + n % 2, n / 2, 11, 20 * (n / 2) + 10));
    end
    for (int n = 0; n < 64; n += 2) begin
      push_group(points, key_point(cfg, pool[n]), key_point(cfg, pool[n + 1]));
    end

    // Lay the bursts out on a grid of cells, two cells a group
    for (int pass = 0; pass < 2; pass++) begin
      for (int burst = 0; burst < 64; burst++) begin
        logic [24:0] key;
        int first_cell;
        int count;
        key = pool[(37 * burst + 11 * pass) % 64];
        first_cell = 6 * (64 * pass + burst);
        while (lane_cell.size() < first_cell + 12) begin
          lane_cell.push_back(padding_point());
          cell_used.push_back(0);
        end
        count = rng.range(3, 5);
        while (count > 0) begin
          int place;
          place = first_cell + rng.below(12);
          if (!cell_used[place]) begin
            lane_cell[place] = key_point(cfg, key);
            cell_used[place] = 1;
            count--;
          end
        end
      end
    end
    foreach (lane_cell[n]) begin
      points.push_back(lane_cell[n]);
    end
    note($sformatf("race: bursts, %0d points", points.size()));
    queue_sector(points, pinned_plan("race bursts", index), 0, 0);
  endtask

  // Count the hash bank reads of one sector step by step. Keys 0 to 15 fill
  // the recent-key table and are looked up again, keys 16 to 19 push keys 0
  // to 3 out, and the last steps read those again: key 0 twice on lane 1 in
  // consecutive groups, then key 1 three times on lane 1, key 2 on lane 0
  // and one group later on lane 1, and key 3 beside it on lane 0. Keys 2 and
  // 3 share a bank, so lane 1 meets a bank conflict with both of its parking
  // places taken. Keys 5 and 8 are the next to leave the table, and are
  // looked up once the reads before them have ended. The expected counts
  // are the reference model's for the same keys and pauses.
  localparam int BANK_READ_STEPS = 5;
  localparam int BANK_READS_EXPECTED[BANK_READ_STEPS] = '{0, 0, 0, 1, 3};

  function automatic int bank_read_slot(int n);
    return 40 * n + 8 + ((n == 3) ? 2 : n % 4);
  endfunction

  task automatic race_bank_reads(config_t cfg, int index);
    logic [24:0] keys[20];
    logic [63:0] pad;
    sector_plan plan;
    longint start_reads;
    longint reads;
    for (int n = 0; n < 20; n++) begin
      keys[n] = key_with_slot(16, n, 14, bank_read_slot(n));
    end
    pad = padding_point();
    plan = pinned_plan("race bank reads", index);
    wait_idle("before bank reads");

    for (int step = 0; step < BANK_READ_STEPS; step++) begin
      start_reads = fakeram7_256x34_activity::reads;
      case (step)
        // Insert keys 0 to 15, then look each up
        0, 1: begin
          for (int n = 0; n < 16; n += 2) begin
            queue_beat(key_point(cfg, keys[n]), pad, key_point(cfg, keys[n + 1]), pad, 0, (n == 0) ? ORDER_GAP : 0,
                       plan, 2);
          end
        end

        // Insert keys 16 to 19
        2: begin
          queue_beat(key_point(cfg, keys[16]), pad, key_point(cfg, keys[17]), pad, 0, ORDER_GAP, plan, 2);
          queue_beat(key_point(cfg, keys[18]), pad, key_point(cfg, keys[19]), pad, 0, 0, plan, 2);
        end

        // Key 0 on lane 1 in two consecutive groups, then key 5
        3: begin
          queue_beat(pad, key_point(cfg, keys[0]), pad, key_point(cfg, keys[0]), 0, ORDER_GAP, plan, 2);
          queue_beat(key_point(cfg, keys[5]), pad, pad, pad, 0, ORDER_GAP, plan, 3);
        end

        // Key 1 three times on lane 1, keys 2 and 3 behind it, then key 8
        default: begin
          queue_beat(pad, key_point(cfg, keys[1]), pad, key_point(cfg, keys[1]), 0, ORDER_GAP, plan, 2);
          queue_beat(pad, key_point(cfg, keys[1]), key_point(cfg, keys[2]), pad, 0, 0, plan, 2);
          queue_beat(key_point(cfg, keys[3]), key_point(cfg, keys[2]), pad, pad, 0, 0, plan, 2);
          queue_beat(key_point(cfg, keys[8]), pad, pad, pad, 1, 2 * ORDER_GAP, plan, 3);
        end
      endcase

      // A parked point waits up to 31 cycles before it probes again
      wait_beats_taken();
      wait_cycles(2 * ORDER_GAP);
      reads = fakeram7_256x34_activity::reads - start_reads;
      if (reads != longint'(BANK_READS_EXPECTED[step])) begin
        fail($sformatf("bank reads: step %0d read the hash banks %0d times, expected %0d", step, reads,
                       BANK_READS_EXPECTED[step]));
      end else begin
        note($sformatf("bank reads: step %0d read the hash banks %0d times as expected", step, reads));
      end
    end
  endtask

  task automatic run_race();
    vfe_config c;
    config_t cfg;
    int index;
    c = grid_config(0, 0, 0, 8, 8, 8);
    cfg = c.pack();
    apply_config(cfg, index);
    race_new_keys(cfg, index);
    race_known_keys(cfg, index);
    for (int distance = 1; distance <= 8; distance++) begin
      race_recent_entry(cfg, index, distance);
    end
    race_mixed(cfg, index);
    race_bursts(cfg, index);
    race_bank_reads(cfg, index);
  endtask

  // Run: ground

  task automatic run_ground();
    vfe_config c;
    config_t cfg;
    int index;
    logic [63:0] points[$];
    logic [24:0] spare[$];
    c = grid_config(-512, -1024, -30, 8, 8, 8);
    cfg = c.pack();
    apply_config(cfg, index);

    // Scan the 16 x 32 patch row by row, leaving out its last voxel
    for (int pass = 0; pass < 2; pass++) begin
      for (int x = 64; x < 80; x++) begin
        for (int y = 128; y < 160; y++) begin
          if (x == 79 && y == 159) begin
            continue;
          end
          points.push_back(make_point(cfg, x, y, 3, rng.below(256), rng.below(256), rng.below(256), rng.below(256),
                                      pass));
          if (rng.chance(30)) begin
            points.push_back(make_point(cfg, x, y, 3, rng.below(256), rng.below(256), rng.below(256),
                                        rng.below(256), pass));
          end
        end
      end
    end
    queue_sector(points, pinned_plan("ground patch", index), 0, 0);

    // Any 511 voxels of the aligned 32 x 32 patch
    points.delete();
    patch_points(cfg, 2, 4, 3, 511, 2, points, spare);
    queue_sector(points, pinned_plan("ground aligned patch", index), 0, 0);
    wait_idle("ground");
    if (expected_probe != 0 || expected_full != 0) begin
      fail("the ground patches predict drops");
    end
  endtask

  // Run: overflow

  task automatic run_overflow();
    vfe_config c;
    config_t cfg;
    int index;
    logic [63:0] points[$];
    logic [24:0] spare[$];
    logic [63:0] first_part[$];
    sector_plan plan;
    int extra;
    c = grid_config(0, 0, 0, 8, 8, 8);
    cfg = c.pack();
    apply_config(cfg, index);

    // Fill the sector with 511 voxels at full rate. The patch gives every key
    // its own home slot, so no order can drop any of them.
    patch_points(cfg, 0, 1, 5, 511, 1, first_part, spare);
    plan = pinned_plan("overflow", index);
    plan.ordered = 1;
    for (int n = 0; n < 200; n++) begin
      first_part.push_back(first_part[rng.below(511)]);
    end
    while (first_part.size() % 4 != 0) begin
      first_part.push_back(first_part[0]);
    end
    for (int b = 0; b < first_part.size() / 4; b++) begin
      queue_beat(first_part[4 * b], first_part[4 * b + 1], first_part[4 * b + 2], first_part[4 * b + 3], 0, 0, plan, 0);
    end

    // After a pause, new keys are dropped while known keys still accumulate
    extra = 0;
    for (int b = 0; b < 60; b++) begin
      logic [63:0] lane_point[4];
      for (int p = 0; p < 4; p++) begin
        if (rng.chance(50)) begin
          lane_point[p] = key_point(cfg, spare[rng.below(200)]);
          extra++;
        end else begin
          lane_point[p] = first_part[rng.below(511)];
        end
      end
      queue_beat(lane_point[0], lane_point[1], lane_point[2], lane_point[3], b == 59, (b == 0) ? ORDER_GAP : 0,
                 plan, 0);
    end
    note($sformatf("overflow: %0d points of new keys after the 511th voxel", extra));

    // A small sector reuses the IDs, then exactly 511 voxels fit
    points.delete();
    for (int n = 0; n < 40; n++) begin
      points.push_back(key_point(cfg, spare[n % 10]));
    end
    queue_sector(points, pinned_plan("overflow small", index), 0, 0);
    points.delete();
    patch_points(cfg, 3, 0, 9, 511, 1, points, spare);
    queue_sector(points, pinned_plan("overflow exact", index), 0, 0);
    wait_idle("overflow");
    if (expected_full != extra) begin
      fail($sformatf("reference predicts %0d full drops, stimulus has %0d", expected_full, extra));
    end
  endtask

  // Run: outside

  task automatic run_outside();
    vfe_config c;
    config_t cfg;
    int index;
    logic [63:0] points[$];
    int origin[3];
    c = grid_config(-1000, 2000, -500, 4, 4, 4);
    cfg = c.pack();
    apply_config(cfg, index);
    for (int axis = 0; axis < 3; axis++) begin
      origin[axis] = origin_of(cfg, axis);
    end

    // Edges of the grid on each axis, inside and outside
    for (int axis = 0; axis < 3; axis++) begin
      int top;
      top = (axis == 2) ? 31 : 1023;
      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        int inside_point[3];
        int value[3];
        for (int a = 0; a < 3; a++) begin
          inside_point[a] = origin[a] + 40 + rng.below(40);
        end

        // Offset zero and the last index are inside
        value = inside_point;
        value[axis] = origin[axis];
        points.push_back(raw_point(value[0], value[1], value[2], 10, 1));
        points.push_back(make_point(cfg, (axis == 0) ? 1023 : 12, (axis == 1) ? 1023 : 12, (axis == 2) ? 31 : 12,
                                    255, 255, 255, 20, 2));

        // An offset of -1 and the index past the end are outside
        value = inside_point;
        value[axis] = origin[axis] - 1;
        points.push_back(raw_point(value[0], value[1], value[2], 30, 3));
        value = inside_point;
        value[axis] = origin[axis] + (top + 1) * 4;
        points.push_back(raw_point(value[0], value[1], value[2], 40, 4));

        // Far coordinates at both ends of the 16-bit range
        value = inside_point;
        value[axis] = 32767;
        points.push_back(raw_point(value[0], value[1], value[2], 50, 5));
        value = inside_point;
        value[axis] = -32768;
        points.push_back(raw_point(value[0], value[1], value[2], 60, 6));
        points.push_back(make_point(cfg, 12, 12, 12, rng.below(256), rng.below(256), rng.below(256), 70, 7));
      end
    end

    // One point more than a whole beat, so the last beat is padded
    if (points.size() % 4 != 1) begin
      while (points.size() % 4 != 1) begin
        points.push_back(make_point(cfg, 13, 13, 13, rng.below(256), rng.below(256), rng.below(256), 80, 8));
      end
    end
    queue_sector(points, pinned_plan("outside edges", index), 0, 0);

    // A sector of points outside the grid only
    points.delete();
    for (int n = 0; n < 10; n++) begin
      points.push_back(raw_point(origin[0] - 1 - rng.below(100), origin[1] + rng.below(100), origin[2] + 5, 0, 0));
      points.push_back(raw_point(origin[0] + 5, origin[1] + 4096 + rng.below(100), origin[2] + 5, 0, 0));
    end
    queue_sector(points, pinned_plan("outside only", index), 0, 0);

    // One point and three padding points
    points.delete();
    points.push_back(make_point(cfg, 500, 600, 20, 128, 128, 128, 99, 9));
    queue_sector(points, pinned_plan("outside single", index), 0, 0);
    wait_idle("outside sectors");

    // Run the outside counter into its saturation with a long sector of
    // points below the origin on one axis
    points.delete();
    for (int n = 0; n < 65600; n++) begin
      int value[3];
      int axis;
      axis = rng.below(3);
      for (int a = 0; a < 3; a++) begin
        value[a] = rng.range(-32768, 32767);
      end
      value[axis] = origin[axis] - 1 - rng.below(origin[axis] + 32768);
      points.push_back(raw_point(value[0], value[1], value[2], rng.below(256), rng.below(256)));
    end
    queue_sector(points, pinned_plan("outside flood", index), 0, 0);
    wait_idle("outside flood");
    if (stat_drop_outside != 16'hffff) begin
      fail($sformatf("stat_drop_outside reads %0d after %0d points outside, expected 65535", stat_drop_outside,
                     expected_outside));
    end

    // Check that the counter holds at 65535
    points.delete();
    for (int n = 0; n < 6; n++) begin
      points.push_back(raw_point(origin[0] - 1, origin[1] + 8, origin[2] + 8, 0, 0));
      points.push_back(make_point(cfg, 14, 14, 14, rng.below(256), rng.below(256), rng.below(256), 90, 1));
    end
    queue_sector(points, pinned_plan("outside after saturation", index), 0, 0);
    wait_idle("outside after saturation");
    if (stat_drop_outside != 16'hffff) begin
      fail($sformatf("stat_drop_outside reads %0d after more points outside, expected 65535", stat_drop_outside));
    end
  endtask

  // Run: thrash

  task automatic run_thrash();
    vfe_config c;
    config_t cfg;
    int index;
    logic [63:0] points[$];
    logic [24:0] pool[$];
    logic [24:0] hot;
    c = grid_config(0, 0, 0, 8, 8, 8);
    cfg = c.pack();
    apply_config(cfg, index);
    for (int n = 0; n < 48; n++) begin
      pool.push_back(make_key(100 + n % 8, 200 + n / 8, 4));
    end
    hot = make_key(90, 90, 9);

    // Visit 48 voxels in turn with a hot voxel in every window
    for (int round_index = 0; round_index < 8; round_index++) begin
      for (int n = 0; n < 48; n++) begin
        points.push_back(key_point(cfg, pool[n]));
        if (n % 3 == 2) begin
          points.push_back(key_point(cfg, hot));
        end
      end
    end

    // Saturate the count and the sums of the hot voxel
    for (int n = 0; n < 300; n++) begin
      points.push_back(make_point(cfg, 90, 90, 9, 250, 250, 250, 255, 0));
    end

    // Return to a voxel a few cycles after it leaves the file
    for (int gap = 16; gap <= 28; gap++) begin
      points.push_back(key_point(cfg, pool[0]));
      for (int n = 0; n < gap; n++) begin
        points.push_back(key_point(cfg, pool[1 + (n + gap) % 47]));
      end
    end

    // Counts just under, at and over the saturation
    for (int n = 0; n < 254; n++) begin
      points.push_back(key_point(cfg, make_key(60, 60, 1)));
    end
    for (int n = 0; n < 255; n++) begin
      points.push_back(key_point(cfg, make_key(61, 60, 1)));
    end
    for (int n = 0; n < 256; n++) begin
      points.push_back(key_point(cfg, make_key(62, 60, 1)));
    end
    queue_sector(points, pinned_plan("thrash", index), 0, 0);

    // The same voxels again in the next sector
    points.delete();
    for (int n = 0; n < 96; n++) begin
      points.push_back(key_point(cfg, pool[n % 48]));
      points.push_back(key_point(cfg, hot));
    end
    queue_sector(points, pinned_plan("thrash again", index), 0, 0);
  endtask

  // Run: overflow, second part: voxel counts up to saturation

  function automatic void shuffle(ref int values[$]);
    for (int n = values.size() - 1; n > 0; n--) begin
      int other;
      int value;
      other = rng.below(n + 1);
      value = values[n];
      values[n] = values[other];
      values[other] = value;
    end
  endfunction

  // Place a point near its voxel's own centre, so that the means of the
  // voxels spread over the whole range
  function automatic logic [63:0] dense_point(config_t cfg, logic [24:0] key, int centre[4]);
    int value[4];
    for (int n = 0; n < 4; n++) begin
      value[n] = centre[n] + rng.range(-20, 20);
      value[n] = (value[n] < 0) ? 0 : ((value[n] > 255) ? 255 : value[n]);
    end
    return make_point(cfg, int'(key[24:15]), int'(key[14:5]), int'(key[4:0]), value[0], value[1], value[2], value[3],
                      rng.below(10));
  endfunction

  // Give the voxels of an aligned patch every count from 1 to 255 and a few
  // counts past the saturation. The points go in chunks of 1 to 12 points
  // of one voxel in random order, or one by one in random order.
  function automatic void dense_sector(config_t cfg, int ix_high, int iy_high, int iz, bit single,
                                       ref logic [63:0] points[$]);
    logic [63:0] unused[$];
    logic [24:0] keys[$];
    int counts[$];
    int centre[$];
    int chunk_voxel[$];
    int chunk_size[$];
    int order[$];
    patch_points(cfg, ix_high, iy_high, iz, 0, 0, unused, keys);
    for (int count = 1; count <= 255; count++) begin
      counts.push_back(count);
    end
    counts.push_back(256);
    counts.push_back(257);
    counts.push_back(300);
    counts.push_back(511);
    counts.push_back(1000);
    shuffle(counts);

    // Pick each voxel's centre. The three fullest voxels keep to a corner,
    // high where their sums saturate and low where they do not.
    foreach (counts[v]) begin
      for (int n = 0; n < 4; n++) begin
        if (counts[v] >= 300) begin
          centre.push_back((counts[v] == 511) ? 10 : 250);
        end else begin
          centre.push_back(rng.below(256));
        end
      end
    end

    // Cut the voxels into chunks
    foreach (counts[v]) begin
      int left;
      left = counts[v];
      while (left > 0) begin
        int size;
        size = single ? 1 : rng.range(1, 12);
        size = (size > left) ? left : size;
        chunk_voxel.push_back(v);
        chunk_size.push_back(size);
        left -= size;
      end
    end
    for (int n = 0; n < chunk_voxel.size(); n++) begin
      order.push_back(n);
    end
    shuffle(order);

    // Emit the chunks in their shuffled order
    foreach (order[n]) begin
      int v;
      int place[4];
      v = chunk_voxel[order[n]];
      for (int axis = 0; axis < 4; axis++) begin
        place[axis] = centre[4 * v + axis];
      end
      for (int p = 0; p < chunk_size[order[n]]; p++) begin
        points.push_back(dense_point(cfg, keys[v], place));
      end
    end
  endfunction

  task automatic run_dense();
    vfe_config c;
    config_t cfg;
    int index;
    longint start_beats;
    longint start_points;
    longint start_cycle;
    c = grid_config(-32768, -32768, -4096, 256, 256, 256);
    c.pass_layer();
    cfg = c.pack();
    apply_config(cfg, index);
    start_beats = accepted_beats;
    start_points = accepted_points;
    start_cycle = cycle;

    // Send the points in chunks, then one by one
    for (int s = 0; s < 2; s++) begin
      logic [63:0] points[$];
      string label;
      label = (s == 0) ? "dense chunks" : "dense single";
      points.delete();
      dense_sector(cfg, 3 * s + 1, 2, 4 + s, s == 1, points);
      note($sformatf("%s: %0d points over 260 voxels", label, points.size()));
      queue_sector(points, pinned_plan(label, index), 0, 0);
    end
    wait_idle("dense");
    note($sformatf("dense: %0d points in %0d beats over %0d cycles", accepted_points - start_points,
                   accepted_beats - start_beats, cycle - start_cycle));
  endtask

  // Run: boundary

  task automatic run_boundary();
    vfe_config c;
    config_t cfg;
    int index;
    logic [63:0] points[$];
    logic [63:0] row[$];
    int waited;
    c = grid_config(0, 0, 0, 8, 8, 8);
    cfg = c.pack();
    apply_config(cfg, index);

    // One-beat sectors back to back, sharing voxels
    for (int s = 0; s < 6; s++) begin
      points.delete();
      for (int p = 0; p < 4; p++) begin
        points.push_back(key_point(cfg, make_key(30 + rng.below(3), 30, 2)));
      end
      queue_sector(points, pinned_plan("one beat", index), 0, 0);
    end

    // A row of voxels split between two sectors in the middle of a voxel
    for (int x = 0; x < 40; x++) begin
      for (int p = 0; p < 3; p++) begin
        row.push_back(make_point(cfg, x, 7, 1, rng.below(256), rng.below(256), rng.below(256), rng.below(256), p));
      end
    end
    points.delete();
    for (int n = 0; n < 61; n++) begin
      points.push_back(row[n]);
    end
    while (points.size() % 4 != 0) begin
      points.push_back(row[points.size()]);
    end
    queue_sector(points, pinned_plan("row first part", index), 0, 0);
    points.delete();
    for (int n = 64; n < row.size(); n++) begin
      points.push_back(row[n]);
    end
    for (int n = 0; n < 33; n++) begin
      points.push_back(row[n]);
    end
    queue_sector(points, pinned_plan("row second part", index), 0, 0);

    // Empty sectors
    points.delete();
    for (int n = 0; n < 12; n++) begin
      points.push_back(raw_point(-1 - rng.below(1000), rng.below(1000), rng.below(200), 1, 1));
    end
    queue_sector(points, pinned_plan("empty", index), 0, 0);
    points.delete();
    points.push_back(raw_point(100, -5, 10, 1, 1));
    queue_sector(points, pinned_plan("empty one beat", index), 0, 0);
    points.delete();
    random_points(cfg, no_configs, 80, 30, 0, points);
    queue_sector(points, pinned_plan("after empty", index), 0, 0);
    wait_idle("boundary sectors");

    // Hold the backbone, so that the third sector waits for a buffer set
    bb_pause = 1'b1;
    for (int s = 0; s < 4; s++) begin
      points.delete();
      random_points(cfg, no_configs, 80, 20, 0, points);
      queue_sector(points, pinned_plan("held", index), 0, 0);
    end
    wait_cycles(3000);
    if (!beats_pending()) begin
      fail("the point stream took four sectors with the backbone holding the first");
    end
    note($sformatf("backbone held: %0d beats still waiting", beat_queue.size()));
    bb_pause = 1'b0;
  endtask

  // Run: backbone

  task automatic stray_done();
    @(negedge clk);
    bb_sector_done = 1'b1;
    @(negedge clk);
    bb_sector_done = 1'b0;
    note("bb_sector_done pulsed with no offer");
  endtask

  task automatic run_backbone();
    vfe_config c;
    config_t cfg;
    int index;
    logic [63:0] points[$];
    c = grid_config(0, 0, 0, 8, 8, 8);
    cfg = c.pack();
    apply_config(cfg, index);
    stray_done();

    // Drop bb_rsp_ready at each phase of a burst of requests, for 1 to 8 cycles
    bb_sweep = 1;
    bb_sweep_phase = 0;
    bb_sweep_length = 0;
    for (int s = 0; s < 10; s++) begin
      points.delete();
      random_points(cfg, no_configs, 160, rng.range(50, 60), 0, points);
      queue_sector(points, pinned_plan("backbone sweep", index), 0, 0);
    end
    wait_idle("backbone sweep");
    if (bb_sweep_done_rounds < 8) begin
      fail($sformatf("the ready sweep covered only %0d phases", bb_sweep_done_rounds));
    end
    stray_done();

    // Random request gaps and ready drops
    bb_sweep = 0;
    bb_gap_percent = 30;
    bb_ready_low_percent = 25;
    bb_done_delay_max = 12;
    for (int s = 0; s < 4; s++) begin
      points.delete();
      random_points(cfg, no_configs, rng.range(4, 200), rng.range(1, 80), 5, points);
      queue_sector(points, pinned_plan("backbone random", index), rng.range(0, 50), 0);
    end
    wait_idle("backbone random");
    stray_done();
  endtask
  // Run: config

  // Points of a short sector inside a configuration's grid
  function automatic void short_points(config_t cfg, int count, ref logic [63:0] points[$]);
    points.delete();
    random_points(cfg, no_configs, count, 3, 0, points);
  endfunction

  task automatic run_config();
    vfe_config c;
    config_t first_cfg;
    config_t second_cfg;
    config_t third_cfg;
    config_t shifted_bits;
    int first_index;
    int second_index;
    int third_index;
    int later_index;
    int waited;
    int start_count;
    logic [63:0] points[$];
    logic [24:0] spare[$];

    // An update while idle waits for the next sector
    c = grid_config(-400, -400, -100, 8, 8, 10);
    first_cfg = c.pack();
    ring_load(first_cfg);
    ring_request(first_index);

    // Shift and request while busy, which the ring must ignore
    for (int n = 0; n < 60; n++) begin
      if (!ring_busy) begin
        fail("ring_busy fell with no sector to take the update");
      end
      ring_sin = rng.chance(50);
      ring_shift = (n < 40);
      ring_update = (n == 45);
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_sin = 1'b0;

    // A full sector, with voxels whose minima are far from zero
    points.delete();
    patch_points(first_cfg, 1, 1, 2, 505, 1, points, spare);
    for (int v = 0; v < 6; v++) begin
      for (int p = 0; p < 6; p++) begin
        points.push_back(make_point(first_cfg, 10 + v, 10, 5, rng.below(256), rng.below(256), rng.range(120, 250),
                                    rng.below(256), rng.range(3, 9)));
      end
    end
    queue_sector(points, pinned_plan("config first", first_index), 0, 0);

    // The handshake closes once that sector has taken the update, and the
    // request made while busy must not start a second one
    waited = 0;
    while (ring_busy && waited < 400) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_busy) begin
      fail("ring_busy stayed high after a sector took the update");
    end
    for (int n = 0; n < 40; n++) begin
      @(negedge ring_clk);
      if (ring_busy) begin
        fail("an update started from a request made while busy");
        break;
      end
    end

    // Second configuration changes the origin and the weights. Its x origin
    // at -32768 gives offsets up to 65535.
    c = grid_config(-32768, -300, -80, 1024, 8, 10);
    second_cfg = c.pack();
    ring_load(second_cfg);

    // The update lands while a full sector is encoded, before a short one
    points.delete();
    patch_points(first_cfg, 2, 2, 4, 511, 1, points, spare);
    queue_sector(points, pinned_plan("config full before update", first_index), 0, 0);
    wait_beats_taken();
    ring_request(second_index);
    wait_cycles(sure_cycles);
    short_points(second_cfg, 4, points);
    for (int p = 0; p < 4; p++) begin
      logic [63:0] point;
      point = points[p];
      point[15:0] = (p % 2 == 0) ? 16'h7fff : 16'h8000;
      points.push_back(point);
    end
    queue_sector(points, pinned_plan("config short after update", second_index), 0, 0);
    points.delete();
    random_points(second_cfg, no_configs, 120, 40, 0, points);
    queue_sector(points, pinned_plan("config next", second_index), 0, 0);
    wait_idle("config second");

    // Third configuration puts the y origin at 32767, where an offset of
    // -65535 is outside
    c = grid_config(-200, 32767, -80, 8, 8, 10);
    third_cfg = c.pack();

    // Plant grid fields among the weights, where each short shift below
    // moves them into place
    for (int landing = 1; landing <= 3; landing++) begin
      vfe_config grid;
      config_t grid_bits;
      grid = grid_config(-200 - 8 * landing, 32767 - 16 * landing, -80, 8 + landing, 8, 10);
      grid_bits = grid.pack();
      third_cfg[352 * landing +: 96] = grid_bits[95:0];
    end
    ring_load(third_cfg);

    // The update lands after a short sector has started behind a full one
    start_count = sector_counter;
    points.delete();
    patch_points(second_cfg, 0, 1, 4, 511, 1, points, spare);
    queue_sector(points, pinned_plan("config full", second_index), 0, 0);
    short_points(second_cfg, 8, points);
    queue_sector(points, pinned_plan("config short before update", second_index), 0, 0);
    while (sector_counter < start_count + 2) begin
      @(negedge clk);
    end
    wait_cycles(200);
    ring_request(third_index);
    wait_cycles(sure_cycles);
    points.delete();
    for (int n = 0; n < 60; n++) begin
      points.push_back(make_point(third_cfg, rng.range(0, 40), 0, rng.range(0, 20), rng.below(256), 0,
                                  rng.below(256), rng.below(256), rng.below(10)));
      if (n % 10 == 0) begin
        points.push_back(raw_point(100, -32768, 0, 1, 1));
      end
    end
    queue_sector(points, pinned_plan("config third", third_index), 0, 0);
    wait_idle("config third");

    // A short shift moves every field. Request it next to a sector's first
    // beat, where either configuration may apply to that sector as a whole.
    for (int landing = 0; landing < 3; landing++) begin
      sector_plan plan;
      int earlier_index;
      earlier_index = last_used_config;
      for (int b = 0; b < CONFIG_BITS; b++) begin
        shifted_bits[b] = rng.chance(50);
      end
      ring_shift_bits(shifted_bits, 352);
      plan = fresh_plan("config landing");
      start_count = ring_updates;
      fork
        ring_request(later_index);
        begin
          while (ring_updates == start_count) begin
            @(negedge clk);
          end
          wait_cycles(2 * landing);
          short_points(third_cfg, 8, points);
          queue_sector(points, plan, 0, 0);
        end
      join
      plan.pinned.push_back(earlier_index);
      plan.pinned.push_back(later_index);
      wait_cycles(sure_cycles);
      short_points(third_cfg, 8, points);
      queue_sector(points, pinned_plan("config after landing", later_index), 0, 0);
      wait_idle("config landing");
    end

    run_config_queued();
  endtask

  // An update taken while many one-beat sectors queue behind a held buffer
  // set. Each of them takes one entry of every lane's input queue, so the
  // stream stops with about as many sectors between the quantizer and the
  // encoder as the core's count allows. Sectors past the input buffer when
  // the core sees the request keep the old configuration throughout, the
  // three beats that the input buffer holds may go either way, and later
  // sectors take the new one.
  task automatic run_config_queued();
    localparam int SECTORS = 28;
    vfe_config c;
    config_t old_cfg;
    config_t new_grid;
    config_t new_cfg;
    config_t shifted_bits;
    int old_index;
    int new_index;
    int first_number;
    int taken;
    int stalled;
    sector_plan plans[$];
    logic [63:0] points[$];

    // Plant the new grid where a short shift moves it into place
    c = grid_config(-8192, -8192, -256, 16, 16, 16);
    old_cfg = c.pack();
    c = grid_config(-8192 + 48, -8192, -256, 16, 16, 16);
    new_grid = c.pack();
    old_cfg[352 +: 96] = new_grid[95:0];
    apply_config(old_cfg, old_index);

    // Hold the first offer, then queue two sectors and many one-beat ones,
    // every third with its last point inside the grid
    bb_pause = 1'b1;
    first_number = sector_counter;
    for (int s = 0; s < SECTORS; s++) begin
      plans.push_back(fresh_plan($sformatf("config queued %0d", s)));
      points.delete();
      if (s < 2) begin
        random_points(old_cfg, no_configs, 40, 8, 0, points);
      end else begin
        for (int p = 0; p < 3; p++) begin
          points.push_back(raw_point(-32768, -32768, -32768, rng.below(256), rng.below(10)));
        end
        if (s % 3 == 1) begin
          points.push_back(make_point(old_cfg, rng.range(100, 900), rng.range(100, 900), 3, rng.below(256),
                                      rng.below(256), rng.below(256), rng.below(256), rng.below(10)));
        end else begin
          points.push_back(raw_point(-32768, -32768, -32768, rng.below(256), rng.below(10)));
        end
      end
      queue_sector(points, plans[s], 0, 0);
    end

    // Wait until the stream stops on the full input queues
    stalled = 0;
    while (stalled < 64) begin
      @(negedge clk);
      stalled = (beats_pending() && !s_axis_tready) ? stalled + 1 : 0;
    end
    taken = sector_counter - first_number;
    note($sformatf("config queued: stream stopped after %0d of %0d sectors", taken, SECTORS));
    // Nine sectors past the input buffer and not yet started on the encoder
    // are more than a count modulo 8 tells apart
    if (taken < 14) begin
      fail($sformatf("only %0d sectors entered before the stream stopped", taken));
    end

    // Move the planted grid into place and request it with the stream stopped
    for (int b = 0; b < CONFIG_BITS; b++) begin
      shifted_bits[b] = rng.chance(50);
    end
    ring_shift_bits(shifted_bits, 352);
    if (sector_counter - first_number != taken) begin
      fail("the stream moved while the backbone held its offer");
    end
    ring_request(new_index);
    new_cfg = config_value[new_index];
    wait_cycles(sure_cycles);
    foreach (plans[s]) begin
      if (s < taken - 3) begin
        plans[s].pinned.push_back(old_index);
      end else if (s < taken) begin
        plans[s].pinned.push_back(old_index);
        plans[s].pinned.push_back(new_index);
      end else begin
        plans[s].pinned.push_back(new_index);
      end
    end
    for (int s = 0; s < 4; s++) begin
      points.delete();
      random_points(new_cfg, no_configs, 8, 4, 0, points);
      queue_sector(points, pinned_plan("config queued after update", new_index), 0, 0);
    end
    bb_pause = 1'b0;
    wait_idle("config queued");
  endtask
  // Run: resets

  // Core reset at its minimum length. A sector queued after the internal
  // reset has surely acted is presented through the release, so its first
  // beat must be taken in the first cycle after the reset ends.
  task automatic core_reset_with(ref logic [63:0] after[$], input sector_plan plan);
    longint ring_start;
    @(negedge clk);
    core_reset_assert();
    ring_start = ring_cycle;
    wait_cycles(5);
    if (after.size() > 0) begin
      if (plan.pinned.size() == 0) begin
        plan.pinned.push_back(config_base);
      end
      queue_sector(after, plan, 0, 0);
    end
    while (cycle - core_fall < 8 || ring_cycle - ring_start < 3) begin
      @(negedge clk);
    end
    core_reset_release();
    if (after.size() > 0) begin
      expect_first_beat = cycle + 5;
    end
    expect_first_request = 0;
    note("core reset released");
  endtask

  task automatic core_reset_pulse();
    logic [63:0] none[$];
    none.delete();
    core_reset_with(none, null);
  endtask

  // Points that land in voxel (0, 0, 0) under the reset values, and in the
  // grid of the given configuration
  function automatic void reset_points(config_t cfg, int count, ref logic [63:0] points[$]);
    points.delete();
    random_points(cfg, no_configs, count, 6, 0, points);
    points.push_back(raw_point(100, 100, 100, 7, 7));
  endfunction

  // Queue a sector and wait until its first beat is taken
  task automatic queue_and_start(ref logic [63:0] points[$], input sector_plan plan, output longint start);
    int count_before;
    count_before = sector_counter;
    queue_sector(points, plan, 0, 0);
    while (sector_counter == count_before) begin
      @(negedge clk);
    end
    start = first_accept_of_last();
  endtask

  function automatic longint first_accept_of_last();
    if (open_sector != null) begin
      return open_sector.first_cycle;
    end
    return sent_sectors[sent_sectors.size() - 1].first_cycle;
  endfunction

  // Shift in only the encoder fields of the last output. With the grid at
  // its reset values every point inside lands in voxel (0, 0, 0), and
  // output 15 gives a quarter of the bias, which tells the configurations
  // apart and shows a shift that was lost.
  localparam int ENCODER_TAIL = CONFIG_BITS - (1376 + 16 * 15);

  task automatic shift_encoder_tail(int bias);
    vfe_config c;
    config_t full;
    config_t tail;
    c = new();
    c.scale[15] = 1;
    c.shift[15] = 2;
    c.bias[15] = bias;
    full = c.pack();
    tail = full >> (CONFIG_BITS - ENCODER_TAIL);
    ring_shift_bits(tail, ENCODER_TAIL);
  endtask

  task automatic run_resets();
    vfe_config c;
    config_t first_cfg;
    int first_index;
    int index;
    int current;
    int count_before;
    int offsets[$];
    longint start;
    logic [63:0] points[$];
    logic [63:0] more[$];
    c = grid_config(-200, -200, -50, 8, 8, 8);
    first_cfg = c.pack();
    apply_config(first_cfg, first_index);
    reset_points(first_cfg, 160, points);
    queue_sector(points, pinned_plan("resets first", first_index), 0, 0);
    wait_idle("resets first");

    // Core reset alone in mid-traffic, after one update
    reset_points(first_cfg, 400, points);
    queue_sector(points, pinned_plan("resets dropped", first_index), 0, 0);
    reset_points(first_cfg, 400, points);
    queue_sector(points, pinned_plan("resets dropped", first_index), 0, 0);
    count_before = offers;
    while (offers == count_before) begin
      @(negedge clk);
    end
    wait_cycles(12);
    reset_points(first_cfg, 40, points);
    core_reset_with(points, fresh_plan("after core reset"));
    wait_idle("core reset in traffic");

    // The ring kept its contents, so a bare request applies them again
    ring_request(index);
    wait_cycles(sure_cycles);
    reset_points(first_cfg, 40, points);
    queue_sector(points, pinned_plan("request again", index), 0, 0);
    wait_idle("request again");

    // A core reset with an update pending serves it afterwards
    core_reset_pulse();
    ring_request(index);
    wait_cycles(sure_cycles);
    core_reset_pulse();
    wait_ring_cycles(8);
    if (!ring_busy) begin
      fail("the pending update was lost in a core reset");
    end
    index = add_config(first_cfg, cycle, 1'b1);
    reset_points(first_cfg, 40, points);
    queue_sector(points, pinned_plan("pending through core reset", index), 0, 0);
    wait_idle("pending through core reset");

    // Core reset in each cycle after the first beat of the sector that takes
    // an update. Afterwards ring_busy tells whether the update is still
    // pending or was taken and lost with the core's copy.
    for (int offset = 0; offset <= 44; offset++) begin
      core_reset_pulse();
      ring_request(index);
      wait_cycles(sure_cycles);
      reset_points(first_cfg, 8, points);
      queue_and_start(points, fresh_plan("reset at copy"), start);
      while (cycle < start + longint'(offset)) begin
        @(negedge clk);
      end
      core_reset_pulse();
      wait_ring_cycles(8);
      if (ring_busy) begin
        index = add_config(first_cfg, cycle, 1'b1);
      end else begin
        index = config_base;
      end
      reset_points(first_cfg, 20, points);
      queue_sector(points, pinned_plan("after reset at copy", index), 0, 0);
      wait_idle($sformatf("core reset %0d cycles after a first beat", offset));
    end

    // Ring reset alone in mid-traffic, after one update
    core_reset_pulse();
    ring_request(current);
    wait_cycles(sure_cycles);
    reset_points(first_cfg, 600, points);
    queue_sector(points, pinned_plan("ring reset in traffic", current), 0, 0);
    reset_points(first_cfg, 600, points);
    queue_sector(points, pinned_plan("ring reset in traffic", current), 0, 0);
    wait_cycles(40);
    ring_reset_pulse();

    // Shift from the first ring cycle after the reset ends
    shift_encoder_tail(302);
    wait_idle("ring reset in traffic");
    ring_request(current);
    wait_cycles(sure_cycles);
    reset_points(first_cfg, 40, points);
    queue_sector(points, pinned_plan("second update", current), 0, 0);
    wait_idle("second update");

    // Ring reset after two updates, then core reset after two updates
    ring_reset_pulse();
    wait_ring_cycles(10);
    if (ring_busy) begin
      fail("ring_busy rose after a ring reset alone");
    end
    reset_points(first_cfg, 40, points);
    queue_sector(points, pinned_plan("ring reset after two updates", current), 0, 0);
    wait_idle("ring reset after two updates");
    reset_points(first_cfg, 40, points);
    core_reset_with(points, fresh_plan("core reset after two updates"));
    wait_idle("core reset after two updates");
    current = config_base;

    // Ring reset at many core-cycle offsets from the first beat of the
    // sector that would take a pending update. Far before it, the update is
    // lost. From shortly before on, the sector takes it, and a ring reset
    // after the copy changes nothing.
    offsets = '{-120, -90, -75, -65, -55, -45, -35, -25, -15, -5, 5, 25, 60};
    foreach (offsets[n]) begin
      sector_plan plan;
      longint fall_cycle;
      int pending;
      longint measured;
      if (config_value[current] == '0) begin
        shift_encoder_tail(100 + 20 * n);
      end
      ring_request(pending);
      wait_cycles(sure_cycles);
      reset_points(first_cfg, 8, points);
      plan = fresh_plan("ring reset near copy");
      if (offsets[n] >= 0) begin
        queue_and_start(points, plan, start);
        while (cycle < start + longint'(offsets[n])) begin
          @(negedge clk);
        end
        fall_cycle = cycle;
        ring_reset_pulse();
      end else begin
        fork
          begin
            @(negedge ring_clk);
            fall_cycle = cycle;
            ring_reset_pulse();
          end
          begin
            @(negedge ring_clk);
            wait_cycles(-offsets[n]);
            queue_and_start(points, plan, start);
          end
        join
      end

      // Pin the outcome where the timing decides it
      measured = fall_cycle - start;
      if (measured >= -15) begin
        plan.pinned.push_back(pending);
      end else if (measured <= -75) begin
        plan.pinned.push_back(current);
      end else begin
        plan.pinned.push_back(current);
        plan.pinned.push_back(pending);
      end
      wait_idle($sformatf("ring reset %0d cycles from a first beat", measured));
      current = sector_outcome[sector_outcome.size() - 1];
      reset_points(first_cfg, 20, points);
      queue_sector(points, pinned_plan("after ring reset near copy", current), 0, 0);
      wait_idle("after ring reset near copy");
    end

    // Both resets together in mid-traffic, with the ring controls held high
    // while the ring is in reset
    reset_points(first_cfg, 600, points);
    queue_sector(points, pinned_plan("both resets", current), 0, 0);
    wait_cycles(60);
    reset_points(first_cfg, 40, more);
    both_resets_with(more, fresh_plan("after both resets"));
    wait_ring_cycles(10);
    if (ring_busy) begin
      fail("ring_busy rose after both resets");
    end
    wait_idle("both resets");

    // Shift from the first ring cycle after the reset and apply
    shift_encoder_tail(406);
    ring_request(current);
    wait_cycles(sure_cycles);
    reset_points(first_cfg, 40, points);
    queue_sector(points, pinned_plan("after both resets", current), 0, 0);
  endtask

  // Drop both resets together, each for its own minimum length
  task automatic both_resets_with(ref logic [63:0] after[$], input sector_plan plan);
    longint core_start;
    longint ring_start;
    longint release_edge;
    bit core_released;
    @(negedge ring_clk);
    core_reset_assert();
    ring_reset_assert();
    core_start = cycle;
    ring_start = ring_cycle;
    core_released = 1'b0;
    wait_cycles(5);
    plan.pinned.push_back(config_base);
    queue_sector(after, plan, 0, 0);

    // Hold the ring controls high once the ring is surely in reset
    while (ring_cycle - ring_start < 4 || cycle - core_start < 8) begin
      @(negedge clk);
      if (ring_cycle - ring_start >= 4) begin
        ring_shift = 1'b1;
        ring_update = 1'b1;
        ring_sin = 1'b1;
      end
      if (!core_released && cycle - core_start >= 8 && ring_cycle - ring_start >= 3) begin
        core_reset_release();
        expect_first_beat = cycle + 5;
        expect_first_request = 0;
        core_released = 1'b1;
      end
    end
    @(negedge ring_clk);
    if (!core_released) begin
      core_reset_release();
      expect_first_beat = cycle + 5;
      expect_first_request = 0;
    end
    ring_reset_release();
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_sin = 1'b0;
    release_edge = ring_cycle;
    while (ring_cycle < release_edge + 2) begin
      @(negedge ring_clk);
    end
    ring_live = 1'b1;
    note("both resets released");
  endtask

  // Run: random

  function automatic config_t random_config();
    vfe_config c;
    c = grid_config(rng.range(-3000, 3000), rng.range(-3000, 3000), rng.range(-3000, 3000), rng.range(6, 40),
                    rng.range(6, 40), rng.range(8, 50));
    if (rng.chance(30)) begin
      c.origin[0] = -32768;
      c.recip[0] = rng.range(16, 300);
    end
    return c.pack();
  endfunction

  // A configuration whose grid overlaps the first one's with other voxel
  // sizes, and another layer
  function automatic config_t nearby_config(config_t cfg);
    vfe_config c;
    c = new();
    for (int axis = 0; axis < 3; axis++) begin
      int recip;
      c.origin[axis] = origin_of(cfg, axis);
      if (c.origin[axis] > -32700) begin
        c.origin[axis] -= rng.range(0, 60);
      end
      recip = recip_of(cfg, axis) * rng.range(70, 140) / 100;
      c.recip[axis] = (recip < 16) ? 16 : ((recip > 65535) ? 65535 : recip);
    end
    c.random_layer(rng);
    return c.pack();
  endfunction

  // Each sector takes its voxels from the grid of one configuration or the
  // other, and stays free of order effects under both
  task automatic random_sectors(config_t cfg, config_t other, int count, int gap_percent);
    config_t others[$];
    others.delete();
    others.push_back(other);
    for (int s = 0; s < count; s++) begin
      logic [63:0] points[$];
      int kind;
      int size;
      points.delete();
      kind = rng.below(100);
      if (kind < 35) begin
        size = rng.range(1, 16);
      end else if (kind < 80) begin
        size = rng.range(17, 240);
      end else begin
        size = rng.range(241, 1000);
      end
      if (rng.chance(50)) begin
        random_points(cfg, others, size, rng.range(1, (size < 400) ? size : 400), rng.range(0, 10), points);
      end else begin
        others.delete();
        others.push_back(cfg);
        random_points(other, others, size, rng.range(1, (size < 400) ? size : 400), rng.range(0, 10), points);
        others.delete();
        others.push_back(other);
      end
      queue_sector(points, fresh_plan("random"), rng.chance(gap_percent) ? rng.range(100, 1500) : 0,
                   rng.chance(20) ? rng.range(0, 3) : 0);
      while (beat_queue.size() > 200) begin
        @(negedge clk);
      end
    end
  endtask

  task automatic run_random();
    config_t first_cfg;
    config_t second_cfg;
    int first_index;
    int second_index;
    bit shifted;
    first_cfg = random_config();
    second_cfg = nearby_config(first_cfg);
    apply_config(first_cfg, first_index);
    input_stall_percent = rng.range(0, 40);
    bb_gap_percent = rng.range(0, 30);
    bb_ready_low_percent = rng.range(0, 20);
    bb_done_delay_max = rng.range(0, 20);
    note($sformatf("random: input stalls %0d%%, request gaps %0d%%, ready drops %0d%%, done delay up to %0d",
                   input_stall_percent, bb_gap_percent, bb_ready_low_percent, bb_done_delay_max));

    // Traffic goes on while the next configuration is shifted in and requested
    shifted = 1'b0;
    fork
      begin
        ring_load(second_cfg);
        shifted = 1'b1;
        wait_cycles(rng.range(0, 3000));
        ring_request(second_index);
      end
      begin
        random_sectors(first_cfg, second_cfg, 10, 40);
        while (!shifted) begin
          @(negedge clk);
        end
        random_sectors(first_cfg, second_cfg, 12, 40);
      end
    join
  endtask

  // Run: golden

  // Replay the reference model's vectors: its configuration, its beats and
  // its voxels by sector. Every sector is also checked against the bench's
  // own reference.
  localparam int GOLDEN_LINES = 4096;

  task automatic run_golden();
    config_t golden_config[0:0];
    logic [256:0] golden_beats[0:GOLDEN_LINES-1];
    logic [175:0] golden_voxels[0:GOLDEN_LINES-1];
    logic [15:0] golden_counts[0:GOLDEN_LINES-1];
    int index;
    int beats;
    int sectors;
    logic [63:0] points[$];

    // Fill with ones first, so that the end of each file shows
    golden_config[0] = '1;
    for (int n = 0; n < GOLDEN_LINES; n++) begin
      golden_beats[n] = '1;
      golden_voxels[n] = '1;
      golden_counts[n] = '1;
    end
    $readmemh("tests/cases/golden_config.memh", golden_config);
    $readmemh("tests/cases/golden_beats.memh", golden_beats);
    $readmemh("tests/cases/golden_expected.memh", golden_voxels);
    $readmemh("tests/cases/golden_counts.memh", golden_counts);
    if (golden_config[0] == '1) begin
      fail("no golden configuration");
    end

    for (int n = 0; n < GOLDEN_LINES && golden_voxels[n] != '1; n++) begin
      golden_features[golden_voxels[n][175:128]] = golden_voxels[n][127:0];
    end
    for (int n = 0; n < GOLDEN_LINES && golden_counts[n] != '1; n++) begin
      golden_sector_voxels.push_back(int'(golden_counts[n]));
    end
    golden_mode = 1'b1;

    apply_config(golden_config[0], index);
    beats = 0;
    sectors = 0;
    points.delete();
    for (int n = 0; n < GOLDEN_LINES && golden_beats[n] != '1; n++) begin
      for (int p = 0; p < 4; p++) begin
        points.push_back(golden_beats[n][64 * p +: 64]);
      end
      beats++;
      if (golden_beats[n][256]) begin
        queue_sector(points, pinned_plan("golden", index), 0, 0);
        points.delete();
        sectors++;
      end
    end
    note($sformatf("golden: %0d beats in %0d sectors, %0d voxels expected", beats, sectors, golden_features.size()));
    if (points.size() > 0) begin
      fail("the golden beats end without TLAST");
    end
    if (sectors != golden_sector_voxels.size()) begin
      fail($sformatf("%0d golden sectors against %0d voxel counts", sectors, golden_sector_voxels.size()));
    end
  endtask

  // Main sequence

  function automatic int name_code(string name);
    int code;
    code = 0;
    for (int n = 0; n < name.len(); n++) begin
      code = code * 31 + int'(name[n]);
    end
    return code;
  endfunction

  initial begin
    longint release_edge;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.714;
    end
    // Count an update as seen by the core three ring cycles after it is
    // accepted, which covers the request register and both synchronizers
    sure_cycles = int'(3.0 * RING_PERIOD_NS / period_ns) + 4;
    rng = new(longint'(seed) * 1000003 + longint'(name_code(test_name)));
    void'(add_config('0, 0, 1'b1));
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));

    // Power-on reset of both domains from an unknown state
    core_quiet_from = 5;
    ring_quiet_from = 5;
    wait_ring_cycles(6);
    ring_reset_release();
    release_edge = ring_cycle;
    @(negedge clk);
    core_reset_release();
    while (ring_cycle < release_edge + 2) begin
      @(negedge ring_clk);
    end
    ring_live = 1'b1;
    wait_cycles(10);

    case (test_name)
      "workload": run_workload();
      "collide": begin
        run_collide();
        run_race();
      end
      "ground": run_ground();
      "overflow": begin
        run_overflow();
        run_dense();
      end
      "outside": run_outside();
      "thrash": run_thrash();
      "boundary": run_boundary();
      "backbone": run_backbone();
      "config": run_config();
      "resets": run_resets();
      "random": run_random();
      "golden": run_golden();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
