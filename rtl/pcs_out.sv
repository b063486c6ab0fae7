// PCS output registers, ready capture and laser enable of one channel
module pcs_out (
  input  logic clk,
  input  logic reset,

  input  logic pcs_ready,
  output logic [63:0] pcs_data,
  output logic [7:0] pcs_ctrl,
  output logic pcs_laser_en,

  output logic take,
  input  logic [63:0] word_data,
  input  logic [7:0] word_ctrl,

  input  logic laser_set,
  input  logic laser_clear,
  output logic laser_on
);

  logic ready_q;

  always_ff @(posedge clk) begin
    if (reset)
      ready_q <= 1'b0;
    else
      ready_q <= pcs_ready;
  end

  // A ready in cycle t means the word must be at the pins in cycle t+2
  assign take = ready_q & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      pcs_data <= 64'd0;
      pcs_ctrl <= 8'hC0;
    end else if (take) begin
      pcs_data <= word_data;
      pcs_ctrl <= word_ctrl;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      pcs_laser_en <= 1'b0;
    else if (laser_set)
      pcs_laser_en <= 1'b1;
    else if (laser_clear)
      pcs_laser_en <= 1'b0;
  end

  assign laser_on = pcs_laser_en;

endmodule
