// Simulation model of the ICGx6p67DC_ASAP7_75t_R clock gate
module ICGx6p67DC_ASAP7_75t_R (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);

  reg enable_latch;

  // Latch open while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch <= ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
