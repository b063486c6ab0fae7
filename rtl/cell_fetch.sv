// Cell fetch of a channel. A reservation gives a start position and a length
// in bytes. A scan follows the link entries of the range cell by cell and
// finds where it ends, which gives the queue's next position, and it hands
// each entry to the walk through a short list. The walk turns the entries into
// cell records, reading the links itself only for a range that is not scanned,
// and the issue stage requests the stripes that hold bytes of the range, in the
// channel's phase and only while the quantum buffer has room for what the
// stripe will push. Cells whose last byte the range covers are released when
// their read has landed; a shared first cell waits until the other channel's
// earlier reservation of the queue has landed all its reads.
module cell_fetch
  import calypso_pkg::*;
#(
  parameter int CHANNEL = 0,
  parameter int CAPACITY = QUANTUM_CAPACITY
) (
  input  logic clk,
  input  logic reset,

  // Reservation
  input  logic start_valid,
  input  logic [3:0] start_queue,
  input  logic [15:0] start_bytes,
  input  logic [9:0] start_cell,
  input  logic [5:0] start_offset,
  input  logic start_scan,
  input  logic [1:0] start_wait_other,
  input  logic other_done,
  input  logic [3:0] other_done_queue,
  input  logic [1:0] other_queue_valid,
  input  logic [1:0][3:0] other_queue,
  output logic fetch_done,
  output logic [3:0] fetch_done_queue,
  output logic busy,
  output logic idle,

  // Position scan
  output logic scan_done,
  output logic [3:0] scan_done_queue,
  output logic [9:0] scan_end_cell,
  output logic [5:0] scan_end_offset,
  output logic scan_end_frame_start,

  // Link reads
  output logic walk_req,
  output logic walk_ahead,
  output logic [3:0] walk_queue,
  output logic [9:0] walk_cell,
  input  logic walk_grant,
  input  logic walk_valid,
  input  logic [9:0] walk_next,
  input  logic walk_last,
  input  logic [6:0] walk_bytes,

  output logic scan_req,
  output logic scan_ahead,
  output logic [3:0] scan_queue,
  output logic [9:0] scan_cell,
  input  logic scan_grant,
  input  logic scan_valid,
  input  logic [9:0] scan_next,
  input  logic scan_last,
  input  logic [6:0] scan_bytes,

  // Stripe reads
  input  logic phase,
  output logic rd_req,
  output logic [9:0] rd_cell,
  output logic [1:0] rd_access,
  input  logic land,
  input  logic [3:0] write_waiting,
  output logic [$clog2(STRIPE_BYTES)-1:0] land_offset,
  output logic [$clog2(STRIPE_BYTES):0] land_count,
  output logic land_frame_end,
  output logic land_range_end,
  input  logic quantum_pop,

  // Cell release
  output logic release_valid,
  output logic [9:0] release_cell,
  output logic [3:0] release_queue,
  output logic release_follows,
  input  logic release_ready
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

  localparam int SHIFT = $clog2(STRIPE_BYTES);
  localparam int COUNT_BITS = SHIFT + 1;
  localparam int CREDIT_BITS = $clog2(CAPACITY) + 1;

  // Reservations wait in order for the walk. A range whose first cell is
  // shared with earlier reservations of the other channel counts their
  // completions down before that cell is released.
  typedef struct packed {
    logic [3:0] queue_index;
    logic [15:0] bytes;
    logic [9:0] cell_index;
    logic [5:0] offset;
    logic scanned;
    logic scan_tag;
    logic limited;
    logic [4:0] limit;
    logic [1:0] wait_left;
  } reservation_t;

  reservation_t pending [2];
  logic [1:0] pending_count;
  logic pending_read;
  logic pending_write;
  logic reader_active;
  logic reader_load;
  logic [3:0] range_queue;
  logic [1:0] wait_left;
  logic other_match_range;
  logic scan_tag;
  logic drop_pending;
  logic [4:0] scan_pushed;

  function automatic logic [1:0] count_down(logic [1:0] left, logic [3:0] queue_index, logic done,
                                            logic [3:0] done_queue);
    return (done && done_queue == queue_index && left != 2'd0) ? left - 2'd1 : left;
  endfunction

  assign reader_load = !reader_active && pending_count != 2'd0;
  assign other_match_range = other_done && other_done_queue == range_queue;

  always_ff @(posedge clk) begin
    if (start_valid) begin
      pending[pending_write].queue_index <= start_queue;
      pending[pending_write].bytes <= start_bytes;
      pending[pending_write].cell_index <= start_cell;
      pending[pending_write].offset <= start_offset;
      pending[pending_write].scanned <= start_scan;
      pending[pending_write].scan_tag <= start_scan ? ~scan_tag : scan_tag;
      pending[pending_write].limited <= 1'b0;
    end
    if (drop_pending) begin
      pending[~pending_write].limited <= 1'b1;
      pending[~pending_write].limit <= scan_pushed + 5'(entry_push);
    end
    for (int i = 0; i < 2; i++) begin
      if (start_valid && pending_write == 1'(i))
        pending[i].wait_left <= count_down(start_wait_other, start_queue, other_done, other_done_queue);
      else
        pending[i].wait_left <= count_down(pending[i].wait_left, pending[i].queue_index, other_done,
                                           other_done_queue);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_count <= 2'd0;
      pending_read <= 1'b0;
      pending_write <= 1'b0;
    end else begin
      if (start_valid)
        pending_write <= ~pending_write;
      if (reader_load)
        pending_read <= ~pending_read;
      pending_count <= pending_count + 2'(start_valid) - 2'(reader_load);
    end
  end

  // Walk
  localparam int RECORDS = 4;

  logic walk_active;
  logic walk_pending;
  logic walk_step;
  logic [9:0] walk_at;
  logic [5:0] walk_lo;
  logic [16:0] walk_rem;
  logic walk_first;
  logic walk_scanned;
  logic walk_tag;
  logic walk_source_valid;
  logic [9:0] walk_source_next;
  logic walk_source_last;
  logic [6:0] walk_source_bytes;

  // Cell records
  typedef struct packed {
    logic [9:0] index;
    logic release_cell;
    logic inner;
    logic frame_end;
    logic range_end;
    logic shared;
    logic [1:0] first_access;
    logic [1:0] last_access;
    logic [SHIFT-1:0] first_lo;
    logic [SHIFT-1:0] last_hi;
  } record_t;

  record_t records [RECORDS];
  logic [2:0] record_count;
  logic [1:0] record_read;
  logic [1:0] record_write;
  logic record_push;
  logic record_pop;

  // Entries of a scanned range come from the scan's list, one a cycle while a
  // record slot is free. When one of the other channel's next two grants is
  // for the queue that we scan and walk, it may wait for the end of our
  // range, so the scan stops filling the list and runs on alone, and the walk
  // reads the links itself once it has taken the entries that the list still
  // holds.
  localparam int ENTRIES = 16;
  localparam int ENTRY_BITS = $clog2(ENTRIES);

  typedef struct packed {
    logic [9:0] next;
    logic last;
    logic [6:0] bytes;
  } entry_t;

  entry_t entries [ENTRIES];
  logic [ENTRY_BITS-1:0] entry_write;
  logic [ENTRY_BITS-1:0] entry_read;
  logic [ENTRY_BITS:0] entry_count;
  logic entry_push;
  logic entry_pop;
  entry_t entry_head;

  assign entry_head = entries[entry_read];

  logic scan_hurry;
  logic scan_dropping;
  logic [ENTRY_BITS:0] entries_left;
  logic drop_start;
  logic drop_walk;
  logic walk_limited;
  logic walk_switch;

  always_comb begin
    if (walk_scanned) begin
      walk_source_valid = entry_count != '0 && record_count != 3'(RECORDS) && (!walk_limited || entries_left != '0);
      walk_source_next = entry_head.next;
      walk_source_last = entry_head.last;
      walk_source_bytes = entry_head.bytes;
    end else begin
      walk_source_valid = walk_valid;
      walk_source_next = walk_next;
      walk_source_last = walk_last;
      walk_source_bytes = walk_bytes;
    end
  end

  logic [6:0] walk_avail;
  logic walk_ends;
  logic walk_goes_on;
  logic [6:0] walk_hi;
  logic [6:0] walk_hi_last;
  record_t walk_record;

  // Without a scan the walk reads the links. The next entry is requested in
  // the cycle its pointer arrives, but only once the range is known to go on
  // past the cell that returns, so that no entry outside the range is read.
  // Every entry requested has a record slot. walk_ahead says so a cycle early
  // when the range goes past the cell even if it is full, so that the link
  // manager can read that entry straight from its response register.
  // Otherwise the cell's byte count decides, and the request goes through
  // the arbitration.
  assign walk_step = walk_source_valid && walk_active;
  assign entry_pop = walk_step && walk_scanned;
  assign walk_queue = range_queue;
  assign walk_cell = walk_step ? walk_next : walk_at;
  assign walk_goes_on = !walk_ends && record_count < 3'(RECORDS - 1);
  assign walk_req = walk_active && !walk_scanned
                    && (walk_step ? walk_ahead || walk_goes_on : !walk_pending && record_count != 3'(RECORDS));

  assign walk_avail = walk_source_bytes - 7'(walk_lo);
  assign walk_ends = walk_rem <= 17'(walk_avail);
  assign walk_hi = walk_ends ? 7'(walk_lo) + walk_rem[6:0] : walk_source_bytes;
  assign walk_hi_last = walk_hi - 7'd1;

  always_comb begin
    walk_record.index = walk_at;
    walk_record.release_cell = walk_hi == walk_source_bytes;
    walk_record.inner = !walk_first;
    walk_record.frame_end = walk_source_last && walk_hi == walk_source_bytes;
    walk_record.range_end = walk_ends;
    walk_record.shared = walk_first && walk_lo != 6'd0;
    walk_record.first_access = 2'(7'(walk_lo) >> SHIFT);
    walk_record.last_access = 2'(walk_hi_last >> SHIFT);
    walk_record.first_lo = walk_lo[SHIFT-1:0];
    walk_record.last_hi = walk_hi_last[SHIFT-1:0];
  end

  assign record_push = walk_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b0;
      walk_pending <= 1'b0;
    end else begin
      if (reader_load)
        walk_active <= 1'b1;
      else if (walk_step && walk_ends)
        walk_active <= 1'b0;
      if (walk_req && walk_grant)
        walk_pending <= 1'b1;
      else if (walk_valid)
        walk_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reader_load) begin
      walk_at <= pending[pending_read].cell_index;
      walk_lo <= pending[pending_read].offset;
      walk_rem <= 17'(pending[pending_read].bytes);
      walk_first <= 1'b1;
      walk_tag <= pending[pending_read].scan_tag;
    end else if (walk_step && !walk_ends) begin
      walk_at <= walk_source_next;
      walk_lo <= 6'd0;
      walk_rem <= walk_rem - 17'(walk_avail);
      walk_first <= 1'b0;
    end
  end

  // A cell holds at most 64 bytes, so more than that beyond the start offset
  // means the range goes on. The flag lags the count by a cycle, and the
  // entry it is used with returns at least 2 cycles after the count moved.
  // The record slot is counted as it will stand in the next cycle.
  always_ff @(posedge clk) begin
    walk_ahead <= walk_active && !walk_scanned && walk_rem > 17'(7'd64 - 7'(walk_lo))
                  && (record_count + 3'(record_push) - 3'(record_pop)) < 3'(RECORDS - 1);
  end

  always_ff @(posedge clk) begin
    if (record_push)
      records[record_write] <= walk_record;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_read <= 2'd0;
      record_write <= 2'd0;
      record_count <= 3'd0;
    end else begin
      if (record_push)
        record_write <= record_write + 2'd1;
      if (record_pop)
        record_read <= record_read + 2'd1;
      record_count <= record_count + 3'(record_push) - 3'(record_pop);
    end
  end

  // Stripe issue
  record_t head;
  logic [1:0] access;
  logic access_started;
  logic [SHIFT-1:0] sub_lo;
  logic [SHIFT-1:0] sub_last;
  logic [COUNT_BITS-1:0] sub_count;
  logic [1:0] this_access;
  logic is_last_access;
  logic [2:0] residue;
  logic [COUNT_BITS:0] residue_total;
  logic [CREDIT_BITS-1:0] pushes;
  logic [CREDIT_BITS-1:0] credit_room;
  logic [3:0] meta_count;
  logic [3:0] release_count;
  logic issue;

  // The access range and the byte bounds of a record are worked out as it is
  // pushed, to keep them off the issue decision.
  assign head = records[record_read];
  assign this_access = access_started ? access : head.first_access;
  assign is_last_access = this_access == head.last_access;
  assign sub_lo = access_started ? '0 : head.first_lo;
  assign sub_last = is_last_access ? head.last_hi : '1;
  assign sub_count = COUNT_BITS'(sub_last) - COUNT_BITS'(sub_lo) + COUNT_BITS'(1);
  assign residue_total = (COUNT_BITS+1)'(residue) + (COUNT_BITS+1)'(sub_count);

  // Quanta that this stripe will push, the flush of a range end included
  always_comb begin
    pushes = CREDIT_BITS'(residue_total >> 3);
    if (head.range_end && is_last_access && residue_total[2:0] != 3'd0)
      pushes = pushes + CREDIT_BITS'(1);
  end

  // A channel issues at most every other cycle, so the stripe of the next
  // issue is worked out in our own phase, when we never issue, and
  // registered. The issue decision in the cycle before our phase then only
  // compares the registered figures. A record pushed into an empty list
  // waits for the next pair of cycles.
  typedef struct packed {
    logic valid;
    logic [CREDIT_BITS-1:0] pushes;
    logic last_access;
    logic [1:0] this_access;
    logic [2:0] residue;
    logic [9:0] index;
    logic [SHIFT-1:0] offset;
    logic [COUNT_BITS-1:0] count;
    logic frame_end;
    logic range_end;
    logic release_cell;
    logic inner;
    logic shared;
    logic group_held;
  } candidate_t;

  candidate_t candidate;

  always_ff @(posedge clk) begin
    if (reset)
      candidate.valid <= 1'b0;
    else
      candidate.valid <= phase == 1'(CHANNEL) && record_count != 3'd0;
  end

  always_ff @(posedge clk) begin
    candidate.pushes <= pushes;
    candidate.last_access <= is_last_access;
    candidate.this_access <= this_access;
    candidate.residue <= (head.range_end && is_last_access) ? 3'd0 : residue_total[2:0];
    candidate.index <= head.index;
    candidate.offset <= sub_lo;
    candidate.count <= sub_count;
    candidate.frame_end <= head.frame_end && is_last_access;
    candidate.range_end <= head.range_end && is_last_access;
    candidate.release_cell <= head.release_cell && is_last_access;
    candidate.inner <= head.inner;
    candidate.shared <= head.shared;
    // slot left to a write that the arbiter flags as waiting
    candidate.group_held <= write_waiting[head.index[1:0]];
  end

  // The phase keeps at most 3 stripes in flight, which the read list holds.
  assign issue = phase != 1'(CHANNEL) && candidate.valid
                 && !candidate.group_held
                 && candidate.pushes <= credit_room
                 && (meta_count + release_count) <= 4'd6;
  assign record_pop = issue && candidate.last_access;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_started <= 1'b0;
      access <= 2'd0;
      residue <= 3'd0;
      rd_req <= 1'b0;
    end else begin
      rd_req <= issue;
      if (issue) begin
        if (candidate.last_access) begin
          access_started <= 1'b0;
        end else begin
          access_started <= 1'b1;
          access <= candidate.this_access + 2'd1;
        end
        residue <= candidate.residue;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_cell <= candidate.index;
      rd_access <= candidate.this_access;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      credit_room <= CREDIT_BITS'(CAPACITY);
    else
      credit_room <= credit_room - (issue ? candidate.pushes : '0) + CREDIT_BITS'(quantum_pop);
  end

  // Reads in flight
  typedef struct packed {
    logic [SHIFT-1:0] offset;
    logic [COUNT_BITS-1:0] count;
    logic frame_end;
    logic range_end;
    logic release_cell;
    logic inner;
    logic shared;
    logic [9:0] index;
  } meta_t;

  meta_t meta [4];
  logic [1:0] meta_write;
  logic [1:0] meta_read;
  meta_t meta_head;

  always_ff @(posedge clk) begin
    if (issue) begin
      meta[meta_write].offset <= candidate.offset;
      meta[meta_write].count <= candidate.count;
      meta[meta_write].frame_end <= candidate.frame_end;
      meta[meta_write].range_end <= candidate.range_end;
      meta[meta_write].release_cell <= candidate.release_cell;
      meta[meta_write].inner <= candidate.inner;
      meta[meta_write].shared <= candidate.shared;
      meta[meta_write].index <= candidate.index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      meta_write <= 2'd0;
      meta_read <= 2'd0;
      meta_count <= 4'd0;
    end else begin
      if (issue)
        meta_write <= meta_write + 2'd1;
      if (land)
        meta_read <= meta_read + 2'd1;
      meta_count <= meta_count + 4'(issue) - 4'(land);
    end
  end

  assign meta_head = meta[meta_read];
  assign land_offset = meta_head.offset;
  assign land_count = meta_head.count;
  assign land_frame_end = meta_head.frame_end;
  assign land_range_end = meta_head.range_end;

  // Reservation bookkeeping
  always_ff @(posedge clk) begin
    if (reset) begin
      reader_active <= 1'b0;
      fetch_done <= 1'b0;
    end else begin
      fetch_done <= land && meta_head.range_end;
      if (reader_load)
        reader_active <= 1'b1;
      else if (land && meta_head.range_end)
        reader_active <= 1'b0;
    end
  end

  // The link manager grants a walk only when this select equals its own copy
  // from the cycle before. We reset the select, so that the grant is never
  // unknown in a four-state run before the first range.
  always_ff @(posedge clk) begin
    if (reset)
      range_queue <= 4'd0;
    else if (reader_load)
      range_queue <= pending[pending_read].queue_index;
  end

  always_ff @(posedge clk) begin
    if (reader_load) begin
      wait_left <= count_down(pending[pending_read].wait_left, pending[pending_read].queue_index, other_done,
                              other_done_queue);
    end else begin
      wait_left <= count_down(wait_left, range_queue, other_done, other_done_queue);
    end
    fetch_done_queue <= range_queue;
  end

  // Released and deferred cells
  logic still_waiting;
  logic land_release;
  logic land_defer;

  assign still_waiting = wait_left > 2'(other_match_range);
  assign land_release = land && meta_head.release_cell && !(meta_head.shared && still_waiting);
  assign land_defer = land && meta_head.release_cell && meta_head.shared && still_waiting;

  logic [9:0] deferred_cell [4];
  logic [3:0] deferred_queue [4];
  logic [3:0][1:0] deferred_waiting;
  logic [3:0] deferred_valid;
  logic [3:0] deferred_ended;
  logic [1:0] deferred_write;
  logic [1:0] deferred_read;
  logic [2:0] deferred_count;
  logic deferred_release;

  // A held cell waits for the other channel's reservations of its own queue,
  // and those land in the other channel's order, not in ours. So we release
  // any held cell whose wait has ended, the lowest slot first, and a new
  // held cell takes the lowest free slot.
  always_comb begin
    deferred_write = 2'd0;
    deferred_read = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      deferred_ended[i] = deferred_valid[i] && deferred_waiting[i] == 2'd0;
      if (!deferred_valid[i])
        deferred_write = 2'(i);
      if (deferred_ended[i])
        deferred_read = 2'(i);
    end
  end

  assign deferred_release = deferred_ended != 4'd0 && !land_release && (meta_count + release_count) <= 4'd7;

  always_ff @(posedge clk) begin
    if (land_defer) begin
      deferred_cell[deferred_write] <= meta_head.index;
      deferred_queue[deferred_write] <= range_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      deferred_valid <= 4'd0;
      deferred_count <= 3'd0;
      deferred_waiting <= '0;
    end else begin
      deferred_count <= deferred_count + 3'(land_defer) - 3'(deferred_release);
      for (int i = 0; i < 4; i++) begin
        if (land_defer && deferred_write == 2'(i))
          deferred_valid[i] <= 1'b1;
        else if (deferred_release && deferred_read == 2'(i))
          deferred_valid[i] <= 1'b0;
      end
      for (int i = 0; i < 4; i++) begin
        if (land_defer && deferred_write == 2'(i))
          deferred_waiting[i] <= wait_left - 2'(other_match_range);
        else
          deferred_waiting[i] <= count_down(deferred_waiting[i], deferred_queue[i], other_done, other_done_queue);
      end
    end
  end

  logic [9:0] release_cells [8];
  logic [3:0] release_queues [8];
  logic [7:0] release_chained;
  logic [2:0] release_write;
  logic [2:0] release_read;
  logic release_push;
  logic release_pop;

  // The link manager takes released cells from a register, not from the
  // list select.
  assign release_push = land_release || deferred_release;
  assign release_pop = release_count != 4'd0 && (!release_valid || release_ready);

  // A released cell follows the one released before it when that one is the
  // cell before it in the same range. The earlier cell's link entry then
  // points at this one, so the link manager can free both as one chain.
  // Lands come in record order, and only a held first cell or a deferred
  // release can come between two cells of a range.
  logic chainable;

  always_ff @(posedge clk) begin
    if (reset)
      chainable <= 1'b0;
    else if (land_release)
      chainable <= 1'b1;
    else if (land_defer || deferred_release)
      chainable <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (release_push) begin
      release_cells[release_write] <= land_release ? meta_head.index : deferred_cell[deferred_read];
      release_queues[release_write] <= land_release ? range_queue : deferred_queue[deferred_read];
      release_chained[release_write] <= land_release && meta_head.inner && chainable;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_write <= 3'd0;
      release_read <= 3'd0;
      release_count <= 4'd0;
    end else begin
      if (release_push)
        release_write <= release_write + 3'd1;
      if (release_pop)
        release_read <= release_read + 3'd1;
      release_count <= release_count + 4'(release_push) - 4'(release_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      release_valid <= 1'b0;
    else if (!release_valid || release_ready)
      release_valid <= release_count != 4'd0;
  end

  always_ff @(posedge clk) begin
    if (release_pop) begin
      release_cell <= release_cells[release_read];
      release_queue <= release_queues[release_read];
      release_follows <= release_chained[release_read];
    end
  end

  // Position scan. The next entry is requested in the cycle its pointer
  // arrives, as a follow-on read when the range is known to go past the cell
  // even if the cell is full (scan_far), and otherwise through the
  // arbitration once the cell's byte count shows that the range goes on, so
  // the scan never reads an entry past the end of its range, which may not be
  // written yet. The scan waits while the entry list has no room for the
  // entry that it would read, which keeps it at most ENTRIES cells ahead of
  // the walk.
  logic scan_active;
  logic scan_pending;
  logic [9:0] scan_at;
  logic [5:0] scan_lo;
  logic [16:0] scan_rem;
  logic [6:0] scan_avail;
  logic scan_step;
  logic scan_far;
  logic scan_goes_on;

  always_ff @(posedge clk) begin
    if (reset)
      scan_queue <= 4'd0;
    else if (start_valid && start_scan)
      scan_queue <= start_queue;
  end

  assign scan_step = scan_valid && scan_active;
  assign scan_cell = scan_step ? scan_next : scan_at;
  assign scan_req = scan_active && ((!scan_pending && (scan_dropping || entry_count < (ENTRY_BITS+1)'(ENTRIES)))
                                    || (scan_step && scan_goes_on
                                        && (scan_dropping || entry_count < (ENTRY_BITS+1)'(ENTRIES - 1))));
  assign scan_ahead = scan_active && scan_far && (scan_dropping || entry_count < (ENTRY_BITS+1)'(ENTRIES - 1));
  assign entry_push = scan_step && !scan_dropping;

  always_ff @(posedge clk) begin
    if (entry_push)
      entries[entry_write] <= '{next: scan_next, last: scan_last, bytes: scan_bytes};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_write <= '0;
      entry_read <= '0;
      entry_count <= '0;
    end else begin
      if (entry_push)
        entry_write <= entry_write + 1'b1;
      if (entry_pop)
        entry_read <= entry_read + 1'b1;
      entry_count <= entry_count + (ENTRY_BITS+1)'(entry_push) - (ENTRY_BITS+1)'(entry_pop);
    end
  end
  assign scan_avail = scan_bytes - 7'(scan_lo);
  // Without scan_far the range lies within 64 bytes of the cell's start
  assign scan_goes_on = scan_far || scan_rem[6:0] > scan_avail;

  // scan_far follows the position a cycle late. That is safe because a link
  // response comes at least two cycles after its request.
  always_ff @(posedge clk) begin
    scan_far <= 17'(scan_lo) + scan_rem > 17'd64;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_active <= 1'b0;
      scan_pending <= 1'b0;
      scan_done <= 1'b0;
    end else begin
      scan_done <= 1'b0;
      if (start_valid && start_scan)
        scan_active <= 1'b1;
      else if (scan_step && scan_rem <= 17'(scan_avail)) begin
        scan_active <= 1'b0;
        scan_done <= 1'b1;
      end
      if (scan_req && scan_grant)
        scan_pending <= 1'b1;
      else if (scan_valid)
        scan_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      scan_at <= start_cell;
      scan_lo <= start_offset;
      scan_rem <= 17'(start_bytes);
    end else if (scan_step) begin
      if (scan_rem < 17'(scan_avail)) begin
        scan_end_cell <= scan_at;
        scan_end_offset <= scan_lo + scan_rem[5:0];
        scan_end_frame_start <= 1'b0;
      end else if (scan_rem == 17'(scan_avail)) begin
        scan_end_cell <= scan_next;
        scan_end_offset <= 6'd0;
        scan_end_frame_start <= scan_last;
      end else begin
        scan_at <= scan_next;
        scan_lo <= 6'd0;
        scan_rem <= scan_rem - 17'(scan_avail);
      end
    end
  end

  always_ff @(posedge clk) begin
    scan_done_queue <= scan_queue;
  end

  // Scan list hand-over
  // The range of the scan is either the one that the walk takes its
  // entries for, and then the list holds only its entries, or the latest
  // reservation, still waiting, whose entries follow those of the walk.
  assign drop_start = scan_active && !scan_dropping && scan_hurry && !reader_load
                      && entry_count >= (ENTRY_BITS+1)'(ENTRIES - 1);
  assign drop_walk = drop_start && walk_active && walk_scanned && walk_tag == scan_tag;
  assign drop_pending = drop_start && !drop_walk;
  assign walk_switch = walk_active && walk_scanned && walk_limited && entries_left == '0;

  always_ff @(posedge clk) begin
    scan_hurry <= (other_queue_valid[0] && other_queue[0] == scan_queue)
                  || (other_queue_valid[1] && other_queue[1] == scan_queue);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_tag <= 1'b0;
      scan_dropping <= 1'b0;
    end else begin
      if (start_valid && start_scan) begin
        scan_tag <= ~scan_tag;
        scan_dropping <= 1'b0;
      end else if (drop_start) begin
        scan_dropping <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid && start_scan)
      scan_pushed <= 5'd0;
    else if (entry_push && scan_pushed != 5'd31)
      scan_pushed <= scan_pushed + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (reader_load)
      entries_left <= pending[pending_read].limit;
    else if (drop_walk)
      entries_left <= entry_count + (ENTRY_BITS+1)'(entry_push) - (ENTRY_BITS+1)'(entry_pop);
    else if (entry_pop && entries_left != '0)
      entries_left <= entries_left - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reader_load) begin
      walk_scanned <= pending[pending_read].scanned;
      walk_limited <= pending[pending_read].limited;
    end else begin
      if (walk_switch)
        walk_scanned <= 1'b0;
      if (drop_walk)
        walk_limited <= 1'b1;
    end
  end

  assign busy = scan_active || scan_pending || (2'(reader_active) + pending_count) >= 2'd2
                || deferred_count >= 3'd3 || release_count >= 4'd5;

  // No range in the walk or behind it, so a reservation now starts at once
  always_ff @(posedge clk) begin
    if (reset)
      idle <= 1'b0;
    else
      idle <= !reader_active && pending_count == 2'd0 && !start_valid;
  end

  // Fetch invariants
  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(start_valid && (scan_active || pending_count == 2'd2)))
        else $error("reservation while the fetch is busy");
      assert (!(record_push && record_count == 3'(RECORDS)))
        else $error("cell record overflow");
      assert (!(land && meta_count == 4'd0))
        else $error("landing without a read in flight");
      assert (meta_count <= 4'd3)
        else $error("more than 3 stripes in flight");
      assert (!(rd_req && |($past(write_waiting, 2) & (4'd1 << rd_cell[1:0]))))
        else $error("read of a group left to a waiting write");
      assert (!(issue && phase == 1'(CHANNEL)))
        else $error("read request outside the channel phase");
      assert (credit_room <= CREDIT_BITS'(CAPACITY))
        else $error("quantum credit beyond the buffer");
      assert (!(land_defer && deferred_count == 3'd4))
        else $error("deferred release overflow");
      assert (!(entry_push && entry_count == (ENTRY_BITS+1)'(ENTRIES)))
        else $error("scan entry list overflow");
      assert (!(walk_active && walk_scanned && walk_valid))
        else $error("link response for a walk that takes its entries from the scan");
    end
  end

endmodule
