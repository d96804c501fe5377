// Hash insert testbench
module hash_insert_tb;

  parameter int LANES = 2;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  in_group;
  logic                  in_last;
  logic [LANES-1:0]      in_valid;
  logic [25*LANES-1:0]   in_key;
  logic [40*LANES-1:0]   in_payload;
  logic                  group_stop;
  logic [1:0]            set_free = 2'b11;
  logic                  sector_start;
  logic                  sector_start_set;
  logic                  sector_end;
  logic                  sector_end_set;
  logic [9:0]            sector_end_voxels;
  logic [LANES-1:0]      point_valid;
  logic [9*LANES-1:0]    point_id;
  logic [40*LANES-1:0]   point_payload;
  logic                  point_end;
  logic                  point_set;
  logic                  point_ready = 1'b1;
  logic [1:0]            coord_write;
  logic                  coord_set;
  logic [15:0]           coord_addr;
  logic [63:0]           coord_data;
  logic [LANES-1:0]      drop_probe;
  logic [LANES-1:0]      drop_full;

  hash_insert #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .in_group          (in_group),
    .in_last           (in_last),
    .in_valid          (in_valid),
    .in_key            (in_key),
    .in_payload        (in_payload),
    .group_stop        (group_stop),
    .set_free          (set_free),
    .sector_start      (sector_start),
    .sector_start_set  (sector_start_set),
    .sector_end        (sector_end),
    .sector_end_set    (sector_end_set),
    .sector_end_voxels (sector_end_voxels),
    .point_valid       (point_valid),
    .point_id          (point_id),
    .point_payload     (point_payload),
    .point_end         (point_end),
    .point_set         (point_set),
    .point_ready       (point_ready),
    .coord_write       (coord_write),
    .coord_set         (coord_set),
    .coord_addr        (coord_addr),
    .coord_data        (coord_data),
    .drop_probe        (drop_probe),
    .drop_full         (drop_full)
  );

  always #1 clk = ~clk;

  // Reference functions

  localparam logic [9:0] COLUMN [25] = '{
    10'h32d, 10'h24c, 10'h34a, 10'h053, 10'h1f1,
    10'h30d, 10'h10c, 10'h026, 10'h001, 10'h096,
    10'h2a7, 10'h259, 10'h1e2, 10'h3dd, 10'h30a,
    10'h2f1, 10'h17f, 10'h148, 10'h315, 10'h017,
    10'h118, 10'h1f5, 10'h336, 10'h0cb, 10'h2ec
  };

  function automatic logic [9:0] home_slot(input logic [24:0] key);
    logic [9:0] slot;
    slot = '0;
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      if (key[bit_index]) begin
        slot ^= COLUMN[bit_index];
      end
    end
    return slot;
  endfunction

  // Indexes of the per-sector records
  function automatic longint id_index(input int sector, input int id);
    return longint'(sector) * 1024 + longint'(id);
  endfunction

  function automatic longint key_index(input int sector, input logic [24:0] key);
    return longint'(sector) * 33554432 + longint'(key);
  endfunction

  function automatic logic [31:0] coordinate_record(input logic [24:0] key);
    return {1'b1, 6'd0, key[4:0], key[14:5], key[24:15]};
  endfunction

  function automatic logic [24:0] make_key(input int ix, input int iy, input int iz);
    return {10'(ix), 10'(iy), 5'(iz)};
  endfunction

  // Source: the point_in register and three quantizer stages

  typedef struct {
    logic [LANES-1:0]    valid;
    logic [25*LANES-1:0] key;
    logic [40*LANES-1:0] payload;
    logic                first;
    logic                last;
    int                  pause;
  } group_t;

  group_t groups [$];
  group_t stage [4];
  logic   stage_busy [4] = '{default: 1'b0};
  int     cycle = 0;
  int     last_send_cycle = -100;
  int     source_stall_percent = 0;
  int     sector_count = 0;
  int     serial = 0;
  int     errors = 0;

  // Per point and per sector records
  int          point_sector [int];
  logic [24:0] point_key [int];
  logic        point_seen [int];
  int          sector_points [int];
  int          sector_first_serial [int];
  int          sector_last_serial [int];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("error at cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      for (int index = 0; index < 4; index++) begin
        stage_busy[index] <= 1'b0;
      end
    end else begin
      logic send;
      send = !group_stop && groups.size() != 0 && $urandom_range(0, 99) >= source_stall_percent &&
              !(groups[0].first && cycle - last_send_cycle < 4);
      if (send && groups[0].pause > 0) begin
        groups[0].pause--;
        send = 1'b0;
      end
      if (send) begin
        stage[0] <= groups[0];
        if (groups[0].last) begin
          last_send_cycle <= cycle;
        end
        void'(groups.pop_front());
      end
      stage_busy[0] <= send;
      for (int index = 1; index < 4; index++) begin
        stage[index] <= stage[index - 1];
        stage_busy[index] <= stage_busy[index - 1];
      end
    end
  end

  assign in_group = stage_busy[3];
  assign in_last = stage_busy[3] & stage[3].last;
  assign in_valid = stage_busy[3] ? stage[3].valid : '0;
  assign in_key = stage[3].key;
  assign in_payload = stage[3].payload;

  // Queue one sector of points, L to a group. A point outside the grid
  // leaves its lane empty, as the quantizer does.
  typedef struct {
    logic        in_grid;
    logic [24:0] key;
    int          pause;
  } source_point_t;

  task automatic queue_sector(input source_point_t points [$]);
    group_t group;
    int     lane;
    int     count;
    count = 0;
    lane = 0;
    group = '{default: '0};
    group.first = 1'b1;
    sector_first_serial[sector_count] = serial;
    for (int index = 0; index < points.size(); index++) begin
      if (lane == 0) begin
        group.pause = points[index].pause;
      end
      if (points[index].in_grid) begin
        group.valid[lane] = 1'b1;
        group.key[25*lane +: 25] = points[index].key;
        group.payload[40*lane +: 40] = {16'($urandom), 24'(serial)};
        point_sector[serial] = sector_count;
        point_key[serial] = points[index].key;
        point_seen[serial] = 1'b0;
        serial++;
        count++;
      end
      lane++;
      if (lane == LANES || index == points.size() - 1) begin
        group.last = index == points.size() - 1;
        groups.push_back(group);
        group = '{default: '0};
        lane = 0;
      end
    end
    if (points.size() == 0) begin
      group.last = 1'b1;
      groups.push_back(group);
    end
    sector_points[sector_count] = count;
    sector_last_serial[sector_count] = serial;
    sector_count++;
  endtask

  // Sector control model: a set is taken at sector_start and freed some
  // cycles after its sector_end

  int   free_delay_max = 20;
  int   free_at [2] = '{-1, -1};
  logic [1:0] set_free_seen = 2'b11;
  int   start_count = 0;
  int   end_count = 0;
  int   set_base = 0;
  logic sector_open = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (sector_start) begin
        if (!set_free_seen[sector_start_set]) begin
          fail("sector_start while its set was busy");
        end
        if (sector_start_set !== 1'(start_count - set_base)) begin
          fail("sector_start set out of order");
        end
        if (sector_open) begin
          fail("sector_start before the previous sector_end");
        end
        sector_open = 1'b1;
        set_free[sector_start_set] <= 1'b0;
        start_count++;
      end
      if (sector_end) begin
        if (!sector_open) begin
          fail("sector_end without sector_start");
        end
        if (sector_end_set !== 1'(end_count - set_base)) begin
          fail("sector_end set out of order");
        end
        sector_open = 1'b0;
        free_at[sector_end_set] = cycle + $urandom_range(0, free_delay_max);
      end
      for (int set_index = 0; set_index < 2; set_index++) begin
        if (free_at[set_index] >= 0 && cycle >= free_at[set_index]) begin
          set_free[set_index] <= 1'b1;
          free_at[set_index] = -1;
        end
      end
    end
    set_free_seen = set_free;
  end

  // Coordinate writes, drops and the end of each sector in the hash unit

  logic [31:0] written_record [longint];
  int          written_count [int];
  int          probe_drops [int];
  int          full_drops [int];
  int          voxel_count [int];
  logic        snapshot_valid [int][1024];
  logic [33:0] snapshot_row [int][1024];

  task automatic take_snapshot(input int sector);
    for (int row = 0; row < 256; row++) begin
      snapshot_row[sector][4*row + 0] = dut.banks[0].macro.macro.mem[row];
      snapshot_row[sector][4*row + 1] = dut.banks[1].macro.macro.mem[row];
      snapshot_row[sector][4*row + 2] = dut.banks[2].macro.macro.mem[row];
      snapshot_row[sector][4*row + 3] = dut.banks[3].macro.macro.mem[row];
    end
    for (int slot = 0; slot < 1024; slot++) begin
      snapshot_valid[sector][slot] = dut.valid_bits.valid[slot];
    end
  endtask

  task automatic monitor_hash();
    if (!rst) begin
      int sector;
      sector = end_count;
      if (!written_count.exists(sector)) begin
        written_count[sector] = 0;
        probe_drops[sector] = 0;
        full_drops[sector] = 0;
      end
      for (int half = 0; half < 2; half++) begin
        if (coord_write[half]) begin
          int id;
          id = int'({coord_addr[8*half +: 8], 1'(half)});
          if (!sector_open) begin
            fail("coordinate write outside a sector");
          end
          if (coord_set !== 1'(sector - set_base)) begin
            fail("coordinate write to the wrong set");
          end
          if (written_record.exists(id_index(sector, id))) begin
            fail($sformatf("ID %0d written twice in sector %0d", id, sector));
          end
          written_record[id_index(sector, id)] = coord_data[32*half +: 32];
        end
      end
      if (coord_write == 2'b11) begin
        if (coord_addr[15:8] != coord_addr[7:0] && coord_addr[15:8] + 8'd1 != coord_addr[7:0]) begin
          fail("two coordinate writes that are not consecutive IDs");
        end
        if ({coord_addr[15:8], 1'b1} != 9'(written_count[sector]) && {coord_addr[7:0], 1'b0} != 9'(written_count[sector])) begin
          fail("coordinate writes out of ID order");
        end
      end else if (coord_write != 2'b00) begin
        if ({coord_addr[8*coord_write[1] +: 8], coord_write[1]} != 9'(written_count[sector])) begin
          fail($sformatf("coordinate write out of ID order, %0d was next", written_count[sector]));
        end
      end
      written_count[sector] += $countones(coord_write);
      probe_drops[sector] += $countones(drop_probe);
      full_drops[sector] += $countones(drop_full);
      if (sector_end) begin
        voxel_count[sector] = int'(sector_end_voxels);
        if (sector_end_voxels != 10'(written_count[sector])) begin
          fail($sformatf("sector %0d reports %0d voxels, %0d were written", sector, sector_end_voxels, written_count[sector]));
        end
        take_snapshot(sector);
        end_count++;
      end
    end
  endtask

  // Output link

  int           out_sector = 0;
  int           out_cycle [int];
  int           out_points = 0;
  int           ready_percent = 100;
  logic [24:0]  id_key [longint];
  int           key_id [longint];
  int           ids_seen [int];
  int           total_dropped = 0;
  int           sectors_checked = 0;

  always @(posedge clk) begin
    point_ready <= $urandom_range(0, 99) < ready_percent;
  end

  task automatic check_sector(input int sector);
    int          dropped;
    int          voxels;
    logic [24:0] key;
    int          id;
    voxels = voxel_count[sector];
    dropped = 0;
    for (int index = sector_first_serial[sector]; index < sector_last_serial[sector]; index++) begin
      if (!point_seen[index]) begin
        dropped++;
        key = point_key[index];
        if (key_id.exists(key_index(sector, key))) begin
          fail($sformatf("sector %0d dropped a point of key %h, which has ID %0d", sector, key, key_id[key_index(sector, key)]));
        end else if (voxels != 511) begin
          // Every slot within reach must hold another key
          for (int probe = 0; probe < 8; probe++) begin
            logic [9:0] slot;
            slot = home_slot(key) + 10'(probe);
            if (!snapshot_valid[sector][slot] || snapshot_row[sector][slot][33:9] == key) begin
              fail($sformatf("sector %0d dropped key %h with slot %0d free or holding it", sector, key, slot));
              break;
            end
          end
        end
      end
    end
    if (dropped != probe_drops[sector] + full_drops[sector]) begin
      fail($sformatf("sector %0d: %0d points missing, %0d probe and %0d full drops counted",
                     sector, dropped, probe_drops[sector], full_drops[sector]));
    end
    if (full_drops[sector] != 0 && voxels != 511) begin
      fail($sformatf("sector %0d: full drops with %0d voxels", sector, voxels));
    end
    // Every ID has one key, written at that ID, placed by linear probing
    for (id = 0; id < voxels; id++) begin
      logic [9:0] home;
      logic       placed;
      if (!written_record.exists(id_index(sector, id))) begin
        fail($sformatf("sector %0d: ID %0d has no coordinate record", sector, id));
        continue;
      end
      if (!id_key.exists(id_index(sector, id))) begin
        continue;
      end
      key = id_key[id_index(sector, id)];
      if (written_record[id_index(sector, id)] !== coordinate_record(key)) begin
        fail($sformatf("sector %0d: record of ID %0d is %h, expected %h", sector, id, written_record[id_index(sector, id)], coordinate_record(key)));
      end
      home = home_slot(key);
      placed = 1'b0;
      for (int probe = 0; probe < 8 && !placed; probe++) begin
        logic [9:0] slot;
        slot = home + 10'(probe);
        if (!snapshot_valid[sector][slot]) begin
          fail($sformatf("sector %0d: key %h not found before free slot %0d", sector, key, slot));
          break;
        end
        if (snapshot_row[sector][slot] == {key, 9'(id)}) begin
          placed = 1'b1;
        end else if (snapshot_row[sector][slot][8:0] >= 9'(id)) begin
          fail($sformatf("sector %0d: key %h passed slot %0d, which holds later ID %0d", sector, key, slot, snapshot_row[sector][slot][8:0]));
          break;
        end
      end
      if (!placed) begin
        fail($sformatf("sector %0d: key %h with ID %0d is not in its probe range", sector, key, id));
      end
    end
    if (!ids_seen.exists(sector)) begin
      ids_seen[sector] = 0;
    end
    if (ids_seen[sector] != voxels) begin
      fail($sformatf("sector %0d: %0d IDs seen on the output, %0d voxels", sector, ids_seen[sector], voxels));
    end
    begin
      int valid_count;
      valid_count = 0;
      for (int slot = 0; slot < 1024; slot++) begin
        valid_count += snapshot_valid[sector][slot];
      end
      if (valid_count != voxels) begin
        fail($sformatf("sector %0d: %0d valid bits for %0d voxels", sector, valid_count, voxels));
      end
    end
    total_dropped += dropped;
    sectors_checked++;
  endtask

  task automatic monitor_link();
    if (!rst && point_ready && (point_valid != '0 || point_end)) begin
      if (point_end && point_valid != '0) begin
        fail("marker with points");
      end
      if (point_set !== 1'(out_sector - set_base)) begin
        fail("point_set does not match the sector");
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (point_valid[lane]) begin
          int          index;
          int          id;
          logic [24:0] key;
          index = int'(point_payload[40*lane +: 24]);
          id = int'(point_id[9*lane +: 9]);
          if (!point_sector.exists(index) || point_seen[index]) begin
            fail($sformatf("unknown or repeated point %0d", index));
            continue;
          end
          point_seen[index] = 1'b1;
          out_cycle[index] = cycle;
          out_points++;
          key = point_key[index];
          if (point_sector[index] != out_sector) begin
            fail($sformatf("point of sector %0d left in sector %0d", point_sector[index], out_sector));
          end
          if (id >= 511) begin
            fail("dropped point on the output");
          end
          if (key_id.exists(key_index(out_sector, key)) && key_id[key_index(out_sector, key)] != id) begin
            fail($sformatf("key %h has IDs %0d and %0d", key, key_id[key_index(out_sector, key)], id));
          end
          if (id_key.exists(id_index(out_sector, id)) && id_key[id_index(out_sector, id)] != key) begin
            fail($sformatf("ID %0d has keys %h and %h", id, id_key[id_index(out_sector, id)], key));
          end
          if (!id_key.exists(id_index(out_sector, id))) begin
            ids_seen[out_sector] = ids_seen.exists(out_sector) ? ids_seen[out_sector] + 1 : 1;
          end
          key_id[key_index(out_sector, key)] = id;
          id_key[id_index(out_sector, id)] = key;
        end
      end
      if (point_end) begin
        if (!voxel_count.exists(out_sector)) begin
          fail("marker before sector_end");
        end else begin
          check_sector(out_sector);
        end
        out_sector++;
      end
    end
  endtask

  always @(posedge clk) begin
    monitor_hash();
    monitor_link();
  end

  // Check that no queue inside a lane overflows
  genvar check_lane;
  generate
    for (check_lane = 0; check_lane < LANES; check_lane++) begin : queue_checks
      always @(posedge clk) begin
        if (!rst) begin
          if (dut.lanes[check_lane].unit.input_queue.count > dut.lanes[check_lane].unit.QUEUE_DEPTH) begin
            fail($sformatf("input queue of lane %0d overflows", check_lane));
          end
          if (dut.lanes[check_lane].unit.retry_queue.count > dut.lanes[check_lane].unit.RETRY_DEPTH) begin
            fail($sformatf("retry queue of lane %0d overflows", check_lane));
          end
          if (dut.lanes[check_lane].unit.out_count > dut.lanes[check_lane].unit.OUT_DEPTH) begin
            fail($sformatf("output queue of lane %0d overflows", check_lane));
          end
        end
      end
    end
  endgenerate

  // Event counts from inside the unit, to show which cases ran

  int count_inserts = 0;
  int count_reads = 0;
  int count_hits = 0;
  int count_shares = 0;
  int count_slot_claims = 0;
  int count_steps = 0;
  int count_bank_waits = 0;
  int count_misses = 0;

  always @(posedge clk) begin
    if (!rst) begin
      count_inserts += $countones(dut.act_insert);
      count_reads += $countones(dut.act_fetch);
      count_steps += $countones(dut.act_step);
      count_misses += dut.lanes[0].unit.retry_push;
      for (int lane = 0; lane < LANES; lane++) begin
        if (dut.probe_busy[lane] && dut.probe_hit[lane] && dut.act_resolve[lane]) count_hits++;
        for (int lower = 0; lower < lane; lower++) begin
          if (dut.probe_busy[lower] && dut.probe_busy[lane] && dut.probe_key[25*lower +: 25] == dut.probe_key[25*lane +: 25] &&
              dut.act_insert[lower] && dut.act_resolve[lane]) begin
            count_shares++;
          end
          if (dut.act_insert[lower] && dut.act_step[lane] && dut.probe_slot[10*lower +: 10] == dut.probe_slot[10*lane +: 10]) begin
            count_slot_claims++;
          end
          if ((dut.act_insert[lower] || dut.act_read[lower]) && dut.probe_busy[lane] && dut.probe_known[lane] &&
              !dut.probe_hit[lane] && !dut.probe_occupied[lane] &&
              !dut.act_insert[lane] && !dut.act_read[lane] && !dut.act_step[lane] && !dut.act_drop[lane] && !dut.act_resolve[lane] &&
              dut.probe_slot[10*lower +: 2] == dut.probe_slot[10*lane +: 2]) begin
            count_bank_waits++;
          end
        end
      end
    end
  end

  // Scenarios

  function automatic source_point_t inside_point(input logic [24:0] key);
    source_point_t point;
    point.in_grid = 1'b1;
    point.key = key;
    point.pause = 0;
    return point;
  endfunction

  function automatic source_point_t outside_point();
    source_point_t point;
    point.in_grid = 1'b0;
    point.key = 25'($urandom);
    point.pause = 0;
    return point;
  endfunction

  // Keys whose home slot is the given one
  function automatic void keys_at_slot(input logic [9:0] slot, input int count, output logic [24:0] keys [$]);
    logic [24:0] key;
    keys = {};
    while (keys.size() < count) begin
      key = 25'($urandom);
      if (home_slot(key) == slot) begin
        keys.push_back(key);
      end
    end
  endfunction

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((groups.size() != 0 || out_sector != sector_count) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (out_sector != sector_count) begin
      fail($sformatf("unit stuck: %0d of %0d sectors left, %0d groups queued", out_sector, sector_count, groups.size()));
    end
  endtask

  // Random keys from a small pool, with outside points
  task automatic scenario_pool(input int points, input int pool_size);
    source_point_t sector [$];
    logic [24:0]   pool [$];
    for (int index = 0; index < pool_size; index++) begin
      pool.push_back(25'($urandom));
    end
    for (int index = 0; index < points; index++) begin
      if ($urandom_range(0, 19) == 0) begin
        sector.push_back(outside_point());
      end else begin
        sector.push_back(inside_point(pool[$urandom_range(0, pool_size - 1)]));
      end
    end
    queue_sector(sector);
  endtask

  // Keys that share a home slot, enough to pass the probe limit
  task automatic scenario_collisions();
    source_point_t sector [$];
    logic [24:0]   same [$];
    logic [24:0]   near [$];
    logic [9:0]    slot;
    slot = 10'($urandom);
    keys_at_slot(slot, 12, same);
    keys_at_slot(slot + 10'd3, 3, near);
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 12; index++) begin
        sector.push_back(inside_point(same[index]));
        if (index < 3 && round == 0) begin
          sector.push_back(inside_point(near[index]));
        end
      end
    end
    queue_sector(sector);
  endtask

  // New keys that meet in one cycle: equal keys, and keys with one slot
  task automatic scenario_meetings();
    source_point_t sector [$];
    logic [24:0]   pair [$];
    for (int index = 0; index < 40; index++) begin
      logic [24:0] key;
      key = 25'($urandom);
      for (int lane = 0; lane < LANES; lane++) begin
        sector.push_back(inside_point(key));
      end
    end
    for (int index = 0; index < 40; index++) begin
      keys_at_slot(10'($urandom), LANES, pair);
      for (int lane = 0; lane < LANES; lane++) begin
        sector.push_back(inside_point(pair[lane]));
      end
    end
    for (int index = 0; index < 40; index++) begin
      keys_at_slot(10'($urandom), 2, pair);
      sector.push_back(inside_point(pair[0]));
      for (int lane = 1; lane < LANES; lane++) begin
        sector.push_back(outside_point());
      end
      sector.push_back(inside_point(pair[1]));
      for (int lane = 1; lane < LANES; lane++) begin
        sector.push_back(outside_point());
      end
    end
    queue_sector(sector);
  endtask

  // More new keys than a sector can hold
  task automatic scenario_overflow();
    source_point_t sector [$];
    for (int index = 0; index < 640; index++) begin
      sector.push_back(inside_point(make_key(index % 40, index / 40, 3)));
    end
    for (int index = 0; index < 100; index++) begin
      sector.push_back(inside_point(make_key(index % 40, index / 40, 3)));
    end
    queue_sector(sector);
  endtask

  // One azimuth wedge of 22.5 degrees, swept ten times: seven ground rings
  // between 6 and 25 m walked in azimuth order, and three poles, on a grid of
  // 0.2 m voxels centred on the sensor
  function automatic logic [24:0] voxel_of(input real x, input real y, input real z);
    return make_key(int'($floor((x + 102.4) / 0.2)), int'($floor((y + 102.4) / 0.2)), int'($floor((z + 2.0) / 0.2)));
  endfunction

  function automatic real jitter(input real size);
    return size * (real'($urandom_range(0, 2000)) / 1000.0 - 1.0);
  endfunction

  task automatic scenario_workload(input int sector_index, output int points);
    source_point_t sector [$];
    real           start_angle;
    real           width;
    real           pole_range [3];
    real           pole_angle [3];
    start_angle = (22.5 * sector_index + 3.0) * 3.14159265 / 180.0;
    width = 22.5 * 3.14159265 / 180.0;
    for (int pole = 0; pole < 3; pole++) begin
      pole_range[pole] = 8.0 + 20.0 * real'($urandom_range(0, 1000)) / 1000.0;
      pole_angle[pole] = start_angle + width * (0.1 + 0.8 * real'($urandom_range(0, 1000)) / 1000.0);
    end
    for (int sweep = 0; sweep < 10; sweep++) begin
      for (int ring = 0; ring < 7; ring++) begin
        real radius;
        int  steps;
        radius = 6.0 + 3.1 * ring;
        steps = int'($floor(radius * width / 0.035));
        for (int step = 0; step < steps; step++) begin
          real angle;
          real range;
          angle = start_angle + width * real'(step) / real'(steps);
          range = radius + jitter(0.02);
          sector.push_back(inside_point(voxel_of(range * $cos(angle), range * $sin(angle), -1.5)));
        end
      end
      for (int pole = 0; pole < 3; pole++) begin
        for (int level = 0; level < 40; level++) begin
          sector.push_back(inside_point(voxel_of(pole_range[pole] * $cos(pole_angle[pole]) + jitter(0.02),
                                                 pole_range[pole] * $sin(pole_angle[pole]) + jitter(0.02),
                                                 -1.6 + 0.05 * level)));
        end
      end
    end
    points = sector.size();
    queue_sector(sector);
  endtask

  // Cycle in which each point reached the unit's input
  int in_cycle [int];

  always @(posedge clk) begin
    if (in_group) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (in_valid[lane]) begin
          in_cycle[int'(in_payload[40*lane +: 24])] = cycle;
        end
      end
    end
  end

  initial begin
    int seed;
    int points;
    int first_cycle;
    int workload_points;
    int hit_latency;
    int read_latency;
    int first_serial;
    real rate;
    source_point_t sector [$];

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("hash_insert_tb: LANES %0d, seed %0d", LANES, seed);

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // Lookup latency: thirty keys, then the first again from its bank and
    // once more from the table, each alone
    sector = {};
    for (int index = 0; index < 30; index++) begin
      sector.push_back(inside_point(make_key(index, 7, 1)));
    end
    for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
      sector.push_back(inside_point(make_key(0, 7, 1)));
      sector[sector.size() - 1].pause = 80;
      for (int lane = 1; lane < LANES; lane++) begin
        sector.push_back(outside_point());
      end
    end
    first_serial = serial + 30;
    queue_sector(sector);
    wait_idle(2000);
    read_latency = out_cycle[first_serial] - in_cycle[first_serial] - 1;
    hit_latency = out_cycle[first_serial + 1] - in_cycle[first_serial + 1] - 1;
    $display("hash_insert_tb: lookup latency %0d cycles with one bank read, %0d with a table hit", read_latency, hit_latency);
    if (read_latency > 8) begin
      fail("lookup with one bank read took more than 8 cycles");
    end

    // Table hits: one key repeated, L points a cycle
    sector = {};
    for (int index = 0; index < 400; index++) begin
      sector.push_back(inside_point(make_key(9, 9, 9)));
    end
    first_cycle = cycle;
    queue_sector(sector);
    wait_idle(4000);
    rate = 400.0 / real'(cycle - first_cycle);
    $display("hash_insert_tb: repeated key, %.2f points per cycle including fill and drain", rate);

    // Forced collisions and the probe limit
    for (int index = 0; index < 20; index++) begin
      scenario_collisions();
    end
    wait_idle(20000);
    $display("hash_insert_tb: collisions done, %0d sectors checked, %0d points dropped, %0d errors",
             sectors_checked, total_dropped, errors);

    // Lanes that meet on one key or one slot
    for (int index = 0; index < 10; index++) begin
      scenario_meetings();
    end
    wait_idle(20000);
    $display("hash_insert_tb: meetings done, %0d IDs given to a second lane, %0d slot claims, %0d errors",
             count_shares, count_slot_claims, errors);

    // Voxel overflow
    scenario_overflow();
    scenario_overflow();
    wait_idle(20000);
    $display("hash_insert_tb: overflow done, %0d points dropped in all, %0d errors", total_dropped, errors);

    // Short sectors back to back, with slow set release and a stalling sink
    free_delay_max = 60;
    ready_percent = 70;
    source_stall_percent = 30;
    for (int index = 0; index < 300; index++) begin
      sector = {};
      for (int point = 0; point < $urandom_range(0, 3 * LANES); point++) begin
        if ($urandom_range(0, 4) == 0) begin
          sector.push_back(outside_point());
        end else begin
          sector.push_back(inside_point(make_key($urandom_range(0, 3), 1, 1)));
        end
      end
      queue_sector(sector);
    end
    wait_idle(100000);
    $display("hash_insert_tb: short sectors done, %0d sectors checked, %0d errors", sectors_checked, errors);

    // Random pools under random stalls
    for (int index = 0; index < 40; index++) begin
      ready_percent = $urandom_range(40, 100);
      source_stall_percent = $urandom_range(0, 50);
      free_delay_max = $urandom_range(0, 300);
      scenario_pool($urandom_range(1, 600), $urandom_range(1, 300));
    end
    wait_idle(200000);
    $display("hash_insert_tb: pools done, %0d sectors checked, %0d errors", sectors_checked, errors);

    // Sustained workload with an open sink and free sets
    ready_percent = 100;
    source_stall_percent = 0;
    free_delay_max = 0;
    wait_idle(1000);
    workload_points = 0;
    first_cycle = cycle;
    for (int index = 0; index < 4; index++) begin
      scenario_workload(index, points);
      workload_points += points;
    end
    wait_idle(200000);
    rate = real'(workload_points) / real'(cycle - first_cycle);
    $display("hash_insert_tb: workload, %0d points in %0d cycles, %.2f points per cycle", workload_points, cycle - first_cycle, rate);

    // Reset in mid-traffic, then a new sector at once
    scenario_pool(300, 100);
    repeat (150) @(posedge clk);
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    groups.delete();
    for (int index = out_sector; index < sector_count; index++) begin
      for (int point = sector_first_serial[index]; point < sector_last_serial[index]; point++) begin
        point_seen[point] = 1'b1;
      end
    end
    out_sector = sector_count;
    start_count = sector_count;
    end_count = sector_count;
    set_base = sector_count;
    sector_open = 1'b0;
    set_free <= 2'b11;
    free_at = '{-1, -1};
    rst <= 1'b0;
    scenario_pool(200, 50);
    wait_idle(20000);

    $display("hash_insert_tb: %0d points out, %0d dropped, %0d sectors checked", out_points, total_dropped, sectors_checked);
    $display("hash_insert_tb: %0d inserts, %0d reads, %0d misses in lane 0, %0d table hits, %0d IDs given to a second lane, %0d slot claims, %0d steps, %0d bank waits",
             count_inserts, count_reads, count_misses, count_hits, count_shares, count_slot_claims, count_steps, count_bank_waits);
    if (errors == 0 && total_dropped > 0 && (LANES == 1 || (count_shares > 0 && count_slot_claims > 0))) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL hash_insert: %0d errors", errors);
    end
    $finish;
  end

endmodule
