// Both channels on ranges of frames of 8 to 10 bytes at 3 ready cycles in 7

localparam int BOTH_SMALL_ROUNDS = 4;
localparam int BOTH_SMALL_FRAMES = 420;
localparam longint unsigned BOTH_SMALL_SEED = 64'h0000_0000_0000_0001;

longint unsigned both_small_state;

// The draws of the rounds come from a generator of their own, because the bench's generator
// also runs every cycle and would give other draws whenever the block's timing changes.
function automatic int both_small_draw(int low, int high);
  longint unsigned saved;
  int value;
  saved = rng_state;
  rng_state = both_small_state;
  value = rand_range(low, high);
  both_small_state = rng_state;
  rng_state = saved;
  return value;
endfunction

// UNDERRUNn and OVERRUNn of both channels, all four printed, because the bench prints only the
// first failure of each kind once many errors have come
task automatic both_small_counters(string where);
  logic [31:0] values [4];
  for (int n = 0; n < 2; n++) begin
    reg_read_wait(A_GNT + 12'(16 * n + G_UNDERRUN), values[2 * n]);
    reg_read_wait(A_GNT + 12'(16 * n + G_OVERRUN), values[2 * n + 1]);
  end
  $display("BENCH %s: UNDERRUN0 %0d, OVERRUN0 %0d, UNDERRUN1 %0d, OVERRUN1 %0d", where, values[0], values[1], values[2],
           values[3]);
  for (int n = 0; n < 2; n++) begin
    expect_value($sformatf("%s: UNDERRUN%0d", where, n), values[2 * n], 0);
    expect_value($sformatf("%s: OVERRUN%0d", where, n), values[2 * n + 1], 0);
  end
endtask

// One round: 420 frames into each of queues 0 and 1, then on each channel a grant of 300 to 350
// words for its own queue and one of 600 words behind it, which empties the queue. The first
// envelope of the first grant fills that burst, and the second grant takes the rest.
task automatic both_small_round(int round, int scale);
  int sync_words;
  int laser_lead;
  int fetch_lead;
  int bytes [2];
  int lengths [2];
  int apart;
  int later;
  int want;
  logic [31:0] start [2];
  logic [31:0] value;
  string where;
  where = $sformatf("both channels on small frames, round %0d", round);

  // settings of the round
  sync_words = both_small_draw(0, 4);
  reg_write_wait(A_SYNC_WORDS, sync_words);
  laser_lead = fetch_lead_floor() + both_small_draw(0, 6);
  fetch_lead = fetch_lead_floor() + both_small_draw(0, 6);
  short_burst_setup(sync_words, laser_lead, fetch_lead, scale);

  // Frames, all stored before the grants. A run of frames of one or two words can lower
  // ing_ready for some cycles, and no bound holds for that, so the check waits for the grants.
  ing_ready_low_allowed = 100000;
  bytes = '{0, 0};
  for (int i = 0; i < BOTH_SMALL_FRAMES; i++) begin
    for (int n = 0; n < 2; n++) begin
      lengths[n] = both_small_draw(8, 10);
      bytes[n] += lengths[n];
      queue_frame(n, lengths[n]);
    end
  end
  wait_ingress_done();
  ing_ready_low_allowed = 0;
  for (int n = 0; n < 2; n++)
    wait_queue_bytes(n, bytes[n]);

  // grants, the two first starts 0 to 40 ticks apart
  apart = both_small_draw(0, 40);
  later = both_small_draw(0, 1);
  start[1 - later] = mpcp_now + 32'(lead_max() + 4);
  start[later] = start[1 - later] + 32'(apart);
  for (int n = 0; n < 2; n++)
    lengths[n] = both_small_draw(300, 350);
  header_log[0].delete();
  header_log[1].delete();
  header_logging = 1;
  for (int n = 0; n < 2; n++) begin
    grant_push(n, '{start: start[n], length: 16'(lengths[n]), llid: 8'(n), mode: 2'd0, at: -1, want: V_ACCEPT});
    grant_push(n, '{start: grant_end(start[n], lengths[n], scale), length: 16'd600, llid: 8'(n), mode: 2'd0, at: -1,
                    want: V_ACCEPT});
    $display("BENCH round %0d: channel %0d, %0d bytes in queue %0d, grants of %0d and 600 words from tick %08h",
             round, n, bytes[n], n, lengths[n], start[n]);
  end
  wait_channels_idle();
  header_logging = 0;

  // every byte out, in one envelope a burst
  both_small_counters(where);
  for (int n = 0; n < 2; n++) begin
    want = 8 * (lengths[n] - sync_words - 1);
    checks++;
    if (header_log[n].size() != 2) begin
      fail($sformatf("%s: channel %0d sent %0d envelopes in its two bursts, two were wanted", where, n, header_log[n].size()));
    end else begin
      expect_value($sformatf("%s: payload length of channel %0d's envelope in the grant of %0d words", where, n, lengths[n]),
                   header_log[n][0][15:0], want);
      expect_value($sformatf("%s: payload length of channel %0d's envelope in the grant of 600 words", where, n),
                   header_log[n][1][15:0], bytes[n] - want);
    end
    reg_read_wait(A_QUEUE_BYTES + 12'(n), value);
    expect_value($sformatf("%s: QUEUE_BYTES[%0d] after the grants", where, n), value, 0);
    checks++;
    if (qs[n].frames.size() != 0)
      fail($sformatf("%s: %0d of the %0d frames of queue %0d were not rebuilt", where, qs[n].frames.size(),
                     BOTH_SMALL_FRAMES, n));
  end
endtask

// Four rounds after a reset. From the second round on the cells come from the free list, no
// longer in their reset order. The rounds stop at the first one with an error, because the
// parse of the bursts behind an idle inside an envelope is out of step.
task automatic run_both_channels_small();
  int limits [16];
  int scale;
  tick_div = 7;
  bench_start();
  traffic_defaults();
  ing_gap_min = 4;
  ing_gap_max = 4;
  for (int q = 0; q < 16; q++)
    limits[q] = q < 2 ? 480 : 0;
  set_limits(limits);
  fixed_ready(7'b0000111);
  both_small_state = 64'h9E37_79B9_7F4A_7C15 ^ BOTH_SMALL_SEED * 64'hD1B5_4A32_D192_ED03;

  // GRANT_SCALE for 3 words in 7 cycles, rounded up
  scale = (65536 * 7 + 3 * tick_div - 1) / (3 * tick_div);
  for (int round = 1; round <= BOTH_SMALL_ROUNDS; round++) begin
    both_small_round(round, scale);
    if (errors > 0)
      return;
  end
  drain();
  final_check("both channels on small frames");
endtask
