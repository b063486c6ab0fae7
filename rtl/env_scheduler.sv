// Envelope scheduler. It keeps every queue's stored and unreserved bytes, its
// read position and its sequence number, and hands byte ranges to the two
// channels one reservation at a time, channel 0 first. A reservation takes
// four cycles (select, read, compare, commit). A range that leaves bytes
// behind locks its queue until the channel's scan reports where the range
// ends; a range that takes every byte leaves the position open until the
// next frame of the queue is published.
module env_scheduler
  import calypso_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // Frames published by ingress
  input  logic publish_valid,
  input  logic [3:0] publish_queue,
  input  logic [11:0] publish_bytes,
  input  logic [9:0] publish_first_cell,
  output logic publish_ready,

  // Reservation requests
  input  logic [1:0] rsv_req,
  input  logic [1:0][3:0] rsv_queue,
  input  logic [1:0][15:0] rsv_room,
  input  logic [1:0] rsv_grace,
  output logic [1:0] rsv_ack,

  // Reservation results
  output logic [1:0] rsv_valid,
  output logic [15:0] rsv_bytes,
  output logic [7:0] rsv_sequence,
  output logic [3:0] rsv_result_queue,
  output logic [9:0] rsv_cell,
  output logic [5:0] rsv_offset,
  output logic rsv_frame_start,
  output logic rsv_scan,
  output logic [1:0] rsv_wait_other,

  // Ends of scanned ranges
  input  logic [1:0] scan_done,
  input  logic [1:0][3:0] scan_queue,
  input  logic [1:0][9:0] scan_cell,
  input  logic [1:0][5:0] scan_offset,
  input  logic [1:0] scan_frame_start,

  input  logic [1:0] fetch_done,
  input  logic [1:0] envelope_retired,

  output logic [15:0][16:0] queue_bytes,

  input  logic [15:0] config_env_margin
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

  // Queue state
  logic [15:0] nonzero;
  logic [15:0] locked;
  logic [15:0] open_position;
  logic [15:0][9:0] position_cell;
  logic [15:0][5:0] position_offset;
  logic [15:0] position_frame_start;
  logic [15:0][7:0] sequence_number;

  // Reservations of each channel whose reads have not all landed, oldest first
  logic [1:0][1:0] outstanding;
  logic [1:0][1:0][3:0] outstanding_queue;

  // Channels whose latest reservation of the queue holds bytes of the cell
  // at the read position
  logic [15:0][1:0] position_held;

  // Pipeline
  logic s1_valid;
  logic s1_channel;
  logic [3:0] s1_queue;
  logic [15:0] s1_room;
  logic s1_cut;
  logic s2_valid;
  logic s2_channel;
  logic [3:0] s2_queue;
  logic [16:0] s2_stored;
  logic [16:0] s2_limit;
  logic s3_valid;
  logic s3_channel;
  logic [3:0] s3_queue;
  logic [15:0] s3_bytes;
  logic [16:0] s3_rest;
  logic s3_all;

  // Envelopes of each channel whose headers are not yet sent, oldest first
  localparam int UNSENT_DEPTH = 4;

  logic [1:0][UNSENT_DEPTH-1:0] unsent_valid;
  logic [1:0][UNSENT_DEPTH-1:0][3:0] unsent_queue;
  logic [1:0][UNSENT_DEPTH-1:0][7:0] unsent_distance;
  logic [1:0] window_closed;

  logic busy;
  logic [1:0] eligible;
  logic pick;

  assign busy = s1_valid || s2_valid || s3_valid;

  // Envelope margin in force
  logic [15:0] margin;
  logic [16:0] margin_plus_one;

  always_ff @(posedge clk) begin
    margin <= (config_env_margin < 16'(ENV_MARGIN_FLOOR)) ? 16'(ENV_MARGIN_FLOOR) : config_env_margin;
    margin_plus_one <= 17'(margin) + 17'd1;
  end

  // A first envelope that the executor gives without the margin takes it here
  // when it will wait for the other channel's reads of its first cell, since
  // its header can then come after the fetch lead. A room too small for the
  // margin is refused, judged from the room of the cycle before to keep the
  // compare off the acknowledge. That holds because the room stays put while
  // the grace lasts.
  logic [1:0] other_holds;
  logic [1:0] cut;
  logic [1:0] cut_fits;
  logic [1:0][15:0] room_seen;
  logic [1:0] grace_seen;

  always_ff @(posedge clk) begin
    room_seen <= rsv_room;
    if (reset)
      grace_seen <= 2'b00;
    else
      grace_seen <= rsv_grace;
  end

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      other_holds[n] = 1'b0;
      for (int k = 0; k < 2; k++) begin
        if (outstanding[1-n][k] && outstanding_queue[1-n][k] == rsv_queue[n])
          other_holds[n] = 1'b1;
      end
      other_holds[n] = other_holds[n] && position_held[rsv_queue[n]][1-n];
      cut[n] = rsv_grace[n] && other_holds[n];
      cut_fits[n] = grace_seen[n] && 17'(room_seen[n]) > margin_plus_one;
    end
  end

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      window_closed[n] = 1'b0;
      for (int e = 0; e < UNSENT_DEPTH; e++) begin
        if (unsent_valid[1-n][e] && unsent_distance[1-n][e][7] && unsent_queue[1-n][e] == rsv_queue[n])
          window_closed[n] = 1'b1;
      end
    end
    for (int n = 0; n < 2; n++)
      eligible[n] = rsv_req[n] && nonzero[rsv_queue[n]] && !locked[rsv_queue[n]] && !window_closed[n]
                    && (!cut[n] || cut_fits[n]);
    pick = !eligible[0];
  end

  always_comb begin
    rsv_ack = 2'b00;
    if (!busy && eligible != 2'b00)
      rsv_ack[pick] = 1'b1;
  end

  assign publish_ready = !busy;

  // Select
  always_ff @(posedge clk) begin
    if (reset)
      s1_valid <= 1'b0;
    else
      s1_valid <= rsv_ack != 2'b00;
  end

  always_ff @(posedge clk) begin
    s1_channel <= pick;
    s1_queue <= rsv_queue[pick];
    s1_room <= rsv_room[pick];
    s1_cut <= cut[pick];
  end

  // Read the queue and bound the range by the burst room
  logic [15:0] cut_room;
  logic [18:0] room_bytes;

  assign cut_room = 16'(17'(s1_room) - margin_plus_one);
  assign room_bytes = s1_cut ? {cut_room, 3'b000} : {s1_room - 16'd1, 3'b000};

  always_ff @(posedge clk) begin
    if (reset)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_channel <= s1_channel;
    s2_queue <= s1_queue;
    s2_stored <= queue_bytes[s1_queue];
    s2_limit <= (room_bytes > 19'd65528) ? 17'd65528 : 17'(room_bytes);
  end

  // Compare
  always_ff @(posedge clk) begin
    if (reset)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    s3_channel <= s2_channel;
    s3_queue <= s2_queue;
    s3_all <= s2_stored <= s2_limit;
    s3_bytes <= (s2_stored <= s2_limit) ? s2_stored[15:0] : s2_limit[15:0];
    s3_rest <= (s2_stored <= s2_limit) ? 17'd0 : s2_stored - s2_limit;
  end

  // Commit
  logic commit;
  logic publish;

  assign commit = s3_valid;
  assign publish = publish_valid && publish_ready;

  // Earlier reservations of the queue on the other channel that are still
  // reading. They count only when the other channel holds the first cell,
  // and then all of them, because they land in order and the latest one holds it.
  logic [1:0] other_waits;
  logic other;

  assign other = !s3_channel;

  always_comb begin
    other_waits = 2'd0;
    if (outstanding[other][0] && outstanding_queue[other][0] == s3_queue && !fetch_done[other])
      other_waits = other_waits + 2'd1;
    if (outstanding[other][1] && outstanding_queue[other][1] == s3_queue)
      other_waits = other_waits + 2'd1;
    if (!position_held[s3_queue][other])
      other_waits = 2'd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsv_valid <= 2'b00;
    end else begin
      rsv_valid <= 2'b00;
      if (commit)
        rsv_valid[s3_channel] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      rsv_bytes <= s3_bytes;
      rsv_sequence <= sequence_number[s3_queue];
      rsv_result_queue <= s3_queue;
      rsv_cell <= position_cell[s3_queue];
      rsv_offset <= position_offset[s3_queue];
      rsv_frame_start <= position_frame_start[s3_queue];
      rsv_scan <= !s3_all;
      rsv_wait_other <= other_waits;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      for (int n = 0; n < 2; n++) begin
        logic [1:0] held;
        logic [1:0][3:0] held_queue;
        held = outstanding[n];
        held_queue = outstanding_queue[n];
        if (fetch_done[n]) begin
          held = {1'b0, held[1]};
          held_queue = {4'd0, held_queue[1]};
        end
        if (commit && s3_channel == 1'(n)) begin
          if (held[0]) begin
            held[1] = 1'b1;
            held_queue[1] = s3_queue;
          end else begin
            held[0] = 1'b1;
            held_queue[0] = s3_queue;
          end
        end
        outstanding[n] <= held;
        outstanding_queue[n] <= held_queue;
      end
    end
  end

  // Sequence window. A channel may not reserve from a queue while the other
  // channel holds an unsent envelope of it 128 or more numbers behind. Each
  // unsent envelope counts the numbers that its queue has handed out since,
  // which is the distance to the number of the next reservation.
  always_ff @(posedge clk) begin
    if (reset) begin
      unsent_valid <= '0;
    end else begin
      for (int n = 0; n < 2; n++) begin
        logic [UNSENT_DEPTH-1:0] held;
        logic [UNSENT_DEPTH-1:0][3:0] held_queue;
        logic [UNSENT_DEPTH-1:0][7:0] held_distance;
        held = unsent_valid[n];
        held_queue = unsent_queue[n];
        held_distance = unsent_distance[n];
        for (int e = 0; e < UNSENT_DEPTH; e++) begin
          if (commit && held_queue[e] == s3_queue)
            held_distance[e] = held_distance[e] + 8'd1;
        end
        if (envelope_retired[n]) begin
          held = held >> 1;
          held_queue = held_queue >> 4;
          held_distance = held_distance >> 8;
        end
        if (commit && s3_channel == 1'(n)) begin
          for (int e = UNSENT_DEPTH - 1; e >= 0; e--) begin
            if (!held[e] && (e == 0 || held[e-1])) begin
              held[e] = 1'b1;
              held_queue[e] = s3_queue;
              held_distance[e] = 8'd1;
            end
          end
        end
        unsent_valid[n] <= held;
        unsent_queue[n] <= held_queue;
        unsent_distance[n] <= held_distance;
      end
    end
  end

  // Queue state updates
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_bytes <= '0;
      nonzero <= 16'd0;
      locked <= 16'd0;
      open_position <= 16'hFFFF;
      sequence_number <= '0;
    end else begin
      for (int q = 0; q < 16; q++) begin
        if (commit && s3_queue == 4'(q)) begin
          queue_bytes[q] <= s3_rest;
          nonzero[q] <= !s3_all;
          sequence_number[q] <= sequence_number[q] + 8'd1;
          if (s3_all)
            open_position[q] <= 1'b1;
          else
            locked[q] <= 1'b1;
        end else if (publish && publish_queue == 4'(q)) begin
          queue_bytes[q] <= sum_select(queue_bytes[q], 17'(publish_bytes));
          nonzero[q] <= 1'b1;
          if (open_position[q])
            open_position[q] <= 1'b0;
        end
        for (int n = 0; n < 2; n++) begin
          if (scan_done[n] && scan_queue[n] == 4'(q))
            locked[q] <= 1'b0;
        end
      end
    end
  end

  // Holders of the position cell. A range that ends inside a cell holds it,
  // and so do the holders before it when the range lies inside its own
  // first cell. A range that ends on a cell boundary or takes every byte
  // leaves a position that nobody holds.
  logic [1:0] scan_inside;
  logic [1:0] scan_within_first;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      scan_inside[n] = scan_offset[n] != 6'd0;
      scan_within_first[n] = scan_inside[n] && scan_cell[n] == position_cell[scan_queue[n]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      position_held <= '0;
    end else begin
      for (int q = 0; q < 16; q++) begin
        if (commit && s3_queue == 4'(q) && s3_all)
          position_held[q] <= 2'b00;
        for (int n = 0; n < 2; n++) begin
          if (scan_done[n] && scan_queue[n] == 4'(q)) begin
            position_held[q][n] <= scan_inside[n];
            if (!scan_within_first[n])
              position_held[q][1-n] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 16; q++) begin
      if (publish && publish_queue == 4'(q) && open_position[q]) begin
        position_cell[q] <= publish_first_cell;
        position_offset[q] <= 6'd0;
        position_frame_start[q] <= 1'b1;
      end
      for (int n = 0; n < 2; n++) begin
        if (scan_done[n] && scan_queue[n] == 4'(q)) begin
          position_cell[q] <= scan_cell[n];
          position_offset[q] <= scan_offset[n];
          position_frame_start[q] <= scan_frame_start[n];
        end
      end
    end
  end

  // Reservation invariants
  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(commit && (s3_bytes == 16'd0 || 17'(s3_bytes) > queue_bytes[s3_queue])))
        else $error("reservation beyond the stored bytes of its queue");
      assert (!(commit && open_position[s3_queue]))
        else $error("reservation from a queue without a position");
      assert (!(s1_valid && s1_cut && 17'(s1_room) <= margin_plus_one))
        else $error("reservation cut by the margin without room for it");
      for (int n = 0; n < 2; n++) begin
        assert (!(commit && s3_channel == 1'(n) && envelope_retired[n] == 1'b0 && unsent_valid[n][UNSENT_DEPTH-1]))
          else $error("unsent envelope list overflow");
        assert (!(envelope_retired[n] && !unsent_valid[n][0]))
          else $error("envelope sent that was never reserved");
        for (int e = 0; e < UNSENT_DEPTH; e++) begin
          assert (!(commit && s3_channel != 1'(n) && unsent_valid[n][e] && unsent_queue[n][e] == s3_queue
                    && unsent_distance[n][e] >= 8'd128))
            else $error("reservation 128 or more numbers ahead of an unsent envelope of the other channel");
        end
        assert (!(scan_done[n] && !locked[scan_queue[n]]))
          else $error("scan end for a queue that is not locked");
        assert (!(commit && s3_channel == 1'(n) && outstanding[n][1] && !fetch_done[n]))
          else $error("third outstanding reservation on one channel");
        assert (!(fetch_done[n] && !outstanding[n][0]))
          else $error("fetch end without an outstanding reservation");
      end
    end
  end

endmodule
