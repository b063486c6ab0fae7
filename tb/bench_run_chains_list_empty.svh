// Both channels on frames of 8 to 10 bytes while the buffer is full and ingress writes other queues

localparam int LIST_EMPTY_ROUNDS = 3;
localparam int LIST_EMPTY_FRAMES = 352;
localparam int LIST_EMPTY_READ_LIMIT = 384;
localparam int LIST_EMPTY_WRITE_LIMIT = 128;
localparam longint unsigned LIST_EMPTY_SEED = 64'h0000_0000_0000_0006;

// What the link-entry check saw during the bursts of all rounds: flushes onto a free list that
// fills had emptied, chains of 32 cells, and releases to a cache while the channel's chain held cells
int list_empty_seen [3];

// The three counts of the link-entry check, which only the builds with CALYPSO_LINK_CHECK have
function automatic void list_empty_counts(output int counts [3]);
`ifdef CALYPSO_LINK_CHECK
  counts[0] = dut.links.link_entry_check.ran_empty_flushes;
  counts[1] = dut.links.link_entry_check.full_flushes;
  counts[2] = dut.links.link_entry_check.cached_in_chain;
`else
  counts = '{0, 0, 0};
`endif
endfunction

// Queue 3 may take the cells that the bench knows the reads have freed. The 32 cells kept back
// cover the frame in progress that the block adds to the sum (at most 31 cells), so both the
// block and the bench's own judgement accept the raise.
task automatic list_empty_raise();
  int room;
  room = 1024 - 32;
  for (int q = 0; q < 16; q++) begin
    if (q != 3)
      room -= cells_upper(q) > cfg_limit[q] ? cells_upper(q) : cfg_limit[q];
  end
  if (room >= cfg_limit[3] + 32)
    reg_write_wait(A_QUEUE_LIMIT + 12'd3, room);
endtask

// One round. Queues 0 and 1 get 352 frames of 8 to 10 bytes and then one of 2048 bytes, which
// takes the last 32 cells of their limit, and queues 2 and 3 get frames of 2048 bytes up to
// theirs, so all 1024 cells hold frames and the caches and the free list are empty. Each
// channel then sends its own queue in a grant of 300 to 350 words and one of 600 behind it.
// Meanwhile ingress offers frames of 8 bytes to queue 3 on every credit, and the bench raises
// that queue's limit as the reads free cells, so ingress takes cells back while the channels
// release them.
task automatic list_empty_round(int round, int scale);
  int limits [16];
  int sync_words;
  int laser_ticks;
  int fetch_ticks;
  int bytes [2];
  int lengths [2];
  int want;
  int length;
  int at_start [3];
  int at_end [3];
  logic [31:0] start [2];
  logic [31:0] value;
  string where;
  where = $sformatf("chains with the free list empty, round %0d", round);

  // Settings of the round. At 7 cycles a tick and up to 4 sync words, the laser and the fetch
  // need to start at least 9 ticks ahead of the burst for its first header to be in time.
  sync_words = both_small_draw(0, 4);
  laser_ticks = 9 + both_small_draw(0, 6);
  fetch_ticks = 9 + both_small_draw(0, 6);
  short_burst_setup(sync_words, laser_ticks, fetch_ticks, scale);
  limits = '{default: 0};
  limits[0] = LIST_EMPTY_READ_LIMIT;
  limits[1] = LIST_EMPTY_READ_LIMIT;
  limits[2] = LIST_EMPTY_WRITE_LIMIT;
  limits[3] = LIST_EMPTY_WRITE_LIMIT;
  set_limits(limits);

  // fill to 1024 cells
  ing_ready_low_allowed = 100000;
  bytes = '{0, 0};
  for (int i = 0; i < LIST_EMPTY_FRAMES; i++) begin
    for (int n = 0; n < 2; n++) begin
      length = both_small_draw(8, 10);
      bytes[n] += length;
      queue_frame(n, length);
    end
  end
  for (int n = 0; n < 2; n++) begin
    bytes[n] += 2048;
    queue_frame(n, 2048);
  end
  for (int k = 0; k < LIST_EMPTY_WRITE_LIMIT / 32; k++) begin
    queue_frame(2, 2048);
    queue_frame(3, 2048);
  end
  wait_ingress_done();
  for (int n = 0; n < 2; n++)
    wait_queue_bytes(n, bytes[n]);
  wait_queue_bytes(2, 64 * LIST_EMPTY_WRITE_LIMIT);
  wait_queue_bytes(3, 64 * LIST_EMPTY_WRITE_LIMIT);
  reg_read_wait(A_FREE_CELLS, value);
  expect_value($sformatf("%s: FREE_CELLS before the grants", where), value, 0);

  // Queues 0 and 1 take no more frames. A limit of 0 leaves their cells where they are and
  // counts them in the sum that judges a raise for queue 3.
  reg_write_wait(A_QUEUE_LIMIT + 12'd0, 0);
  reg_write_wait(A_QUEUE_LIMIT + 12'd1, 0);

  // grants, the two first starts 0 to 40 ticks apart
  start[0] = mpcp_now + 32'((laser_ticks > fetch_ticks ? laser_ticks : fetch_ticks) + 4);
  start[1] = start[0] + 32'(both_small_draw(0, 40));
  for (int n = 0; n < 2; n++)
    lengths[n] = both_small_draw(300, 350);
  header_log[0].delete();
  header_log[1].delete();
  header_logging = 1;
  list_empty_counts(at_start);
  for (int n = 0; n < 2; n++) begin
    grant_push(n, '{start: start[n], length: 16'(lengths[n]), llid: 8'(n), mode: 2'd0, at: -1, want: V_ACCEPT});
    grant_push(n, '{start: grant_end(start[n], lengths[n], scale), length: 16'd600, llid: 8'(n), mode: 2'd0, at: -1,
                    want: V_ACCEPT});
    $display("BENCH round %0d: channel %0d, %0d bytes in queue %0d, grants of %0d and 600 words from tick %08h",
             round, n, bytes[n], n, lengths[n], start[n]);
  end

  // ingress during the bursts
  ing_queues = {3};
  ing_len_min = 8;
  ing_len_max = 8;
  ing_gap_min = 0;
  ing_gap_max = 0;
  ing_gen_on = 1;
  while (!channels_idle()) begin
    wait_cycles(64);
    list_empty_raise();
  end
  ing_gen_on = 0;
  wait_channels_idle();
  list_empty_counts(at_end);
  wait_ingress_done();
  ing_ready_low_allowed = 0;
  header_logging = 0;
  for (int k = 0; k < 3; k++)
    list_empty_seen[k] += at_end[k] - at_start[k];
  $display("BENCH round %0d: in the bursts %0d flushes onto the emptied free list, %0d chains of 32 cells, %0d releases to a cache while the chain held cells",
           round, at_end[0] - at_start[0], at_end[1] - at_start[1], at_end[2] - at_start[2]);

  // every byte of queues 0 and 1 out, in one envelope a burst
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
                     LIST_EMPTY_FRAMES + 1, n));
  end
  reg_read_wait(A_QUEUE_LIMIT + 12'd3, value);
  length = 0;
  foreach (qs[3].frames[i])
    if (qs[3].frames[i].status == F_TAKEN)
      length++;
  $display("BENCH round %0d: queue 3 raised to %0d cells, %0d frames taken and %0d offered while its limit changed",
           round, value, length, qs[3].frames.size() - length);

  // queues 2 and 3 out before the next fill
  drain();
endtask

// Three rounds after a reset, the first on cells that were never used and the others on cells
// from the free list. The rounds stop at the first one with an error, because the parse of the
// bursts behind an idle inside an envelope is out of step.
task automatic run_chains_list_empty();
  int scale;
  tick_div = 7;
  bench_start();
  traffic_defaults();
  ing_gap_min = 4;
  ing_gap_max = 4;
  fixed_ready(7'b0000111);
  both_small_state = 64'h9E37_79B9_7F4A_7C15 ^ LIST_EMPTY_SEED * 64'hD1B5_4A32_D192_ED03;

  // GRANT_SCALE for 3 words in 7 cycles, rounded up
  scale = (65536 * 7 + 3 * tick_div - 1) / (3 * tick_div);
  list_empty_seen = '{0, 0, 0};
  for (int round = 1; round <= LIST_EMPTY_ROUNDS; round++) begin
    ing_gap_min = 4;
    ing_gap_max = 4;
    list_empty_round(round, scale);
    if (errors > 0)
      return;
  end
  final_check("chains with the free list empty");

  checks++;
`ifdef CALYPSO_LINK_CHECK
  if (list_empty_seen[0] == 0 || list_empty_seen[1] == 0 || list_empty_seen[2] == 0)
    fail($sformatf("in the bursts the link-entry check saw %0d flushes onto the emptied free list, %0d chains of 32 cells and %0d releases to a cache while the chain held cells, so the run does not cover its case",
                   list_empty_seen[0], list_empty_seen[1], list_empty_seen[2]));
`else
  fail("the link manager's chains and free list are seen only in the builds with CALYPSO_LINK_CHECK");
`endif
endtask
