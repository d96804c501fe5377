// Recent-key table
module hash_recent_table (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         clear,
  input  wire [1:0]   add_valid,
  input  wire [49:0]  add_key,
  input  wire [19:0]  add_slot,
  input  wire [17:0]  add_id,
  output wire [17:0]  entry_valid,
  output wire [449:0] entry_key,
  output wire [179:0] entry_slot,
  output wire [161:0] entry_id
);

  // Adds of the last cycle wait in two staging entries (16 and 17), which are
  // compared like the others, so the ring write stays off the probe path.
  reg  [1:0]  staged_valid;
  wire [87:0] staged_data;

  genvar stage;
  generate
    for (stage = 0; stage < 2; stage = stage + 1) begin : staging
      reg  [43:0] data;
      wire        stage_clk;

      clock_gate gate (
        .clk         (clk),
        .enable      (add_valid[stage] | rst),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      always @(posedge stage_clk) begin
        data <= {add_key[25*stage +: 25], add_slot[10*stage +: 10], add_id[9*stage +: 9]};
      end

      assign staged_data[44*stage +: 44] = data;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst | clear) begin
      staged_valid <= 2'b00;
    end else begin
      staged_valid <= add_valid;
    end
  end

  // Ring of sixteen entries, replaced in order of insertion
  reg  [3:0]  write_index;
  reg  [15:0] ring_valid;
  wire [3:0]  second_index = write_index + 4'd1;
  wire [703:0] ring_data;

  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : ring
      localparam [3:0] ENTRY_INDEX = entry;
      wire        take_first = staged_valid[0] & (write_index == ENTRY_INDEX);
      wire        take_second = staged_valid[1] & (second_index == ENTRY_INDEX);
      reg  [43:0] data;
      wire        entry_clk;

      clock_gate gate (
        .clk         (clk),
        .enable      (take_first | take_second | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= take_second ? staged_data[87:44] : staged_data[43:0];
      end

      always @(posedge clk) begin
        if (rst | clear) begin
          ring_valid[entry] <= 1'b0;
        end else if (take_first | take_second) begin
          ring_valid[entry] <= 1'b1;
        end
      end

      assign ring_data[44*entry +: 44] = data;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst | clear) begin
      write_index <= 4'd0;
    end else begin
      write_index <= write_index + {3'd0, staged_valid[0]} + {3'd0, staged_valid[1]};
    end
  end

  // Present ring and staging entries alike
  genvar slot_entry;
  generate
    for (slot_entry = 0; slot_entry < 18; slot_entry = slot_entry + 1) begin : present
      wire [43:0] data;
      if (slot_entry < 16) begin : from_ring
        assign data = ring_data[44*slot_entry +: 44];
      end else begin : from_staging
        assign data = staged_data[44*(slot_entry-16) +: 44];
      end
      assign entry_key[25*slot_entry +: 25] = data[43:19];
      assign entry_slot[10*slot_entry +: 10] = data[18:9];
      assign entry_id[9*slot_entry +: 9] = data[8:0];
    end
  endgenerate

  assign entry_valid = {staged_valid, ring_valid};

endmodule
