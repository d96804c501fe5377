// Backbone port
module bb_port (
  input  wire         clk,
  input  wire         rst,
  input  wire         rst_early,
  input  wire         scan_en,
  output reg          bb_sector_valid,
  output reg  [9:0]   bb_sector_voxels,
  input  wire         bb_sector_done,
  input  wire         bb_req_valid,
  output reg          bb_req_ready,
  input  wire [8:0]   bb_req_id,
  output reg          bb_rsp_valid,
  input  wire         bb_rsp_ready,
  output reg  [8:0]   bb_rsp_id,
  output reg  [127:0] bb_rsp_feature,
  output reg  [31:0]  bb_rsp_coord,
  input  wire [1:0]   coord_write,
  input  wire         coord_set,
  input  wire [15:0]  coord_addr,
  input  wire [63:0]  coord_data,
  input  wire         feature_write,
  input  wire         feature_set,
  input  wire [8:0]   feature_id,
  input  wire [127:0] feature_data,
  input  wire         offer_valid,
  input  wire         offer_set,
  input  wire [9:0]   offer_voxels,
  output reg          released
);

  // Allow 8 FIFO entries and the output register
  localparam [3:0] CAPACITY = 4'd9;

  genvar index;

  // Sample the backbone inputs
  reg       done_sampled;
  reg       sector_valid_sampled;
  reg       request_sampled;
  reg       request_ready_sampled;
  reg [8:0] request_id_sampled;
  reg       response_ready_sampled;
  reg       response_valid_sampled;

  always @(posedge clk) begin
    if (rst) begin
      done_sampled <= 1'b0;
      sector_valid_sampled <= 1'b0;
      request_sampled <= 1'b0;
      request_ready_sampled <= 1'b0;
      response_ready_sampled <= 1'b0;
      response_valid_sampled <= 1'b0;
    end else begin
      done_sampled <= bb_sector_done;
      sector_valid_sampled <= bb_sector_valid;
      request_sampled <= bb_req_valid;
      request_ready_sampled <= bb_req_ready;
      response_ready_sampled <= bb_rsp_ready;
      response_valid_sampled <= bb_rsp_valid;
    end
  end

  always @(posedge clk) begin
    request_id_sampled <= bb_req_id;
  end

  // Take up the offer and release it on done
  reg  current_set;
  wire release_now = done_sampled & sector_valid_sampled & bb_sector_valid;
  wire sector_valid_next = ~release_now & (bb_sector_valid | (offer_valid & ~released));

  always @(posedge clk) begin
    if (rst) begin
      bb_sector_valid <= 1'b0;
      bb_sector_voxels <= 10'd0;
      current_set <= 1'b0;
      released <= 1'b0;
    end else begin
      bb_sector_valid <= ~rst_early & sector_valid_next;
      released <= release_now;
      if (~bb_sector_valid & sector_valid_next) begin
        bb_sector_voxels <= offer_voxels;
        current_set <= offer_set;
      end
    end
  end

  // Count responses owed and drive the request ready
  reg  [3:0] outstanding;
  wire       accepted = request_sampled & request_ready_sampled;
  wire       popped = response_valid_sampled & response_ready_sampled;
  wire [3:0] outstanding_next = outstanding + {3'd0, accepted} - {3'd0, popped};

  // The ready flop allows one more request after the one that may be arriving now
  always @(posedge clk) begin
    if (rst) begin
      outstanding <= 4'd0;
      bb_req_ready <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      bb_req_ready <= ~rst_early & sector_valid_next & (outstanding_next + {3'd0, bb_req_ready} < CAPACITY);
    end
  end

  // Decode the request
  reg       lookup_valid;
  reg [8:0] lookup_id;
  reg       lookup_in_range;
  reg [1:0] lookup_macro;
  reg [3:0] read_enable;
  reg [7:0] read_addr;

  wire       in_range = {1'b0, request_id_sampled} < bb_sector_voxels;
  wire [1:0] macro_index = {current_set, request_id_sampled[0]};

  always @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      read_enable <= 4'd0;
    end else begin
      lookup_valid <= accepted;
      read_enable <= {4{accepted & in_range}} & (4'd1 << macro_index);
    end
  end

  always @(posedge clk) begin
    lookup_id <= request_id_sampled;
    lookup_in_range <= in_range;
    lookup_macro <= macro_index;
    read_addr <= request_id_sampled[8:1];
  end

  // Carry coordinate writes through two stages
  reg [1:0]  coord_first_write;
  reg        coord_first_set;
  reg [15:0] coord_first_addr;
  reg [63:0] coord_first_data;
  reg [3:0]  coord_second_write;
  reg [15:0] coord_second_addr;
  reg [63:0] coord_second_data;
  wire       coord_first_clk;
  wire       coord_second_clk;

  always @(posedge clk) begin
    if (rst) begin
      coord_first_write <= 2'b00;
      coord_first_set <= 1'b0;
      coord_second_write <= 4'd0;
    end else begin
      coord_first_write <= coord_write;
      coord_first_set <= coord_set;
      coord_second_write <= {coord_first_write & {2{coord_first_set}}, coord_first_write & {2{~coord_first_set}}};
    end
  end

  clock_gate coord_first_gate (
    .clk         (clk),
    .enable      ((|coord_write) | rst),
    .test_enable (scan_en),
    .gated_clk   (coord_first_clk)
  );

  always @(posedge coord_first_clk) begin
    coord_first_addr <= coord_addr;
    coord_first_data <= coord_data;
  end

  clock_gate coord_second_gate (
    .clk         (clk),
    .enable      ((|coord_first_write) | rst),
    .test_enable (scan_en),
    .gated_clk   (coord_second_clk)
  );

  always @(posedge coord_second_clk) begin
    coord_second_addr <= coord_first_addr;
    coord_second_data <= coord_first_data;
  end

  // Follow the read through the macros
  reg       fetch_valid;
  reg [8:0] fetch_id;
  reg       fetch_in_range;
  reg [1:0] fetch_macro;
  reg [3:0] read_issued;
  reg       result_valid;
  reg [8:0] result_id;
  reg       result_in_range;
  reg [1:0] result_macro;

  always @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      read_issued <= 4'd0;
      result_valid <= 1'b0;
    end else begin
      fetch_valid <= lookup_valid;
      read_issued <= read_enable;
      result_valid <= fetch_valid;
    end
  end

  always @(posedge clk) begin
    fetch_id <= lookup_id;
    fetch_in_range <= lookup_in_range;
    fetch_macro <= lookup_macro;
    result_id <= fetch_id;
    result_in_range <= fetch_in_range;
    result_macro <= fetch_macro;
  end

  // Place the feature and coordinate macros, indexed by {set, ID parity}
  // Reads go to the offered set and writes to the other one, so a read and a write never
  // meet on one macro and the write needs no priority.
  wire [127:0] feature_read [0:3];
  wire [31:0]  coord_read [0:3];

  generate
    for (index = 0; index < 4; index = index + 1) begin : memory
      localparam [1:0] MACRO = index;
      localparam PARITY = index % 2;
      wire         feature_hit = feature_write & (feature_set == MACRO[1]) & (feature_id[0] == MACRO[0]);
      wire         coord_hit = coord_second_write[index];
      wire [127:0] feature_rdata;
      wire [31:0]  coord_rdata;
      wire         capture_clk;
      reg  [127:0] feature_held;
      reg  [31:0]  coord_held;

      sram_256x128 feature_memory (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (feature_hit | read_enable[index]),
        .we      (feature_hit),
        .addr    (feature_hit ? feature_id[8:1] : read_addr),
        .wdata   (feature_data),
        .rdata   (feature_rdata)
      );

      sram_256x32 coord_memory (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (coord_hit | read_enable[index]),
        .we      (coord_hit),
        .addr    (coord_hit ? coord_second_addr[8*PARITY +: 8] : read_addr),
        .wdata   (coord_second_data[32*PARITY +: 32]),
        .rdata   (coord_rdata)
      );

      // Register the read data at the macro pins
      clock_gate capture_gate (
        .clk         (clk),
        .enable      (read_issued[index] | rst),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
      );

      always @(posedge capture_clk) begin
        feature_held <= feature_rdata;
        coord_held <= coord_rdata;
      end

      assign feature_read[index] = feature_held;
      assign coord_read[index] = coord_held;
    end
  endgenerate

  // Select the response, with zeros above the voxel count
  wire [168:0] response = result_in_range ? {result_id, feature_read[result_macro], coord_read[result_macro]}
                                          : {result_id, 160'd0};

  // Store responses in the FIFO
  reg  [3:0]   write_pointer;
  reg  [3:0]   read_pointer;
  wire [168:0] entry [0:7];
  wire         fifo_filled = write_pointer != read_pointer;

  generate
    for (index = 0; index < 8; index = index + 1) begin : fifo_entry
      localparam [2:0] SLOT = index;
      wire         entry_clk;
      reg  [168:0] stored;

      clock_gate entry_gate (
        .clk         (clk),
        .enable      ((result_valid & (write_pointer[2:0] == SLOT)) | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        stored <= response;
      end

      assign entry[index] = stored;
    end
  endgenerate

  // Move the head to the output register
  // bb_rsp_ready drives the output load directly, not through its sampling flop, because a
  // response taken at an edge must be replaced at that same edge to keep one response a cycle.
  wire output_free = ~bb_rsp_valid | bb_rsp_ready;
  wire output_load = output_free & fifo_filled;
  wire output_clk;

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      bb_rsp_valid <= 1'b0;
    end else begin
      if (result_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (output_load) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (rst_early) begin
        bb_rsp_valid <= 1'b0;
      end else if (output_free) begin
        bb_rsp_valid <= fifo_filled;
      end
    end
  end

  clock_gate output_gate (
    .clk         (clk),
    .enable      (output_load | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    {bb_rsp_id, bb_rsp_feature, bb_rsp_coord} <= entry[read_pointer[2:0]];
  end

endmodule
