// Grant executor of a channel. It keeps the head grant and the grant behind
// it in registers, each with a two-stage compare of its start against the
// local time, and walks the head through expiry, laser on, first reservation
// and burst start. During the burst it asks the envelope scheduler for further
// envelopes while the words left allow. A grant behind whose start has passed
// is started during the burst, normally after its first reservation, so that
// the formatter begins it on the next take after the last word. Otherwise the
// laser stays on at the end of the burst only if the next head has already
// reached its laser lead. A third grant waits, read ahead from the table, so
// that the slot behind the head refills in the cycle in which it moves up.
module grant_exec
  import calypso_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [31:0] mpcp_time,
  input  logic [15:0] laser_lead,
  input  logic [15:0] fetch_lead,
  input  logic [15:0] sync_words,
  input  logic [15:0] env_margin,

  // Grant table
  input  logic table_nonempty,
  output logic pop_req,
  input  logic pop_ack,
  input  logic pop_valid,
  input  logic [31:0] pop_start,
  input  logic [15:0] pop_length,
  input  logic [7:0] pop_llid,

  // Laser
  input  logic laser_on,
  output logic laser_set,
  output logic laser_clear,

  // Formatter
  output logic burst_start,
  output logic [15:0] burst_length,
  output logic [1:0] grant_tag,
  input  logic burst_done,
  input  logic idle_used,
  input  logic [2:0] desc_count,

  // Reservations
  output logic rsv_req,
  output logic [3:0] rsv_queue,
  output logic [15:0] rsv_room,
  output logic rsv_grace,
  input  logic rsv_ack,
  input  logic rsv_valid,
  input  logic [15:0] rsv_bytes,
  output logic [1:0] rsv_tag,
  input  logic fetch_busy,
  input  logic fetch_idle,
  output logic [1:0] grant_queue_valid,
  output logic [1:0][3:0] grant_queue,

  output logic [1:0] slots_held,

  output logic ev_expired,
  output logic ev_bursts
);

  // Slot behind the head
  logic next_valid;
  logic [31:0] next_start;
  logic [15:0] next_length;
  logic signed [17:0] next_room;
  logic [3:0] next_queue;
  split_time_t next_split;
  logic [31:0] next_diff;
  logic [1:0] next_age;
  logic next_in_fetch;
  logic next_in_laser;
  logic next_at_lead;
  logic next_before;
  logic fill_pending;

  // Third grant, read ahead from the table
  logic third_valid;
  logic [31:0] third_start;
  logic [15:0] third_length;
  logic [3:0] third_queue;
  logic next_from_third;
  logic next_from_table;
  logic third_from_table;

  // Head slot
  logic head_valid;
  logic [31:0] head_start;
  logic [15:0] head_length;
  logic signed [17:0] head_room;
  logic [3:0] head_queue;
  split_time_t head_split;
  logic [31:0] head_diff;
  logic head_before;
  logic head_in_laser;
  logic head_in_fetch;
  logic head_at_lead;
  logic [1:0] head_age;
  logic head_laser;
  logic head_fetch;

  // Compare of a difference against zero and the leads
  function automatic logic at_or_past(logic [31:0] diff);
    return diff[31] || diff == 32'd0;
  endfunction

  function automatic logic lead_reached(logic [31:0] diff, logic [15:0] lead);
    return diff[31] || (diff[31:16] == 16'd0 && diff[15:0] <= lead);
  endfunction

  function automatic logic lead_equal(logic [31:0] diff, logic [15:0] lead);
    return diff[31:16] == 16'd0 && diff[15:0] == lead;
  endfunction

  // Time differences are registered as byte pieces and joined where compared
  split_time_t next_split_new;
  logic next_before_new;
  logic next_in_laser_new;
  logic next_in_fetch_new;
  logic [1:0] next_age_new;

  assign next_split_new = split_difference(next_start, mpcp_time);
  assign next_diff = join_difference(next_split);
  assign head_diff = join_difference(head_split);
  assign next_before_new = at_or_past(next_diff);
  assign next_in_laser_new = lead_reached(next_diff, laser_lead);
  assign next_in_fetch_new = lead_reached(next_diff, fetch_lead);
  assign next_age_new = (next_age == 2'd2) ? 2'd2 : next_age + 2'd1;

  logic head_ready;

  assign head_ready = head_valid && head_age == 2'd2;
  assign grant_queue_valid = {next_valid, head_valid};
  assign grant_queue = {next_queue, head_queue};

  // Head state
  typedef enum logic [1:0] {
    HEAD_WAIT,
    HEAD_BURST,
    HEAD_ENDING
  } head_state_t;

  head_state_t state;

  logic expire;
  logic head_pop;
  logic head_load;
  logic fetch_begin;
  logic keep_laser;
  logic laser_up;
  logic chain_start;
  logic chained;

  // A grant reserves only once its laser is on, because only a grant that
  // can still expire would take its reserved bytes with it. The first
  // reservation therefore comes at the smaller of the two leads.
  assign expire = state == HEAD_WAIT && head_ready && !head_laser && head_before;
  assign head_pop = expire || (state == HEAD_BURST && burst_done);
  assign head_load = next_valid && (head_pop || !head_valid);
  assign laser_up = head_laser || laser_set;
  assign fetch_begin = (state == HEAD_WAIT || state == HEAD_BURST) && head_ready && !expire && !head_pop
                       && head_in_fetch && laser_up && !head_fetch && !waiting;
  assign burst_start = (state == HEAD_WAIT && head_ready && !expire && head_laser && head_before) || chain_start;
  assign burst_length = (state == HEAD_BURST) ? next_length : head_length;
  assign laser_set = state == HEAD_WAIT && head_ready && !expire && head_in_laser && !head_laser;
  assign keep_laser = head_ready && head_in_laser;
  assign laser_clear = state == HEAD_ENDING && !keep_laser;

  // A short burst behind a back-to-back start can end 2 cycles after the
  // handover, and its laser decision needs the compare of the grant behind it
  // by then, so that grant waits in the third slot rather than in the table.
  assign pop_req = !third_valid && !fill_pending && table_nonempty;
  assign next_from_third = head_load && third_valid;
  assign next_from_table = pop_valid && (head_load || !next_valid);
  assign third_from_table = pop_valid && next_valid && !head_load;

  // Back-to-back start. It may come up to the cycle of burst_done, when the
  // formatter starts it at once. It waits one cycle after the compare of the
  // grant behind is ready, so that a grant that can reserve at once has done
  // so. One whose reservation is held up by the one ahead of it reserves once
  // it heads and keeps its slot.
  logic next_held;

  assign chain_start = state == HEAD_BURST && next_ready && next_held && next_before && !chained;

  // Grants held here still count against the 64 of the table
  assign slots_held = 2'(head_valid) + 2'(next_valid) + 2'(third_valid || fill_pending);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_pending <= 1'b0;
      next_valid <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      if (pop_ack)
        fill_pending <= 1'b1;
      else if (pop_valid)
        fill_pending <= 1'b0;
      if (pop_valid || next_from_third)
        next_valid <= 1'b1;
      else if (head_load)
        next_valid <= 1'b0;
      if (third_from_table)
        third_valid <= 1'b1;
      else if (next_from_third)
        third_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_valid) begin
      third_start <= pop_start;
      third_length <= pop_length;
      third_queue <= pop_llid[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (next_from_third) begin
      next_start <= third_start;
      next_length <= third_length;
      next_queue <= third_queue;
      next_age <= 2'd0;
    end else if (next_from_table) begin
      next_start <= pop_start;
      next_length <= pop_length;
      next_queue <= pop_llid[3:0];
      next_age <= 2'd0;
    end else begin
      next_age <= next_age_new;
    end
    next_split <= next_split_new;
    next_in_fetch <= next_in_fetch_new;
    next_in_laser <= next_in_laser_new;
    next_before <= next_before_new;
    next_at_lead <= lead_equal(next_diff, fetch_lead) || lead_equal(next_diff, laser_lead);
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_start <= next_start;
      head_length <= next_length;
      head_queue <= next_queue;
      head_split <= next_split_new;
      head_before <= next_before_new;
      head_in_laser <= next_in_laser_new;
      head_in_fetch <= next_in_fetch_new;
      head_at_lead <= 1'b0;
      head_age <= next_age_new;
    end else begin
      head_split <= split_difference(head_start, mpcp_time);
      head_before <= at_or_past(head_diff);
      head_in_laser <= lead_reached(head_diff, laser_lead);
      head_in_fetch <= lead_reached(head_diff, fetch_lead);
      head_at_lead <= lead_equal(head_diff, fetch_lead) || lead_equal(head_diff, laser_lead);
      head_age <= (head_age == 2'd2) ? 2'd2 : head_age + 2'd1;
    end
  end

  // Room of each grant's burst for its first reservation
  // A head grant can be loaded already inside its fetch lead, and its first
  // reservation then comes in the next cycle, so the head's room is loaded
  // with the grant rather than a cycle after it. A head that reserves only
  // after its burst has begun loses the idles taken by then.
  always_ff @(posedge clk) begin
    if (head_load)
      head_room <= next_room;
    else if (state == HEAD_BURST)
      head_room <= head_room - (idle_used ? 18'd1 : 18'd0);
    else
      head_room <= 18'(head_length) - 18'(sync_words);
    next_room <= 18'(next_length) - 18'(sync_words);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_laser <= 1'b0;
      head_fetch <= 1'b0;
      state <= HEAD_WAIT;
      grant_tag <= 2'd0;
      chained <= 1'b0;
      next_held <= 1'b0;
    end else begin
      next_held <= next_ready;

      if (head_pop)
        chained <= 1'b0;
      else if (chain_start)
        chained <= 1'b1;

      if (head_load)
        head_valid <= 1'b1;
      else if (head_pop)
        head_valid <= 1'b0;

      if (head_pop)
        grant_tag <= grant_tag + 2'd1;

      if (head_load)
        head_fetch <= next_fetch;
      else if (head_pop)
        head_fetch <= 1'b0;
      else if (fetch_begin)
        head_fetch <= 1'b1;

      case (state)
        HEAD_WAIT: begin
          if (head_pop || head_load) begin
            head_laser <= 1'b0;
          end else begin
            if (laser_set)
              head_laser <= 1'b1;
            if (burst_start)
              state <= HEAD_BURST;
          end
        end
        HEAD_BURST: begin
          // A grant behind that was started during the burst goes straight
          // on. One that has reached its laser lead keeps the laser and may
          // begin in the next cycle, and one that has reserved keeps it in
          // any case, so it can never expire.
          if (head_pop) begin
            if (chained || chain_start) begin
              head_laser <= 1'b1;
            end else if (head_load && next_age != 2'd0 && (next_in_laser_new || next_fetch)) begin
              head_laser <= 1'b1;
              state <= HEAD_WAIT;
            end else begin
              head_laser <= 1'b0;
              state <= HEAD_ENDING;
            end
          end
        end
        default: begin
          head_laser <= keep_laser && laser_on;
          state <= HEAD_WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_expired <= 1'b0;
      ev_bursts <= 1'b0;
    end else begin
      ev_expired <= expire;
      ev_bursts <= state == HEAD_BURST && burst_done;
    end
  end

  // Reservations. The context belongs to the head grant, or, once the head's
  // burst has no room left for another envelope, to the grant behind it, so
  // that its first envelope is staged before its burst begins.
  logic context_active;
  logic context_next;
  logic [1:0] context_tag;
  logic [3:0] context_queue;
  logic margin_due;
  logic waiting;
  logic settle;
  logic next_fetch;
  logic signed [17:0] room;
  logic signed [17:0] room_effective;
  logic [13:0] envelope_words;
  logic response_current;
  logic head_open;
  logic next_begin;

  // A first envelope goes without the margin only while its fetch is
  // covered: accepted before its burst begins and within FIRST_GRACE cycles
  // of step 3, and its header is then ready at most GRACE_CYCLES after step
  // 3. The head is covered when it crosses its lead exactly, which a jump
  // of the local time can skip. The grant behind is covered when it crosses
  // its lead during the head's burst, or by the words left in that burst,
  // of which the room and a count by time give lower bounds. Either way the
  // cell fetch must hold no range at step 3, because it loads a range only
  // once the one ahead has landed, and until then the count has not begun.
  // Any later reservation keeps the margin.
  localparam logic [2:0] FIRST_GRACE = 3'd5;
  localparam int GRACE_CYCLES = HEADER_CYCLES + int'(FIRST_GRACE);

  // Words left in the head's burst that cover the grant behind. Its header
  // is word (words left + SYNC_WORDS) from the cycle before step 3, and the
  // PCS, at 3 words in 7 cycles, must not reach it within GRACE_CYCLES + 2
  // cycles. The room counts neither reserved words nor the idle taken in
  // that cycle, so it is a lower bound once we add one word.
  localparam int COVER_SPAN = GRACE_CYCLES + 2;
  localparam int COVER_WORDS = 3 * (COVER_SPAN / 7) + ((COVER_SPAN % 7 < 3) ? COVER_SPAN % 7 : 3) + 1;

  // At 512 bits the header of a first envelope that starts inside a cell
  // needs two stripes of up to 15 quanta, and the quantum buffer takes the
  // second only once the envelope ahead has one quantum left. Its quanta are
  // then counted up to 11 cycles after that take, and the header is the word
  // SYNC_WORDS + 2 after it, which the PCS can reach in 9 cycles with 3 sync
  // words but not before 14 with 4. With fewer the grant behind keeps the
  // margin.
  localparam int DRAIN_SYNC_WORDS = (STRIPE_BITS == 512) ? 4 : 0;

  logic head_step;
  logic head_step_seen;
  logic lead_crossed;
  logic next_ready;
  logic next_step;
  logic next_step_seen;
  logic next_crossed;
  logic signed [17:0] cover_floor;
  logic room_covers;
  logic [15:0] sure_words;
  logic [2:0] sure_phase;
  logic sure_load;
  logic sure_fresh;
  logic sure_covers;
  logic drain_covers;
  logic [2:0] grace;

  assign head_step = head_in_fetch && head_in_laser;
  assign lead_crossed = head_valid && head_step && !head_step_seen && head_at_lead;
  assign next_ready = next_valid && next_age == 2'd2;
  assign next_step = next_in_fetch && next_in_laser;
  assign next_crossed = next_ready && next_step && !next_step_seen && next_at_lead;
  assign margin_due = context_active && (grace == 3'd0 || (!context_next && state == HEAD_BURST));
  assign room_effective = margin_due ? room - 18'(env_margin) : room;
  assign head_open = context_active && !context_next && room_effective >= 18'sd2;
  assign next_begin = state == HEAD_BURST && head_fetch && !head_pop && !head_open && !waiting && !settle
                      && !sure_fresh && next_ready && next_step && !next_fetch;
  assign rsv_req = context_active && !waiting && !settle && !fetch_busy && desc_count <= 3'd1
                   && room_effective >= 18'sd2;
  assign rsv_queue = context_queue;
  assign rsv_room = room_effective[15:0];
  assign rsv_grace = context_active && !margin_due;
  assign response_current = rsv_valid && rsv_tag == context_tag;

  // The words of a reservation leave the room one cycle after the response.
  // No request is raised in that cycle (settle), so none sees the old room.
  logic response_taken;

  always_ff @(posedge clk) begin
    if (reset)
      response_taken <= 1'b0;
    else
      response_taken <= response_current;
    envelope_words <= 14'((17'(rsv_bytes) + 17'd7) >> 3) + 14'd1;
  end

  // A grant that enters either slot already inside both leads never crosses them
  always_ff @(posedge clk) begin
    if (head_load)
      head_step_seen <= 1'b1;
    else
      head_step_seen <= head_step;
    if (next_age != 2'd2)
      next_step_seen <= 1'b1;
    else
      next_step_seen <= next_step;
  end

  // The compare sees the room of the cycle before, and none that a new
  // context has just loaded.
  always_ff @(posedge clk) begin
    cover_floor <= 18'(COVER_WORDS) - 18'(sync_words);
    room_covers <= !fetch_begin && !next_begin && room >= cover_floor;
  end

  assign drain_covers = sync_words >= 16'(DRAIN_SYNC_WORDS);

  // Words left in the head's burst, counted down as if the PCS took a word
  // in 3 of every 7 cycles, which it never exceeds. This bound holds where
  // the room has been reserved to the end. A back-to-back burst may have
  // taken a word in the cycle of the pop. The grant behind waits out the
  // cycle after a load, whose compare still sees the count before it.
  assign sure_load = (state == HEAD_WAIT && burst_start) || head_pop;

  always_ff @(posedge clk) begin
    if (sure_load) begin
      sure_words <= (state == HEAD_WAIT) ? head_length : next_length - 16'd1;
      sure_phase <= 3'd0;
    end else begin
      if (sure_phase < 3'd3 && sure_words != 16'd0)
        sure_words <= sure_words - 16'd1;
      sure_phase <= (sure_phase == 3'd6) ? 3'd0 : sure_phase + 3'd1;
    end
    sure_fresh <= sure_load;
    sure_covers <= $signed({2'b00, sure_words}) >= cover_floor;
  end

  always_ff @(posedge clk) begin
    if (reset || (head_pop && !context_next))
      grace <= 3'd0;
    else if (next_begin)
      grace <= (drain_covers && fetch_idle && (next_crossed || room_covers || sure_covers)) ? FIRST_GRACE : 3'd0;
    else if (lead_crossed && fetch_idle)
      grace <= FIRST_GRACE;
    else if (response_current)
      grace <= 3'd0;
    else if (grace != 3'd0)
      grace <= grace - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      context_active <= 1'b0;
      context_next <= 1'b0;
      next_fetch <= 1'b0;
      waiting <= 1'b0;
      settle <= 1'b0;
      room <= 18'sd0;
      rsv_tag <= 2'd0;
    end else begin
      if (rsv_ack) begin
        waiting <= 1'b1;
        rsv_tag <= context_tag;
      end else if (rsv_valid) begin
        waiting <= 1'b0;
      end
      settle <= rsv_valid;

      if (head_load)
        next_fetch <= 1'b0;
      else if (next_begin)
        next_fetch <= 1'b1;

      if (fetch_begin) begin
        context_active <= 1'b1;
        context_next <= 1'b0;
        context_tag <= grant_tag;
        context_queue <= head_queue;
        room <= head_room - (idle_used ? 18'd1 : 18'd0);
      end else if (next_begin) begin
        context_active <= 1'b1;
        context_next <= 1'b1;
        context_tag <= grant_tag + 2'd1;
        context_queue <= next_queue;
        room <= next_room;
      end else begin
        if (head_pop) begin
          if (context_next)
            context_next <= 1'b0;
          else
            context_active <= 1'b0;
        end
        room <= room - (response_taken ? 18'(envelope_words) : 18'd0)
                - ((idle_used && !context_next) ? 18'd1 : 18'd0);
      end
    end
  end

endmodule
