// The register file serves a request in cycle t+1, the cycle in which its port
// register holds it. Writes take effect at the end of that cycle (a raised queue
// limit three cycles later), and a read takes the values of that cycle into a
// first selection stage. The second stage picks the block, and the acknowledge
// leaves its port register in cycle t+3. A request that arrives while one is
// outstanding is dropped and flagged.
module reg_file
  import calypso_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic [EVENT_COUNT-1:0] events,
  input  logic [QUEUES-1:0][CELL_COUNT_BITS-1:0] queue_cells,
  input  logic [QUEUES-1:0][BYTE_COUNT_BITS-1:0] queue_bytes,
  input  logic [CELL_COUNT_BITS-1:0] free_cells,

  output logic ing_enable,
  output logic [CHANNELS-1:0] channel_enable,
  output logic rpt_enable,
  output logic [15:0] laser_lead,
  output logic [15:0] fetch_lead,
  output logic [15:0] sync_words,
  output logic [15:0] grant_scale,
  output logic [15:0] rpt_interval,
  output logic [15:0] env_margin,
  output logic [QUEUES-1:0][CELL_COUNT_BITS-1:0] queue_limit,
  output logic [QUEUES-1:0][15:0] llid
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

  localparam int BLOCK_MAIN = 0;
  localparam int BLOCK_QUEUE_LIMIT = 1;
  localparam int BLOCK_LLID = 2;
  localparam int BLOCK_QUEUE_CELLS = 3;
  localparam int BLOCK_QUEUE_BYTES = 4;
  localparam int BLOCK_EVENTS = 8;

  // Counter address of each event
  function automatic logic [11:0] counter_address(int index);
    if (index < EV_INGRESS_COUNT) begin
      return ADDR_ING_COUNTERS + 12'(index);
    end
    return ADDR_CHANNEL_COUNTERS + 12'(((index - EV_CHANNEL_BASE) / EV_CHANNEL_STRIDE) * 16) +
           12'((index - EV_CHANNEL_BASE) % EV_CHANNEL_STRIDE);
  endfunction

  function automatic logic [CELL_COUNT_BITS+1:0] total_limit(
      logic [QUEUES-1:0][CELL_COUNT_BITS-1:0] limits);
    logic [CELL_COUNT_BITS+1:0] sum;
    sum = '0;
    for (int q = 0; q < QUEUES; q++) begin
      sum = sum + (CELL_COUNT_BITS+2)'(limits[q]);
    end
    return sum;
  endfunction

  // Port registers
  logic request_q;
  logic write_q;
  logic [11:0] address_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    request_q <= reg_req;
    write_q <= reg_write;
    address_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // One access outstanding
  logic [1:0] busy_count;
  logic accept;
  logic protocol_error;

  assign accept = request_q && !reset && busy_count == 2'd0;
  assign protocol_error = request_q && !reset && busy_count != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_count <= 2'd0;
    end else if (accept) begin
      busy_count <= 2'd3;
    end else if (busy_count != 2'd0) begin
      busy_count <= busy_count - 2'd1;
    end
  end

  // Address decode
  logic write_hit;
  logic in_map;
  logic [3:0] block;
  logic [3:0] index;

  assign write_hit = accept && write_q;
  assign in_map = address_q[11:8] == 4'd0;
  assign block = address_q[7:4];
  assign index = address_q[3:0];

  // Configuration registers
  logic [3:0] ctrl;
  logic [CELL_COUNT_BITS-1:0] limit_sum;

  // Limit writes. Lowering or keeping a limit can never let the queues take
  // more than the buffer, so such a write takes effect at once. A raise is
  // judged by the demand of every queue, the larger of its limit and its
  // cells, plus the cells that the one frame in progress may still add. That
  // sum takes three more cycles, and the raise takes effect at the end of the
  // last one, before the next access is served.
  logic limit_write;
  logic [CELL_COUNT_BITS-1:0] limit_old;
  logic [CELL_COUNT_BITS-1:0] limit_new;
  logic limit_raise;
  logic limit_lower;
  logic [CELL_COUNT_BITS-1:0] limit_candidate;
  logic limit_lower_q;
  logic [3:0] limit_index_q;
  logic [CELL_COUNT_BITS-1:0] limit_new_q;
  logic [CELL_COUNT_BITS-1:0] limit_candidate_q;
  logic [3:1] raise_stage;
  logic limit_refused;
  logic limit_accepted;

  assign limit_write = write_hit && in_map && block == 4'(BLOCK_QUEUE_LIMIT);
  assign limit_old = queue_limit[index];
  assign limit_new = wdata_q[CELL_COUNT_BITS-1:0];
  assign limit_raise = limit_write && limit_new > limit_old;
  assign limit_lower = limit_write && !limit_raise;
  assign limit_candidate = limit_sum + limit_new - limit_old;

  always_ff @(posedge clk) begin
    if (reset) begin
      limit_lower_q <= 1'b0;
      raise_stage <= '0;
    end else begin
      limit_lower_q <= limit_lower;
      raise_stage <= {raise_stage[2:1], limit_raise};
    end
    if (limit_write) begin
      limit_index_q <= index;
      limit_new_q <= limit_new;
      limit_candidate_q <= limit_candidate;
    end
  end

  // Demand of each queue under the raised limit
  logic [QUEUES-1:0][CELL_COUNT_BITS-1:0] limit_next;
  logic [QUEUES-1:0][CELL_COUNT_BITS:0] headroom;
  logic [QUEUES-1:0][CELL_COUNT_BITS-1:0] demand_next;
  logic [QUEUES-1:0][4:0] frame_excess_next;
  logic [QUEUES-1:0][CELL_COUNT_BITS-1:0] demand;
  logic [QUEUES-1:0][4:0] frame_excess;

  // The frame in progress has its first cell counted already, so it adds at
  // most 31 cells. An empty queue can only have a frame that starts in this
  // cycle, and that frame fits its limit.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      limit_next[q] = index == 4'(q) ? limit_new : queue_limit[q];
      headroom[q] = (CELL_COUNT_BITS+1)'(limit_next[q]) - (CELL_COUNT_BITS+1)'(queue_cells[q]);
      demand_next[q] = headroom[q][CELL_COUNT_BITS] ? queue_cells[q] : limit_next[q];
      if (queue_cells[q] == '0)
        frame_excess_next[q] = 5'd0;
      else if (headroom[q][CELL_COUNT_BITS])
        frame_excess_next[q] = 5'd31;
      else if (headroom[q][CELL_COUNT_BITS-1:5] != '0)
        frame_excess_next[q] = 5'd0;
      else
        frame_excess_next[q] = ~headroom[q][4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (limit_raise) begin
      demand <= demand_next;
      frame_excess <= frame_excess_next;
    end
  end

  // Demand sum. Carry-save rows take the 16 demands down to 3 in the first
  // cycle and to 2 in the second, so each cycle has at most one carry chain.
  localparam int TOTAL_BITS = CELL_COUNT_BITS + 4;

  function automatic logic [TOTAL_BITS-1:0] carries(logic [TOTAL_BITS-1:0] a, logic [TOTAL_BITS-1:0] b,
                                                     logic [TOTAL_BITS-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [15:0][TOTAL_BITS-1:0] row_16;
  logic [10:0][TOTAL_BITS-1:0] row_11;
  logic [7:0][TOTAL_BITS-1:0] row_8;
  logic [5:0][TOTAL_BITS-1:0] row_6;
  logic [3:0][TOTAL_BITS-1:0] row_4;
  logic [2:0][TOTAL_BITS-1:0] row_3;
  logic [2:0][TOTAL_BITS-1:0] demand_rows;
  logic [TOTAL_BITS-1:0] demand_total;

  always_comb begin
    for (int q = 0; q < QUEUES; q++)
      row_16[q] = TOTAL_BITS'(demand[q]);

    for (int g = 0; g < 5; g++) begin
      row_11[2*g] = row_16[3*g] ^ row_16[3*g+1] ^ row_16[3*g+2];
      row_11[2*g+1] = carries(row_16[3*g], row_16[3*g+1], row_16[3*g+2]);
    end
    row_11[10] = row_16[15];

    for (int g = 0; g < 3; g++) begin
      row_8[2*g] = row_11[3*g] ^ row_11[3*g+1] ^ row_11[3*g+2];
      row_8[2*g+1] = carries(row_11[3*g], row_11[3*g+1], row_11[3*g+2]);
    end
    row_8[6] = row_11[9];
    row_8[7] = row_11[10];

    for (int g = 0; g < 2; g++) begin
      row_6[2*g] = row_8[3*g] ^ row_8[3*g+1] ^ row_8[3*g+2];
      row_6[2*g+1] = carries(row_8[3*g], row_8[3*g+1], row_8[3*g+2]);
    end
    row_6[4] = row_8[6];
    row_6[5] = row_8[7];

    for (int g = 0; g < 2; g++) begin
      row_4[2*g] = row_6[3*g] ^ row_6[3*g+1] ^ row_6[3*g+2];
      row_4[2*g+1] = carries(row_6[3*g], row_6[3*g+1], row_6[3*g+2]);
    end

    row_3[0] = row_4[0] ^ row_4[1] ^ row_4[2];
    row_3[1] = carries(row_4[0], row_4[1], row_4[2]);
    row_3[2] = row_4[3];
  end

  always_ff @(posedge clk) begin
    if (raise_stage[1]) begin
      demand_rows <= row_3;
    end
    if (raise_stage[2]) begin
      demand_total <= (demand_rows[0] ^ demand_rows[1] ^ demand_rows[2]) +
                      carries(demand_rows[0], demand_rows[1], demand_rows[2]);
    end
  end

  // Verdict. Only one frame is in progress, so the largest excess of any
  // queue is added: the raise is refused when the total is above 1024, or
  // within 31 of it and some excess exceeds the room left.
  logic [4:0] total_room;
  logic frame_over;

  always_comb begin
    total_room = 5'd0 - demand_total[4:0];
    frame_over = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      frame_over = frame_over | (frame_excess[q] > total_room);
    end
  end

  assign limit_refused = raise_stage[3] &&
                         (demand_total > TOTAL_BITS'(LIMIT_TOTAL) ||
                          (demand_total > TOTAL_BITS'(LIMIT_TOTAL - 11'd31) && frame_over));
  assign limit_accepted = raise_stage[3] && !limit_refused;

  always_ff @(posedge clk) begin
    if (reset) begin
      ctrl <= CTRL_RESET;
      laser_lead <= LASER_LEAD_RESET;
      fetch_lead <= FETCH_LEAD_RESET;
      sync_words <= SYNC_WORDS_RESET;
      grant_scale <= GRANT_SCALE_RESET;
      rpt_interval <= RPT_INTERVAL_RESET;
      env_margin <= ENV_MARGIN_RESET;
      limit_sum <= LIMIT_TOTAL;
      for (int q = 0; q < QUEUES; q++) begin
        queue_limit[q] <= QUEUE_LIMIT_RESET;
        llid[q] <= 16'(q);
      end
    end else begin
      if (write_hit && address_q == ADDR_CTRL) begin
        ctrl <= wdata_q[3:0];
      end
      if (write_hit && address_q == ADDR_LASER_LEAD) begin
        laser_lead <= wdata_q[15:0];
      end
      if (write_hit && address_q == ADDR_FETCH_LEAD) begin
        fetch_lead <= wdata_q[15:0];
      end
      if (write_hit && address_q == ADDR_SYNC_WORDS) begin
        sync_words <= wdata_q[15:0];
      end
      if (write_hit && address_q == ADDR_GRANT_SCALE) begin
        grant_scale <= wdata_q[15:0];
      end
      if (write_hit && address_q == ADDR_RPT_INTERVAL) begin
        rpt_interval <= wdata_q[15:0];
      end
      if (write_hit && address_q == ADDR_ENV_MARGIN) begin
        env_margin <= wdata_q[15:0];
      end
      if (limit_lower) begin
        queue_limit[index] <= limit_new;
      end
      if (limit_accepted) begin
        queue_limit[limit_index_q] <= limit_new_q;
      end
      if (limit_lower_q || limit_accepted) begin
        limit_sum <= limit_candidate_q;
      end
      if (write_hit && in_map && block == 4'(BLOCK_LLID)) begin
        llid[index] <= wdata_q[15:0];
      end
    end
  end

  assign ing_enable = ctrl[0];
  assign channel_enable = ctrl[2:1];
  assign rpt_enable = ctrl[3];

  // Event counters
  logic [EVENT_COUNT-1:0] event_q;
  logic [EVENT_COUNT-1:0][COUNTER_BITS-1:0] counter;
  logic [EVENT_COUNT-1:0] counter_clear;

  always_comb begin
    for (int e = 0; e < EVENT_COUNT; e++) begin
      counter_clear[e] = write_hit && address_q == counter_address(e);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_q <= '0;
    end else begin
      event_q <= events;
    end

    for (int e = 0; e < EVENT_COUNT; e++) begin
      if (reset) begin
        counter[e] <= '0;
      end else if (counter_clear[e]) begin
        counter[e] <= COUNTER_BITS'(event_q[e]);
      end else if (event_q[e] && counter[e] != '1) begin
        counter[e] <= counter[e] + 1'b1;
      end
    end
  end

  // Sticky events
  logic [EVENTS_BITS-1:0] sticky;
  logic [EVENTS_BITS-1:0] sticky_set;
  logic [EVENTS_BITS-1:0] sticky_clear;

  function automatic logic channel_discard(logic [EVENT_COUNT-1:0] pulses, int channel);
    return pulses[channel_event(channel, EV_GNT_RANGE_ERR)] ||
           pulses[channel_event(channel, EV_GNT_ORDER_ERR)] ||
           pulses[channel_event(channel, EV_GNT_LATE_ERR)] ||
           pulses[channel_event(channel, EV_GNT_EXPIRED)];
  endfunction

  always_comb begin
    sticky_set = '0;
    sticky_set[EVENTS_LIMIT_REFUSED] = limit_refused;
    sticky_set[EVENTS_REG_PROTOCOL] = protocol_error;
    sticky_set[EVENTS_ING_DROP] = event_q[EV_ING_DROP_LIMIT];
    sticky_set[EVENTS_GNT0_DISCARD] = channel_discard(event_q, 0);
    sticky_set[EVENTS_GNT1_DISCARD] = channel_discard(event_q, 1);
    sticky_set[EVENTS_CREDIT] = event_q[EV_ING_CREDIT_ERR] ||
                                event_q[channel_event(0, EV_GNT_CREDIT_ERR)] ||
                                event_q[channel_event(1, EV_GNT_CREDIT_ERR)];
    sticky_clear = (write_hit && address_q == ADDR_EVENTS) ? wdata_q[EVENTS_BITS-1:0] : '0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // Metal revision
  logic [METAL_REV_BITS-1:0] metal_rev;

  metal_revision #(
    .BITS(METAL_REV_BITS)
  ) revision_ties (
    .revision(metal_rev)
  );

  // Read selection, first stage: one value a block
  logic [31:0] main_value;
  logic counter_hit;
  logic [COUNTER_BITS-1:0] counter_value;

  always_comb begin
    case (index)
      4'h0: main_value = ID_VALUE;
      4'h1: main_value = 32'(ctrl);
      4'h2: main_value = 32'(laser_lead);
      4'h3: main_value = 32'(fetch_lead);
      4'h4: main_value = 32'(sync_words);
      4'h5: main_value = 32'(grant_scale);
      4'h6: main_value = 32'(rpt_interval);
      4'h7: main_value = 32'(env_margin);
      4'h8: main_value = 32'(free_cells);
      4'h9: main_value = 32'(limit_sum);
      4'hA: main_value = 32'(metal_rev);
      default: main_value = '0;
    endcase
  end

  // Addresses are distinct, so the counter select is a flat AND-OR.
  always_comb begin
    counter_hit = 1'b0;
    counter_value = '0;
    for (int e = 0; e < EVENT_COUNT; e++) begin
      counter_hit = counter_hit | (address_q == counter_address(e));
      counter_value = counter_value | (counter[e] & {COUNTER_BITS{address_q == counter_address(e)}});
    end
  end

  logic read_first;
  logic [3:0] block_q;
  logic in_map_q;
  logic index_zero_q;
  logic counter_hit_q;
  logic [31:0] main_q;
  logic [CELL_COUNT_BITS-1:0] limit_q;
  logic [15:0] llid_q;
  logic [CELL_COUNT_BITS-1:0] cells_q;
  logic [BYTE_COUNT_BITS-1:0] bytes_q;
  logic [COUNTER_BITS-1:0] counter_q;
  logic [EVENTS_BITS-1:0] sticky_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_first <= 1'b0;
    end else begin
      read_first <= accept;
    end

    if (accept) begin
      block_q <= write_q ? 4'hF : block;
      in_map_q <= in_map;
      index_zero_q <= index == 4'h0;
      counter_hit_q <= counter_hit;
      main_q <= main_value;
      limit_q <= queue_limit[index];
      llid_q <= llid[index];
      cells_q <= queue_cells[index];
      bytes_q <= queue_bytes[index];
      counter_q <= counter_value;
      sticky_q <= sticky;
    end
  end

  // Second stage and port registers
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (counter_hit_q) begin
      read_value = 32'(counter_q);
    end else if (in_map_q) begin
      case (block_q)
        4'(BLOCK_MAIN): read_value = main_q;
        4'(BLOCK_QUEUE_LIMIT): read_value = 32'(limit_q);
        4'(BLOCK_LLID): read_value = 32'(llid_q);
        4'(BLOCK_QUEUE_CELLS): read_value = 32'(cells_q);
        4'(BLOCK_QUEUE_BYTES): read_value = 32'(bytes_q);
        4'(BLOCK_EVENTS): read_value = index_zero_q ? 32'(sticky_q) : '0;
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= read_first;
      reg_rdata <= (read_first && block_q != 4'hF) ? read_value : '0;
    end
  end

  // Register rules
  logic [1:0] accept_history;

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_history <= '0;
    end else begin
      accept_history <= {accept_history[0], accept};
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      ack_two_cycles_after_accept: assert (reg_ack == accept_history[1]);
      // LIMIT_SUM follows a lowered limit one cycle later
      limit_sum_matches: assert (limit_lower_q || (CELL_COUNT_BITS+2)'(limit_sum) == total_limit(queue_limit));
      limit_sum_in_range: assert (limit_sum <= LIMIT_TOTAL);
    end
  end

endmodule
