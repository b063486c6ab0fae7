// Byte aligner of a channel. Each staged stripe brings a run of bytes of the
// reserved range; we shift the run down to byte 0, append it behind the bytes
// left over from the previous stripe and push every completed 8-byte quantum
// at once. The last stripe of a range flushes the leftover bytes as a zero
// padded quantum one cycle later, when no stripe can be in the merge stage.
module byte_aligner
  import calypso_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic in_valid,
  input  logic [STRIPE_BITS-1:0] in_data,
  input  logic [$clog2(STRIPE_BYTES)-1:0] in_offset,
  input  logic [$clog2(STRIPE_BYTES):0] in_count,
  input  logic in_frame_end,
  input  logic in_range_end,

  output logic [$clog2(MACROS_PER_BANK+1)-1:0] push_count,
  output logic [MACROS_PER_BANK-1:0][63:0] push_data,
  output logic [MACROS_PER_BANK-1:0] push_end,
  output logic [MACROS_PER_BANK-1:0][2:0] push_lane
);

  localparam int LANES = MACROS_PER_BANK;
  localparam int COUNT_BITS = $clog2(STRIPE_BYTES) + 1;
  localparam int TOTAL_BITS = COUNT_BITS + 1;
  localparam int PUSH_BITS = $clog2(LANES + 1);

  // Shift and mask
  logic [STRIPE_BITS-1:0] shifted;
  logic [STRIPE_BITS-1:0] masked;

  assign shifted = in_data >> {in_offset, 3'b000};

  always_comb begin
    for (int b = 0; b < STRIPE_BYTES; b++) begin
      if (b < int'(in_count))
        masked[8*b +: 8] = shifted[8*b +: 8];
      else
        masked[8*b +: 8] = 8'h00;
    end
  end

  logic run_valid;
  logic [STRIPE_BITS-1:0] run_data;
  logic [COUNT_BITS-1:0] run_count;
  logic run_frame_end;
  logic run_range_end;

  always_ff @(posedge clk) begin
    if (reset)
      run_valid <= 1'b0;
    else
      run_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      run_data <= masked;
      run_count <= in_count;
      run_frame_end <= in_frame_end;
      run_range_end <= in_range_end;
    end
  end

  // Merge with the leftover bytes
  logic [2:0] rest_count;
  logic [63:0] rest_data;
  logic rest_end;
  logic [2:0] rest_lane;

  logic [STRIPE_BITS+63:0] merged;
  logic [TOTAL_BITS-1:0] total;
  logic [TOTAL_BITS-1:0] last_byte;
  logic [PUSH_BITS-1:0] full;
  logic [TOTAL_BITS-4:0] mark_quantum;
  logic [63:0] tail_data;
  logic tail_end;
  logic [2:0] tail_lane;

  always_comb begin
    merged = {64'd0, run_data} << {rest_count, 3'b000};
    merged[63:0] = merged[63:0] | rest_data;
    total = TOTAL_BITS'(rest_count) + TOTAL_BITS'(run_count);
    last_byte = total - TOTAL_BITS'(1);
    full = PUSH_BITS'(total >> 3);
    mark_quantum = last_byte[TOTAL_BITS-1:3];
    tail_data = merged[64*full +: 64];
    tail_end = 1'b0;
    tail_lane = 3'd0;
    if (run_frame_end && mark_quantum == (TOTAL_BITS-3)'(full)) begin
      tail_end = 1'b1;
      tail_lane = last_byte[2:0];
    end else if (rest_end && full == '0) begin
      tail_end = 1'b1;
      tail_lane = rest_lane;
    end
  end

  // Leftover bytes and flush
  logic flush_pending;
  logic [63:0] flush_data;
  logic flush_end;
  logic [2:0] flush_lane;

  always_ff @(posedge clk) begin
    if (reset) begin
      rest_count <= 3'd0;
      rest_data <= 64'd0;
      rest_end <= 1'b0;
      rest_lane <= 3'd0;
      flush_pending <= 1'b0;
    end else if (run_valid) begin
      if (run_range_end) begin
        rest_count <= 3'd0;
        rest_data <= 64'd0;
        rest_end <= 1'b0;
        rest_lane <= 3'd0;
        flush_pending <= total[2:0] != 3'd0;
      end else begin
        rest_count <= total[2:0];
        rest_data <= tail_data;
        rest_end <= tail_end;
        rest_lane <= tail_lane;
        flush_pending <= 1'b0;
      end
    end else begin
      flush_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (run_valid) begin
      flush_data <= tail_data;
      flush_end <= tail_end;
      flush_lane <= tail_lane;
    end
  end

  // Quantum pushes
  always_ff @(posedge clk) begin
    if (reset) begin
      push_count <= '0;
    end else if (run_valid) begin
      push_count <= full;
    end else if (flush_pending) begin
      push_count <= PUSH_BITS'(1);
    end else begin
      push_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (run_valid) begin
        push_data[i] <= merged[64*i +: 64];
        push_end[i] <= (run_frame_end && mark_quantum == (TOTAL_BITS-3)'(i)) || (rest_end && i == 0);
        push_lane[i] <= (rest_end && i == 0) ? rest_lane : last_byte[2:0];
      end else if (flush_pending && i == 0) begin
        push_data[i] <= flush_data;
        push_end[i] <= flush_end;
        push_lane[i] <= flush_lane;
      end
    end
  end

endmodule
