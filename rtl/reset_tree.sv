// Registered reset fan-out with one final flop per consumer
module reset_tree #(
  parameter int CONSUMERS = 8
) (
  input  logic clk,
  input  logic rst_n,
  output logic [CONSUMERS-1:0] reset
);

  logic pin_stage_n;
  logic spread_stage_n;
  logic [CONSUMERS-1:0] local_stage_n;

  // The stages hold the active-low value, so a simulation that starts from
  // all zeros starts in reset. Synthesis must keep every local flop, because
  // each one is placed beside its own unit.
  always_ff @(posedge clk) begin
    pin_stage_n <= rst_n;
    spread_stage_n <= pin_stage_n;
    local_stage_n <= {CONSUMERS{spread_stage_n}};
  end

  assign reset = ~local_stage_n;

endmodule
