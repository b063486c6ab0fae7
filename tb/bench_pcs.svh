// PCS channels: ready pacing, burst structure, envelopes and the laser

function automatic int ones7(logic [7:0] history);
  int n = 0;
  for (int i = 0; i < 6; i++)
    n += int'(history[i]);
  return n;
endfunction

// first grant of the channel that will give a burst
function automatic grant_rec live_grant(channel_state c, int skip);
  foreach (c.pending[i]) begin
    if (!c.pending[i].expire) begin
      if (skip == 0)
        return c.pending[i];
      skip--;
    end
  end
  return null;
endfunction

// words left to send and the cycles left for them before the next start
function automatic int pcs_slack(channel_state c);
  grant_rec due;
  grant_rec next;
  int remaining;
  if (c.in_burst) begin
    remaining = c.burst_length - c.word_index;
    next = live_grant(c, 0);
  end else begin
    due = live_grant(c, 0);
    if (due == null || cycles_until(due.start) > 40)
      return 1000000;
    remaining = due.length;
    next = live_grant(c, 1);
  end
  if (next == null)
    return 1000000;
  return cycles_until(next.start) - 24 - remaining * 7 / 3;
endfunction

function automatic void pcs_drive(int n, int u);
  channel_state c;
  logic ready;
  int slack;
  c = chs[n];
  ready = 1'b0;
  slack = pcs_slack(c);
  case (c.ready_mode)
    0: ready = slack < 0 ? 1'b1 : c.pattern[u % 7];
    2: ready = c.pattern[u % 7];
    default: begin
      if (slack < 0) begin
        ready = 1'b1;
        c.gap_left = 0;
      end else if (c.gap_left > 0) begin
        c.gap_left--;
      end else if (c.gap_pct > 0 && chance(c.gap_pct) && slack > c.gap_max + 40) begin
        c.gap_left = rand_range(c.gap_min, c.gap_max);
      end else begin
        ready = chance(c.ready_pct);
      end
    end
  endcase
  if (ones7(c.ready_history) >= 3)
    ready = 1'b0;
  c.ready_history = {c.ready_history[6:0], ready};
  n_pcs_ready[n] = ready;
endfunction

// one word taken by the PCS in cycle t
function automatic void pcs_take(int n, int t, logic [63:0] data, logic [7:0] ctrl);
  channel_state c;
  int previous;
  c = chs[n];
  previous = c.last_take;
  c.last_take = t;
  if (trace_from >= 0 && t >= trace_from && !(ctrl == CTRL_IDLE && !c.in_burst))
    $display("TRACE %0d pcs%0d %02h %016h burst %0d word %0d mpcp %08h", t, n, ctrl, data, c.in_burst, c.word_index, mpcp_now);
  if (!live)
    return;
  if ($isunknown({data, ctrl})) begin
    fail($sformatf("pcs%0d word taken is unknown", n));
    return;
  end
  if (ports_quiet(t)) begin
    if (ctrl !== CTRL_IDLE || data !== 64'h0)
      fail($sformatf("pcs%0d presents %02h/%016h in reset, not an idle", n, ctrl, data));
    return;
  end
  // Without sync words a burst shows only by its timing, so it begins at the take that step 4
  // gives and its first word is parsed like any other.
  if (!c.in_burst && cfg_sync_words == 0 && burst_due(c, t)) begin
    burst_begin(c, t, previous, SYNC_DATA);
    c.word_index = 0;
  end
  if (!c.in_burst) begin
    if (previous == c.burst_end && cfg_sync_words > 0)
      held_burst_check(c, ctrl);
    if (ctrl == CTRL_SYNC && cfg_sync_words > 0) begin
      burst_begin(c, t, previous, data);
    end else begin
      if (ctrl != CTRL_IDLE || data != 64'h0)
        fail($sformatf("pcs%0d presents %02h/%016h outside a burst", n, ctrl, data));
      burst_overdue(c, t);
    end
    return;
  end
  c.word_index++;
  if (c.word_index <= c.burst_sync) begin
    if (ctrl != CTRL_SYNC || data != SYNC_DATA)
      fail($sformatf("pcs%0d word %0d of the burst is %02h/%016h, not a sync word", n, c.word_index, ctrl, data));
  end else if (c.env != null) begin
    payload_quantum(c, t, data, ctrl);
  end else begin
    case (ctrl)
      CTRL_HEADER: envelope_header(c, t, data);
      CTRL_IDLE: begin
        if (data != 64'h0)
          fail($sformatf("pcs%0d idle carries %016h", n, data));
        c.idle_run++;
        c.burst_idles++;
      end
      default: fail($sformatf("pcs%0d word %0d of the burst is %02h/%016h between envelopes", n, c.word_index, ctrl, data));
    endcase
  end
  if (c.word_index == c.burst_length)
    burst_done(c, t);
endfunction

// A burst whose start has passed HELD_GUARD cycles before the last word of the burst before it
// is held by that burst, which the compares need the guard to see.
localparam int HELD_GUARD = 4;

function automatic void burst_begin(channel_state c, int t, int previous, logic [63:0] data);
  grant_rec g;
  int low;
  int high;
  while (c.pending.size() > 0 && c.pending[0].expire) begin
    c.expired++;
    event_seen[EV_GNT0_DISCARD + c.n] = 1;
    void'(c.pending.pop_front());
  end
  if (c.pending.size() == 0) begin
    fail($sformatf("pcs%0d sends a sync word with no grant due", c.n));
    return;
  end
  g = c.pending[0];
  if (g.start_cycle < 0) begin
    fail($sformatf("pcs%0d burst of grant %0d begins %0d ticks before its start", c.n, g.id,
                   time_diff(g.start, mpcp_now)));
    return;
  end
  void'(c.pending.pop_front());

  // A burst whose start passed while the one before ran is placed by that burst's end. One
  // whose usual begin fell inside that burst and that takes the first slot after it is on time.
  if (g.start_cycle > c.burst_end - HELD_GUARD
      && !(previous == c.burst_end && g.start_cycle + c.begin_hi <= c.burst_end)) begin
    low = previous - g.start_cycle + 1;
    high = t - g.start_cycle;
    if (low < c.begin_lo)
      low = c.begin_lo;
    if (high > c.begin_hi)
      high = c.begin_hi;
    if (low > high) begin
      fail($sformatf("pcs%0d burst of grant %0d begins %0d cycles after its start, outside the %0d to %0d cycles of the other bursts",
                     c.n, g.id, t - g.start_cycle, c.begin_lo, c.begin_hi));
    end else begin
      c.begin_lo = low;
      c.begin_hi = high;
    end
  end
  if (data != SYNC_DATA)
    fail($sformatf("pcs%0d sync word carries %016h", c.n, data));
  if (c.laser_last !== 1'b1)
    fail($sformatf("pcs%0d burst begins with the laser off", c.n));
  c.previous_end = c.burst_end;
  c.burst = g;
  c.in_burst = 1;
  c.word_index = 1;
  c.burst_length = g.length;
  c.burst_sync = cfg_sync_words;
  c.env = null;
  c.env_count = 0;
  c.env_closed = 0;
  c.idle_run = 0;
  c.burst_idles = 0;
  c.burst_first = t;
  if (c.burst_length == 1)
    burst_done(c, t);
endfunction

// The first word of a burst is the take of the first ready at or after s + 3, and not before the
// first take after the last word L of the burst before. A grant that reached the grant pins in
// L - 10 waits for the ready of L, and one that came later for the ready of L + 1.
function automatic bit burst_due(channel_state c, int t);
  grant_rec g;
  int ready_from;
  g = live_grant(c, 0);
  if (g == null || g.start_cycle < 0)
    return 0;
  ready_from = g.start_cycle + 3;
  if (g.accept_cycle == c.burst_end - 10 && ready_from < c.burst_end)
    ready_from = c.burst_end;
  if (g.accept_cycle > c.burst_end - 10 && ready_from < c.burst_end + 1)
    ready_from = c.burst_end + 1;
  return t - 2 >= ready_from && t > c.burst_end;
endfunction

// the first take after the last word of a burst belongs to the burst that it held
function automatic void held_burst_check(channel_state c, logic [7:0] ctrl);
  grant_rec g;
  g = live_grant(c, 0);
  if (g == null || g.start_cycle < 0 || g.laser_cycle < 0)
    return;
  if (g.start_cycle > c.burst_end - HELD_GUARD || g.laser_cycle > c.burst_end - HELD_GUARD)
    return;
  held_bursts++;
  if (ctrl != CTRL_SYNC)
    fail($sformatf("pcs%0d takes %02h in the first slot after the last word of a burst (cycle %0d), though grant %0d started %0d cycles before that word",
                   c.n, ctrl, c.burst_end, g.id, c.burst_end - g.start_cycle));
endfunction

function automatic void burst_overdue(channel_state c, int t);
  grant_rec g;
  if (c.pending.size() == 0)
    return;
  g = c.pending[0];
  if (g.expire || g.start_cycle < 0)
    return;
  if (t - g.start_cycle >= c.begin_hi) begin
    fail($sformatf("pcs%0d burst of grant %0d has not begun %0d cycles after its start", c.n, g.id, t - g.start_cycle));
    void'(c.pending.pop_front());
  end
endfunction

function automatic void envelope_header(channel_state c, int t, logic [63:0] data);
  envelope e;
  int length;
  int words;
  int queue;
  length = int'(data[47:32]);
  queue = int'(data[15:12]);
  words = 1 + (length + 7) / 8;
  if (data[7:0] != crc8(data[63:8]))
    fail($sformatf("pcs%0d header %016h has CRC %02h, expected %02h", c.n, data, data[7:0], crc8(data[63:8])));
  if (data[23:17] != 0 || data[11:8] != 0)
    fail($sformatf("pcs%0d header %016h has reserved bits set", c.n, data));
  if (queue != c.burst.llid)
    fail($sformatf("pcs%0d header carries queue %0d in a burst of LLID index %0d", c.n, queue, c.burst.llid));
  if (int'(data[63:48]) != cfg_llid[queue])
    fail($sformatf("pcs%0d header carries LLID %04h, LLID[%0d] is %04h", c.n, data[63:48], queue, cfg_llid[queue]));
  if (length == 0)
    fail($sformatf("pcs%0d header with payload length 0", c.n));
  if (length > 65528)
    fail($sformatf("pcs%0d header %016h has payload length %0d, above 65528", c.n, data, length));
  if (c.env_closed)
    fail($sformatf("pcs%0d sends an envelope after one that was reserved to the end of the burst", c.n));

  // A first envelope whose header follows idles must have been sized with the margin. Step 3
  // comes at the smaller of the two leads, so the rule holds only while that one is at least the floor.
  if (c.env_count == 0 && c.word_index > c.burst_sync + 1 && lead_min() >= fetch_lead_floor()) begin
    late_first_headers++;
    if (length > 8 * (c.burst_length - c.burst_sync - 1 - envelope_margin()))
      fail($sformatf("pcs%0d first envelope of a burst of %0d words has %0d bytes, more than the margin allows (M = %0d), and its header comes %0d words after the last sync word",
                     c.n, c.burst_length, length, envelope_margin(), c.word_index - c.burst_sync - 1));
  end
  if (words > c.burst_length - c.word_index + 1)
    fail($sformatf("pcs%0d envelope %0d of the burst (%0d words, %0d bytes) needs %0d words, %0d are left; %0d idles before it, the burst began %0d cycles after the last one",
                   c.n, c.env_count + 1, c.burst_length, length, words, c.burst_length - c.word_index + 1,
                   c.idle_run, c.burst_first - c.previous_end));
  e = new;
  e.channel = c.n;
  e.queue = queue;
  e.seq = int'(data[31:24]);
  e.cont = data[16];
  e.length = length;
  e.header_cycle = t;
  e.idles_before = c.burst_idles;
  if (header_logging)
    header_log[c.n].push_back({4'(queue), 8'(e.seq), e.cont, 35'h0, 16'(length)});
  c.env = e;
  c.env_left = (length + 7) / 8;
  c.env_quantum = 0;
  c.env_count++;
  c.envelopes++;
  c.idle_run = 0;
  if (in_figure_window(t))
    c.window_words++;
  if (c.env_left == 0)
    envelope_done(c);
endfunction

function automatic void payload_quantum(channel_state c, int t, logic [63:0] data, logic [7:0] ctrl);
  envelope e;
  int valid;
  int lane;
  e = c.env;
  valid = e.length - 8 * c.env_quantum;
  if (valid > 8)
    valid = 8;
  if (ctrl == CTRL_IDLE)
    fail($sformatf("pcs%0d sends an idle inside an envelope of %0d bytes, with %0d of its quanta due", c.n, e.length, c.env_left));
  else if (ctrl[7:4] != 4'h0 || (!ctrl[3] && ctrl[2:0] != 3'h0))
    fail($sformatf("pcs%0d word %02h/%016h inside an envelope is not a payload quantum", c.n, ctrl, data));
  for (int i = 0; i < 8; i++) begin
    if (i < valid)
      e.data.push_back(data[8 * i +: 8]);
    else if (data[8 * i +: 8] != 8'h00)
      fail($sformatf("pcs%0d pad byte %0d of the last quantum is %02h", c.n, i, data[8 * i +: 8]));
  end
  if (ctrl[3]) begin
    lane = int'(ctrl[2:0]);
    if (lane >= valid)
      fail($sformatf("pcs%0d frame-end marker on lane %0d with %0d payload bytes in the quantum", c.n, lane, valid));
    e.ends.push_back(8 * c.env_quantum + lane);
  end
  qs[e.queue].delivered_bytes += valid;
  if (in_figure_window(t)) begin
    c.window_words++;
    window_delivered_bytes += valid;
  end
  c.env_quantum++;
  c.env_left--;
  if (c.env_left == 0)
    envelope_done(c);
endfunction

// end-of-burst margin M
function automatic int envelope_margin();
  int floor_words;
  floor_words = 27;
  return cfg_env_margin > floor_words ? cfg_env_margin : floor_words;
endfunction

function automatic void envelope_done(channel_state c);
  envelope e;
  bit ends_frame;
  int remaining;
  int margin;
  e = c.env;
  c.env = null;
  ends_frame = e.ends.size() > 0 && e.ends[e.ends.size() - 1] == e.length - 1;
  remaining = c.burst_length - c.word_index;
  margin = envelope_margin();
  if (!ends_frame) begin
    if (e.length % 8 != 0)
      fail($sformatf("pcs%0d envelope of %0d bytes ends inside a frame but not on a quantum", c.n, e.length));

    // cut at the burst's end less the margin, unless cut at 65528 bytes
    if (e.length < 65528) begin
      if (remaining > margin)
        fail($sformatf("pcs%0d envelope of %0d bytes ends inside a frame with %0d words of the burst left, more than M = %0d (ENV_MARGIN %0d)",
                       c.n, e.length, remaining, margin, cfg_env_margin));

      // Only idles sent after the reservation can eat into the margin. The
      // reservation can come before the previous envelope's header, and the
      // bench does not see it, so every idle of the burst before this header
      // is counted. A first envelope sized without the margin is not judged.
      if (c.env_count > 1 || remaining != 0) begin
        margin_cuts++;
        if (remaining + e.idles_before < margin)
          fail($sformatf("pcs%0d envelope of %0d bytes ends inside a frame with %0d words of the burst left and %0d idles in the burst before it, less than M = %0d (ENV_MARGIN %0d)",
                         c.n, e.length, remaining, e.idles_before, margin, cfg_env_margin));
      end
      if (c.env_count == 1 && c.word_index - (e.length + 7) / 8 - 1 == c.burst_sync && remaining != 0)
        first_margin++;
      c.env_closed = 1;
    end else begin
      length_cuts++;
    end
  end
  envelope_arrive(e);
endfunction

function automatic void burst_done(channel_state c, int t);
  if (c.env != null) begin
    fail($sformatf("pcs%0d burst ends inside an envelope of %0d bytes", c.n, c.env.length));
    c.env = null;
  end
  c.bursts++;
  c.in_burst = 0;
  c.burst = null;
  c.burst_end = t;
endfunction

// laser enable: up from the lead of each grant to the second cycle after its last word
function automatic void laser_check(int n, int t);
  channel_state c;
  grant_rec g;
  grant_rec next;
  logic laser;
  int want;
  int rise;
  c = chs[n];
  laser = s_laser[n];
  if (!live) begin
    c.laser_last = laser;
    return;
  end
  if (ports_quiet(t)) begin
    if (laser !== 1'b0)
      fail($sformatf("pcs%0d_laser_en is high in reset", n));
    c.laser_last = laser;
    return;
  end
  if ($isunknown(laser)) begin
    fail($sformatf("pcs%0d_laser_en is unknown", n));
    c.laser_last = laser;
    return;
  end
  want = 0;
  if (c.in_burst || t <= c.burst_end + 1)
    want = 1;
  g = live_grant(c, 0);
  if (g != null && g.laser_cycle >= 0) begin
    if (c.laser_delay < 0) begin
      rise = g.laser_cycle > g.accept_cycle + 12 ? g.laser_cycle : g.accept_cycle + 12;
      if (t > rise + 8)
        want = 1;
      else if (t > g.laser_cycle && want == 0)
        want = 2;
    end else if (t >= g.laser_cycle + c.laser_delay) begin
      want = 1;
      // a grant that reaches its lead as it arrives first passes the table
      if (g.laser_cycle - g.accept_cycle < 12 && t < g.accept_cycle + 12 + c.laser_delay && laser !== 1'b1) begin
        want = 2;
        late_laser++;
      end
    end
    rise = c.laser_delay < 0 ? -1 : g.laser_cycle + c.laser_delay;
    if (!c.in_burst && rise >= c.burst_end + 1 && rise <= c.burst_end + 3 && t < rise && t >= c.burst_end + 2)
      want = 2;
  end
  if (laser === 1'b1 && c.laser_last === 1'b0 && g != null && g.laser_cycle >= 0 && c.laser_delay < 0 &&
      g.laser_cycle - g.accept_cycle >= 12) begin
    if (t - g.laser_cycle >= 1 && t - g.laser_cycle <= 8)
      c.laser_delay = t - g.laser_cycle;
  end
  if (want == 1 && laser !== 1'b1)
    fail($sformatf("pcs%0d_laser_en is low%s", n, c.in_burst ? " in a burst" :
                   (t <= c.burst_end + 1 ? " right after the last word" :
                    $sformatf(" %0d cycles after grant %0d reached its lead (accepted in cycle %0d, last word in cycle %0d)",
                              t - g.laser_cycle, g.id, g.accept_cycle, c.burst_end))));
  if (want == 0 && laser !== 1'b0)
    fail($sformatf("pcs%0d_laser_en is high with no burst due (last word in cycle %0d, first grant %0d reaches its lead in cycle %0d)",
                   n, c.burst_end, g == null ? -1 : g.id, g == null ? -1 : g.laser_cycle));
  c.laser_last = laser;
endfunction

function automatic bit in_figure_window(int t);
  return window_start >= 0 && t >= window_start && (window_end < 0 || t < window_end);
endfunction
