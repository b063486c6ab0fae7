// Grant port and grant table of a channel. A grant with a credit is checked
// for range, order and lateness over three pipeline stages and then stored in
// a circular list in two 64x28 macros. The end of an accepted grant takes a
// fourth and a fifth stage (the product, ticks and end in byte pieces), so
// we give at most one credit every five cycles, which keeps the order check
// exact without forwarding.
module grant_table
  import calypso_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic gnt_valid,
  input  logic [31:0] gnt_start,
  input  logic [15:0] gnt_length,
  input  logic [7:0] gnt_llid,
  output logic gnt_ready,

  input  logic [31:0] mpcp_time,

  input  logic enable,
  input  logic [15:0] laser_lead,
  input  logic [15:0] fetch_lead,
  input  logic [15:0] sync_words,
  input  logic [15:0] grant_scale,

  output logic ev_accepted,
  output logic ev_range_err,
  output logic ev_order_err,
  output logic ev_late_err,
  output logic ev_credit_err,

  input  logic [1:0] slots_held,
  output logic table_nonempty,
  input  logic pop_req,
  output logic pop_ack,
  output logic pop_valid,
  output logic [31:0] pop_start,
  output logic [15:0] pop_length,
  output logic [7:0] pop_llid
);

  // Checks start in the fourth cycle of the first reset, because from a random
  // start state the reset tree can show up to three cycles of reset at random.
  // Both variables are written only from an assertion, so synthesis never sees them.
  // verilator lint_off PROCASSINIT
  logic [1:0] reset_cycles = 2'd0;
  logic checks_armed = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    assert (!reset) else begin
      if (reset_cycles != 2'd3)
        reset_cycles <= reset_cycles + 2'd1;
      else
        checks_armed <= 1'b1;
    end
  end

  localparam int ENTRIES = 64;

  // Port registers
  logic in_valid;
  logic [31:0] in_start;
  logic [15:0] in_length;
  logic [7:0] in_llid;

  always_ff @(posedge clk) begin
    in_valid <= gnt_valid;
    in_start <= gnt_start;
    in_length <= gnt_length;
    in_llid <= gnt_llid;
  end

  // Credits and the reset window
  logic [5:0] ready_history;
  logic reset_d1;
  logic reset_d2;
  logic discard;
  logic [6:0] stored;
  logic [2:0] credits_out;
  logic room;

  always_ff @(posedge clk) begin
    reset_d1 <= reset;
    reset_d2 <= reset_d1;
  end

  assign discard = reset | reset_d1 | reset_d2;

  always_comb begin
    credits_out = 3'd0;
    for (int i = 0; i < 5; i++)
      credits_out = credits_out + 3'(ready_history[i]);
  end

  assign room = (7'(stored) + 7'(credits_out) + 7'(slots_held)) < 7'(ENTRIES);

  always_ff @(posedge clk) begin
    if (reset) begin
      gnt_ready <= 1'b0;
      ready_history <= 6'd0;
    end else begin
      gnt_ready <= enable && room && ready_history[2:0] == 3'b000 && !gnt_ready;
      ready_history <= {ready_history[4:0], gnt_ready};
    end
  end

  // Credit of the word now in the port registers: ready at the pins 3 cycles ago
  logic credited;
  logic credit_error;

  assign credited = in_valid && ready_history[2] && !discard;
  assign credit_error = in_valid && !ready_history[2] && !discard;

  // Maximum lead
  logic [15:0] max_lead;

  always_ff @(posedge clk) begin
    max_lead <= (laser_lead > fetch_lead) ? laser_lead : fetch_lead;
  end

  // Time differences are registered as byte pieces (split_difference) and joined
  // where they are compared, because a whole 32-bit difference in one cycle
  // missed the clock.
  // Stage 0: differences and partial products
  logic [31:0] prev_end;
  logic prev_valid;

  logic s1_valid;
  logic s1_range_fail;
  split_time_t s1_late_split;
  split_time_t s1_order_split;
  split_time_t s1_alive_split;
  logic s1_prev_valid;
  logic [23:0] s1_product_low;
  logic [23:0] s1_product_high;
  logic [31:0] s1_start;
  logic [15:0] s1_length;
  logic [7:0] s1_llid;

  always_ff @(posedge clk) begin
    if (reset)
      s1_valid <= 1'b0;
    else
      s1_valid <= credited;
  end

  always_ff @(posedge clk) begin
    s1_range_fail <= in_llid > 8'd15 || 17'(in_length) < 17'(sync_words) + 17'd2;
    s1_late_split <= split_difference(in_start, mpcp_time);
    s1_order_split <= split_difference(prev_end, in_start);
    s1_alive_split <= split_difference(prev_end, mpcp_time);
    s1_prev_valid <= prev_valid;
    s1_product_low <= 24'(in_length[7:0]) * 24'(grant_scale);
    s1_product_high <= 24'(in_length[15:8]) * 24'(grant_scale);
    s1_start <= in_start;
    s1_length <= in_length;
    s1_llid <= in_llid;
  end

  // Stage 1: compares and the product sum
  logic late_fail;
  logic order_fail;

  logic [31:0] s1_late_diff;
  logic [31:0] s1_order_diff;
  logic [31:0] s1_alive_diff;

  assign s1_late_diff = join_difference(s1_late_split);
  assign s1_order_diff = join_difference(s1_order_split);
  assign s1_alive_diff = join_difference(s1_alive_split);
  assign late_fail = s1_late_diff[31] || (s1_late_diff[31:16] == 16'd0 && s1_late_diff[15:0] < max_lead);
  assign order_fail = s1_prev_valid && !s1_order_diff[31] && s1_order_diff != 32'd0
                      && !s1_alive_diff[31] && s1_alive_diff != 32'd0;

  logic s2_valid;
  logic s2_range_fail;
  logic s2_order_fail;
  logic s2_late_fail;
  logic [7:0] s2_product_byte0;
  logic [8:0] s2_product_sum1;
  logic [8:0] s2_product_sum2;
  logic [7:0] s2_product_byte3;
  logic [31:0] s2_start;
  logic [15:0] s2_length;
  logic [7:0] s2_llid;

  always_ff @(posedge clk) begin
    if (reset)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_range_fail <= s1_range_fail;
    s2_order_fail <= order_fail;
    s2_late_fail <= late_fail;
    s2_product_byte0 <= s1_product_low[7:0];
    s2_product_sum1 <= 9'(s1_product_low[15:8]) + 9'(s1_product_high[7:0]);
    s2_product_sum2 <= 9'(s1_product_low[23:16]) + 9'(s1_product_high[15:8]);
    s2_product_byte3 <= s1_product_high[23:16];
    s2_start <= s1_start;
    s2_length <= s1_length;
    s2_llid <= s1_llid;
  end

  // Stage 2: verdict, table write and the scaled length
  logic accept;

  assign accept = s2_valid && !s2_range_fail && !s2_order_fail && !s2_late_fail;

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_accepted <= 1'b0;
      ev_range_err <= 1'b0;
      ev_order_err <= 1'b0;
      ev_late_err <= 1'b0;
      ev_credit_err <= 1'b0;
    end else begin
      ev_accepted <= accept;
      ev_range_err <= s2_valid && s2_range_fail;
      ev_order_err <= s2_valid && !s2_range_fail && s2_order_fail;
      ev_late_err <= s2_valid && !s2_range_fail && !s2_order_fail && s2_late_fail;
      ev_credit_err <= credit_error;
    end
  end

  logic s3_valid;
  logic [31:0] s3_start;
  logic [8:0] s3_ticks_low;
  logic [8:0] s3_ticks_high;

  always_ff @(posedge clk) begin
    if (reset)
      s3_valid <= 1'b0;
    else
      s3_valid <= accept;
  end

  always_ff @(posedge clk) begin
    s3_start <= s2_start;
    s3_ticks_low <= 9'(s2_product_sum2[7:0]) + 9'(s2_product_sum1[8])
                    + 9'({s2_product_sum1[7:0], s2_product_byte0} != 16'd0);
    s3_ticks_high <= 9'(s2_product_byte3) + 9'(s2_product_sum2[8]);
  end

  // The product, the ticks and the end are carried in byte pieces from stage
  // to stage, because a carry chain of 16 bits or more missed the clock.
  // Stage 3: bytes of the end, stage 4: the end of the accepted grant.
  // Grants come at least 5 cycles apart, so the next grant's order check
  // still sees this end. The running compare against the local time skips
  // one cycle after a new end, whose difference is not ready.
  logic s4_valid;
  logic [8:0] s4_end_byte0;
  logic [9:0] s4_end_byte1;
  logic [15:0] s4_start_high;
  logic [9:0] end_byte1;
  split_time_t expiry_split;
  logic [31:0] expiry_diff;
  logic end_fresh;

  always_ff @(posedge clk) begin
    if (reset)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge clk) begin
    s4_end_byte0 <= 9'(s3_start[7:0]) + 9'(s3_ticks_low[7:0]);
    s4_end_byte1 <= 10'(s3_start[15:8]) + 10'(s3_ticks_high) + 10'(s3_ticks_low[8]);
    s4_start_high <= s3_start[31:16];
  end

  always_ff @(posedge clk) begin
    expiry_split <= split_difference(prev_end, mpcp_time);
  end

  assign expiry_diff = join_difference(expiry_split);
  assign end_byte1 = s4_end_byte1 + 10'(s4_end_byte0[8]);

  always_ff @(posedge clk) begin
    if (reset) begin
      prev_valid <= 1'b0;
      prev_end <= 32'd0;
      end_fresh <= 1'b0;
    end else if (s4_valid) begin
      prev_valid <= 1'b1;
      prev_end <= {s4_start_high + 16'(end_byte1[9:8]), end_byte1[7:0], s4_end_byte0[7:0]};
      end_fresh <= 1'b1;
    end else begin
      end_fresh <= 1'b0;
      if (!end_fresh && (expiry_diff[31] || expiry_diff == 32'd0))
        prev_valid <= 1'b0;
    end
  end

  // Circular list in the macros
  logic [5:0] write_index;
  logic [5:0] read_index;
  logic macro_enable;
  logic macro_write;
  logic [5:0] macro_address;
  logic [55:0] macro_data;
  logic [55:0] macro_read;
  logic read_pending;
  logic read_landing;

  assign pop_ack = pop_req && !accept && stored != 7'd0;
  assign table_nonempty = stored != 7'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= 6'd0;
      read_index <= 6'd0;
      stored <= 7'd0;
    end else begin
      if (accept)
        write_index <= write_index + 6'd1;
      if (pop_ack)
        read_index <= read_index + 6'd1;
      stored <= stored + 7'(accept) - 7'(pop_ack);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
    end else begin
      macro_enable <= accept || pop_ack;
      macro_write <= accept;
    end
  end

  always_ff @(posedge clk) begin
    macro_address <= accept ? write_index : read_index;
    macro_data <= {s2_start, s2_length, s2_llid};
  end

  sram_64x28 table_low (
    .clk(clk),
    .chip_enable(macro_enable),
    .write_enable(macro_write),
    .address(macro_address),
    .write_data(macro_data[27:0]),
    .read_data(macro_read[27:0])
  );

  sram_64x28 table_high (
    .clk(clk),
    .chip_enable(macro_enable),
    .write_enable(macro_write),
    .address(macro_address),
    .write_data(macro_data[55:28]),
    .read_data(macro_read[55:28])
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_landing <= 1'b0;
    end else begin
      read_pending <= pop_ack;
      read_landing <= read_pending;
    end
  end

  assign pop_valid = read_landing;
  assign pop_start = macro_read[55:24];
  assign pop_length = macro_read[23:8];
  assign pop_llid = macro_read[7:0];

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(accept && stored == 7'(ENTRIES)))
        else $error("grant table overflow");
    end
  end

endmodule
