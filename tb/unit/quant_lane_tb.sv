// Quantizer lane testbench
module quant_lane_tb;

  localparam int GROUPS = 40000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_group = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_last = 1'b0;
  logic [63:0] in_point = '0;
  logic [15:0] origin_x = '0;
  logic [15:0] origin_y = '0;
  logic [15:0] origin_z = '0;
  logic [15:0] recip_x = '0;
  logic [15:0] recip_y = '0;
  logic [15:0] recip_z = '0;
  logic        out_group;
  logic        out_valid;
  logic        out_outside;
  logic        out_last;
  logic [24:0] out_key;
  logic [39:0] out_payload;

  quant_lane dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .in_group    (in_group),
    .in_valid    (in_valid),
    .in_last     (in_last),
    .in_point    (in_point),
    .origin_x    (origin_x),
    .origin_y    (origin_y),
    .origin_z    (origin_z),
    .recip_x     (recip_x),
    .recip_y     (recip_y),
    .recip_z     (recip_z),
    .out_group   (out_group),
    .out_valid   (out_valid),
    .out_outside (out_outside),
    .out_last    (out_last),
    .out_key     (out_key),
    .out_payload (out_payload)
  );

  always #1 clk = ~clk;

  typedef struct {
    logic        group;
    logic        valid;
    logic        outside;
    logic        last;
    logic [24:0] key;
    logic [39:0] payload;
  } result_t;

  result_t expected [$];
  int      errors = 0;
  int      checked = 0;
  int      inside_count = 0;
  int      outside_count = 0;
  int      edge_count = 0;

  // Reference quantization of one axis (Brooklime-VFE specification, Quantization)
  function automatic void quantize_axis(input logic [15:0] position, input logic [15:0] origin,
                                        input logic [15:0] recip, input int limit,
                                        output logic outside, output logic [16:0] index,
                                        output logic [7:0] offset);
    logic signed [16:0] difference;
    logic [32:0]        product;
    difference = $signed({position[15], position}) - $signed({origin[15], origin});
    product = {16'd0, difference} * {17'd0, recip};
    index = product[32:16];
    offset = product[15:8];
    outside = difference[16] | (int'(index) >= limit);
  endfunction

  function automatic result_t reference(input logic group, input logic valid, input logic last,
                                        input logic [63:0] point);
    result_t     result;
    logic        outside_x;
    logic        outside_y;
    logic        outside_z;
    logic [16:0] index_x;
    logic [16:0] index_y;
    logic [16:0] index_z;
    logic [7:0]  offset_x;
    logic [7:0]  offset_y;
    logic [7:0]  offset_z;
    quantize_axis(point[15:0], origin_x, recip_x, 1024, outside_x, index_x, offset_x);
    quantize_axis(point[31:16], origin_y, recip_y, 1024, outside_y, index_y, offset_y);
    quantize_axis(point[47:32], origin_z, recip_z, 32, outside_z, index_z, offset_z);
    result.group = group;
    result.last = last;
    result.valid = valid & ~(outside_x | outside_y | outside_z);
    result.outside = valid & (outside_x | outside_y | outside_z);
    result.key = {index_x[9:0], index_y[9:0], index_z[4:0]};
    result.payload = {point[63:48], offset_z, offset_y, offset_x};
    return result;
  endfunction

  // Pick a coordinate near the interesting places of one axis
  function automatic logic [15:0] pick_axis(input logic [15:0] origin, input logic [15:0] recip, input int limit);
    int  mode;
    int  distance;
    longint edge_distance;
    mode = $urandom_range(0, 7);
    case (mode)
      0: return 16'($urandom);
      1: begin
        distance = $urandom_range(0, 6) - 3;
        return origin + 16'(distance);
      end
      2, 3: begin
        if (recip == 16'd0) begin
          return 16'($urandom);
        end
        edge_distance = (longint'(limit) * 65536 + longint'(recip) - 1) / longint'(recip);
        distance = int'(edge_distance) + $urandom_range(0, 4) - 2;
        return origin + 16'(distance);
      end
      default: begin
        if (recip == 16'd0) begin
          return origin + 16'($urandom_range(0, 65535));
        end
        edge_distance = (longint'(limit) * 65536) / longint'(recip);
        return origin + 16'($urandom_range(0, (edge_distance > 65535) ? 65535 : int'(edge_distance)));
      end
    endcase
  endfunction

  function automatic logic [15:0] pick_recip();
    case ($urandom_range(0, 3))
      0: return 16'($urandom);
      1: return 16'($urandom_range(0, 255));
      2: return 16'hffff - 16'($urandom_range(0, 3));
      default: return 16'($urandom_range(256, 4095));
    endcase
  endfunction

  // Compare the outputs with the reference three cycles later
  always @(posedge clk) begin
    if (!rst) begin
      if (expected.size() >= 3) begin
        result_t want;
        want = expected.pop_front();
        checked++;
        if (out_group !== want.group || out_valid !== want.valid || out_outside !== want.outside ||
            out_last !== want.last || (want.valid && (out_key !== want.key || out_payload !== want.payload))) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch: got group %0b valid %0b outside %0b last %0b key %h payload %h, want %0b %0b %0b %0b %h %h",
                     out_group, out_valid, out_outside, out_last, out_key, out_payload,
                     want.group, want.valid, want.outside, want.last, want.key, want.payload);
          end
        end
      end
    end
  end

  initial begin
    int seed;
    int group_index;
    logic [63:0] point;
    logic        valid;
    logic        group;
    logic        last;
    logic        first;
    logic [15:0] next_origin_x;
    logic [15:0] next_origin_y;
    logic [15:0] next_origin_z;
    logic [15:0] next_recip_x;
    logic [15:0] next_recip_y;
    logic [15:0] next_recip_z;
    result_t     want;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("quant_lane_tb: seed %0d, %0d groups", seed, GROUPS);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    first = 1'b1;

    for (group_index = 0; group_index < GROUPS; group_index++) begin
      // Take a new grid with the first group of a sector, at the edge that samples it
      if (first) begin
        next_origin_x = 16'($urandom);
        next_origin_y = 16'($urandom);
        next_origin_z = 16'($urandom);
        next_recip_x = pick_recip();
        next_recip_y = pick_recip();
        next_recip_z = pick_recip();
      end
      group = $urandom_range(0, 9) != 0;
      valid = group & ($urandom_range(0, 7) != 0);
      last = group & ($urandom_range(0, 15) == 0);
      point[15:0] = pick_axis(first ? next_origin_x : origin_x, first ? next_recip_x : recip_x, 1024);
      point[31:16] = pick_axis(first ? next_origin_y : origin_y, first ? next_recip_y : recip_y, 1024);
      point[47:32] = pick_axis(first ? next_origin_z : origin_z, first ? next_recip_z : recip_z, 32);
      point[63:48] = 16'($urandom);

      in_group <= group;
      in_valid <= valid;
      in_last <= last;
      in_point <= point;
      @(posedge clk);
      if (first & group) begin
        origin_x <= next_origin_x;
        origin_y <= next_origin_y;
        origin_z <= next_origin_z;
        recip_x <= next_recip_x;
        recip_y <= next_recip_y;
        recip_z <= next_recip_z;
      end
      #1;
      want = reference(group, valid, last, point);
      expected.push_back(want);
      if (want.valid) inside_count++;
      if (want.outside) outside_count++;
      if (valid & (point[15:0] == origin_x - 16'd1 || point[31:16] == origin_y - 16'd1)) edge_count++;
      if (group & first) begin
        first = 1'b0;
      end
      if (last) begin
        // Leave the gap that the input buffer keeps before a new sector
        in_group <= 1'b0;
        in_valid <= 1'b0;
        in_last <= 1'b0;
        repeat (3) begin
          @(posedge clk);
          #1;
          expected.push_back('{group: 1'b0, valid: 1'b0, outside: 1'b0, last: 1'b0, key: '0, payload: '0});
        end
        first = 1'b1;
      end
      if (group_index % 10000 == 9999) begin
        $display("quant_lane_tb: %0d groups sent, %0d checked, %0d errors", group_index + 1, checked, errors);
      end
    end

    in_group <= 1'b0;
    in_valid <= 1'b0;
    in_last <= 1'b0;
    repeat (6) begin
      @(posedge clk);
      #1;
      expected.push_back('{group: 1'b0, valid: 1'b0, outside: 1'b0, last: 1'b0, key: '0, payload: '0});
    end
    repeat (4) @(posedge clk);

    $display("quant_lane_tb: %0d results checked, %0d inside, %0d outside, %0d just below the origin",
             checked, inside_count, outside_count, edge_count);
    if (errors == 0 && inside_count > 1000 && outside_count > 1000) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL quant_lane: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
