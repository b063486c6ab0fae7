// A grant behind the head that crosses its fetch lead in the last words of the burst before

// The head burst takes the 200 bytes of queue 4 and then sends idles, so it reserves nothing once
// fewer than M + 2 of its words are left. The time stands still one tick short of the grant
// behind's fetch lead and moves on by that tick with "left" words of the head burst to go, so the
// grant behind reaches both leads during the burst before. Its first envelope, of queue 5, then
// takes no margin, except at 512 bits with fewer than 4 sync words.
task automatic crossing_round(int sync_words, int left);
  int lengths [2] = '{100, 80};
  int queues [2] = '{4, 5};
  logic [31:0] start [2];
  int first;
  int bursts;
  int deadline;
  int want;
  bit found;
  reg_write_wait(A_SYNC_WORDS, sync_words);
  short_burst_setup(sync_words, fetch_lead_floor() + 4, -1, 10159);
  fill_queue(queues[0], 1, 200);
  wait_queue_bytes(queues[0], 200);
  fill_queue(queues[1], 2, 2048);
  wait_queue_bytes(queues[1], 4096);

  mpcp_frozen = 1;
  wait_cycles(2);
  start[0] = mpcp_now + 32'(lead_max() + 4);
  start[1] = grant_end(start[0], lengths[0], cfg_grant_scale) + 32'd2;
  first = gnt_next_id;
  bursts = chs[0].bursts;
  for (int i = 0; i < 2; i++)
    grant_push(0, '{start: start[i], length: 16'(lengths[i]), llid: 8'(queues[i]), mode: 2'd0, at: -1, want: V_ACCEPT});
  while (grant_queue_size(0) > 0)
    @(negedge clk);
  header_log[0].delete();
  header_logging = 1;
  mpcp_frozen = 0;

  // one tick short of the fetch lead of the grant behind
  while (time_diff(start[1], mpcp_now) > cfg_fetch_lead + 1)
    @(negedge clk);
  mpcp_frozen = 1;
  checks++;
  if (!(chs[0].in_burst && chs[0].burst.id == first && chs[0].burst_length - chs[0].word_index > envelope_margin() + 2)) begin
    fail($sformatf("SYNC_WORDS %0d: the head grant is not in its burst with more than M + 2 words left one tick before the fetch lead of the grant behind",
                   sync_words));
  end else begin
    while (chs[0].burst_length - chs[0].word_index > left)
      @(negedge clk);
    jump_delta = 32'd1;
    jump_at = cyc + 1;
    deadline = cyc + 200;
    while (chs[0].bursts < bursts + 1 && cyc < deadline)
      @(negedge clk);
    wait_cycles(4);
  end
  mpcp_frozen = 0;
  wait_channels_idle();
  header_logging = 0;

  if (stripe == 512 && sync_words < 4)
    want = 8 * (lengths[1] - sync_words - envelope_margin() - 1);
  else
    want = 8 * (lengths[1] - sync_words - 1);
  found = 0;
  foreach (header_log[0][i]) begin
    if (!found && header_log[0][i][63:60] == 4'(queues[1])) begin
      $display("BENCH SYNC_WORDS %0d, lead crossed %0d words before the end of the burst before: first envelope of %0d bytes",
               sync_words, left, header_log[0][i][15:0]);
      expect_value($sformatf("SYNC_WORDS %0d: payload length of the first envelope of a grant that crossed its leads %0d words before the end of the burst before",
                             sync_words, left), header_log[0][i][15:0], want);
      found = 1;
    end
  end
  if (!found)
    fail($sformatf("SYNC_WORDS %0d: the grant behind the head sent no envelope", sync_words));
  drain();
endtask

task automatic run_behind_lead_crossing();
  tick_div = 7;
  bench_start();
  traffic_defaults();
  fixed_ready(7'b0000111);
  for (int sync_words = 2; sync_words <= 5; sync_words++) begin
    crossing_round(sync_words, 12);
    crossing_round(sync_words, 7);
  end
  final_check("grants behind the head that cross their leads at the end of the burst before");
endtask
