// Both channels on frames of 8 to 10 bytes behind a frame of 1985 bytes, PCS ready in 3 of 7 cycles

localparam int TWO_MACROS_ROUNDS = 6;
localparam int TWO_MACROS_FRAMES = 110;

// first cycle with both lasers low and no grant left
task automatic wait_lasers_off();
  while (!channels_idle() || pcs0_laser_en !== 1'b0 || pcs1_laser_en !== 1'b0)
    @(negedge clk);
endtask

function automatic int two_macros_length(int queue, int frame, int round, int offset);
  if (queue < 2)
    return frame < 7 ? 8 : 9 + (frame + queue + round + offset) % 2;
  return 8 + (frame + 2 * queue + round + 2 * offset) % 3;
endfunction

// One round. Channel c reads queue c, which holds frames of 9 and 1985 bytes and 110 small ones,
// with a grant of SYNC_WORDS + 250 words and one behind it at its end. Grants of 400 words then
// empty queue c and queue c + 2, which holds 110 small frames. The checks of the round take no
// cycle, because the next round starts as soon as both lasers are off.
task automatic two_macros_round(int round, int offset, int scale);
  int sync_words;
  int fetch_lead;
  int head_length;
  int behind_length;
  int last_word;
  logic [31:0] start;
  string where;
  where = $sformatf("both channels behind frames of 1985 bytes, setting %0d, round %0d", offset + 1, round);

  // settings of the round
  sync_words = (round + offset) % 5;
  reg_write_wait(A_SYNC_WORDS, sync_words);
  fetch_lead = fetch_lead_floor() + (round + 2 * offset) % 3;
  short_burst_setup(sync_words, fetch_lead + 2, fetch_lead, scale);

  // frames back to back
  ing_ready_low_allowed = 100000;
  for (int c = 0; c < 2; c++)
    queue_frame(c, 9);
  for (int c = 0; c < 2; c++)
    queue_frame(c, 1985);
  for (int i = 0; i < TWO_MACROS_FRAMES; i++)
    for (int q = 0; q < 4; q++)
      queue_frame(q, two_macros_length(q, i, round, offset));
  while (ing_words.size() > 0 || ing_in_frame)
    @(negedge clk);
  last_word = ing_last_word[3];

  // a grant and the one behind it on each channel, at the pins 100 cycles after the last word
  wait_cycle(last_word + 99);
  ing_ready_low_allowed = 0;
  head_length = sync_words + 250;
  behind_length = sync_words + 100 + (3 * round + 18 - offset) % 21;
  start = mpcp_now + 32'(fetch_lead + 10);
  header_log[0].delete();
  header_log[1].delete();
  header_logging = 1;
  for (int c = 0; c < 2; c++) begin
    grant_push(c, '{start: start, length: 16'(head_length), llid: 8'(c), mode: 2'd0, at: -1, want: V_ACCEPT});
    grant_push(c, '{start: grant_end(start, head_length, scale), length: 16'(behind_length), llid: 8'(c), mode: 2'd0,
                    at: -1, want: V_ACCEPT});
  end
  $display("BENCH %s: grants of %0d and %0d words from tick %08h, last frame word in cycle %0d", where, head_length,
           behind_length, start, last_word);
  wait_lasers_off();
  header_logging = 0;

  // grants of 400 words for the rest of queue c and for queue c + 2
  wait_cycles(100);
  start = mpcp_now + 32'(cfg_laser_lead + 4);
  for (int c = 0; c < 2; c++) begin
    grant_push(c, '{start: start, length: 16'd400, llid: 8'(c), mode: 2'd0, at: -1, want: V_ACCEPT});
    grant_push(c, '{start: grant_end(start, 400, scale) + 32'd2, length: 16'd400, llid: 8'(c + 2), mode: 2'd0, at: -1,
                    want: V_ACCEPT});
  end
  wait_lasers_off();

  // The head grant's first envelope is reserved before its burst and fills it.
  for (int c = 0; c < 2; c++) begin
    checks++;
    if (header_log[c].size() == 0)
      fail($sformatf("%s: channel %0d sent no envelope in its grant of %0d words", where, c, head_length));
    else
      expect_value($sformatf("%s: payload length of channel %0d's first envelope", where, c), header_log[c][0][15:0],
                   8 * (head_length - sync_words - 1));
  end
  for (int q = 0; q < 4; q++) begin
    checks++;
    if (qs[q].frames.size() != 0)
      fail($sformatf("%s: %0d frames of queue %0d were not rebuilt", where, qs[q].frames.size(), q));
  end
endtask

// Six rounds after a reset, with pcs1 ready in the 3 cycles after those of pcs0 (offset 0) or
// in the 3 cycles from one cycle after them (offset 1). The waits are exact to the cycle, because
// moving a round by one cycle can be enough to hide a fetch that falls behind. For the same reason
// a setting starts in a cycle that is a multiple of 7 with MPCP time 0x1000, so the second one
// meets the phases that it would meet as the first of a run. A round that fails leaves the bench's
// parse out of step, so the rest of its setting is skipped.
task automatic two_macros_setting(int offset);
  int limits [16];
  int scale;
  int errors_before;
  bit failed;
  logic [31:0] value;
  string where;
  where = $sformatf("both channels behind frames of 1985 bytes, setting %0d", offset + 1);

  while (cyc % 7 != 0)
    @(negedge clk);
  mpcp_now = 32'h1000;
  tick_div = 7;
  bench_start();
  $display("BENCH %s from cycle %0d", where, cyc);
  traffic_defaults();
  ing_gap_min = 0;
  ing_gap_max = 0;
  limits = '{default: 0};
  limits[0] = 300;
  limits[1] = 300;
  limits[2] = 200;
  limits[3] = 200;
  set_limits(limits);
  fixed_ready(7'b0000111);
  chs[1].pattern = offset == 0 ? 7'b0111000 : 7'b0001110;
  scale = full_time_scale();

  failed = 0;
  for (int round = 0; round < TWO_MACROS_ROUNDS && !failed; round++) begin
    errors_before = errors;
    two_macros_round(round, offset, scale);
    failed = errors > errors_before;
  end

  // counters and queues at the end
  both_small_counters(where);
  for (int q = 0; q < 4; q++) begin
    reg_read_wait(A_QUEUE_BYTES + 12'(q), value);
    expect_value($sformatf("%s: QUEUE_BYTES[%0d] after the rounds", where, q), value, 0);
  end
  if (!failed) begin
    drain();
    final_check(where);
  end
endtask

task automatic run_both_channels_two_macros();
  for (int offset = 0; offset < 2; offset++)
    two_macros_setting(offset);
endtask
