// Register FIFO with gated entries
module lane_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 4,
  parameter INDEX_BITS = 2,
  parameter COUNT_BITS = 3
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire                  scan_en,
  input  wire                  push,
  input  wire [WIDTH-1:0]      push_data,
  input  wire                  pop,
  output reg  [WIDTH-1:0]      head_data,
  output reg  [COUNT_BITS-1:0] count
);

  localparam integer          LAST_ENTRY = DEPTH - 1;
  localparam [INDEX_BITS-1:0] LAST_INDEX = LAST_ENTRY[INDEX_BITS-1:0];

  reg  [INDEX_BITS-1:0] write_index;
  reg  [INDEX_BITS-1:0] read_index;
  wire [WIDTH*DEPTH-1:0] stored;

  // Entries
  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : entries
      localparam [INDEX_BITS-1:0] ENTRY_INDEX = entry;
      reg  [WIDTH-1:0] data;
      wire             entry_clk;

      clock_gate gate (
        .clk         (clk),
        .enable      ((push & (write_index == ENTRY_INDEX)) | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= push_data;
      end

      assign stored[WIDTH*entry +: WIDTH] = data;
    end
  endgenerate

  // Head of the queue
  integer position;

  always @(*) begin
    head_data = stored[WIDTH-1:0];
    for (position = 1; position < DEPTH; position = position + 1) begin
      if (read_index == position[INDEX_BITS-1:0]) begin
        head_data = stored[WIDTH*position +: WIDTH];
      end
    end
  end

  // Pointers and count
  always @(posedge clk) begin
    if (rst) begin
      write_index <= {INDEX_BITS{1'b0}};
      read_index <= {INDEX_BITS{1'b0}};
      count <= {COUNT_BITS{1'b0}};
    end else begin
      if (push) begin
        write_index <= (write_index == LAST_INDEX) ? {INDEX_BITS{1'b0}} : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == LAST_INDEX) ? {INDEX_BITS{1'b0}} : read_index + 1'b1;
      end
      if (push & ~pop) begin
        count <= count + 1'b1;
      end else if (pop & ~push) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
