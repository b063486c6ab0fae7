// Ingress. Words enter through the port registers into a skid buffer sized
// for the credits in flight. The framing stage applies the frame rules (limit
// check at the first word, runts, truncation at 2048 bytes, misplaced start
// flags) and fills one of two cell buffers. A full cell buffer is handed to
// the cell buffer unit in a group whose holding register is free, with a free
// cell of that group from the link manager. A frame is published to the
// scheduler once all cells up to its last one have been written.
module ingress (
  input  logic clk,
  input  logic reset,

  // Port
  input  logic ing_valid,
  input  logic [63:0] ing_data,
  input  logic [3:0] ing_queue,
  input  logic ing_sof,
  input  logic ing_eof,
  input  logic [2:0] ing_bytes,
  output logic ing_ready,

  input  logic enable,
  // Limits as they were in the previous cycle, the cycle of the word now in the port registers
  input  logic [15:0][10:0] queue_limit,
  input  logic [15:0][10:0] queue_cells,

  output logic ev_frames,
  output logic ev_drop_limit,
  output logic ev_runt,
  output logic ev_trunc,
  output logic ev_framing,
  output logic ev_credit_err,

  // Link manager
  output logic cell_start_valid,
  output logic [3:0] cell_start_queue,
  input  logic [3:0] free_valid,
  input  logic [3:0][9:0] free_cell,
  output logic alloc_valid,
  output logic [1:0] alloc_group,
  output logic [3:0] alloc_queue,
  output logic alloc_last,
  output logic [6:0] alloc_bytes,

  // Cell buffer
  input  logic [3:0] hold_free,
  output logic load_valid,
  output logic [9:0] load_cell,
  output logic [511:0] load_data,
  input  logic written_valid,
  input  logic [9:0] written_cell,

  // Scheduler
  output logic publish_valid,
  output logic [3:0] publish_queue,
  output logic [11:0] publish_bytes,
  output logic [9:0] publish_first_cell,
  input  logic publish_ready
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

  // Room for the four words that the credits in flight can bring, the word
  // written in this cycle and a stall of the framing stage of two cycles
  localparam int SKID_DEPTH = 8;

  // Cells between hand-off and publication: one in each group's holding
  // register and a few written ones that wait for the scheduler
  localparam int WRITTEN_DEPTH = 8;
  localparam int GROUP_HOLD = 3;

  // Port registers
  logic in_valid;
  logic [63:0] in_data;
  logic [3:0] in_queue;
  logic in_sof;
  logic in_eof;
  logic [2:0] in_bytes;

  always_ff @(posedge clk) begin
    in_valid <= ing_valid;
    in_data <= ing_data;
    in_queue <= ing_queue;
    in_sof <= ing_sof;
    in_eof <= ing_eof;
    in_bytes <= ing_bytes;
  end

  // Credits and the reset window
  logic [2:0] ready_history;
  logic reset_d1;
  logic reset_d2;
  logic discard;
  logic credited;
  logic [4:0] skid_count;
  logic [2:0] credits_out;

  always_ff @(posedge clk) begin
    reset_d1 <= reset;
    reset_d2 <= reset_d1;
  end

  assign discard = reset | reset_d1 | reset_d2;
  assign credited = in_valid && ready_history[2] && !discard;
  assign credits_out = 3'(ing_ready) + 3'(ready_history[0]) + 3'(ready_history[1]) + 3'(ready_history[2]);

  always_ff @(posedge clk) begin
    if (reset) begin
      ing_ready <= 1'b0;
      ready_history <= 3'd0;
    end else begin
      ing_ready <= enable && (5'(skid_count) + 5'(credits_out)) < 5'(SKID_DEPTH);
      ready_history <= {ready_history[1:0], ing_ready};
    end
  end

  // Skid buffer
  typedef struct packed {
    logic [63:0] data;
    logic [3:0] queue_index;
    logic sof;
    logic eof;
    logic [2:0] bytes;
  } word_t;

  word_t skid [SKID_DEPTH];
  logic [10:0] skid_limit [SKID_DEPTH];
  logic [2:0] skid_write;
  logic [2:0] skid_read;
  logic word_pop;
  logic head_load;
  word_t word;
  logic word_valid;
  logic word_over_limit;

  always_ff @(posedge clk) begin
    if (credited)
      skid[skid_write] <= '{data: in_data, queue_index: in_queue, sof: in_sof, eof: in_eof, bytes: in_bytes};
  end

  // A lowered limit also holds for the words that wait in the skid. The
  // register file can give the room of a lowered limit to a raise from the
  // fourth cycle after the lowering, so no frame may start under the old
  // limit after that. Each entry keeps its queue one-hot, which makes the
  // select of the present limit a flat AND-OR.
  logic [15:0] skid_queue_hot [SKID_DEPTH];
  logic [SKID_DEPTH-1:0][10:0] skid_present;

  always_comb begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      skid_present[i] = '0;
      for (int q = 0; q < 16; q++)
        skid_present[i] = skid_present[i] | (queue_limit[q] & {11{skid_queue_hot[i][q]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (credited && skid_write == 3'(i)) begin
        skid_limit[i] <= queue_limit[in_queue];
        skid_queue_hot[i] <= 16'd1 << in_queue;
      end else if (skid_present[i] < skid_limit[i]) begin
        skid_limit[i] <= skid_present[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_write <= 3'd0;
      skid_read <= 3'd0;
      skid_count <= 5'd0;
    end else begin
      if (credited)
        skid_write <= skid_write + 3'd1;
      if (head_load)
        skid_read <= skid_read + 3'd1;
      skid_count <= skid_count + 5'(credited) - 5'(head_load);
    end
  end

  // Head word register. The limit check is made as the word is loaded, from
  // the counts of this cycle and the cell that ingress starts in it. While the
  // word waits no cell starts, and the check is repeated against the present
  // limit, so that a lowered limit also drops a frame that waits.
  word_t next_word;
  logic [10:0] next_limit;
  logic [3:0] take_queue;
  logic next_start_same;
  logic [11:0] next_cells;
  logic [11:0] waiting_cells;

  assign next_word = skid[skid_read];
  assign next_limit = skid_limit[skid_read];
  assign head_load = skid_count != 5'd0 && (!word_valid || word_pop);
  assign next_start_same = cell_start_valid && cell_start_queue == next_word.queue_index;
  assign next_cells = 12'(queue_cells[next_word.queue_index]) + 12'd32;
  assign waiting_cells = 12'(queue_cells[word.queue_index]) + 12'd32;

  always_ff @(posedge clk) begin
    if (reset)
      word_valid <= 1'b0;
    else if (head_load)
      word_valid <= 1'b1;
    else if (word_pop)
      word_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      word <= next_word;
      word_over_limit <= next_start_same ? (next_cells + 12'd1) > 12'(next_limit)
                                         : next_cells > 12'(next_limit);
    end else begin
      word_over_limit <= word_over_limit || waiting_cells > 12'(queue_limit[word.queue_index]);
    end
  end

  // Framing
  logic in_frame;
  logic dropping;
  logic frame_full;
  logic trunc_counted;
  logic [3:0] frame_queue;
  logic [11:0] frame_count;

  logic [1:0] buffer_full;
  logic fill_select;
  logic [1:0][511:0] buffer_data;
  logic [1:0][3:0] buffer_queue;
  logic [1:0] buffer_last;
  logic [1:0] buffer_first;
  logic [1:0][6:0] buffer_bytes;
  logic [1:0][11:0] buffer_frame_bytes;

  logic present;
  logic [3:0] word_bytes;
  logic over_limit;
  logic runt;
  logic take;
  logic take_first;
  logic [2:0] slot;
  logic [11:0] count_after;
  logic completes;
  logic stall;

  assign present = word_valid;
  assign word_bytes = (word.eof && word.bytes != 3'd0) ? 4'(word.bytes) : 4'd8;
  assign over_limit = word_over_limit;
  assign runt = word.eof && word_bytes < 4'd8;

  always_comb begin
    take = 1'b0;
    take_first = 1'b0;
    if (!in_frame) begin
      if (word.sof && !over_limit && !runt) begin
        take = 1'b1;
        take_first = 1'b1;
      end
    end else if (!dropping && !frame_full) begin
      take = 1'b1;
    end
  end

  assign slot = take_first ? 3'd0 : frame_count[5:3];
  assign count_after = (take_first ? 12'd0 : frame_count) + 12'(word_bytes);
  assign completes = slot == 3'd7 || word.eof || count_after == 12'd2048;
  assign stall = take && buffer_full[fill_select];
  assign word_pop = present && !stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      dropping <= 1'b0;
      frame_full <= 1'b0;
      trunc_counted <= 1'b0;
      frame_count <= 12'd0;
    end else if (word_pop) begin
      if (!in_frame) begin
        if (word.sof) begin
          frame_queue <= word.queue_index;
          frame_full <= 1'b0;
          trunc_counted <= 1'b0;
          if (over_limit) begin
            in_frame <= !word.eof;
            dropping <= 1'b1;
          end else if (!runt) begin
            in_frame <= !word.eof;
            dropping <= 1'b0;
            frame_count <= count_after;
            frame_full <= count_after == 12'd2048;
          end
        end
      end else begin
        if (word.eof)
          in_frame <= 1'b0;
        if (take) begin
          frame_count <= count_after;
          if (count_after == 12'd2048)
            frame_full <= 1'b1;
        end else if (frame_full && !dropping) begin
          trunc_counted <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_frames <= 1'b0;
      ev_drop_limit <= 1'b0;
      ev_runt <= 1'b0;
      ev_trunc <= 1'b0;
      ev_framing <= 1'b0;
      ev_credit_err <= 1'b0;
    end else begin
      ev_frames <= word_pop && take_first;
      ev_drop_limit <= word_pop && !in_frame && word.sof && over_limit;
      ev_runt <= word_pop && !in_frame && word.sof && !over_limit && runt;
      ev_trunc <= word_pop && in_frame && !dropping && frame_full && !trunc_counted;
      ev_framing <= word_pop && (in_frame ? word.sof : !word.sof);
      ev_credit_err <= in_valid && !ready_history[2] && !discard;
    end
  end

  // Cell buffers

  assign take_queue = take_first ? word.queue_index : frame_queue;
  assign cell_start_valid = word_pop && take && slot == 3'd0;
  assign cell_start_queue = take_queue;

  always_ff @(posedge clk) begin
    if (word_pop && take) begin
      // A constant slice for each slot. Yosys writes a slice at a variable offset as a
      // part-select with a negative start, which Verilator places at bit 0.
      for (int k = 0; k < 8; k++) begin
        if (slot == 3'(k))
          buffer_data[fill_select][64*k +: 64] <= word.data;
      end
      if (slot == 3'd0) begin
        buffer_queue[fill_select] <= take_queue;
        buffer_first[fill_select] <= take_first;
      end
      if (completes) begin
        buffer_last[fill_select] <= word.eof || count_after == 12'd2048;
        buffer_bytes[fill_select] <= 7'({slot, 3'b000}) + 7'(word_bytes);
        buffer_frame_bytes[fill_select] <= count_after;
      end
    end
  end

  // Hand-off
  logic hand_select;
  logic [3:0] group_recent [GROUP_HOLD];
  logic [3:0] group_blocked;
  logic [3:0] candidates;
  logic [1:0] group_turn;
  logic [1:0] chosen;
  logic hand_off;
  logic [4:0] written_count;
  logic [9:0] frame_first_cell;

  always_comb begin
    group_blocked = 4'd0;
    for (int i = 0; i < GROUP_HOLD; i++)
      group_blocked = group_blocked | group_recent[i];
    candidates = hold_free & free_valid & ~group_blocked;
    chosen = group_turn;
    for (int step = 3; step >= 0; step--) begin
      logic [1:0] group;
      // The sum must stay unsigned, because a signed 2-bit index of 2 or 3
      // selects no bit of candidates.
      group = group_turn + 2'(step);
      if (candidates[group])
        chosen = group;
    end
  end

  assign hand_off = buffer_full[hand_select] && candidates != 4'd0
                    && written_count < 5'(WRITTEN_DEPTH);

  assign alloc_valid = hand_off;
  assign alloc_group = chosen;
  assign alloc_queue = buffer_queue[hand_select];
  assign alloc_last = buffer_last[hand_select];
  assign alloc_bytes = buffer_bytes[hand_select];

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_full <= 2'b00;
      fill_select <= 1'b0;
      hand_select <= 1'b0;
      group_turn <= 2'd0;
      for (int i = 0; i < GROUP_HOLD; i++)
        group_recent[i] <= 4'd0;
      load_valid <= 1'b0;
    end else begin
      if (word_pop && take && completes) begin
        buffer_full[fill_select] <= 1'b1;
        fill_select <= ~fill_select;
      end
      if (hand_off) begin
        buffer_full[hand_select] <= 1'b0;
        hand_select <= ~hand_select;
        group_turn <= chosen + 2'd1;
      end
      group_recent[0] <= hand_off ? (4'd1 << chosen) : 4'd0;
      for (int i = 1; i < GROUP_HOLD; i++)
        group_recent[i] <= group_recent[i-1];
      load_valid <= hand_off;
    end
  end

  always_ff @(posedge clk) begin
    if (hand_off) begin
      load_cell <= free_cell[chosen];
      load_data <= buffer_data[hand_select];
      if (buffer_first[hand_select])
        frame_first_cell <= free_cell[chosen];
    end
  end

  // Written cells, retired in load order
  typedef struct packed {
    logic [9:0] index;
    logic last;
    logic [3:0] queue_index;
    logic [11:0] frame_bytes;
    logic [9:0] first_cell;
  } written_t;

  written_t written [WRITTEN_DEPTH];
  logic [WRITTEN_DEPTH-1:0] written_done;
  logic [2:0] written_write;
  logic [2:0] written_read;
  logic written_pop;
  written_t retire;

  always_ff @(posedge clk) begin
    if (hand_off) begin
      written[written_write].index <= free_cell[chosen];
      written[written_write].last <= buffer_last[hand_select];
      written[written_write].queue_index <= buffer_queue[hand_select];
      written[written_write].frame_bytes <= buffer_frame_bytes[hand_select];
      written[written_write].first_cell <= buffer_first[hand_select] ? free_cell[chosen] : frame_first_cell;
    end
  end

  // Frames are offered to the scheduler from a register, so that its byte
  // counts add nothing of the retire select.
  logic offer_free;

  assign retire = written[written_read];
  assign offer_free = !publish_valid || publish_ready;
  assign written_pop = written_count != 5'd0 && written_done[written_read]
                       && (!retire.last || offer_free);

  always_ff @(posedge clk) begin
    if (reset)
      publish_valid <= 1'b0;
    else if (offer_free)
      publish_valid <= written_pop && retire.last;
  end

  always_ff @(posedge clk) begin
    if (written_pop && retire.last) begin
      publish_queue <= retire.queue_index;
      publish_bytes <= retire.frame_bytes;
      publish_first_cell <= retire.first_cell;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      written_write <= 3'd0;
      written_read <= 3'd0;
      written_count <= 5'd0;
      written_done <= '0;
    end else begin
      if (hand_off)
        written_write <= written_write + 3'd1;
      if (written_pop)
        written_read <= written_read + 3'd1;
      written_count <= written_count + 5'(hand_off) - 5'(written_pop);
      for (int i = 0; i < WRITTEN_DEPTH; i++) begin
        logic [2:0] distance;
        logic occupied;
        distance = 3'(i) - written_read;
        occupied = 5'(distance) < written_count;
        if (hand_off && written_write == 3'(i))
          written_done[i] <= 1'b0;
        else if (written_valid && occupied && written[i].index == written_cell)
          written_done[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(credited && skid_count == 5'(SKID_DEPTH) && !head_load))
        else $error("ingress skid buffer overflow");
      assert (!(hand_off && !free_valid[chosen]))
        else $error("hand-off without a free cell");
    end
  end

endmodule
