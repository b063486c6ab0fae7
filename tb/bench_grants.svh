// Grant ports, their checks and the executor's timing

function automatic int grant_queue_size(int n);
  return n == 0 ? gnt_words0.size() : gnt_words1.size();
endfunction

function automatic void grant_push(int n, grant_word_t w);
  if (n == 0)
    gnt_words0.push_back(w);
  else
    gnt_words1.push_back(w);
endfunction

function automatic grant_word_t grant_front(int n);
  return n == 0 ? gnt_words0[0] : gnt_words1[0];
endfunction

function automatic void grant_pop(int n);
  if (n == 0)
    void'(gnt_words0.pop_front());
  else
    void'(gnt_words1.pop_front());
endfunction

// cycles until mpcp_time reaches a value, for the PCS pacing
function automatic int cycles_until(logic [31:0] value);
  int ticks;
  ticks = time_diff(value, mpcp_now);
  if (mpcp_frozen || jump_at >= 0)
    return 1000000;
  if (ticks <= 0)
    return 0;
  return ticks * tick_div - tick_phase;
endfunction

function automatic void mpcp_advance(int u);
  if (u == jump_at) begin
    mpcp_now = mpcp_now + jump_delta;
    jump_at = -1;
    tick_phase = 0;
    return;
  end
  if (mpcp_frozen)
    return;
  tick_phase++;
  if (tick_phase >= tick_div) begin
    tick_phase = 0;
    mpcp_now = mpcp_now + tick_step;
  end
endfunction

// the checks at the port, in the order of the specification
function automatic int grant_check(int n, grant_word_t w, int u, bit credit);
  channel_state c;
  grant_rec g;
  c = chs[n];
  if (words_discarded(u) || !live)
    return V_RESET;
  if (!credit) begin
    c.credit_err++;
    event_seen[EV_CREDIT] = 1;
    return V_CREDIT;
  end
  if (w.llid > 15 || int'(w.length) < cfg_sync_words + 2) begin
    c.range_err++;
    event_seen[EV_GNT0_DISCARD + n] = 1;
    return V_RANGE;
  end
  if (c.prev_valid && time_before(w.start, c.prev_end)) begin
    c.order_err++;
    event_seen[EV_GNT0_DISCARD + n] = 1;
    return V_ORDER;
  end
  if (time_diff(w.start, mpcp_now) < lead_max()) begin
    c.late_err++;
    event_seen[EV_GNT0_DISCARD + n] = 1;
    return V_LATE;
  end
  c.accepted++;
  g = new;
  g.id = gnt_next_id;
  gnt_next_id++;
  g.channel = n;
  g.start = w.start;
  g.length = int'(w.length);
  g.llid = int'(w.llid);
  g.finish = grant_end(w.start, g.length, cfg_grant_scale);
  g.laser_cycle = -1;
  g.start_cycle = -1;
  g.expire = 0;
  g.accept_cycle = u;
  c.pending.push_back(g);
  if (trace_from >= 0 && u >= trace_from)
    $display("TRACE %0d grant %0d on channel %0d: start %08h length %0d llid %0d, mpcp %08h", u, g.id, n, g.start, g.length, g.llid, mpcp_now);
  c.prev_end = g.finish;
  c.prev_valid = 1;
  return V_ACCEPT;
endfunction

// generated grants: spaced so that a burst can finish at 3 words in 7 cycles
function automatic grant_word_t grant_generate(channel_state c, int u);
  grant_word_t w;
  int length;
  int span;
  int kind;
  logic [31:0] base;
  logic [31:0] start;
  length = rand_range(c.gen_len_min, c.gen_len_max);
  w.llid = 8'(c.gen_llids.size() > 0 ? c.gen_llids[rand_range(0, c.gen_llids.size() - 1)] : 0);
  if (c.gen_back_to_back && c.gen_llids.size() > 0) begin
    w.llid = 8'(c.gen_llids[c.gen_id % c.gen_llids.size()]);
    c.gen_id++;
  end
  w.mode = 2'd0;
  w.at = -1;
  w.want = -1;
  kind = 0;
  if (c.gen_bad_pct > 0 && chance(c.gen_bad_pct))
    kind = rand_range(1, 3);
  base = mpcp_now + 32'(lead_max()) + (chance(30) ? 32'd0 : 32'(rand_range(1, 4)));
  if (kind == 1) begin
    w.start = base + 32'd100;
    if (chance(50)) begin
      w.llid = 8'(rand_range(16, 255));
      w.length = 16'(length);
    end else begin
      w.length = 16'(rand_range(0, cfg_sync_words + 1));
    end
    return w;
  end
  if (kind == 2 && c.prev_valid && time_diff(c.prev_end, mpcp_now) > 4 && time_diff(c.prev_end, base) > 2) begin
    w.start = c.prev_end - 32'(rand_range(1, time_diff(c.prev_end, base) - 1));
    w.length = 16'(length);
    return w;
  end
  if (kind == 3) begin
    w.start = mpcp_now + 32'(rand_range(-200, lead_max() - 1));
    w.length = 16'(length);
    return w;
  end
  start = base;
  if (c.gen_next_valid && (c.gen_back_to_back || time_diff(c.gen_next_start, base) > 0))
    start = c.gen_next_start;
  if (c.prev_valid && time_before(start, c.prev_end))
    start = c.prev_end;
  if (time_diff(start, base) < 0)
    start = base;
  span = (length * 7 / 3 + 90 + tick_div - 1) / tick_div;
  if (c.gen_back_to_back)
    span = 0;
  if (span < int'(grant_end(0, length, cfg_grant_scale)))
    span = int'(grant_end(0, length, cfg_grant_scale));
  c.gen_next_start = start + 32'(span) + 32'(c.gen_back_to_back ? 0 : rand_range(0, c.gen_slack_max));
  c.gen_next_valid = 1;
  w.start = start;
  w.length = 16'(length);
  return w;
endfunction

// drive side, cycle u
function automatic void grant_drive(int n, int u);
  channel_state c;
  grant_word_t w;
  bit credit;
  bit go;
  bit generated;
  int verdict;
  c = chs[n];
  n_gnt_valid[n] = 1'b0;
  n_gnt_start[n] = rand32();
  n_gnt_length[n] = 16'(rand32());
  n_gnt_llid[n] = 8'(rand32());
  credit = gnt_ready_history[n][1];
  if (c.prev_valid && !time_before(mpcp_now, c.prev_end))
    c.prev_valid = 0;
  go = 0;
  generated = 0;
  if (grant_queue_size(n) > 0) begin
    w = grant_front(n);
    case (w.mode)
      2'd0: go = credit && (w.at < 0 || u >= w.at);
      2'd1: go = !credit && (w.at < 0 || u >= w.at);
      default: go = u >= w.at;
    endcase
    if (go)
      grant_pop(n);
  end else if (c.gen_on && live && c.gen_left != 0 && c.pending.size() < gen_max_pending && !mpcp_frozen && jump_at < 0) begin
    if (credit) begin
      w = grant_generate(c, u);
      go = 1;
      generated = 1;
      if (c.gen_left > 0)
        c.gen_left--;
    end else if (c.gen_nocredit_pct > 0 && chance(c.gen_nocredit_pct)) begin
      w = grant_generate(c, u);
      w.start = w.start + 32'd50000;
      go = 1;
      generated = 1;
    end
  end
  if (!go)
    return;
  n_gnt_valid[n] = 1'b1;
  n_gnt_start[n] = w.start;
  n_gnt_length[n] = w.length;
  n_gnt_llid[n] = w.llid;
  verdict = grant_check(n, w, u, credit);
  if (trace_from >= 0 && u >= trace_from)
    $display("TRACE %0d grant word on channel %0d: start %08h length %0d llid %0d credit %0d verdict %0d, mpcp %08h",
             u, n, w.start, w.length, w.llid, credit, verdict, mpcp_now);
  if (w.want >= 0 && verdict != w.want && verdict != V_RESET)
    fail($sformatf("grant case: the bench judges grant (start %08h length %0d llid %0d) as %0d, the model as %0d",
                   w.start, w.length, w.llid, verdict, w.want));
  if (generated && verdict == V_ACCEPT && c.gen_next_valid && time_before(c.gen_next_start, c.prev_end))
    c.gen_next_start = c.prev_end;
endfunction

// executor timing seen from the pins, cycle t
function automatic void grant_evaluate(int t);
  channel_state c;
  grant_rec g;
  int d;
  int guard;
  guard = cfg_fetch_lead + 2 + 24 / tick_div;
  for (int n = 0; n < 2; n++) begin
    c = chs[n];
    foreach (c.pending[i]) begin
      g = c.pending[i];
      d = time_diff(g.start, mpcp_now);
      if (g.laser_cycle < 0 && d <= cfg_laser_lead)
        g.laser_cycle = t;
      if (g.start_cycle < 0 && d <= 0) begin
        g.start_cycle = t;
        if (g.laser_cycle == t)
          g.expire = 1;
      end
      if (d <= guard && qs[g.llid].reserve_until < t + 24)
        qs[g.llid].reserve_until = t + 24;
    end
    if (c.in_burst && c.burst != null)
      qs[c.burst.llid].reserve_until = t + 24;
    // expired grants leave the table without a burst
    while (c.pending.size() > 0 && c.pending[0].expire && t > c.pending[0].start_cycle + 40) begin
      c.expired++;
      event_seen[EV_GNT0_DISCARD + n] = 1;
      void'(c.pending.pop_front());
    end
  end
endfunction

// grant ready: room for the grants in flight, low while disabled or in reset
function automatic void grant_ready_check(int n, int t);
  channel_state c;
  int room_needed;
  int settled;
  c = chs[n];
  if (!live)
    return;
  if (ports_quiet(t)) begin
    if (s_gnt_ready[n] !== 1'b0)
      fail($sformatf("gnt%0d_ready is high in reset", n));
    ready_high_since[n] = t + 1;
    return;
  end
  if (reset_high >= 0 && t == reset_high + 4 && cfg_ctrl[1 + n] && s_gnt_ready[n] !== 1'b1)
    fail($sformatf("gnt%0d_ready did not rise in the fourth cycle after reset", n));
  if (s_gnt_ready[n] === 1'b1 && c.pending.size() + int'(gnt_ready_history[n][0]) + 1 > 64)
    fail($sformatf("gnt%0d_ready is high with %0d grants stored and %0d in flight", n,
                   c.pending.size(), gnt_ready_history[n][0]));
  settled = t - ctrl_change > 5;
  if (settled && !cfg_ctrl[1 + n] && s_gnt_ready[n] !== 1'b0)
    fail($sformatf("gnt%0d_ready is high while the channel is disabled", n));
  // the port need not give a credit in every cycle, but one within 8 cycles while it has room
  room_needed = c.pending.size() + (c.in_burst ? 1 : 0) + 6;
  if (s_gnt_ready[n] === 1'b1 || !settled || !cfg_ctrl[1 + n] || room_needed > 64)
    ready_high_since[n] = t;
  else if (t - ready_high_since[n] > 8) begin
    fail($sformatf("gnt%0d_ready stays low with only %0d grants stored", n, c.pending.size()));
    ready_high_since[n] = t;
  end
endfunction
