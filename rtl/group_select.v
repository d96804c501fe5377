// Output group multiplexer
module group_select #(
  parameter WIDTH = 8,
  parameter GROUPS = 4
) (
  input  wire [WIDTH*GROUPS-1:0] choices,
  input  wire [2:0]              group,
  output reg  [WIDTH-1:0]        selected
);

  integer index;

  always @(*) begin
    selected = {WIDTH{1'b0}};
    for (index = 0; index < GROUPS; index = index + 1) begin
      if (group == index[2:0]) begin
        selected = choices[WIDTH*index +: WIDTH];
      end
    end
  end

endmodule
