// Downstream receive bus, three register stages without reset or enable
module passthrough #(
  parameter int WIDTH = 160
) (
  input  logic clk,
  input  logic [WIDTH-1:0] ds_in,
  output logic [WIDTH-1:0] ds_out
);

  logic [WIDTH-1:0] stage_west;
  logic [WIDTH-1:0] stage_middle;
  logic [WIDTH-1:0] stage_east;

  always_ff @(posedge clk) begin
    stage_west <= ds_in;
    stage_middle <= stage_west;
    stage_east <= stage_middle;
  end

  assign ds_out = stage_east;

endmodule
