// Short grants on channel 0 while channel 1 sends a long envelope of the same queue

// a tick of 7 cycles, 2 words a tick at ready 1001000, so a grant of L words lasts L / 2 ticks
task automatic shared_queue_settings();
  reg_write_wait(A_SYNC_WORDS, 4);
  reg_write_wait(A_LASER_LEAD, 12);
  reg_write_wait(A_FETCH_LEAD, 8);
  reg_write_wait(A_GRANT_SCALE, 32768);
  for (int n = 0; n < 2; n++) begin
    chs[n].ready_mode = 0;
    chs[n].pattern = 7'b0001001;
  end
endtask

// one grant per entry of queues and lengths on channel n, each 2 ticks after the end of the one before
task automatic grant_series(int n, logic [31:0] first, int queues [$], int lengths [$]);
  logic [31:0] start;
  start = first;
  foreach (queues[i]) begin
    grant_push(n, '{start: start, length: 16'(lengths[i]), llid: 8'(queues[i]), mode: 2'd0, at: -1, want: V_ACCEPT});
    start = grant_end(start, lengths[i], cfg_grant_scale) + 32'd2;
  end
endtask

// headers sent in each of the next bursts of channel n, in order
task automatic burst_envelopes(int n, int count, output int headers [$]);
  int seen;
  int start;
  headers.delete();
  seen = chs[n].bursts;
  start = cyc;
  while (headers.size() < count && cyc - start < 60000) begin
    @(negedge clk);
    // the count of a burst stays until the next burst begins, at least 2 ticks later
    if (chs[n].bursts != seen) begin
      headers.push_back(chs[n].env_count);
      seen = chs[n].bursts;
    end
  end
  if (headers.size() < count)
    fail($sformatf("channel %0d completed %0d of %0d bursts within %0d cycles", n, headers.size(), count, cyc - start));
endtask

// every burst of a queue that held a quantum carries an envelope
task automatic envelope_per_grant(string where, int queues [$], int headers [$]);
  logic [31:0] left;
  bit granted [16];
  int empty;
  int first_empty;

  // bytes only leave the queues here, so what is left held a quantum throughout
  foreach (queues[i])
    granted[queues[i]] = 1;
  for (int q = 0; q < 16; q++) begin
    if (!granted[q])
      continue;
    reg_read_wait(A_QUEUE_BYTES + 12'(q), left);
    checks++;
    if (left < 8)
      fail($sformatf("%s: QUEUE_BYTES[%0d] is %0d after the grants, so the case did not keep a quantum in the queue",
                     where, q, left));
  end
  empty = 0;
  first_empty = -1;
  foreach (headers[i]) begin
    checks++;
    if (headers[i] == 0) begin
      empty++;
      if (first_empty < 0)
        first_empty = i;
      fail($sformatf("%s: channel 0 grant %0d of 60 words for queue %0d carries no envelope", where, i + 1, queues[i]));
    end
  end
  $display("BENCH %s: %0d of %0d grants of channel 0 carry an envelope%s", where, headers.size() - empty,
           headers.size(), first_empty >= 0 ? $sformatf(", the first without one is grant %0d", first_empty + 1) : "");
endtask

task automatic run_shared_queue_wait();
  int limits [16];
  int queues [$];
  int lengths [$];
  int headers [$];
  logic [31:0] start;
  tick_div = 7;
  bench_start();
  traffic_defaults();
  shared_queue_settings();

  // queue 13 shared: 30 frames, channel 1 sends 1800 words of it, channel 0 grants of 60 words from 100 ticks on
  for (int q = 0; q < 16; q++)
    limits[q] = q == 13 ? 960 : q == 14 ? 64 : 0;
  set_limits(limits);
  fill_queue(13, 30, 2048);
  wait_cycles(120);
  reg_check(A_QUEUE_BYTES + 12'd13, 30 * 2048, "QUEUE_BYTES[13] with 30 frames");
  start = mpcp_now + 32'd40;
  grant_push(1, '{start: start, length: 16'd1800, llid: 8'd13, mode: 2'd0, at: -1, want: V_ACCEPT});
  queues.delete();
  lengths.delete();
  for (int i = 0; i < 26; i++) begin
    queues.push_back(13);
    lengths.push_back(60);
  end
  grant_series(0, start + 32'd100, queues, lengths);
  burst_envelopes(0, queues.size(), headers);
  envelope_per_grant("queue 13 shared", queues, headers);
  wait_channels_idle();
  drain();
  final_check("queue 13 shared");

  // then queue 14, which only channel 0 sends, after four grants of queue 13
  for (int q = 0; q < 16; q++)
    limits[q] = q == 13 ? 512 : q == 14 ? 224 : 0;
  set_limits(limits);
  fill_queue(13, 16, 2048);
  fill_queue(14, 6, 2048);
  wait_cycles(120);
  reg_check(A_QUEUE_BYTES + 12'd14, 6 * 2048, "QUEUE_BYTES[14] with 6 frames");
  start = mpcp_now + 32'd40;
  grant_push(1, '{start: start, length: 16'd1800, llid: 8'd13, mode: 2'd0, at: -1, want: V_ACCEPT});
  queues.delete();
  lengths.delete();
  for (int i = 0; i < 24; i++) begin
    queues.push_back(i < 4 ? 13 : 14);
    lengths.push_back(60);
  end
  grant_series(0, start + 32'd100, queues, lengths);
  burst_envelopes(0, queues.size(), headers);
  envelope_per_grant("queue 14 after queue 13", queues, headers);
  wait_channels_idle();
  drain();
  final_check("queue 14 after queue 13");
endtask
