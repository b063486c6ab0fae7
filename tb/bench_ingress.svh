// Ingress stimulus and the acceptance rules

// frame generator: words of one offered frame, with the errors chosen
function automatic void ingress_generate();
  int length;
  int queue;
  int words;
  int id;
  int error;
  logic [63:0] data;
  int last_bytes;
  bit drop_sof;
  queue = ing_queues.size() > 0 ? ing_queues[rand_range(0, ing_queues.size() - 1)] : 0;
  length = pick_length();
  error = 0;
  if (ing_err_pct > 0 && chance(ing_err_pct))
    error = rand_range(1, 6);
  if (error == 6 && !ing_allow_nocredit)
    error = 0;
  if (error == 1)
    length = rand_range(1, 7);
  if (error == 2)
    length = rand_range(2049, 2200);
  words = (length + 7) / 8;
  last_bytes = length - 8 * (words - 1);
  id = ing_next_id;
  ing_next_id++;
  for (int w = 0; w < words; w++) begin
    data = rand64();
    if (w == 0)
      data[31:0] = 32'(id);
    if (w == words - 1 && last_bytes < 8)
      data = data & ((64'd1 << (8 * last_bytes)) - 1);
    ing_words.push_back('{data: data, queue: 4'(queue), sof: w == 0, eof: w == words - 1,
                          bytes: 3'(last_bytes), mode: 0, at: -1});
  end
  // framing errors: a lost end, a stray word, a repeated start
  if (error == 3) begin
    ing_words[ing_words.size() - 1].eof = 1'b0;
  end else if (error == 4) begin
    ing_words.push_back('{data: rand64(), queue: 4'(queue), sof: 0, eof: chance(50),
                          bytes: 3'(rand32()), mode: 0, at: -1});
  end else if (error == 5 && words > 2) begin
    ing_words[ing_words.size() - 2].sof = 1'b1;
  end else if (error == 6) begin
    // a word without a credit, sent only while ready is low
    ing_words[ing_words.size() - 1].mode = 2'd1;
  end
endfunction

function automatic int pick_length();
  int pick;
  pick = rand_range(0, 9);
  if (ing_len_max <= ing_len_min)
    return ing_len_min;
  case (pick)
    0: return ing_len_min;
    1: return ing_len_max;
    2: return 64 * rand_range((ing_len_min + 63) / 64, ing_len_max / 64 > 0 ? ing_len_max / 64 : 1);
    3: return rand_range(ing_len_min, ing_len_min + 64 < ing_len_max ? ing_len_min + 64 : ing_len_max);
    default: return rand_range(ing_len_min, ing_len_max);
  endcase
endfunction

// drive side, cycle u
function automatic void ingress_drive(int u);
  ing_word_t w;
  bit credit;
  bit go;
  n_ing_valid = 1'b0;
  n_ing_data = rand64();
  n_ing_queue = 4'(rand32());
  n_ing_sof = 1'(rand32());
  n_ing_eof = 1'(rand32());
  n_ing_bytes = 3'(rand32());
  credit = ing_ready_history[1];
  if (ing_words.size() == 0 && ing_gen_on && ing_frames_left != 0 && live) begin
    ingress_generate();
    if (ing_frames_left > 0)
      ing_frames_left--;
  end
  if (ing_words.size() == 0)
    return;
  w = ing_words[0];
  go = 0;
  case (w.mode)
    2'd0: go = credit && (w.at < 0 || u >= w.at);
    2'd1: go = !credit && (w.at < 0 || u >= w.at);
    default: go = u >= w.at;
  endcase
  if (go && w.sof && w.mode == 2'd0 && w.at < 0) begin
    if (ing_gap_left > 0) begin
      ing_gap_left--;
      go = 0;
    end
  end
  if (!go)
    return;
  void'(ing_words.pop_front());
  if (w.eof)
    ing_gap_left = rand_range(ing_gap_min, ing_gap_max);
  n_ing_valid = 1'b1;
  n_ing_data = w.data;
  n_ing_queue = w.queue;
  n_ing_sof = w.sof;
  n_ing_eof = w.eof;
  n_ing_bytes = w.bytes;
  ingress_accept(w, u, credit);
endfunction

// the acceptance rules applied at the pins in cycle u
function automatic void ingress_accept(ing_word_t w, int u, bit credit);
  int nbytes;
  int queue;
  int status;
  if (words_discarded(u) || !live)
    return;
  if (!credit) begin
    ing_credit++;
    event_seen[EV_CREDIT] = 1;
    return;
  end
  nbytes = (w.eof && w.bytes != 0) ? int'(w.bytes) : 8;
  if (!ing_in_frame) begin
    if (!w.sof) begin
      ing_framing++;
      return;
    end
    queue = int'(w.queue);
    // the limit is checked first, so a runt into a queue over its limit is a limit drop
    if (w.eof && nbytes < 8) begin
      status = limit_verdict(queue, u);
      if (status == F_TAKEN) begin
        ing_runt++;
      end else if (status < 0) begin
        ing_drop_sure++;
        event_seen[EV_ING_DROP] = 1;
      end else begin
        runt_or_drop++;
      end
      return;
    end
    ing_frame_queue = queue;
    ing_in_frame = !w.eof;
    ing_truncated = 0;
    ing_words_in_frame = 1;
    ing_last_word[queue] = u;
    status = limit_verdict(queue, u);
    if (status < 0) begin
      ing_drop_sure++;
      event_seen[EV_ING_DROP] = 1;
      ing_drop = 1;
      return;
    end
    ing_drop = 0;
    if (status == F_TAKEN)
      ing_taken++;
    ing_current = new;
    ing_current.id = int'(w.data[31:0]);
    ing_current.queue = queue;
    ing_current.status = status;
    ing_current.first_cycle = u;
    ing_current.hash = 64'hcbf29ce484222325;
    ing_current.first_word = w.data;
    ing_current.length = 0;
    ing_current.complete = 0;
    qs[queue].frames.push_back(ing_current);
    ingress_append(w.data, nbytes);
    if (w.eof) begin
      ingress_complete(u);
      ing_current = null;
    end
    return;
  end
  if (w.sof)
    ing_framing++;
  ing_last_word[ing_frame_queue] = u;
  if (ing_drop) begin
    if (w.eof)
      ing_in_frame = 0;
    return;
  end
  if (ing_words_in_frame >= 256) begin
    // a frame dropped by its limit after its 2048th byte counts no truncation
    if (!ing_truncated && ing_current.status >= 0)
      ing_trunc++;
    ing_truncated = 1;
    ing_current.truncated = 1;
  end else begin
    ingress_append(w.data, nbytes);
  end
  ing_words_in_frame++;
  // The stored frame ends with its 2048th byte, so it can be sent before the words past it arrive.
  if (ing_words_in_frame == 256 && !w.eof)
    ingress_complete(u);
  if (w.eof) begin
    ing_in_frame = 0;
    if (!ing_current.complete)
      ingress_complete(u);
    ing_current = null;
  end
endfunction

function automatic void ingress_append(logic [63:0] data, int nbytes);
  for (int i = 0; i < nbytes; i++)
    ing_current.hash = hash_byte(ing_current.hash, data[8 * i +: 8]);
  ing_current.length += nbytes;
endfunction

function automatic void ingress_complete(int u);
  queue_state s;
  s = qs[ing_current.queue];
  ing_current.complete = 1;
  if (!ing_truncated)
    ing_current.last_cycle = u;
  ing_current.done_cycle = u;
  ing_current.cells = (ing_current.length + 63) / 64;
  s.upper_cells += ing_current.cells;
  if (ing_current.status == F_TAKEN)
    s.taken_cells += ing_current.cells;
endfunction

// taken (F_TAKEN), dropped (-1) or not decidable from the ports (F_UNSURE)
function automatic int limit_verdict(int queue, int u);
  int upper;
  int lower;
  int low;
  int high;
  upper = cells_upper(queue);
  lower = cells_lower(queue);
  low = cfg_limit[queue];
  high = cfg_limit[queue];
  if (!limit_settled(queue, u)) begin
    low = limit_low[queue];
    high = limit_high[queue];
  end
  if (upper + 32 <= low)
    return F_TAKEN;
  if (lower + 32 > high)
    return -1;
  return F_UNSURE;
endfunction

// Close an open frame so that a drain can finish
function automatic void ingress_close();
  logic [63:0] data;
  // A word without a credit waits for ing_ready to drop, which no longer happens once ING_EN stays set.
  for (int i = ing_words.size() - 1; i >= 0; i--)
    if (ing_words[i].mode == 2'd1)
      ing_words.delete(i);
  if (!ing_in_frame && ing_words.size() == 0)
    return;
  data = rand64();
  if (ing_words.size() > 0)
    ing_words[ing_words.size() - 1].eof = 1'b1;
  else
    ing_words.push_back('{data: data, queue: 4'(ing_frame_queue), sof: 0, eof: 1, bytes: 3'd0,
                          mode: 0, at: -1});
endfunction
