// Link manager. It hands out free cells, keeps the tail of every queue and
// the link entry of every cell (next cell of the queue, last cell of a frame,
// bytes in the cell) in four 256x32 macros, cell c in row c[9:2] of macro
// c[1:0] ^ c[3:2], so the cells of one bank group spread over all four. Free cells
// wait in a small cache per group, filled from a fresh-cell counter until
// every cell has been used once and from a free list linked through the
// entries after that, so no entry is read before it is written. Freed cells
// that the caches can't take join the list as chains in the order of their
// range, with one entry write a chain. The entry of a queue's tail is
// written only when the next cell of the queue is taken, so a read of the
// tail is served from the tail registers.
module link_manager (
  input  logic clk,
  input  logic reset,

  // Cells counted from their first word
  input  logic cell_start_valid,
  input  logic [3:0] cell_start_queue,

  // Allocation
  output logic [3:0] free_valid,
  output logic [3:0][9:0] free_cell,
  input  logic alloc_valid,
  input  logic [1:0] alloc_group,
  input  logic [3:0] alloc_queue,
  input  logic alloc_last,
  input  logic [6:0] alloc_bytes,

  // Released cells, one port per channel
  input  logic [1:0] release_valid,
  input  logic [1:0][9:0] release_cell,
  input  logic [1:0][3:0] release_queue,
  input  logic [1:0] release_follows,
  output logic [1:0] release_ready,

  // Entry reads
  input  logic [3:0] read_req,
  input  logic [3:0] read_ahead,
  input  logic [3:0][3:0] read_queue,
  input  logic [3:0][9:0] read_cell,
  output logic [3:0] read_grant,
  output logic [3:0] read_valid,
  output logic [3:0][9:0] read_next,
  output logic [3:0] read_last,
  output logic [3:0][6:0] read_bytes,

  output logic [15:0][10:0] queue_cells,
  output logic [10:0] free_cells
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

  localparam int CACHE_DEPTH = 4;

  // Tails
  logic [15:0][9:0] tail_cell;
  logic [15:0] tail_valid;
  logic [15:0] tail_last;
  logic [15:0][6:0] tail_bytes;

  // Free cell caches
  logic [3:0][CACHE_DEPTH-1:0][9:0] cache_cells;
  logic [3:0][1:0] cache_write;
  logic [3:0][1:0] cache_read;
  logic [3:0][2:0] cache_count;
  logic [3:0] cache_push;
  logic [3:0][9:0] cache_push_cell;
  logic [3:0] cache_pop;
  logic [3:0] cache_room;

  logic [10:0] fresh;
  logic fresh_left;
  logic [9:0] list_head;
  logic [10:0] list_count;
  logic fill_busy;
  logic [1:0] fill_stage;
  logic [9:0] fill_cell;
  logic [3:0] fill_reserved;

  // Macro inputs
  logic [3:0] access_enable;
  logic [3:0] access_write;
  logic [3:0][7:0] access_address;
  logic [3:0][31:0] access_data;
  logic [3:0] macro_enable;
  logic [3:0] macro_write;
  logic [3:0][7:0] macro_address;
  logic [3:0][31:0] macro_data;
  logic [3:0][31:0] macro_read;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    sram_256x32 links (
      .clk(clk),
      .chip_enable(macro_enable[m]),
      .write_enable(macro_write[m]),
      .address(macro_address[m]),
      .write_data(macro_data[m]),
      .read_data(macro_read[m])
    );
  end

  function automatic logic [31:0] entry(logic [9:0] next, logic last, logic [6:0] bytes);
    return {14'd0, bytes, last, next};
  endfunction

  // A bank group's cells differ in bits 9:2 only, so with the macro taken
  // from bits 1:0 alone the link reads and free-list writes of a range in one
  // group would all meet at one macro.
  function automatic logic [1:0] link_macro(logic [9:0] index);
    return index[1:0] ^ index[3:2];
  endfunction

  // Ingress write of the previous tail's entry, never delayed. The cache
  // gives up the cell in the cycle of the allocation; the tail registers and
  // the entry write follow one cycle later from a copy of the request, which
  // keeps the hand-off decision of ingress off the macro ports. No read can
  // need the new link in that cycle, because the cell's frame is not yet
  // published.
  logic tail_write;
  logic [9:0] tail_write_cell;
  logic [9:0] alloc_cell;
  logic [3:0] ingress_macro;
  logic taken_valid;
  logic [3:0] taken_queue;
  logic [9:0] taken_cell;
  logic taken_last;
  logic [6:0] taken_bytes;

  assign alloc_cell = cache_cells[alloc_group][cache_read[alloc_group]];

  always_ff @(posedge clk) begin
    if (reset)
      taken_valid <= 1'b0;
    else
      taken_valid <= alloc_valid;
  end

  always_ff @(posedge clk) begin
    taken_queue <= alloc_queue;
    taken_cell <= alloc_cell;
    taken_last <= alloc_last;
    taken_bytes <= alloc_bytes;
  end

  always_comb begin
    ingress_macro = 4'd0;
    if (tail_write)
      ingress_macro[link_macro(tail_write_cell)] = 1'b1;
  end

  // Release selection. A release that the cache can take, that extends its
  // channel's chain or that opens one goes ahead of one that has to wait.
  // Follow-on reads come too late in the cycle to weigh in the choice, so
  // while both channels have a release waiting the turn passes at every
  // cycle, and one whose flush loses its macro to a follow-on read lets the
  // other try in the next.
  logic release_turn;
  logic release_pick;
  logic [1:0][1:0] release_group;
  logic [1:0] release_cacheable;
  logic [1:0] release_extends;
  logic [1:0] release_opens;
  logic [1:0] release_can;
  logic [9:0] picked_cell;
  logic [3:0] picked_queue;
  logic [1:0] picked_group;

  // Fill return from the free list, one cycle after its read
  logic fill_return;
  logic [1:0] fill_group;

  assign fill_return = fill_stage == 2'd1;
  assign fill_group = fill_cell[1:0];

  always_comb begin
    for (int g = 0; g < 4; g++)
      cache_room[g] = (cache_count[g] + 3'(fill_reserved[g])) < 3'(CACHE_DEPTH);
  end

  // Chains of freed cells. A channel frees the cells of a range in their
  // order, and each cell's entry already points at the next one, so the
  // cells that the caches can't take are gathered into a chain per channel
  // and go onto the free list with one write, of the last cell's entry. A
  // chain is flushed when it reaches CHAIN_LIMIT cells, when the channel's
  // next release does not follow it, when a release of the channel went to
  // a cache, and when the list runs empty.
  localparam int CHAIN_LIMIT = 32;

  logic [1:0] chain_valid;
  logic [1:0] chain_open;
  logic [1:0][9:0] chain_head;
  logic [1:0][9:0] chain_tail;
  logic [1:0][5:0] chain_count;
  logic [1:0] flush_want;
  logic [1:0] flush_slot;
  logic [1:0] flush_ready;
  logic flush_pick;
  logic flush_turn;
  logic flush_go;
  logic [9:0] flush_cell;

  // Free-list writes and reads go straight to the macro pins in a cycle that
  // neither a registered access nor a follow-on read takes, so they never
  // cost a link read its macro cycle.
  logic release_to_cache;
  logic release_done;
  logic fill_issue;
  logic [3:0] list_open;
  logic [3:0] follow_macro;
  logic [3:0] flush_macro;
  logic [3:0] fill_macro;

  assign list_open = ~access_enable & ~follow_macro;

  // A flushed tail can be a queue's tail whose entry the ingress wrote after
  // the release. That write holds the macro as a registered access, so the
  // flush that overwrites it comes later.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      flush_want[i] = chain_valid[i] && (!chain_open[i] || chain_count[i] == 6'(CHAIN_LIMIT) || list_count == 11'd0
                                         || (release_valid[i] && !release_follows[i]));
      flush_slot[i] = flush_want[i] && !fill_busy && !access_enable[link_macro(chain_tail[i])];
    end
    flush_pick = (flush_slot == 2'b11) ? flush_turn : flush_slot[1];
    for (int i = 0; i < 2; i++)
      flush_ready[i] = flush_slot[i] && flush_pick == 1'(i);
    flush_cell = chain_tail[flush_pick];
  end

  assign flush_go = flush_slot[flush_pick] && !follow_macro[link_macro(flush_cell)];

  // A release opens a chain where its channel has none, or where the chain
  // is flushed in the same cycle.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      release_group[i] = release_cell[i][1:0];
      release_cacheable[i] = release_valid[i] && cache_room[release_group[i]]
                             && !(fill_return && fill_group == release_group[i]);
      release_extends[i] = release_valid[i] && !release_cacheable[i] && release_follows[i] && chain_valid[i]
                           && chain_open[i] && chain_count[i] != 6'(CHAIN_LIMIT) && !flush_ready[i];
      release_opens[i] = release_valid[i] && !release_cacheable[i] && !release_extends[i]
                         && (!chain_valid[i] || flush_ready[i]);
      release_can[i] = release_cacheable[i] || release_extends[i] || release_opens[i];
    end
    if (release_can == 2'b11)
      release_pick = release_turn;
    else if (release_can != 2'b00)
      release_pick = release_can[1];
    else if (release_valid == 2'b11)
      release_pick = release_turn;
    else
      release_pick = release_valid[1];
    picked_cell = release_cell[release_pick];
    picked_queue = release_queue[release_pick];
    picked_group = release_group[release_pick];
  end

  assign release_to_cache = release_cacheable[release_pick];
  assign release_done = release_to_cache || release_extends[release_pick]
                        || (release_opens[release_pick] && (!chain_valid[release_pick] || flush_go));

  // The fill waits while a chain is to be flushed, because both move the
  // list head. It must also leave room for a cell pushed into its group in
  // this cycle.
  assign fill_issue = !fresh_left && list_count != 11'd0 && !fill_busy && flush_want == 2'b00
                      && (cache_count[list_head[1:0]] + 3'(cache_push[list_head[1:0]])) < 3'(CACHE_DEPTH)
                      && list_open[link_macro(list_head)];

  always_comb begin
    flush_macro = 4'd0;
    fill_macro = 4'd0;
    if (flush_go)
      flush_macro[link_macro(flush_cell)] = 1'b1;
    if (fill_issue)
      fill_macro[link_macro(list_head)] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      chain_valid <= 2'b00;
      flush_turn <= 1'b0;
    end else begin
      if (flush_slot == 2'b11)
        flush_turn <= ~flush_turn;
      for (int i = 0; i < 2; i++) begin
        if (release_done && release_pick == 1'(i) && release_opens[i])
          chain_valid[i] <= 1'b1;
        else if (flush_go && flush_pick == 1'(i))
          chain_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (release_done && release_pick == 1'(i)) begin
        if (release_opens[i]) begin
          chain_open[i] <= 1'b1;
          chain_head[i] <= release_cell[i];
          chain_tail[i] <= release_cell[i];
          chain_count[i] <= 6'd1;
        end else if (release_extends[i]) begin
          chain_tail[i] <= release_cell[i];
          chain_count[i] <= chain_count[i] + 6'd1;
        end else begin
          chain_open[i] <= 1'b0;
        end
      end
    end
  end

  // The tail that the copy will link from, as the tail registers will hold
  // it: set by an allocation of the same queue now in its second cycle,
  // cleared by a release of that tail now.
  logic taken_tail_valid;
  logic [9:0] taken_tail_cell;
  logic alloc_after_taken;
  logic alloc_tail_released;

  assign alloc_after_taken = taken_valid && taken_queue == alloc_queue;
  assign alloc_tail_released = release_done && picked_queue == alloc_queue && tail_cell[alloc_queue] == picked_cell;

  always_ff @(posedge clk) begin
    taken_tail_valid <= alloc_after_taken || (tail_valid[alloc_queue] && !alloc_tail_released);
    taken_tail_cell <= alloc_after_taken ? taken_cell : tail_cell[alloc_queue];
  end

  assign tail_write = taken_valid && taken_tail_valid;
  assign tail_write_cell = taken_tail_cell;

  always_comb begin
    release_ready = 2'b00;
    if (release_done)
      release_ready[release_pick] = 1'b1;
  end

  // Cache pushes: fill return first, then a released cell, then a fresh cell
  logic fresh_push;

  assign fresh_push = fresh_left && cache_room[fresh[1:0]]
                      && !(fill_return && fill_group == fresh[1:0])
                      && !(release_to_cache && picked_group == fresh[1:0]);

  always_comb begin
    cache_push = 4'd0;
    cache_push_cell = '0;
    for (int g = 0; g < 4; g++) begin
      if (fill_return && fill_group == 2'(g)) begin
        cache_push[g] = 1'b1;
        cache_push_cell[g] = fill_cell;
      end else if (release_to_cache && picked_group == 2'(g)) begin
        cache_push[g] = 1'b1;
        cache_push_cell[g] = picked_cell;
      end else if (fresh_push && fresh[1:0] == 2'(g)) begin
        cache_push[g] = 1'b1;
        cache_push_cell[g] = fresh[9:0];
      end
    end
    cache_pop = 4'd0;
    if (alloc_valid)
      cache_pop[alloc_group] = 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (cache_push[g])
        cache_cells[g][cache_write[g]] <= cache_push_cell[g];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cache_write <= '0;
      cache_read <= '0;
      cache_count <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (cache_push[g])
          cache_write[g] <= cache_write[g] + 2'd1;
        if (cache_pop[g])
          cache_read[g] <= cache_read[g] + 2'd1;
        cache_count[g] <= cache_count[g] + 3'(cache_push[g]) - 3'(cache_pop[g]);
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      free_valid[g] = cache_count[g] != 3'd0;
      free_cell[g] = cache_cells[g][cache_read[g]];
    end
  end

  // Fresh counter and free list
  assign fresh_left = !fresh[10];

  always_ff @(posedge clk) begin
    if (reset) begin
      fresh <= 11'd0;
      list_head <= 10'd0;
      list_count <= 11'd0;
      fill_busy <= 1'b0;
      fill_stage <= 2'd0;
      fill_reserved <= 4'd0;
    end else begin
      if (fresh_push)
        fresh <= fresh + 11'd1;

      if (fill_issue) begin
        fill_busy <= 1'b1;
        fill_stage <= 2'd1;
        fill_cell <= list_head;
        fill_reserved[list_head[1:0]] <= 1'b1;
      end else if (fill_return) begin
        fill_busy <= 1'b0;
        fill_stage <= 2'd0;
        fill_reserved <= 4'd0;
      end

      if (fill_return)
        list_head <= macro_read[link_macro(fill_cell)][9:0];
      else if (flush_go)
        list_head <= chain_head[flush_pick];

      list_count <= list_count + (flush_go ? 11'(chain_count[flush_pick]) : 11'd0) - 11'(fill_return);
    end
  end

  // Entry reads: the tail of the queue is read from the tail registers.
  // Each client compares with a copy of its queue's tail from the cycle
  // before, which keeps the 16-way select off the macro ports. The copy is
  // safe because a cell that just became or stopped being a tail belongs to
  // no published frame, so no read asks for it. A client whose queue has
  // just changed waits one cycle for its copy.
  logic [3:0] client_tail_valid;
  logic [3:0][9:0] client_tail_cell;
  logic [3:0] client_tail_last;
  logic [3:0][6:0] client_tail_bytes;
  logic [3:0][3:0] client_tail_queue;
  logic [3:0] client_tail_ready;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      client_tail_valid[i] <= tail_valid[read_queue[i]];
      client_tail_cell[i] <= tail_cell[read_queue[i]];
      client_tail_last[i] <= tail_last[read_queue[i]];
      client_tail_bytes[i] <= tail_bytes[read_queue[i]];
      client_tail_queue[i] <= read_queue[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++)
      client_tail_ready[i] = client_tail_queue[i] == read_queue[i];
  end

  logic [3:0] bypass;
  logic [3:0] follow_want;
  logic [3:0] follow_open;
  logic [3:0] follow;
  logic [3:0] wants_macro;
  logic [1:0] read_turn;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      bypass[i] = read_req[i] && client_tail_ready[i] && client_tail_valid[i] && client_tail_cell[i] == read_cell[i];
      wants_macro[i] = read_req[i] && client_tail_ready[i] && !bypass[i];
    end
  end

  logic [3:0] macro_taken;
  logic [3:0] client_grant;
  logic [3:0][1:0] client_macro;

  always_comb begin
    macro_taken = ingress_macro;
    client_grant = 4'd0;
    // Scans (odd clients) first, because a scan holds its queue locked
    for (int step = 0; step < 4; step++) begin
      int i;
      i = (step < 2) ? ((int'(read_turn[0]) + step) % 2) * 2 + 1 : ((int'(read_turn[0]) + step) % 2) * 2;
      if (wants_macro[i] && !follow_want[i] && !macro_taken[link_macro(read_cell[i])]) begin
        client_grant[i] = 1'b1;
        macro_taken[link_macro(read_cell[i])] = 1'b1;
      end
    end
    for (int i = 0; i < 4; i++)
      client_macro[i] = link_macro(read_cell[i]);
  end

  assign read_grant = client_grant | bypass | follow;

  always_ff @(posedge clk) begin
    if (reset)
      read_turn <= 2'd0;
    else if (client_grant != 4'd0)
      read_turn <= read_turn + 2'd1;
  end

  // Macro input registers
  logic [3:0] client_hit;
  logic [3:0][7:0] client_row;

  always_comb begin
    client_hit = 4'd0;
    client_row = '0;
    for (int i = 0; i < 4; i++) begin
      if (client_grant[i]) begin
        client_hit[client_macro[i]] = 1'b1;
        client_row[client_macro[i]] = read_cell[i][9:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_enable <= 4'd0;
      access_write <= 4'd0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        access_enable[m] <= ingress_macro[m] || client_hit[m];
        access_write[m] <= ingress_macro[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (ingress_macro[m]) begin
        access_address[m] <= tail_write_cell[9:2];
        access_data[m] <= entry(taken_cell, tail_last[taken_queue], tail_bytes[taken_queue]);
      end else begin
        access_address[m] <= client_row[m];
      end
    end
  end

  // Read responses, three cycles after the grant or two after a follow-on read
  logic [3:0] pending_valid;
  logic [3:0] pending_bypass;
  logic [3:0][1:0] pending_macro;
  logic [3:0][31:0] pending_tail;
  logic [3:0] landing_valid;
  logic [3:0] landing_bypass;
  logic [3:0][1:0] landing_macro;
  logic [3:0][31:0] landing_tail;
  logic [3:0][31:0] response;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 4'd0;
      landing_valid <= 4'd0;
      read_valid <= 4'd0;
    end else begin
      pending_valid <= client_grant | bypass;
      landing_valid <= pending_valid | follow;
      read_valid <= landing_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      pending_bypass[i] <= bypass[i];
      pending_macro[i] <= client_macro[i];
      pending_tail[i] <= entry(10'd0, client_tail_last[i], client_tail_bytes[i]);
      landing_bypass[i] <= pending_bypass[i] && !follow[i];
      landing_macro[i] <= follow[i] ? link_macro(response[i][9:0]) : pending_macro[i];
      landing_tail[i] <= pending_tail[i];
      response[i] <= landing_bypass[i] ? landing_tail[i] : macro_read[landing_macro[i]];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_next[i] = response[i][9:0];
      read_last[i] = response[i][10];
      read_bytes[i] = response[i][17:11];
    end
  end

  // Follow-on reads. A response whose client has flagged that its range goes
  // on past the cell reads the next entry in the same cycle, with the row
  // driven from the response register straight to the macro pins. That is
  // allowed only in a cycle in which the macro has no registered access, or
  // reads the same row, and only for a cell that is not the queue's tail, so
  // the ingress writes keep their slot and the tail rule holds. A client
  // whose macro is taken asks through the arbitration in the same cycle,
  // and one that loses its macro to another follow-on read asks in the
  // next, which keeps the arbitration off the order below.
  //
  // Scans go first, the two channels taking turns from cycle to cycle. Two
  // chases that follow on every 2 cycles meet in cycles of one parity only,
  // so one channel wins all their meetings until they fall out of step. A
  // walk reads the links only for a range without a scan, or after its scan
  // has stopped filling the list.
  logic [3:0][7:0] follow_row;
  logic [3:0] follow_tail;
  logic [3:0][1:0] follow_at;
  logic [3:0][3:0] same_macro;
  logic [1:0][3:0] order_open;
  logic follow_turn;

  always_ff @(posedge clk) begin
    if (reset)
      follow_turn <= 1'b0;
    else
      follow_turn <= ~follow_turn;
  end

  // Candidates, each against the registered access of its macro
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      follow_at[i] = link_macro(response[i][9:0]);
      follow_want[i] = read_ahead[i] && read_valid[i] && client_tail_ready[i]
                       && (!access_enable[follow_at[i]]
                           || (!access_write[follow_at[i]] && access_address[follow_at[i]] == response[i][9:2]));
      follow_tail[i] = client_tail_valid[i] && client_tail_cell[i] == response[i][9:0];
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++)
        same_macro[i][j] = follow_at[i] == follow_at[j];
    end
  end

  // One follow-on read a macro, in both orders
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      int first_scan;
      int second_scan;
      int first_walk;
      int second_walk;
      first_scan = t * 2 + 1;
      second_scan = 3 - t * 2;
      first_walk = t * 2;
      second_walk = 2 - t * 2;
      order_open[t][first_scan] = follow_want[first_scan];
      order_open[t][second_scan] = follow_want[second_scan]
                                   && !(follow_want[first_scan] && same_macro[second_scan][first_scan]);
      order_open[t][first_walk] = follow_want[first_walk]
                                  && !(order_open[t][first_scan] && same_macro[first_walk][first_scan])
                                  && !(order_open[t][second_scan] && same_macro[first_walk][second_scan]);
      order_open[t][second_walk] = follow_want[second_walk]
                                   && !(order_open[t][first_scan] && same_macro[second_walk][first_scan])
                                   && !(order_open[t][second_scan] && same_macro[second_walk][second_scan])
                                   && !(order_open[t][first_walk] && same_macro[second_walk][first_walk]);
    end
  end

  always_comb begin
    follow_open = order_open[follow_turn];
    follow_macro = 4'd0;
    follow_row = '0;
    for (int i = 0; i < 4; i++) begin
      follow[i] = follow_open[i] && !follow_tail[i];
      if (follow[i]) begin
        follow_macro[follow_at[i]] = 1'b1;
        follow_row[follow_at[i]] = response[i][9:2];
      end
    end
  end

  // Macro pins
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_enable[m] = access_enable[m] || follow_macro[m] || flush_macro[m] || fill_macro[m];
      macro_write[m] = (access_enable[m] && access_write[m]) || flush_macro[m];
      if (follow_macro[m])
        macro_address[m] = follow_row[m];
      else if (access_enable[m])
        macro_address[m] = access_address[m];
      else if (flush_slot != 2'b00)
        macro_address[m] = flush_cell[9:2];
      else
        macro_address[m] = list_head[9:2];
      macro_data[m] = access_enable[m] ? access_data[m] : entry(list_head, 1'b0, 7'd0);
    end
  end

  // Tails
  always_ff @(posedge clk) begin
    if (reset) begin
      tail_valid <= 16'd0;
    end else begin
      for (int q = 0; q < 16; q++) begin
        if (taken_valid && taken_queue == 4'(q))
          tail_valid[q] <= 1'b1;
        else if (release_done && picked_queue == 4'(q) && tail_cell[q] == picked_cell)
          tail_valid[q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taken_valid) begin
      tail_cell[taken_queue] <= taken_cell;
      tail_last[taken_queue] <= taken_last;
      tail_bytes[taken_queue] <= taken_bytes;
    end
  end

  // Counts. A release leaves the counts one cycle after it is taken, which
  // keeps the release choice off the count adders; a count that is one
  // high for a cycle only makes the limit check at ingress stricter.
  logic released;
  logic [3:0] released_queue;

  always_ff @(posedge clk) begin
    if (reset)
      released <= 1'b0;
    else
      released <= release_done;
    released_queue <= picked_queue;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_turn <= 1'b0;
      queue_cells <= '0;
      free_cells <= 11'd1024;
    end else begin
      if (release_valid == 2'b11)
        release_turn <= ~release_turn;
      for (int q = 0; q < 16; q++) begin
        queue_cells[q] <= queue_cells[q] + 11'(cell_start_valid && cell_start_queue == 4'(q))
                          - 11'(released && released_queue == 4'(q));
      end
      free_cells <= free_cells - 11'(cell_start_valid) + 11'(released);
    end
  end

  // Ownership checks
  function automatic logic cached(logic [9:0] index);
    logic found;
    found = 1'b0;
    for (int g = 0; g < 4; g++) begin
      for (int k = 0; k < CACHE_DEPTH; k++) begin
        if (3'(k) < cache_count[g] && cache_cells[g][2'(cache_read[g] + 2'(k))] == index)
          found = 1'b1;
      end
    end
    return found;
  endfunction

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(alloc_valid && cache_count[alloc_group] == 3'd0))
        else $error("allocation from an empty cache");
      assert (!(release_done && cached(picked_cell)))
        else $error("release of a cell that is already free");
      assert (!(release_done && list_count != 11'd0 && list_head == picked_cell))
        else $error("release of the free list head");
      for (int i = 0; i < 2; i++) begin
        assert (!(release_done && chain_valid[i] && (chain_head[i] == picked_cell || chain_tail[i] == picked_cell)))
          else $error("release of a cell that is already in a chain");
        assert (!(chain_valid[i] && (chain_count[i] == 6'd0 || chain_count[i] > 6'(CHAIN_LIMIT))))
          else $error("chain length out of range");
      end
      assert (!(flush_go && fill_busy))
        else $error("chain flushed while a fill is in flight");
      assert (list_count + 11'(chain_valid[0] ? chain_count[0] : 6'd0) + 11'(chain_valid[1] ? chain_count[1] : 6'd0) <= 11'd1024)
        else $error("more cells in the free list and chains than the buffer holds");
      assert (!(released && queue_cells[released_queue] == 11'd0))
        else $error("release from a queue that holds no cell");
      assert (!(cell_start_valid && free_cells == 11'd0 && !released))
        else $error("cell counted with no cell free");
      assert (free_cells <= 11'd1024)
        else $error("more free cells than the buffer holds");
      for (int g = 0; g < 4; g++) begin
        assert (!(cache_push[g] && !cache_pop[g] && cache_count[g] == 3'(CACHE_DEPTH)))
          else $error("free cell cache overflow");
      end
      for (int i = 0; i < 4; i++) begin
        assert (!(follow[i] && !read_req[i]))
          else $error("follow-on read without a request");
        assert (!(follow[i] && pending_valid[i]))
          else $error("follow-on read with a read of the client in flight");
      end
    end
  end

endmodule
