// Scoreboard: frames rebuilt from the PCS words against the frames taken

function automatic int aged_partial(queue_state s);
  int n = 0;
  foreach (s.partial_cycles[i])
    if (s.partial_cycles[i] <= cyc - 8)
      n++;
  return n;
endfunction

// cells that the queue may still hold
function automatic int cells_upper(int queue);
  queue_state s;
  int cells;
  s = qs[queue];
  cells = s.upper_cells - aged_partial(s);
  while (s.closed_cycles.size() > 0 && s.closed_cycles[0] <= cyc - 8) begin
    void'(s.closed_cycles.pop_front());
    void'(s.closed_cells.pop_front());
  end
  foreach (s.closed_cells[i])
    cells += s.closed_cells[i];
  return cells;
endfunction

// cells that the queue surely holds
function automatic int cells_lower(int queue);
  queue_state s;
  int cells;
  s = qs[queue];
  if (cyc <= s.reserve_until)
    return 0;
  cells = s.taken_cells - s.partial_cells;
  return cells < 0 ? 0 : cells;
endfunction

function automatic void envelope_arrive(envelope e);
  queue_state s;
  int key;
  int ahead;
  s = qs[e.queue];
  ahead = (e.seq - s.next_seq) & 255;
  if (ahead >= 128) begin
    fail($sformatf("channel %0d sent sequence number %0d of queue %0d again (next is %0d)",
                   e.channel, e.seq, e.queue, s.next_seq));
    return;
  end
  if (s.consumed + ahead > s.max_ordinal_seen)
    s.max_ordinal_seen = s.consumed + ahead;
  key = e.queue * 256 + e.seq;
  if (reorder.exists(key)) begin
    fail($sformatf("sequence number %0d of queue %0d sent twice", e.seq, e.queue));
    return;
  end
  reorder[key] = e;
  key = e.queue * 256 + s.next_seq;
  while (reorder.exists(key)) begin
    envelope_consume(reorder[key]);
    reorder.delete(key);
    s.next_seq = (s.next_seq + 1) & 255;
    s.consumed++;
    key = e.queue * 256 + s.next_seq;
  end
endfunction

function automatic void envelope_consume(envelope e);
  queue_state s;
  int end_index;
  bit ended;
  s = qs[e.queue];
  if (e.cont == s.at_frame_start)
    fail($sformatf("envelope %0d of queue %0d has continuation %0d at %s of a frame",
                   e.seq, e.queue, e.cont, s.at_frame_start ? "the start" : "the middle"));
  s.env_length.push_back(e.length);
  end_index = 0;
  ended = 0;
  for (int i = 0; i < e.length; i++) begin
    if (s.rebuild_length < 8)
      s.rebuild_first[8 * s.rebuild_length +: 8] = e.data[i];
    s.rebuild_hash = hash_byte(s.rebuild_hash, e.data[i]);
    s.rebuild_length++;
    ended = 0;
    if (s.rebuild_length % 64 == 0) begin
      s.partial_cells++;
      s.partial_cycles.push_back(cyc);
    end
    if (end_index < e.ends.size() && e.ends[end_index] == i) begin
      end_index++;
      frame_close(e.queue);
      ended = 1;
    end else if (s.rebuild_length > 2048) begin
      fail($sformatf("queue %0d: no frame end within 2048 bytes", e.queue));
      frame_reset(s);
    end
  end
  s.at_frame_start = ended;
  if (e.length % 8 != 0 && !ended)
    fail($sformatf("envelope %0d of queue %0d is padded but does not end a frame", e.seq, e.queue));
endfunction

function automatic void frame_reset(queue_state s);
  s.rebuild_length = 0;
  s.rebuild_hash = 64'hcbf29ce484222325;
  s.rebuild_first = '0;
  s.partial_cells = 0;
  s.partial_cycles.delete();
endfunction

function automatic void frame_remove(queue_state s, frame_rec f);
  s.upper_cells -= f.cells;
  if (f.status == F_TAKEN)
    s.taken_cells -= f.cells;
endfunction

// compare a rebuilt frame with the next frame of its queue
function automatic void frame_close(int queue);
  queue_state s;
  frame_rec f;
  bit matched;
  int remaining;
  s = qs[queue];
  matched = 0;
  while (s.frames.size() > 0 && !matched) begin
    f = s.frames[0];
    if (f.complete && f.length == s.rebuild_length && f.hash == s.rebuild_hash) begin
      matched = 1;
      void'(s.frames.pop_front());
      if (f.status == F_UNSURE)
        ing_unsure_taken++;
      remaining = f.cells - aged_partial(s);
      frame_remove(s, f);
      s.closed_cycles.push_back(cyc);
      s.closed_cells.push_back(remaining > 0 ? remaining : 0);
      s.hist_length.push_back(f.length);
      s.hist_last_cycle.push_back(f.last_cycle);
      s.hist_done_cycle.push_back(f.done_cycle);
      frames_rebuilt++;
      bytes_rebuilt += f.length;
      if (window_start >= 0 && f.done_cycle >= window_start && (window_end < 0 || f.done_cycle < window_end))
        window_ingress_bytes += f.length;
    end else if (f.status == F_UNSURE && f.complete) begin
      void'(s.frames.pop_front());
      ing_unsure_dropped++;
      if (f.truncated)
        ing_trunc--;
      event_seen[EV_ING_DROP] = 1;
      frame_remove(s, f);
      f.status = -1;
    end else begin
      fail($sformatf("queue %0d: rebuilt frame of %0d bytes (first word %016h) is not frame %0d of %0d bytes%s",
                     queue, s.rebuild_length, s.rebuild_first, f.id, f.length,
                     f.complete ? "" : " that is still arriving"));
      void'(s.frames.pop_front());
      frame_remove(s, f);
      matched = 1;
    end
  end
  if (!matched)
    fail($sformatf("queue %0d: rebuilt frame of %0d bytes (first word %016h) was never taken",
                   queue, s.rebuild_length, s.rebuild_first));
  frame_reset(s);
endfunction

// exact register values while the queue is at rest, else -1
function automatic bit queue_quiet(int queue);
  queue_state s;
  s = qs[queue];
  if (ing_in_frame && ing_frame_queue == queue)
    return 0;
  // the write of a frame's last cells can trail its last word, most at 128-bit stripes
  if (cyc - ing_last_word[queue] <= 100 || cyc <= s.reserve_until + 16)
    return 0;
  foreach (s.frames[i])
    if (s.frames[i].status != F_TAKEN || !s.frames[i].complete)
      return 0;
  foreach (reorder[key])
    if (key / 256 == queue)
      return 0;
  return 1;
endfunction

function automatic longint queue_cells_model(int queue);
  return qs[queue].upper_cells - qs[queue].partial_cells;
endfunction

function automatic longint queue_bytes_model(int queue);
  longint bytes = 0;
  foreach (qs[queue].frames[i])
    bytes += qs[queue].frames[i].length;
  return bytes - qs[queue].rebuild_length;
endfunction

function automatic longint quiet_value(logic [11:0] addr);
  longint cells;
  if (addr >= A_QUEUE_CELLS && addr < A_QUEUE_CELLS + 16)
    return queue_quiet(addr[3:0]) ? queue_cells_model(addr[3:0]) : -1;
  if (addr >= A_QUEUE_BYTES && addr < A_QUEUE_BYTES + 16)
    return queue_quiet(addr[3:0]) ? queue_bytes_model(addr[3:0]) : -1;
  if (addr == A_FREE_CELLS) begin
    cells = 0;
    for (int q = 0; q < 16; q++) begin
      if (!queue_quiet(q))
        return -1;
      cells += queue_cells_model(q);
    end
    return 1024 - cells;
  end
  return -1;
endfunction

// frames left at the end: unsure ones were dropped, taken ones are lost unless kept
function automatic void resolve_queue(int queue, bit drained);
  queue_state s;
  s = qs[queue];
  for (int i = s.frames.size() - 1; i >= 0; i--) begin
    if (s.frames[i].status == F_UNSURE) begin
      ing_unsure_dropped++;
      if (s.frames[i].truncated)
        ing_trunc--;
      event_seen[EV_ING_DROP] = 1;
      frame_remove(s, s.frames[i]);
      s.frames.delete(i);
    end
  end
  if (drained && s.frames.size() > 0)
    fail($sformatf("queue %0d: %0d taken frames were never sent (first is frame %0d of %0d bytes)",
                   queue, s.frames.size(), s.frames[0].id, s.frames[0].length));
endfunction

// status of a frame that the queue holds, or -1
function automatic int held_status(int queue, int id);
  foreach (qs[queue].frames[i])
    if (qs[queue].frames[i].id == id)
      return qs[queue].frames[i].status;
  return -1;
endfunction

// an unsure frame whose fate the registers have shown
function automatic void unsure_settle(int queue, int id, bit taken);
  queue_state s;
  frame_rec f;
  s = qs[queue];
  foreach (s.frames[i]) begin
    f = s.frames[i];
    if (f.id != id || f.status != F_UNSURE)
      continue;
    if (taken) begin
      f.status = F_TAKEN;
      ing_taken++;
      if (f.complete)
        s.taken_cells += f.cells;
    end else begin
      ing_unsure_dropped++;
      if (f.truncated)
        ing_trunc--;
      event_seen[EV_ING_DROP] = 1;
      frame_remove(s, f);
      s.frames.delete(i);
    end
    return;
  end
endfunction

// QUEUE_BYTES must equal the bytes taken less a whole number of reserved envelopes
task automatic occupancy_sample(int queue, bit at_end);
  logic [31:0] value;
  int tag;
  tag = reg_issue(0, A_QUEUE_BYTES + 12'(queue), 0);
  occupancy_tags[tag] = queue;
  occupancy_ends[tag] = at_end;
  reg_wait(tag, value);
endtask

// taken in the cycle whose value the read returns
function automatic void occupancy_record(int tag, int cycle);
  occupancy_read r;
  r = new;
  r.queue = occupancy_tags[tag];
  r.cycle = cycle;
  r.window_end = occupancy_ends[tag];
  r.delivered = qs[r.queue].delivered_bytes;
  r.ordinal_seen = qs[r.queue].max_ordinal_seen;
  occupancy_reads.push_back(r);
  occupancy_by_tag[tag] = r;
  occupancy_tags.delete(tag);
endfunction

function automatic longint occupancy_reserved(occupancy_read r, output bit found);
  queue_state s;
  longint taken_sure;
  longint taken;
  longint reserved;
  longint boundary;
  int first_unsure;
  s = qs[r.queue];
  found = 0;
  taken_sure = 0;
  first_unsure = s.hist_length.size();
  for (int k = 0; k < s.hist_length.size(); k++) begin
    if (s.hist_done_cycle[k] + 100 <= r.cycle) begin
      taken_sure += s.hist_length[k];
    end else begin
      first_unsure = k;
      break;
    end
  end
  taken = taken_sure;
  for (int k = first_unsure; k <= s.hist_length.size(); k++) begin
    if (k > first_unsure) begin
      if (s.hist_last_cycle[k - 1] >= r.cycle)
        break;
      taken += s.hist_length[k - 1];
    end
    reserved = taken - r.bytes;
    boundary = 0;
    for (int e = 0; e <= s.env_length.size(); e++) begin
      if (boundary == reserved && reserved >= r.delivered && e > r.ordinal_seen && e <= r.ordinal_seen + 5) begin
        found = 1;
        return reserved;
      end
      if (e < s.env_length.size())
        boundary += s.env_length[e];
    end
  end
  return taken_sure - r.bytes;
endfunction

function automatic void occupancy_check();
  bit found;
  longint reserved;
  foreach (occupancy_reads[i]) begin
    reserved = occupancy_reserved(occupancy_reads[i], found);
    checks++;
    if (!found)
      fail($sformatf("QUEUE_BYTES[%0d] read %0d in cycle %0d: bytes taken less it (%0d) is not the end of a reserved envelope at or beyond the %0d bytes sent",
                     occupancy_reads[i].queue, occupancy_reads[i].bytes, occupancy_reads[i].cycle,
                     reserved, occupancy_reads[i].delivered));
  end
endfunction
