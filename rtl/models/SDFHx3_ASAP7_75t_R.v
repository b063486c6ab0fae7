// Simulation model of the SDFHx3_ASAP7_75t_R scan flip-flop
module SDFHx3_ASAP7_75t_R (
  output QN,
  input D,
  input SE,
  input SI,
  input CLK
);

  // The state is kept off the port, because Verilator gives an output reg no random start value.
  reg state;

  always @(posedge CLK)
    state <= ~(SE ? SI : D);

  assign QN = state;

endmodule
