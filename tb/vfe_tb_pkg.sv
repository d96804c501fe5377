// Brooklime-VFE bench reference
`timescale 1ns/1ps

package vfe_tb_pkg;

  localparam int CONFIG_BITS = 1968;
  localparam int TABLE_SLOTS = 1024;
  localparam int MAX_VOXELS = 511;
  localparam int PROBE_LIMIT = 8;

  typedef logic [CONFIG_BITS-1:0] config_t;
  typedef logic [95:0] record_t;
  typedef logic [127:0] feature_t;
  typedef logic [31:0] coord_t;

  // Pseudo-random numbers

  // The bench keeps its own generator, so a seed gives the same stimulus
  // from every start state of the design.
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e3779b97f4a7c15 + 64'h2545f4914f6cdd1d;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Configuration fields

  function automatic int origin_of(config_t cfg, int axis);
    logic signed [15:0] value;
    value = cfg[16 * axis +: 16];
    return int'(value);
  endfunction

  function automatic int recip_of(config_t cfg, int axis);
    return int'(cfg[48 + 16 * axis +: 16]);
  endfunction

  function automatic int weight_of(config_t cfg, int output_index, int input_index);
    logic signed [7:0] value;
    value = cfg[96 + 8 * (10 * output_index + input_index) +: 8];
    return int'(value);
  endfunction

  function automatic int bias_of(config_t cfg, int output_index);
    logic signed [15:0] value;
    value = cfg[1376 + 16 * output_index +: 16];
    return int'(value);
  endfunction

  function automatic int scale_of(config_t cfg, int output_index);
    return int'(cfg[1632 + 16 * output_index +: 16]);
  endfunction

  function automatic int shift_of(config_t cfg, int output_index);
    return int'(cfg[1888 + 5 * output_index +: 5]);
  endfunction

  // Configuration builder
  class vfe_config;
    int origin[3];
    int recip[3];
    int weight[16][10];
    int bias[16];
    int scale[16];
    int shift[16];

    function config_t pack();
      config_t cfg;
      cfg = '0;
      for (int axis = 0; axis < 3; axis++) begin
        cfg[16 * axis +: 16] = origin[axis][15:0];
        cfg[48 + 16 * axis +: 16] = recip[axis][15:0];
      end
      for (int j = 0; j < 16; j++) begin
        for (int i = 0; i < 10; i++) begin
          cfg[96 + 8 * (10 * j + i) +: 8] = weight[j][i][7:0];
        end
        cfg[1376 + 16 * j +: 16] = bias[j][15:0];
        cfg[1632 + 16 * j +: 16] = scale[j][15:0];
        cfg[1888 + 5 * j +: 5] = shift[j][4:0];
      end
      return cfg;
    endfunction

    // Give a layer whose outputs spread over the INT8 range
    function void random_layer(bench_random rng);
      for (int j = 0; j < 16; j++) begin
        for (int i = 0; i < 10; i++) begin
          weight[j][i] = rng.range(-128, 127);
        end
        bias[j] = rng.range(-32768, 32767);
        scale[j] = rng.range(1, 4095);
        shift[j] = rng.range(12, 22);
      end

      // Add corner values on a few outputs
      bias[0] = 32767;
      scale[1] = 65535;
      shift[1] = 31;
      shift[2] = 0;
      scale[2] = rng.range(0, 1);
      shift[3] = 1;
      scale[3] = 1;
      shift[4] = 2;
      scale[4] = 1;
      weight[5][0] = -128;
      weight[5][1] = 127;
      bias[6] = -32768;
      scale[7] = 0;
    endfunction

    // Copy eight layer inputs to the outputs, each as u - 128 and 128 - u.
    // After the ReLU the pair still gives u exactly from 1 to 255, so an
    // error of one in a mean shows in the features.
    function void pass_layer();
      int inputs[8] = '{0, 1, 2, 3, 7, 4, 5, 6};
      for (int j = 0; j < 16; j++) begin
        for (int i = 0; i < 10; i++) begin
          weight[j][i] = 0;
        end
        weight[j][inputs[j / 2]] = (j % 2 == 0) ? 1 : -1;
        bias[j] = 0;
        scale[j] = 1;
        shift[j] = 0;
      end
    endfunction
  endclass

  // H3 hash

  function automatic logic [9:0] h3_column(int key_bit);
    case (key_bit)
      0: return 10'h32d;
      1: return 10'h24c;
      2: return 10'h34a;
      3: return 10'h053;
      4: return 10'h1f1;
      5: return 10'h30d;
      6: return 10'h10c;
      7: return 10'h026;
      8: return 10'h001;
      9: return 10'h096;
      10: return 10'h2a7;
      11: return 10'h259;
      12: return 10'h1e2;
      13: return 10'h3dd;
      14: return 10'h30a;
      15: return 10'h2f1;
      16: return 10'h17f;
      17: return 10'h148;
      18: return 10'h315;
      19: return 10'h017;
      20: return 10'h118;
      21: return 10'h1f5;
      22: return 10'h336;
      23: return 10'h0cb;
      default: return 10'h2ec;
    endcase
  endfunction

  function automatic int home_slot(logic [24:0] key);
    logic [9:0] slot;
    slot = '0;
    for (int b = 0; b < 25; b++) begin
      if (key[b]) begin
        slot = slot ^ h3_column(b);
      end
    end
    return int'(slot);
  endfunction

  function automatic logic [24:0] make_key(int ix, int iy, int iz);
    logic [24:0] key;
    key = {ix[9:0], iy[9:0], iz[4:0]};
    return key;
  endfunction

  // Pick the low five bits of i_x and i_y so that the key lands on a slot.
  // Those ten key bits map onto the ten slot bits one to one, so a search finds exactly one choice.
  function automatic logic [24:0] key_with_slot(int ix_high, int iy_high, int iz, int slot);
    logic [24:0] key;
    logic [24:0] trial;
    key = make_key(ix_high << 5, iy_high << 5, iz);
    for (int low = 0; low < 1024; low++) begin
      trial = key;
      trial[19:15] = low[9:5];
      trial[9:5] = low[4:0];
      if (home_slot(trial) == slot) begin
        return trial;
      end
    end
    $error("no key of the patch lands on slot %0d", slot);
    return key;
  endfunction

  function automatic coord_t coord_of(logic [24:0] key);
    coord_t coord;
    coord = {1'b1, 6'b0, key[4:0], key[14:5], key[24:15]};
    return coord;
  endfunction

  // Quantization

  // Return 1 for a point inside the grid, with its key and offsets
  function automatic bit quantize(config_t cfg, logic [63:0] point, output logic [24:0] key,
                                  output logic [7:0] offset_x, output logic [7:0] offset_y,
                                  output logic [7:0] offset_z);
    int index[3];
    logic [7:0] offset[3];
    bit in_grid;
    in_grid = 1;
    for (int axis = 0; axis < 3; axis++) begin
      logic signed [15:0] position;
      longint difference;
      longint product;
      position = point[16 * axis +: 16];
      difference = longint'(position) - longint'(origin_of(cfg, axis));
      if (difference < 0) begin
        in_grid = 0;
        difference = 0;
      end
      product = difference * longint'(recip_of(cfg, axis));
      index[axis] = int'(product >> 16);
      offset[axis] = product[15:8];
    end
    if (index[0] >= 1024 || index[1] >= 1024 || index[2] >= 32) begin
      in_grid = 0;
    end
    key = make_key(index[0], index[1], index[2]);
    offset_x = offset[0];
    offset_y = offset[1];
    offset_z = offset[2];
    return in_grid;
  endfunction

  // Build a point coordinate on one axis for a voxel index and a position
  // inside the voxel (0 to 255). Return 0 when no such coordinate exists.
  function automatic bit position_for(config_t cfg, int axis, int index, int fraction,
                                      output logic [15:0] position);
    longint recip;
    longint origin;
    longint first;
    longint last;
    longint value;
    recip = longint'(recip_of(cfg, axis));
    origin = longint'(origin_of(cfg, axis));
    position = '0;
    if (recip == 0) begin
      if (index != 0) begin
        return 0;
      end
      first = 0;
      last = 255;
    end else begin
      first = (longint'(index) * 65536 + recip - 1) / recip;
      last = ((longint'(index) + 1) * 65536 + recip - 1) / recip - 1;
    end

    // Keep the coordinate and the 17-bit offset in range
    if (last > 65535) begin
      last = 65535;
    end
    if (last > 32767 - origin) begin
      last = 32767 - origin;
    end
    if (first < -32768 - origin) begin
      first = -32768 - origin;
    end
    if (first > last) begin
      return 0;
    end
    value = origin + first + ((last - first + 1) * fraction) / 256;
    position = value[15:0];
    return 1;
  endfunction

  // Voxel record

  function automatic record_t point_record(logic [7:0] offset_x, logic [7:0] offset_y,
                                           logic [7:0] offset_z, logic [7:0] intensity,
                                           logic [7:0] lag);
    record_t rec;
    rec[7:0] = 8'd1;
    rec[23:8] = {8'd0, offset_x};
    rec[39:24] = {8'd0, offset_y};
    rec[55:40] = {8'd0, offset_z};
    rec[71:56] = {8'd0, intensity};
    rec[79:72] = offset_z;
    rec[87:80] = ~offset_z;
    rec[95:88] = ~lag;
    return rec;
  endfunction

  function automatic int saturate(int value, int limit);
    return (value > limit) ? limit : value;
  endfunction

  function automatic logic [7:0] larger(logic [7:0] a, logic [7:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic record_t merge_records(record_t a, record_t b);
    record_t rec;
    rec[7:0] = 8'(saturate(int'(a[7:0]) + int'(b[7:0]), 255));
    for (int field = 0; field < 4; field++) begin
      rec[8 + 16 * field +: 16] = 16'(saturate(int'(a[8 + 16 * field +: 16]) + int'(b[8 + 16 * field +: 16]), 65535));
    end
    rec[79:72] = larger(a[79:72], b[79:72]);
    rec[87:80] = larger(a[87:80], b[87:80]);
    rec[95:88] = larger(a[95:88], b[95:88]);
    return rec;
  endfunction

  // Encoder

  function automatic longint reciprocal(int count);
    if (count == 0) begin
      return 0;
    end
    return (longint'(131072) + longint'(count)) / (2 * longint'(count));
  endfunction

  function automatic int mean_of(int sum, int count);
    longint value;
    value = (longint'(sum) * reciprocal(count) + 32768) >>> 16;
    return (value > 255) ? 255 : int'(value);
  endfunction

  function automatic longint round_half_even(longint value, int shift);
    longint floor_value;
    longint remainder;
    longint half;
    if (shift == 0) begin
      return value;
    end
    floor_value = value >>> shift;
    remainder = value - (floor_value <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half) begin
      return floor_value + 1;
    end
    if (remainder == half) begin
      return floor_value + (floor_value & 1);
    end
    return floor_value;
  endfunction

  function automatic void feature_inputs(record_t rec, output int unsigned_value[10]);
    int count;
    int max_oz;
    int min_oz;
    count = int'(rec[7:0]);
    max_oz = int'(rec[79:72]);
    min_oz = 255 - int'(rec[87:80]);
    unsigned_value[0] = mean_of(int'(rec[23:8]), count);
    unsigned_value[1] = mean_of(int'(rec[39:24]), count);
    unsigned_value[2] = mean_of(int'(rec[55:40]), count);
    unsigned_value[3] = mean_of(int'(rec[71:56]), count);
    unsigned_value[4] = max_oz;
    unsigned_value[5] = min_oz;
    unsigned_value[6] = 255 - int'(rec[95:88]);
    unsigned_value[7] = count;
    unsigned_value[8] = (max_oz - min_oz) & 255;
    unsigned_value[9] = (max_oz > unsigned_value[2]) ? max_oz - unsigned_value[2] : 0;
  endfunction

  function automatic feature_t encode(config_t cfg, record_t rec);
    int unsigned_value[10];
    feature_t word;
    feature_inputs(rec, unsigned_value);
    for (int j = 0; j < 16; j++) begin
      longint sum;
      longint scaled;
      longint rounded;
      sum = longint'(bias_of(cfg, j));
      for (int i = 0; i < 10; i++) begin
        sum += longint'(weight_of(cfg, j, i)) * (longint'(unsigned_value[i]) - 128);
      end
      sum = longint'(int'(sum));
      scaled = sum * longint'(scale_of(cfg, j));
      rounded = round_half_even(scaled, shift_of(cfg, j));
      if (rounded > 127) begin
        rounded = 127;
      end
      if (rounded < 0) begin
        rounded = 0;
      end
      word[8 * j +: 8] = rounded[7:0];
    end
    return word;
  endfunction

  // Hash slots occupancy

  // The set of occupied slots after linear probing does not depend on the
  // order of insertion, so it tells whether any order could need a ninth
  // probe.
  class slot_table;
    bit occupied[TABLE_SLOTS];
    int keys;

    function new();
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < TABLE_SLOTS; s++) begin
        occupied[s] = 0;
      end
      keys = 0;
    endfunction

    function void copy_from(slot_table other);
      for (int s = 0; s < TABLE_SLOTS; s++) begin
        occupied[s] = other.occupied[s];
      end
      keys = other.keys;
    endfunction

    function void insert(int home);
      int s;
      s = home;
      while (occupied[s]) begin
        s = (s + 1) % TABLE_SLOTS;
      end
      occupied[s] = 1;
      keys++;
    endfunction

    // Occupied slots in a row from a home slot
    function int run_from(int home);
      int length;
      int s;
      length = 0;
      s = home;
      while (occupied[s] && length <= TABLE_SLOTS) begin
        length++;
        s = (s + 1) % TABLE_SLOTS;
      end
      return length;
    endfunction
  endclass

  // Voxel set that no arrival order can overflow

  class voxel_set;
    slot_table slots;
    logic [24:0] keys[$];
    int homes[$];
    bit member[logic [24:0]];

    function new();
      slots = new();
    endfunction

    // Add a key unless a ninth probe could then be needed
    function bit try_add(logic [24:0] key);
      slot_table trial;
      int home;
      if (member.exists(key)) begin
        return 1;
      end
      if (keys.size() >= MAX_VOXELS) begin
        return 0;
      end
      home = home_slot(key);
      trial = new();
      trial.copy_from(slots);
      trial.insert(home);
      if (trial.run_from(home) > PROBE_LIMIT) begin
        return 0;
      end
      foreach (homes[n]) begin
        if (trial.run_from(homes[n]) > PROBE_LIMIT) begin
          return 0;
        end
      end
      slots = trial;
      keys.push_back(key);
      homes.push_back(home);
      member[key] = 1;
      return 1;
    endfunction
  endclass

  // Sector prediction

  class sector_prediction;
    feature_t features[coord_t];
    record_t records[coord_t];
    int voxels;
    int outside;
    int probe;
    int full;
    bit order_free;
    string reason;

    function void clear();
      features.delete();
      records.delete();
      voxels = 0;
      outside = 0;
      probe = 0;
      full = 0;
      order_free = 1;
      reason = "";
    endfunction

    // Predict a sector from its points in arrival order. The slots is
    // played in that order, which is exact when the stimulus makes the
    // order certain and otherwise only when no point can be dropped.
    function void predict(config_t cfg, ref logic [63:0] points[$], input bit ordered);
      record_t kept[logic [24:0]];
      bit probe_dropped[logic [24:0]];
      bit full_dropped[logic [24:0]];
      int key_home[logic [24:0]];
      logic [24:0] table_key[TABLE_SLOTS];
      bit table_valid[TABLE_SLOTS];
      slot_table every_key;
      kept.delete();
      probe_dropped.delete();
      full_dropped.delete();
      key_home.delete();
      clear();
      every_key = new();
      for (int s = 0; s < TABLE_SLOTS; s++) begin
        table_valid[s] = 0;
        table_key[s] = '0;
      end

      foreach (points[n]) begin
        logic [24:0] key;
        logic [7:0] offset_x;
        logic [7:0] offset_y;
        logic [7:0] offset_z;
        record_t rec;
        if (!quantize(cfg, points[n], key, offset_x, offset_y, offset_z)) begin
          outside++;
          continue;
        end
        rec = point_record(offset_x, offset_y, offset_z, points[n][55:48], points[n][63:56]);

        // Note every distinct key for the order check
        if (!key_home.exists(key)) begin
          key_home[key] = home_slot(key);
          every_key.insert(key_home[key]);
        end

        if (kept.exists(key)) begin
          kept[key] = merge_records(kept[key], rec);
        end else if (probe_dropped.exists(key)) begin
          probe++;
        end else if (full_dropped.exists(key)) begin
          full++;
        end else begin
          int free_slot;
          free_slot = -1;
          for (int p = 0; p < PROBE_LIMIT; p++) begin
            int s;
            s = (key_home[key] + p) % TABLE_SLOTS;
            if (!table_valid[s]) begin
              free_slot = s;
              break;
            end
          end
          if (free_slot < 0) begin
            probe_dropped[key] = 1;
            probe++;
          end else if (voxels == MAX_VOXELS) begin
            full_dropped[key] = 1;
            full++;
          end else begin
            table_valid[free_slot] = 1;
            table_key[free_slot] = key;
            voxels++;
            kept[key] = rec;
          end
        end
      end

      // Judge whether another arrival order could drop a different point.
      // A key probes longest when it comes last, so check each key whose run
      // is long against the slots that all the other keys fill.
      if (every_key.keys > MAX_VOXELS) begin
        order_free = 0;
        reason = $sformatf("%0d distinct keys", every_key.keys);
      end
      foreach (key_home[key]) begin
        if (order_free && every_key.run_from(key_home[key]) > PROBE_LIMIT) begin
          slot_table others;
          others = new();
          foreach (key_home[other]) begin
            if (other != key) begin
              others.insert(key_home[other]);
            end
          end
          if (others.run_from(key_home[key]) >= PROBE_LIMIT) begin
            order_free = 0;
            reason = $sformatf("key %h may need %0d probes from slot %0d", key, others.run_from(key_home[key]) + 1,
                               key_home[key]);
          end
        end
      end
      if (!order_free && ordered) begin
        order_free = 1;
        reason = "";
      end

      foreach (kept[key]) begin
        records[coord_of(key)] = kept[key];
        features[coord_of(key)] = encode(cfg, kept[key]);
      end
    endfunction
  endclass

  // Sector as planned and as sent

  class sector_plan;
    bit ordered;
    int pinned[$];
    string label;

    function new(string name);
      label = name;
      ordered = 0;
    endfunction
  endclass

  class sector_record;
    int number;
    longint first_cycle;
    longint past_cycle;
    int beats;
    int beats_after;
    sector_plan plan;
    logic [63:0] points[$];

    function new(int sector_number, longint cycle);
      number = sector_number;
      first_cycle = cycle;
      past_cycle = -1;
      beats = 0;
      beats_after = 0;
      plan = null;
    endfunction
  endclass

endpackage
