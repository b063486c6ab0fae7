// First envelopes behind a burst whose range is still being fetched, both channels busy

// GRANT_SCALE that gives each grant the time its words take at 3 in 7 cycles, rounded up
function automatic int full_time_scale();
  return (65536 * 7 + 3 * tick_div - 1) / (3 * tick_div);
endfunction

// Grant A of queue 0 sends one envelope of 1992 bytes, which ends one byte before the end of a
// full cell of the 1985-byte frame, and grant B starts at A's end. The first 64 bytes of B's
// first envelope then lie in 10 cells. B reaches both leads with about 85 words of A's burst to
// go, while channel 1 reads frames of 8 to 10 bytes and takes link macro cycles. B's first
// envelope may take no margin, and then its header must follow the sync words at once, or it
// may take the margin. Nothing may be cut either way.
task automatic fetch_busy_round(int round, int sync_words);
  int head_length;
  int behind_length;
  int head_bytes;
  int other_bytes;
  int length;
  int full;
  int reduced;
  int left;
  int header_word;
  int deadline;
  string where;
  logic [31:0] start [3];
  logic [31:0] value;
  where = $sformatf("SYNC_WORDS %0d, round %0d", sync_words, round);
  head_length = 250 + sync_words;
  behind_length = 100 + sync_words;
  head_bytes = 8 * (head_length - sync_words - 1);

  queue_frame(0, 9);
  queue_frame(0, 1985);
  for (int i = 0; i < 100; i++)
    queue_frame(0, 8);
  other_bytes = 0;
  for (int i = 0; i < 320; i++) begin
    length = rand_range(8, 10);
    queue_frame(1, length);
    other_bytes += length;
  end
  wait_ingress_done();
  wait_queue_bytes(0, 9 + 1985 + 800);
  wait_queue_bytes(1, other_bytes);

  header_log[0].delete();
  header_log[1].delete();
  header_logging = 1;
  start[0] = mpcp_now + 32'(lead_max() + 4);
  start[1] = grant_end(start[0], head_length, cfg_grant_scale);
  start[2] = start[0] + 32'd31;
  grant_push(0, '{start: start[0], length: 16'(head_length), llid: 8'd0, mode: 2'd0, at: -1, want: V_ACCEPT});
  grant_push(0, '{start: start[1], length: 16'(behind_length), llid: 8'd0, mode: 2'd0, at: -1, want: V_ACCEPT});
  grant_push(1, '{start: start[2], length: 16'd300, llid: 8'd1, mode: 2'd0, at: -1, want: V_ACCEPT});

  // words of A's burst left when B reaches the smaller lead
  while (time_diff(start[1], mpcp_now) > lead_min())
    @(negedge clk);
  left = chs[0].in_burst && chs[0].burst.start == start[0] ? chs[0].burst_length - chs[0].word_index : -1;

  // word of B's burst that carries its first header
  deadline = cyc + 2000;
  while (!(chs[0].in_burst && chs[0].burst.start == start[1]) && cyc < deadline)
    @(negedge clk);
  header_word = -1;
  while (chs[0].in_burst && chs[0].burst.start == start[1] && header_word < 0) begin
    if (chs[0].env_count > 0)
      header_word = chs[0].word_index;
    @(negedge clk);
  end
  wait_channels_idle();
  header_logging = 0;
  $display("BENCH %s: %0d words of A's burst left as B reached its leads, B's first header in word %0d",
           where, left, header_word);

  checks++;
  if (left + sync_words < 29)
    fail($sformatf("%s: %0d words of A's burst were left as B reached its leads, so B's first envelope may take the margin and the round does not cover its case",
                   where, left));

  // A and channel 1 are head grants, so their first envelopes take no margin and fill their bursts.
  expect_value($sformatf("%s: envelopes of channel 0", where), header_log[0].size(), 2);
  expect_value($sformatf("%s: envelopes of channel 1", where), header_log[1].size(), 1);
  if (header_log[0].size() > 0)
    expect_value($sformatf("%s: payload length of A's envelope", where), header_log[0][0][15:0], head_bytes);
  if (header_log[1].size() > 0)
    expect_value($sformatf("%s: payload length of channel 1's envelope", where), header_log[1][0][15:0],
                 8 * (300 - sync_words - 1));

  // At 512 bits with fewer than 4 sync words the first envelope behind the head always takes the margin.
  full = 8 * (behind_length - sync_words - 1);
  reduced = 8 * (behind_length - sync_words - 1 - envelope_margin());
  if (header_log[0].size() > 1) begin
    value = header_log[0][1][15:0];
    checks++;
    if (value == full && !(stripe == 512 && sync_words < 4)) begin
      if (header_word != sync_words + 1)
        fail($sformatf("%s: B's first envelope of %0d bytes takes no margin, but its header is word %0d of the burst, not %0d",
                       where, value, header_word, sync_words + 1));
    end else if (value != reduced) begin
      fail($sformatf("%s: B's first envelope has %0d bytes, not %0d without the margin or %0d with it%s",
                     where, value, full, reduced, stripe == 512 && sync_words < 4 ? " (the margin is due at 512 bits)" : ""));
    end
  end
  underrun_overrun_check(where);

  // one grant a channel for what is left of its queue
  start[0] = mpcp_now + 32'(lead_max() + 4);
  for (int n = 0; n < 2; n++) begin
    reg_read_wait(A_QUEUE_BYTES + 12'(n), value);
    if (value != 0)
      grant_push(n, '{start: start[0], length: 16'(value / 8 + 40), llid: 8'(n), mode: 2'd0, at: -1, want: V_ACCEPT});
  end
  wait_channels_idle();
  for (int n = 0; n < 2; n++)
    reg_check(A_QUEUE_BYTES + 12'(n), 0, $sformatf("%s: QUEUE_BYTES[%0d] after the grant for the rest", where, n));
endtask

// Six rounds for each SYNC_WORDS value, from a reset. The earlier rounds take the free list out
// of its reset order. A round that fails leaves the bench's parse out of step, so the rest of its
// block is skipped and the next block starts from its own reset.
task automatic run_behind_fetch_busy();
  int limits [16];
  int sync_values [2] = '{1, 0};
  int errors_before;
  bit failed;
  foreach (sync_values[k]) begin
    tick_div = 7;
    bench_start();
    traffic_defaults();
    ing_gap_min = 4;
    ing_gap_max = 4;
    for (int q = 0; q < 16; q++)
      limits[q] = q == 0 ? 200 : q == 1 ? 400 : 30;
    set_limits(limits);
    fixed_ready(7'b0111000);
    short_burst_setup(sync_values[k], 32, 29, full_time_scale());
    failed = 0;
    for (int round = 0; round < 6 && !failed; round++) begin
      errors_before = errors;
      fetch_busy_round(round, sync_values[k]);
      failed = errors > errors_before;
    end
    if (!failed) begin
      drain();
      final_check($sformatf("first envelopes behind a busy fetch, SYNC_WORDS %0d", sync_values[k]));
    end
  end
endtask
