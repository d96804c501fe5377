// Status counters
module status #(
  parameter LANES = 2
) (
  input  wire             clk,
  input  wire             rst,
  input  wire [LANES-1:0] drop_outside,
  input  wire [LANES-1:0] drop_probe,
  input  wire [LANES-1:0] drop_full,
  input  wire             sector_count,
  input  wire             busy,
  output reg  [15:0]      stat_drop_outside,
  output reg  [15:0]      stat_drop_probe,
  output reg  [15:0]      stat_drop_full,
  output reg  [15:0]      stat_sectors,
  output reg              stat_busy
);

  reg [1:0] outside_events;
  reg [1:0] probe_events;
  reg [1:0] full_events;
  reg       sector_event;
  reg       busy_seen;

  // Count the pulses of one cycle (LANES is at most 3)
  function [1:0] count_events;
    input [LANES-1:0] events;
    integer           lane;
    begin
      count_events = 2'd0;
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        count_events = count_events + {1'b0, events[lane]};
      end
    end
  endfunction

  // Add to a counter, holding at 65535
  function [15:0] add_saturating;
    input [15:0] count;
    input [1:0]  events;
    reg   [16:0] sum;
    begin
      sum = {1'b0, count} + {15'd0, events};
      add_saturating = sum[16] ? 16'hffff : sum[15:0];
    end
  endfunction

  // Register the event counts
  // The pulses come from units across the strip, so they are counted and
  // registered before the adders.
  always @(posedge clk) begin
    if (rst) begin
      outside_events <= 2'd0;
      probe_events <= 2'd0;
      full_events <= 2'd0;
      sector_event <= 1'b0;
      busy_seen <= 1'b0;
    end else begin
      outside_events <= count_events(drop_outside);
      probe_events <= count_events(drop_probe);
      full_events <= count_events(drop_full);
      sector_event <= sector_count;
      busy_seen <= busy;
    end
  end

  // Add the counts
  always @(posedge clk) begin
    if (rst) begin
      stat_drop_outside <= 16'd0;
      stat_drop_probe <= 16'd0;
      stat_drop_full <= 16'd0;
      stat_sectors <= 16'd0;
    end else begin
      stat_drop_outside <= add_saturating(stat_drop_outside, outside_events);
      stat_drop_probe <= add_saturating(stat_drop_probe, probe_events);
      stat_drop_full <= add_saturating(stat_drop_full, full_events);
      stat_sectors <= add_saturating(stat_sectors, {1'b0, sector_event});
    end
  end

  // Delay busy like the counters
  always @(posedge clk) begin
    if (rst) begin
      stat_busy <= 1'b0;
    end else begin
      stat_busy <= busy_seen;
    end
  end

endmodule
