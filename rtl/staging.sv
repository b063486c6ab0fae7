// Landing register of a channel's read stripes, behind its own clock gate
module staging
  import calypso_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic land,
  input  logic [STRIPE_BITS-1:0] land_data,
  input  logic [$clog2(STRIPE_BYTES)-1:0] land_offset,
  input  logic [$clog2(STRIPE_BYTES):0] land_count,
  input  logic land_frame_end,
  input  logic land_range_end,

  output logic stage_valid,
  output logic [STRIPE_BITS-1:0] stage_data,
  output logic [$clog2(STRIPE_BYTES)-1:0] stage_offset,
  output logic [$clog2(STRIPE_BYTES):0] stage_count,
  output logic stage_frame_end,
  output logic stage_range_end
);

  logic gated_clk;

  clock_gate gate (
    .clk(clk),
    .enable(land),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Stripe data
  always_ff @(posedge gated_clk) begin
    stage_data <= land_data;
  end

  // Byte range of the stripe
  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= 1'b0;
    else
      stage_valid <= land;
  end

  always_ff @(posedge clk) begin
    if (land) begin
      stage_offset <= land_offset;
      stage_count <= land_count;
      stage_frame_end <= land_frame_end;
      stage_range_end <= land_range_end;
    end
  end

endmodule
