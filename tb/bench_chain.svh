// Chains of grants on channel 0, each starting at the end of the one before

int chain_takes[$];
grant_rec chain_grants[$];
int chain_first[$];
int chain_last[$];
int chain_header_word[$];
int chain_header_bytes[$];
int chain_laser_low[$];
int chain_held;
bit chain_watching = 0;

// GRANT_SCALE that gives each grant 80% of the time its words take at 3 in 7 cycles, rounded up
function automatic int chain_scale();
  return (65536 * 7 * 8 + 3 * tick_div * 10 - 1) / (3 * tick_div * 10);
endfunction

// Every take of channel 0, the first word, last word and first header of each burst, and the
// cycles with the laser off. A burst whose start passed in cycle L - 4 or earlier and whose grant
// was at the grant pins in cycle L - 11 or earlier must begin in the first take after the last
// word L of the burst before. Checked for every burst of the chain, this also checks that each
// burst takes exactly its length. Without sync words the bench places each burst by this same
// rule, so there the check would hold by construction, and the parse of the burst's words
// judges its place instead.
task automatic chain_watch();
  channel_state c;
  grant_rec due;
  int take;
  int first;
  int last;
  c = chs[0];
  due = null;
  take = c.last_take;
  first = c.burst_first;
  last = c.burst_end;
  while (chain_watching) begin
    @(negedge clk);
    if (s_laser[0] !== 1'b1)
      chain_laser_low.push_back(cyc - 1);
    if (c.last_take != take) begin
      take = c.last_take;
      chain_takes.push_back(take);
      if (due != null) begin
        checks++;
        if (!c.in_burst || c.burst_first != take || c.burst != due)
          fail($sformatf("burst %0d of the chain (%0d words, start passed in cycle %0d) does not begin in cycle %0d, the first take after the last word of the burst before (cycle %0d)",
                         chain_first.size(), due.length, due.start_cycle, take, last));
        due = null;
      end
    end
    if (c.in_burst && c.burst_first != first) begin
      first = c.burst_first;
      chain_grants.push_back(c.burst);
      chain_first.push_back(first);
      chain_last.push_back(-1);
      chain_header_word.push_back(-1);
      chain_header_bytes.push_back(0);
    end
    if (chain_first.size() > 0 && c.in_burst && c.env_count > 0 && c.env != null && chain_header_word[$] < 0) begin
      chain_header_word[$] = c.word_index;
      chain_header_bytes[$] = c.env.length;
    end
    if (c.burst_end != last) begin
      last = c.burst_end;
      if (chain_last.size() > 0 && chain_last[$] < 0)
        chain_last[$] = last;
      due = live_grant(c, 0);
      if (due != null && (due.start_cycle < 0 || due.start_cycle > last - 4 || due.accept_cycle > last - 11 || cfg_sync_words == 0))
        due = null;
      if (due != null)
        chain_held++;
    end
  end
endtask

// Grants for queue 0, each at the first credit after the one before. The first starts
// lead_max() + 4 ticks after the time at the pins when it arrives. A chain is cut short after
// the burst of its first error, because the bench's parse of the bursts behind is then out of
// step.
task automatic chain_run(int lengths [$]);
  logic [31:0] start;
  int accepted;
  int errors_before;
  int words;
  int deadline;
  chain_takes.delete();
  chain_grants.delete();
  chain_first.delete();
  chain_last.delete();
  chain_header_word.delete();
  chain_header_bytes.delete();
  chain_laser_low.delete();
  chain_held = 0;
  start = mpcp_now + 32'(lead_max() + 4);
  foreach (lengths[i]) begin
    grant_push(0, '{start: start, length: 16'(lengths[i]), llid: 8'd0, mode: 2'd0, at: -1, want: V_ACCEPT});
    start = grant_end(start, lengths[i], cfg_grant_scale);
  end
  accepted = chs[0].accepted;
  errors_before = errors;
  chain_watching = 1;
  fork
    chain_watch();
  join_none
  while (grant_queue_size(0) > 0)
    @(negedge clk);
  expect_value("chain grants accepted", chs[0].accepted - accepted, lengths.size());
  foreach (chs[0].pending[i])
    $display("BENCH chain grant %0d: %0d words starting at tick %08h, at the grant pins in cycle %0d",
             i, chs[0].pending[i].length, chs[0].pending[i].start, chs[0].pending[i].accept_cycle);

  words = 0;
  foreach (lengths[i])
    words += lengths[i];
  deadline = cyc + 3 * words + 1000;
  while (!channels_idle() && cyc < deadline && errors == errors_before)
    @(negedge clk);

  // after an error, the burst in progress still ends and counts its cuts
  deadline = cyc + 400;
  while (chs[0].in_burst && cyc < deadline)
    @(negedge clk);
  wait_cycles(30);
  chain_watching = 0;
  wait_cycles(2);
  expect_value("bursts of the chain seen at the PCS", chain_first.size(), lengths.size());
endtask

// bursts that the chain's check of the begin judged
function automatic void chain_held_check(string where, int want);
  if (cfg_sync_words > 0)
    expect_value($sformatf("%s: bursts held by the burst before them", where), chain_held, want);
endfunction

// The first envelope's header comes in the take after the sync words, or the envelope was
// sized with the margin.
function automatic void chain_header_check(string where);
  grant_rec g;
  int sync_words;
  int bound;
  sync_words = cfg_sync_words;
  foreach (chain_first[i]) begin
    g = chain_grants[i];
    bound = 8 * (g.length - sync_words - envelope_margin() - 1);
    checks++;
    if (chain_header_word[i] < 0)
      fail($sformatf("%s: burst %0d of the chain (%0d words) carries no envelope", where, i, g.length));
    else if (chain_header_word[i] != sync_words + 1 && chain_header_bytes[i] > bound)
      fail($sformatf("%s: burst %0d of the chain (%0d words) has its first header in word %0d, not %0d, for %0d bytes, more than the %0d that the margin allows",
                     where, i, g.length, chain_header_word[i], sync_words + 1, chain_header_bytes[i], bound));
  end
endfunction

// Every grant of the chain reached the grant pins 8 cycles and its laser-lead tick 2 cycles
// before the last word of the burst ahead, so the laser stays on to the end of the chain.
function automatic void chain_laser_check(string where);
  int low;
  low = 0;
  if (chain_first.size() == 0)
    return;
  foreach (chain_laser_low[i])
    if (chain_laser_low[i] >= chain_first[0] && (chain_last[$] < 0 || chain_laser_low[i] <= chain_last[$] + 1)) begin
      if (low == 0)
        fail($sformatf("%s: pcs0_laser_en is low in cycle %0d, between the first word of the chain (cycle %0d) and the last",
                       where, chain_laser_low[i], chain_first[0]));
      low++;
    end
  checks++;
  if (low > 0)
    $display("BENCH %s: the laser was off for %0d cycles inside the chain", where, low);
endfunction

// the channel 0 counters that a chain must leave at 0
task automatic chain_counters_zero(string where, int offsets [$]);
  logic [31:0] value;
  string names [int];
  names[G_EXPIRED] = "GNT0_EXPIRED";
  names[G_UNDERRUN] = "UNDERRUN0";
  names[G_OVERRUN] = "OVERRUN0";
  foreach (offsets[i]) begin
    reg_read_wait(A_GNT + 12'(offsets[i]), value);
    expect_value($sformatf("%s: %s", where, names[offsets[i]]), value, 0);
  end
endtask
