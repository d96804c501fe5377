// Encoder unit testbench
module encoder_tb;

  parameter int LANES = 2;
  parameter int SEED = 1;

  localparam int SLOTS = 2 * LANES;
  localparam int GROUPS = (16 + SLOTS - 1) / SLOTS;
  localparam int SECTORS = 24;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          encode_start = 1'b0;
  logic          encode_set = 1'b0;
  logic [9:0]    encode_voxels = '0;
  logic          encode_done;
  logic          read_valid;
  logic          read_set;
  logic [8:0]    read_id;
  logic [95:0]   read_record;
  logic          feature_write;
  logic          feature_set;
  logic [8:0]    feature_id;
  logic [127:0]  feature_data;
  logic [1279:0] weight;
  logic [255:0]  bias;
  logic [255:0]  scale;
  logic [79:0]   shift;

  always #5 clk = ~clk;

  encoder #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .encode_start  (encode_start),
    .encode_set    (encode_set),
    .encode_voxels (encode_voxels),
    .encode_done   (encode_done),
    .read_valid    (read_valid),
    .read_set      (read_set),
    .read_id       (read_id),
    .read_record   (read_record),
    .feature_write (feature_write),
    .feature_set   (feature_set),
    .feature_id    (feature_id),
    .feature_data  (feature_data),
    .weight        (weight),
    .bias          (bias),
    .scale         (scale),
    .shift         (shift)
  );

  // Configuration of the sector being encoded
  logic signed [7:0]  cfg_weight [16][10];
  logic signed [15:0] cfg_bias [16];
  logic [15:0]        cfg_scale [16];
  logic [4:0]         cfg_shift [16];

  // Records of both sets, and the expected results of the running sector
  logic [95:0]  records [2][512];
  logic [79:0]  expected_features [512];
  logic [127:0] expected_words [512];

  int errors = 0;
  int words_checked = 0;
  int features_checked = 0;
  int ties_even = 0;
  int ties_odd = 0;
  int negative_outputs = 0;
  int saturated_outputs = 0;
  int shift_zero = 0;
  int shift_max = 0;
  int count_one = 0;
  int count_full = 0;
  int saturated_sums = 0;
  int saturated_means = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // Pack the configuration onto the ports
  task automatic drive_config();
    for (int j = 0; j < 16; j++) begin
      for (int i = 0; i < 10; i++) begin
        weight[8*(10*j+i) +: 8] = cfg_weight[j][i];
      end
      bias[16*j +: 16] = cfg_bias[j];
      scale[16*j +: 16] = cfg_scale[j];
      shift[5*j +: 5] = cfg_shift[j];
    end
  endtask

  // Fill the ports with noise between sectors
  task automatic scramble_ports();
    for (int word = 0; word < 40; word++) begin
      weight[32*word +: 32] = $urandom;
    end
    for (int word = 0; word < 8; word++) begin
      bias[32*word +: 32] = $urandom;
      scale[32*word +: 32] = $urandom;
    end
    shift = {$urandom, $urandom, $urandom};
  endtask

  // Choose each output's configuration to reach rounding ties, shifts of 0 and 31, saturation and negatives
  task automatic choose_config();
    for (int j = 0; j < 16; j++) begin
      int mode = $urandom_range(0, 5);
      int amount;
      for (int i = 0; i < 10; i++) begin
        cfg_weight[j][i] = $urandom;
      end
      cfg_bias[j] = $urandom;
      cfg_scale[j] = $urandom;
      cfg_shift[j] = $urandom;
      case (mode)
        0: begin
          amount = $urandom_range(1, 14);
          cfg_shift[j] = amount;
          cfg_scale[j] = (2 * $urandom_range(0, 1) + 1) << (amount - 1);
          for (int i = 0; i < 10; i++) begin
            cfg_weight[j][i] = ($urandom_range(0, 9) < 7) ? 8'sd0 : $urandom_range(0, 1) ? 8'sd1 : -8'sd1;
          end
          cfg_bias[j] = $urandom_range(0, 600) - 200;
        end
        1: begin
          cfg_shift[j] = 0;
          cfg_scale[j] = $urandom_range(0, 3);
          for (int i = 0; i < 10; i++) begin
            cfg_weight[j][i] = $signed(8'($urandom_range(0, 7))) - 8'sd3;
          end
          cfg_bias[j] = $urandom_range(0, 300) - 150;
        end
        2: begin
          cfg_shift[j] = 31;
          cfg_scale[j] = 16'hffff - $urandom_range(0, 255);
          cfg_bias[j] = 16'sh7fff - $urandom_range(0, 3);
          for (int i = 0; i < 10; i++) begin
            cfg_weight[j][i] = $urandom_range(0, 1) ? 8'sh7f : -8'sd128;
          end
        end
        3: begin
          cfg_shift[j] = $urandom_range(0, 4);
          cfg_scale[j] = $urandom_range(30000, 65535);
        end
        4: begin
          cfg_bias[j] = -16'sd32768 + 16'($urandom_range(0, 1000));
          cfg_shift[j] = $urandom_range(8, 20);
        end
        default: begin
          cfg_shift[j] = $urandom_range(12, 24);
        end
      endcase
    end
  endtask

  // Build a record from points, or a corner record
  function automatic logic [95:0] make_record();
    int count = 0;
    int sums [4] = '{0, 0, 0, 0};
    int max_oz = 0;
    int min_oz = 255;
    int min_lag = 255;
    int kind = $urandom_range(0, 9);
    if (kind < 7) begin
      int points = (kind == 0) ? 1 : (kind == 1) ? $urandom_range(250, 400) : $urandom_range(1, 40);
      int centre_z = $urandom_range(0, 255);
      for (int p = 0; p < points; p++) begin
        int oz = centre_z + $urandom_range(0, 60) - 30;
        int lag = $urandom_range(0, 255);
        if (oz < 0) oz = 0;
        if (oz > 255) oz = 255;
        count = (count == 255) ? 255 : count + 1;
        sums[0] += $urandom_range(0, 255);
        sums[1] += $urandom_range(0, 255);
        sums[2] += oz;
        sums[3] += (kind == 1) ? $urandom_range(200, 255) : $urandom_range(0, 255);
        if (oz > max_oz) max_oz = oz;
        if (oz < min_oz) min_oz = oz;
        if (lag < min_lag) min_lag = lag;
      end
      for (int s = 0; s < 4; s++) begin
        if (sums[s] > 65535) sums[s] = 65535;
      end
    end else begin
      count = $urandom_range(0, 1) ? 1 : 255;
      for (int s = 0; s < 4; s++) begin
        int pick = $urandom_range(0, 2);
        sums[s] = (pick == 0) ? 65535 : (pick == 1) ? 0 : $urandom_range(0, 65535);
      end
      max_oz = $urandom_range(0, 255);
      min_oz = $urandom_range(0, max_oz);
      min_lag = $urandom_range(0, 255);
    end
    return {8'(~min_lag), 8'(~min_oz), 8'(max_oz), 16'(sums[3]), 16'(sums[2]), 16'(sums[1]), 16'(sums[0]), 8'(count)};
  endfunction

  // Reference mean with the reciprocal table written from its definition
  function automatic int mean_of(int sum, int count);
    longint recip;
    longint value;
    recip = (count == 0) ? 0 : longint'($floor(65536.0 / count + 0.5));
    value = (longint'(sum) * recip + 32768) >>> 16;
    if (value > 255) begin
      saturated_means++;
      value = 255;
    end
    return int'(value);
  endfunction

  function automatic logic [79:0] reference_features(logic [95:0] record);
    int u [10];
    int count = record[7:0];
    int max_oz = record[79:72];
    int min_oz = 8'(~record[87:80]);
    int min_lag = 8'(~record[95:88]);
    logic [79:0] result;
    if (count == 1) count_one++;
    if (count == 255) count_full++;
    for (int s = 0; s < 4; s++) begin
      if (record[8 + 16*s +: 16] == 16'hffff) saturated_sums++;
      u[s] = mean_of(int'(record[8 + 16*s +: 16]), count);
    end
    u[4] = max_oz;
    u[5] = min_oz;
    u[6] = min_lag;
    u[7] = count;
    u[8] = max_oz - min_oz;
    u[9] = (max_oz - u[2] > 0) ? max_oz - u[2] : 0;
    for (int i = 0; i < 10; i++) begin
      result[8*i +: 8] = 8'(u[i] - 128);
    end
    return result;
  endfunction

  // Reference layer in 64-bit arithmetic
  function automatic logic [127:0] reference_word(logic [79:0] features);
    logic [127:0] word;
    for (int j = 0; j < 16; j++) begin
      longint acc = cfg_bias[j];
      longint y;
      longint floor_value;
      longint remainder;
      longint q;
      int s = cfg_shift[j];
      for (int i = 0; i < 10; i++) begin
        acc += longint'(cfg_weight[j][i]) * longint'($signed(features[8*i +: 8]));
      end
      acc = longint'($signed(32'(acc)));
      y = acc * longint'({1'b0, cfg_scale[j]});
      floor_value = y >>> s;
      remainder = y - (floor_value <<< s);
      q = floor_value;
      if (s > 0) begin
        longint half = longint'(1) <<< (s - 1);
        if (remainder > half) begin
          q = floor_value + 1;
        end else if (remainder == half) begin
          q = floor_value + (floor_value & 1);
          if (floor_value >= 0 && floor_value < 127) begin
            if (floor_value & 1) ties_odd++;
            else ties_even++;
          end
        end
      end
      if (s == 0 && q > 0 && q < 127) shift_zero++;
      if (s == 31 && q > 0) shift_max++;
      if (acc < 0 && cfg_scale[j] != 0) negative_outputs++;
      if (q > 127) begin
        saturated_outputs++;
        q = 127;
      end
      if (q < -128) q = -128;
      if (q < 0) q = 0;
      word[8*j +: 8] = 8'(q);
    end
    return word;
  endfunction

  // Acc_file read port: data three cycles after the request, noise otherwise
  logic        read_stage_valid [2];
  logic [95:0] read_stage_data [2];

  always @(posedge clk) begin
    read_stage_valid[0] <= read_valid;
    read_stage_data[0] <= records[read_set][read_id];
    read_stage_valid[1] <= read_stage_valid[0];
    read_stage_data[1] <= read_stage_data[0];
    read_record <= read_stage_valid[1] ? read_stage_data[1] : {$urandom, $urandom, $urandom};
  end

  // Sector state seen by the checkers
  logic sector_running = 1'b0;
  logic running_set = 1'b0;
  int   running_voxels = 0;
  int   reads_seen = 0;
  int   words_seen = 0;
  int   features_seen = 0;
  int   last_read_cycle = 0;
  int   last_write_cycle = 0;
  int   start_cycle = 0;
  int   done_cycle = 0;
  int   cycle = 0;
  int   sectors_done = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      sector_running <= 1'b0;
    end else begin
      if (read_valid) begin
        if (!sector_running) fail("read outside a sector");
        if (read_set !== running_set) fail("read of the wrong set");
        if (read_id != reads_seen) fail($sformatf("read ID %0d, expected %0d", read_id, reads_seen));
        if (reads_seen >= running_voxels) fail("read beyond the voxel count");
        if (reads_seen > 0 && cycle - last_read_cycle != GROUPS) begin
          fail($sformatf("reads %0d cycles apart", cycle - last_read_cycle));
        end
        last_read_cycle <= cycle;
        reads_seen <= reads_seen + 1;
      end

      if (dut.issue_valid && dut.issue_group == 3'd0) begin
        if (features_seen >= running_voxels) begin
          fail("features of an extra voxel");
        end else if (dut.features !== expected_features[features_seen]) begin
          fail($sformatf("voxel %0d features %h, expected %h", features_seen, dut.features, expected_features[features_seen]));
        end
        features_checked++;
        features_seen <= features_seen + 1;
      end

      if (feature_write) begin
        if (!sector_running) fail("feature write outside a sector");
        if (feature_set !== running_set) fail("feature write to the wrong set");
        if (feature_id != words_seen) fail($sformatf("word ID %0d, expected %0d", feature_id, words_seen));
        if (words_seen < running_voxels && feature_data !== expected_words[words_seen]) begin
          fail($sformatf("voxel %0d word %h, expected %h", words_seen, feature_data, expected_words[words_seen]));
        end
        if (words_seen > 0 && cycle - last_write_cycle != GROUPS) begin
          fail($sformatf("words %0d cycles apart", cycle - last_write_cycle));
        end
        last_write_cycle <= cycle;
        words_seen <= words_seen + 1;
        words_checked++;
      end

      if (encode_done) begin
        if (!sector_running) fail("encode_done outside a sector");
        if (words_seen != running_voxels) fail($sformatf("done after %0d of %0d words", words_seen, running_voxels));
        if (running_voxels > 0 && cycle - last_write_cycle != 1) fail("done not in the cycle after the last write");
        if (running_voxels == 0 && cycle - start_cycle > 3) fail("done late for an empty sector");
        sector_running <= 1'b0;
        sectors_done <= sectors_done + 1;
        done_cycle <= cycle;
      end

      if (encode_start) begin
        sector_running <= 1'b1;
        running_set <= encode_set;
        running_voxels <= encode_voxels;
        reads_seen <= 0;
        words_seen <= 0;
        features_seen <= 0;
        start_cycle <= cycle;
      end
    end
  end

  // Prepare a sector's records and expected results
  task automatic prepare_sector(int set, int voxels);
    choose_config();
    for (int id = 0; id < voxels; id++) begin
      records[set][id] = make_record();
      expected_features[id] = reference_features(records[set][id]);
      expected_words[id] = reference_word(expected_features[id]);
    end
  endtask

  // Start a sector, load its configuration at the start edge, and wait for done
  task automatic run_sector(int set, int voxels);
    int target = sectors_done + 1;
    prepare_sector(set, voxels);
    @(negedge clk);
    encode_start = 1'b1;
    encode_set = set[0];
    encode_voxels = voxels[9:0];
    @(negedge clk);
    encode_start = 1'b0;
    encode_set = $urandom;
    encode_voxels = $urandom;
    drive_config();
    wait (sectors_done == target);
    @(negedge clk);
    $display("sector on set %0d: %0d voxels, %0d cycles from start to done", set, voxels, done_cycle - start_cycle);
    repeat ($urandom_range(0, 6)) @(negedge clk);
    scramble_ports();
  endtask

  int sizes [SECTORS];

  initial begin
    void'($urandom(SEED));
    $display("encoder_tb: LANES=%0d, %0d cycles a voxel, seed %0d", LANES, GROUPS, SEED);
    scramble_ports();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    for (int k = 0; k < SECTORS; k++) begin
      sizes[k] = $urandom_range(1, 120);
    end
    sizes[1] = 0;
    sizes[2] = 1;
    sizes[3] = 511;
    sizes[7] = 0;
    sizes[9] = 2;

    for (int k = 0; k < SECTORS; k++) begin
      run_sector(k % 2, sizes[k]);
    end

    // Reset in the middle of a sector, then run one more
    prepare_sector(0, 200);
    @(negedge clk);
    encode_start = 1'b1;
    encode_set = 1'b0;
    encode_voxels = 10'd200;
    @(negedge clk);
    encode_start = 1'b0;
    drive_config();
    repeat (300) @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    $display("reset in mid-sector");
    repeat (40) @(negedge clk);
    if (sector_running) fail("sector still running after reset");
    run_sector(1, 57);

    $display("checked %0d words and %0d feature sets", words_checked, features_checked);
    $display("covered: ties %0d even %0d odd, %0d negative, %0d saturated, shift 0 x%0d, shift 31 x%0d",
             ties_even, ties_odd, negative_outputs, saturated_outputs, shift_zero, shift_max);
    $display("covered: count 1 x%0d, count 255 x%0d, saturated sums %0d, saturated means %0d",
             count_one, count_full, saturated_sums, saturated_means);
    if (ties_even == 0 || ties_odd == 0 || negative_outputs == 0 || saturated_outputs == 0 ||
        shift_zero == 0 || shift_max == 0 || count_one == 0 || count_full == 0 ||
        saturated_sums == 0 || saturated_means == 0) begin
      fail("a corner case was not reached");
    end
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
    $display("UNIT FAIL timeout");
    $finish;
  end

endmodule
