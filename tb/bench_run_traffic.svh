// Runs with traffic

task automatic run_ingress();
  bench_start();
  run_ingress_case();
  drain();
  final_check("ingress case");

  // random frames with every kind of error, words without a credit while ING_EN is 0
  traffic_defaults();
  ing_err_pct = 25;
  ing_allow_nocredit = 1;
  ing_queues = {0, 1, 2, 3, 4, 5, 6, 7};
  for (int n = 0; n < 2; n++)
    chs[n].gen_llids = {0, 1, 2, 3, 4, 5, 6, 7};
  ing_gen_on = 1;
  ing_frames_left = 250;
  channel_generator(0, 40, 500, 30);
  channel_generator(1, 40, 500, 30);
  background_reads = 1;
  while (ing_frames_left != 0) begin
    wait_cycles(rand_range(300, 900));
    reg_write_wait(A_CTRL, 32'hE);
    wait_cycles(rand_range(20, 60));
    reg_write_wait(A_CTRL, 32'hF);
  end
  background_reads = 0;
  drain();
  final_check("ingress errors");
endtask

task automatic fill_table(int n, int count, logic [31:0] first, int length, int spacing);
  for (int i = 0; i < count; i++)
    grant_push(n, '{start: first + 32'(i * spacing), length: 16'(length), llid: 8'(n), mode: 2'd0, at: -1, want: -1});
endtask

// Three grants on channel 0: a long one, a short one that starts while the long burst runs, and
// a long one that reaches its fetch lead 8 words before the first burst ends. The time then
// stands still until the short burst is over, so the third grant becomes the grant behind the
// head already inside both leads. It reached them with two grants ahead of it, and the burst
// before its own has fewer than 29 words, so its first envelope takes the margin.
task automatic lead_two_grants_behind();
  int lengths [4] = '{60, 6, 60, 32};
  int queues [4] = '{4, 5, 6, 6};
  int frames [3] = '{440, 8, 400};
  logic [31:0] start [4];
  int first;
  int bursts;
  int deadline;
  int want;
  bit found;
  string sizes;
  traffic_defaults();
  tick_div = 7;
  fixed_ready(7'b0000111);
  short_burst_setup(4, 6, 4, 8738);
  for (int i = 0; i < 3; i++) begin
    fill_queue(queues[i], 1, frames[i]);
    wait_queue_bytes(queues[i], frames[i]);
  end

  mpcp_frozen = 1;
  wait_cycles(2);
  start[0] = mpcp_now + 32'(lead_max() + 4);
  start[1] = grant_end(start[0], lengths[0], cfg_grant_scale);
  start[2] = start[1] + 32'(cfg_laser_lead);
  start[3] = grant_end(start[2], lengths[2], cfg_grant_scale) + 32'd2;
  first = gnt_next_id;
  bursts = chs[0].bursts;
  for (int i = 0; i < 4; i++)
    grant_push(0, '{start: start[i], length: 16'(lengths[i]), llid: 8'(queues[i]), mode: 2'd0, at: -1, want: V_ACCEPT});
  while (grant_queue_size(0) > 0)
    @(negedge clk);
  header_log[0].delete();
  header_logging = 1;
  mpcp_frozen = 0;

  // one tick short of the third grant's fetch lead
  while (time_diff(start[2], mpcp_now) > cfg_fetch_lead + 1)
    @(negedge clk);
  mpcp_frozen = 1;
  checks++;
  if (!(chs[0].in_burst && chs[0].burst.id == first && chs[0].burst_length - chs[0].word_index > 8)) begin
    fail("the first of three grants is not in its burst one tick before the third grant's fetch lead");
  end else begin
    while (chs[0].burst_length - chs[0].word_index > 8)
      @(negedge clk);
    jump_delta = 32'd1;
    jump_at = cyc + 1;
    deadline = cyc + 200;
    while (chs[0].bursts < bursts + 2 && cyc < deadline)
      @(negedge clk);
    wait_cycles(4);
  end
  mpcp_frozen = 0;
  wait_channels_idle();
  header_logging = 0;

  // first envelope of queue 6
  sizes = "";
  foreach (header_log[0][i])
    sizes = {sizes, $sformatf(" %0d", header_log[0][i][15:0])};
  $display("BENCH grants two behind the head: envelopes of%s bytes", sizes);
  want = 8 * (lengths[2] - cfg_sync_words - envelope_margin() - 1);
  found = 0;
  foreach (header_log[0][i]) begin
    if (!found && header_log[0][i][63:60] == 4'(queues[2])) begin
      expect_value("payload length of the first envelope of a grant that reached its leads two grants behind the head",
                   header_log[0][i][15:0], want);
      found = 1;
    end
  end
  if (!found)
    fail("the grant that reached its leads two grants behind the head sent no envelope");
endtask

task automatic run_grants();
  int spacing;
  logic [31:0] value;
  logic [31:0] first;
  bench_start();
  run_grant_case();

  // full tables: every credit is used while the time stands still
  reg_write_wait(A_SYNC_WORDS, 4);
  reg_write_wait(A_GRANT_SCALE, 65535);
  mpcp_frozen = 1;
  wait_cycles(4);
  first = mpcp_now + 32'd200;
  fill_table(0, 66, first, 12, 60);
  fill_table(1, 66, first + 32'd30, 12, 60);
  wait_cycles(800);
  for (int n = 0; n < 2; n++) begin
    expect_value($sformatf("grants stored in the full table of channel %0d", n), chs[n].pending.size(), 64);
    for (int k = 0; k <= 5; k++)
      reg_check(A_GNT + 12'(16 * n + k), counter_expected(A_GNT + 12'(16 * n + k)),
                $sformatf("channel %0d counter %0d with a full table", n, k));
  end
  expect_value("grants still waiting for a credit on channel 0", gnt_words0.size(), 2);
  expect_value("grants still waiting for a credit on channel 1", gnt_words1.size(), 2);
  gnt_words0.push_front('{start: first + 32'd9000, length: 16'd12, llid: 8'd0, mode: 2'd1, at: -1, want: V_CREDIT});
  gnt_words1.push_front('{start: first + 32'd9000, length: 16'd12, llid: 8'd1, mode: 2'd1, at: -1, want: V_CREDIT});
  wait_cycles(20);
  reg_check(A_GNT + G_CREDIT, counter_expected(A_GNT + G_CREDIT), "GNT0_CREDIT_ERR for a grant without a credit at a full table");
  reg_check(A_GNT + 16 + G_CREDIT, counter_expected(A_GNT + 16 + G_CREDIT), "GNT1_CREDIT_ERR");
  tick_div = 2;
  mpcp_frozen = 0;
  wait_channels_idle();
  reg_check(A_GNT + G_BURSTS, counter_expected(A_GNT + G_BURSTS), "BURSTS0 after the full table");
  reg_check(A_GNT + 16 + G_BURSTS, counter_expected(A_GNT + 16 + G_BURSTS), "BURSTS1 after the full table");

  // expiry: the time jumps past grants whose laser has not risen
  mpcp_frozen = 1;
  wait_cycles(4);
  first = mpcp_now + 32'd500;
  fill_table(0, 3, first, 12, 40);
  fill_table(1, 3, first + 32'd7, 12, 40);
  wait_cycles(40);
  jump_delta = 32'd1000;
  jump_at = cyc + 4;
  wait_cycles(100);
  mpcp_frozen = 0;
  wait_cycles(100);
  reg_check(A_GNT + G_EXPIRED, counter_expected(A_GNT + G_EXPIRED), "GNT0_EXPIRED after the jump");
  reg_check(A_GNT + 16 + G_EXPIRED, counter_expected(A_GNT + 16 + G_EXPIRED), "GNT1_EXPIRED after the jump");

  // back-to-back bursts from one queue: the next burst's first envelope is fetched while the last one is sent
  reg_write_wait(A_SYNC_WORDS, 6);
  reg_write_wait(A_GRANT_SCALE, 57344);
  tick_div = 4;
  for (int n = 0; n < 2; n++) begin
    chs[n].ready_mode = 0;
    chs[n].pattern = 7'b0001001;
  end
  for (int i = 0; i < 6; i++) begin
    // then three cycles a tick with random ready, the grants spaced for 3 words in 7 cycles
    if (i == 3) begin
      reg_write_wait(A_GRANT_SCALE, 21845);
      tick_div = 3;
      for (int n = 0; n < 2; n++) begin
        chs[n].ready_mode = 1;
        chs[n].ready_pct = 35;
      end
    end
    for (int q = 2; q < 4; q++)
      fill_queue(q, 2, 2048);
    first = mpcp_now + 32'd100;
    spacing = i < 3 ? int'(grant_end(0, 400, 57344)) : (400 * 7 / 3 + 90) / 3;
    grant_push(0, '{start: first, length: 16'd400, llid: 8'd2, mode: 2'd0, at: -1, want: V_ACCEPT});
    grant_push(0, '{start: first + 32'(spacing), length: 16'(i % 3 == 0 ? 26 : i % 3 == 1 ? 60 : 200),
                    llid: 8'd2, mode: 2'd0, at: -1, want: V_ACCEPT});
    grant_push(1, '{start: first + 32'd3, length: 16'd400, llid: 8'd3, mode: 2'd0, at: -1, want: V_ACCEPT});
    grant_push(1, '{start: first + 32'd3 + 32'(spacing), length: 16'd300, llid: 8'd3, mode: 2'd0, at: -1, want: V_ACCEPT});
    wait_channels_idle();
    drain();
  end
  final_check("back-to-back bursts");

  // traffic across the wrap of the MPCP time, with bad grants among the good ones
  traffic_defaults();
  reg_write_wait(A_SYNC_WORDS, 6);
  reg_write_wait(A_GRANT_SCALE, 20000);
  tick_div = 3;
  mpcp_frozen = 1;
  wait_cycles(4);
  jump_delta = 32'hFFFF_F000 - mpcp_now;
  jump_at = cyc + 2;
  wait_cycles(6);
  mpcp_frozen = 0;
  ing_gen_on = 1;
  ing_frames_left = 200;
  for (int n = 0; n < 2; n++) begin
    chs[n].gen_bad_pct = 20;
    chs[n].gen_nocredit_pct = 2;
  end
  channel_generator(0, 20, 400, 60);
  channel_generator(1, 20, 400, 60);
  while (!(mpcp_now < 32'h0000_2000 && ing_frames_left == 0))
    @(negedge clk);
  drain();
  final_check("MPCP time wrap");

  // more than 2^31 ticks without a grant, then grants again
  generators_off();
  wait_channels_idle();
  mpcp_frozen = 1;
  wait_cycles(2);
  grant_push(0, '{start: mpcp_now + 32'd5000, length: 16'd40, llid: 8'd1, mode: 2'd0, at: -1, want: V_ACCEPT});
  grant_push(1, '{start: mpcp_now + 32'd6000, length: 16'd40, llid: 8'd1, mode: 2'd0, at: -1, want: V_ACCEPT});
  wait_cycles(10);
  mpcp_frozen = 0;
  tick_step = 32'h1000_0000;
  tick_div = 1;
  wait_cycles(12);
  tick_step = 32'd1;
  tick_div = 4;
  wait_cycles(20);
  ing_gen_on = 1;
  ing_frames_left = 40;
  channel_generator(0, 20, 300, 30);
  channel_generator(1, 20, 300, 30);
  for (int n = 0; n < 2; n++)
    chs[n].gen_left = 12;
  wait_cycles(3000);
  drain();
  lead_two_grants_behind();
  final_check("after a gap of more than 2^31 ticks and a grant two behind the head");
endtask

// Channel 1 takes all 1024 bytes of queue 9 in one envelope, and its PCS then holds its ready low
// inside that envelope. Channel 0's first envelope starts in the cell of the next frame, which
// holds no byte of channel 1's range, so it takes no margin while channel 1 still reads the queue.
task automatic own_cell_first_envelope();
  int queue = 9;
  int lengths [3];
  logic [31:0] start;
  int deadline;
  traffic_defaults();
  fixed_ready(7'b0000111);
  short_burst_setup(4, 10, -1, 10159);
  lengths = '{cfg_sync_words + 1 + 1024 / 8, 40, 32};
  fill_queue(queue, 1, 1024);
  wait_queue_bytes(queue, 1024);
  header_log[0].delete();
  header_log[1].delete();
  header_logging = 1;
  grant_push(1, '{start: mpcp_now + 32'(lead_max() + 4), length: 16'(lengths[0]), llid: 8'(queue), mode: 2'd0, at: -1, want: V_ACCEPT});
  while (!(chs[1].in_burst && chs[1].env != null))
    @(negedge clk);
  chs[1].pattern = 7'b0000000;

  fill_queue(queue, 1, 300);
  wait_queue_bytes(queue, 300);
  start = mpcp_now + 32'(lead_max() + 4);
  grant_push(0, '{start: start, length: 16'(lengths[1]), llid: 8'(queue), mode: 2'd0, at: -1, want: V_ACCEPT});
  start = grant_end(start, lengths[1], cfg_grant_scale) + 32'd2;
  grant_push(0, '{start: start, length: 16'(lengths[2]), llid: 8'(queue), mode: 2'd0, at: -1, want: V_ACCEPT});
  deadline = cyc + 400;
  while (header_log[0].size() == 0 && cyc < deadline)
    @(negedge clk);
  checks++;
  if (!(chs[1].in_burst && chs[1].env != null && chs[1].env.seq == header_log[1][0][59:52]))
    fail("channel 1 is no longer inside its envelope of queue 9 when channel 0 sends its first header");
  chs[1].pattern = 7'b0000111;
  wait_channels_idle();
  header_logging = 0;

  $display("BENCH queue 9 in a cell of its own: %0d and %0d headers, the first of %0d and %0d bytes",
           header_log[0].size(), header_log[1].size(), header_log[0].size() > 0 ? header_log[0][0][15:0] : 0,
           header_log[1].size() > 0 ? header_log[1][0][15:0] : 0);
  checks++;
  if (header_log[0].size() == 0 || header_log[1].size() == 0) begin
    fail($sformatf("channels 0 and 1 sent %0d and %0d headers of queue 9", header_log[0].size(), header_log[1].size()));
  end else begin
    expect_value("payload length of channel 1's envelope of queue 9", header_log[1][0][15:0],
                 8 * (lengths[0] - cfg_sync_words - 1));
    expect_value("payload length of channel 0's first envelope, in a cell of its own", header_log[0][0][15:0],
                 8 * (lengths[1] - cfg_sync_words - 1));
  end
endtask

// A grant behind a burst of 10 words on channel 1 that reaches both leads before that burst begins
//
// None of the ways without the margin applies to its first envelope: it reached its leads before
// the burst ahead began, and that burst never had 29 words to take with 4 sync words. Channel 1
// takes 1 word in 7, so that the grant's start passes during the short burst and the two bursts
// run back to back.
task automatic margin_behind_short_burst();
  int queue = 11;
  int lengths [2] = '{10, 100};
  logic [31:0] start;
  tick_div = 7;
  traffic_defaults();
  reg_write_wait(A_SYNC_WORDS, 4);
  reg_write_wait(A_LASER_LEAD, 12);
  reg_write_wait(A_FETCH_LEAD, 8);
  reg_write_wait(A_GRANT_SCALE, 32768);
  fixed_ready(7'b0000001);
  fill_queue(queue, 1, 2048);
  wait_queue_bytes(queue, 2048);
  header_log[1].delete();
  header_logging = 1;
  start = mpcp_now + 32'(lead_max() + 40);
  grant_push(1, '{start: start, length: 16'(lengths[0]), llid: 8'(queue), mode: 2'd0, at: -1, want: V_ACCEPT});
  start = grant_end(start, lengths[0], cfg_grant_scale);
  grant_push(1, '{start: start, length: 16'(lengths[1]), llid: 8'(queue), mode: 2'd0, at: -1, want: V_ACCEPT});
  wait_channels_idle();
  header_logging = 0;
  checks++;
  if (header_log[1].size() != 2) begin
    fail($sformatf("channel 1 sent %0d headers in a short burst and the burst behind it, 2 were wanted", header_log[1].size()));
  end else begin
    expect_value("payload length of the envelope of a burst of 10 words", header_log[1][0][15:0], 8 * (lengths[0] - 5));
    expect_value("payload length of the first envelope behind a burst of 10 words", header_log[1][1][15:0],
                 8 * (lengths[1] - cfg_sync_words - envelope_margin() - 1));
  end
  traffic_defaults();
endtask

task automatic run_envelopes();
  int split_queues [4] = '{0, 5, 10, 15};
  int margins [2] = '{0, 8};
  int cuts;
  bench_start();
  run_envelope_case();
  final_check("envelope case");
  expect_value("envelopes cut at 65528 bytes in the envelope case", length_cuts, 1);

  // both channels on the same LLIDs, so that frames split between them
  traffic_defaults();
  reg_write_wait(A_SYNC_WORDS, 8);
  ing_queues = {0, 1};
  ing_gap_max = 30;
  for (int n = 0; n < 2; n++) begin
    chs[n].gen_llids = {0, 1};
    chs[n].ready_pct = 40;
    chs[n].gap_pct = 1;
    chs[n].gap_min = 10;
    chs[n].gap_max = 120;
  end
  ing_gen_on = 1;
  ing_frames_left = 260;
  channel_generator(0, 30, 260, 10);
  channel_generator(1, 30, 260, 10);
  while (ing_frames_left != 0)
    @(negedge clk);
  drain(0, 30, 260);
  final_check("frames split across channels");

  // ENV_MARGIN under the floor, so that later envelopes are cut F words before the burst's end
  foreach (margins[k]) begin
    traffic_defaults();
    reg_write_wait(A_ENV_MARGIN, margins[k]);
    reg_check(A_ENV_MARGIN, margins[k], "ENV_MARGIN under the floor");
    ing_queues = {6, 7};
    ing_len_min = 600;
    ing_gap_min = 40;
    ing_gap_max = 200;
    for (int n = 0; n < 2; n++) begin
      chs[n].gen_llids = {6, 7};
      chs[n].ready_pct = 40;
    end
    cuts = margin_cuts;
    ing_gen_on = 1;
    ing_frames_left = 60;
    channel_generator(0, 60, 200, 10);
    channel_generator(1, 60, 200, 10);
    while (ing_frames_left != 0)
      @(negedge clk);
    drain(0, 60, 200);
    final_check($sformatf("ENV_MARGIN %0d", margins[k]));
    $display("BENCH ENV_MARGIN %0d: %0d envelopes cut at the margin", margins[k], margin_cuts - cuts);
    if (margin_cuts - cuts < 10)
      fail($sformatf("ENV_MARGIN %0d: only %0d envelopes were cut at the margin, 10 were wanted", margins[k], margin_cuts - cuts));
  end
  reg_write_wait(A_ENV_MARGIN, 16);

  // ranges that leave bytes behind, in queues 0, 5, 10 and 15 on each channel
  traffic_defaults();
  for (int n = 0; n < 2; n++)
    foreach (split_queues[i])
      split_queue(n, split_queues[i]);
  drain();
  final_check("ranges that leave bytes behind");

  // a scan of every queue on each channel while all other queues wait with a read position
  traffic_defaults();
  for (int q = 0; q < 16; q++)
    fill_queue(q, 2, 300);
  for (int n = 0; n < 2; n++)
    for (int q = 0; q < 16; q++)
      scan_among_waiting(n, q);
  drain();
  own_cell_first_envelope();
  margin_behind_short_burst();
  drain();
  final_check("scans among waiting queues, a first envelope in a cell of its own and one behind a short burst");
endtask

// one short burst on channel n that leaves bytes of the queue behind, so that its scan ends
task automatic scan_among_waiting(int n, int queue);
  logic [31:0] stored;
  logic [31:0] left;
  reg_read_wait(A_QUEUE_BYTES + 12'(queue), stored);
  grant_push(n, '{start: mpcp_now + 32'(lead_max() + 40), length: 16'(cfg_sync_words + 21), llid: 8'(queue),
                  mode: 2'd0, at: -1, want: V_ACCEPT});
  wait_channels_idle();
  reg_read_wait(A_QUEUE_BYTES + 12'(queue), left);
  if (left == 0 || left >= stored)
    fail($sformatf("queue %0d: a short burst on channel %0d took %0d of its %0d bytes, so no scan was made",
                   queue, n, stored - left, stored));
endtask

// two short bursts on channel n that leave bytes behind, then a long one on the other channel
task automatic split_queue(int n, int queue);
  int lengths [3];
  int channel;
  lengths = '{cfg_sync_words + 21, cfg_sync_words + 31, cfg_sync_words + 101};
  fill_queue(queue, 3, 300);
  for (int k = 0; k < 3; k++) begin
    channel = k < 2 ? n : 1 - n;
    grant_push(channel, '{start: mpcp_now + 32'(lead_max() + 40), length: 16'(lengths[k]), llid: 8'(queue),
                          mode: 2'd0, at: -1, want: V_ACCEPT});
    wait_channels_idle();
  end
  reg_check(A_QUEUE_BYTES + 12'(queue), 0, $sformatf("QUEUE_BYTES[%0d] after a burst with room for its last 500 bytes", queue));
  if (qs[queue].frames.size() != 0)
    fail($sformatf("queue %0d: %0d of its 3 frames were not rebuilt after the bursts", queue, qs[queue].frames.size()));
endtask

task automatic fill_queue(int queue, int frames, int length);
  for (int i = 0; i < frames; i++)
    queue_frame(queue, length);
  wait_ingress_done();
endtask

// QUEUE_BYTES once the queue's last frame is counted
task automatic wait_queue_bytes(int queue, int want);
  logic [31:0] value;
  int deadline;
  deadline = cyc + 300;
  reg_read_wait(A_QUEUE_BYTES + 12'(queue), value);
  while (value != want && cyc < deadline)
    reg_read_wait(A_QUEUE_BYTES + 12'(queue), value);
  expect_value($sformatf("QUEUE_BYTES[%0d] once its frames are stored", queue), value, want);
endtask

task automatic queue_frame(int queue, int length);
  int words;
  int last;
  logic [63:0] data;
  words = (length + 7) / 8;
  last = length - 8 * (words - 1);
  for (int w = 0; w < words; w++) begin
    data = rand64();
    if (w == 0)
      data[31:0] = 32'(ing_next_id);
    if (w == words - 1 && last < 8)
      data = data & ((64'd1 << (8 * last)) - 1);
    ing_words.push_back('{data: data, queue: 4'(queue), sof: w == 0, eof: w == words - 1,
                          bytes: 3'(last), mode: 2'd0, at: -1});
  end
  ing_next_id++;
endtask

// Shared first cells of queues 4 and 6 held at once by channel 1, freed in the other order
//
// Channel 0 takes a range of queue 6 and then one of queue 4, and its PCS stops inside the first,
// so both ranges are still being read when channel 1 takes the rest of each of their last cells.
// Each queue is judged 40 cycles after channel 0 has taken the last quantum of its range (24
// cycles of reservation guard and 16 more), once the bench sees it at rest.
task automatic held_cells_two_queues();
  int lengths [2] = '{200, 204};
  int bursts [2];
  int range_end [2];
  int queues [2] = '{6, 4};
  int held;
  logic [31:0] cells;
  logic [31:0] start;
  tick_div = 7;
  traffic_defaults();
  reg_write_wait(A_SYNC_WORDS, 4);
  reg_write_wait(A_LASER_LEAD, 12);
  reg_write_wait(A_FETCH_LEAD, 8);
  reg_write_wait(A_GRANT_SCALE, 32768);
  fixed_ready(7'b0001001);
  fill_queue(4, 1, 2048);
  fill_queue(6, 1, 2048);
  wait_queue_bytes(4, 2048);
  wait_queue_bytes(6, 2048);
  for (int n = 0; n < 2; n++)
    bursts[n] = chs[n].bursts;

  // channel 0: queue 6, then queue 4 from the end of that grant; channel 1: queue 4, then queue 6
  header_log[0].delete();
  header_log[1].delete();
  header_logging = 1;
  start = mpcp_now + 32'(lead_max() + 40);
  grant_push(0, '{start: start, length: 16'(lengths[0]), llid: 8'd6, mode: 2'd0, at: -1, want: V_ACCEPT});
  start = grant_end(start, lengths[0], cfg_grant_scale);
  grant_push(0, '{start: start, length: 16'(lengths[1]), llid: 8'd4, mode: 2'd0, at: -1, want: V_ACCEPT});
  start = start + 32'd30;
  grant_push(1, '{start: start, length: 16'd60, llid: 8'd4, mode: 2'd0, at: -1, want: V_ACCEPT});
  start = grant_end(start, 60, cfg_grant_scale);
  grant_push(1, '{start: start, length: 16'd60, llid: 8'd6, mode: 2'd0, at: -1, want: V_ACCEPT});

  // Channel 0's PCS stops 100 cycles into its first envelope and goes on once channel 1 is done.
  // Channel 1 takes 1 word in 7 meanwhile, so that its second burst starts during its first.
  while (!(chs[0].in_burst && chs[0].env != null))
    @(negedge clk);
  wait_cycle(chs[0].env.header_cycle + 100);
  chs[0].pattern = 7'b0000000;
  chs[1].pattern = 7'b0000001;
  while (chs[1].bursts < bursts[1] + 2)
    @(negedge clk);
  chs[0].pattern = 7'b0001001;
  chs[1].pattern = 7'b0001001;

  // Both of channel 0's ranges end inside a cell (1560 and 1376 bytes), and both of channel 1's
  // envelopes start in those cells and take the margin, because those cells hold bytes that
  // channel 0 has not yet read.
  checks++;
  if (header_log[0].size() != 1 || header_log[1].size() != 2) begin
    fail($sformatf("channels 0 and 1 sent %0d and %0d headers before channel 0 went on, 1 and 2 were wanted",
                   header_log[0].size(), header_log[1].size()));
  end else begin
    expect_value("payload length of channel 0's envelope of queue 6", header_log[0][0][15:0], 8 * (lengths[0] - 5));
    for (int i = 0; i < 2; i++) begin
      expect_value($sformatf("queue of channel 1's envelope %0d", i), header_log[1][i][63:60], i == 0 ? 4 : 6);
      expect_value($sformatf("continuation bit of channel 1's envelope %0d", i), header_log[1][i][51], 1);
      expect_value($sformatf("payload length of channel 1's envelope %0d", i), header_log[1][i][15:0],
                   8 * (60 - cfg_sync_words - envelope_margin() - 1));
    end
  end

  // queue 6 is freed first, then queue 4, as channel 0's ranges land
  for (int k = 0; k < 2; k++) begin
    while (chs[0].bursts < bursts[0] + k + 1)
      @(negedge clk);
    range_end[k] = chs[0].burst_end;
    while (cyc < range_end[k] + 40 || !queue_quiet(queues[k]))
      @(negedge clk);
    held = int'(queue_cells_model(queues[k]));
    reg_read_wait(A_QUEUE_CELLS + 12'(queues[k]), cells);
    $display("BENCH channel 0 took the last quantum of its range of queue %0d in cycle %0d, QUEUE_CELLS[%0d] reads %0d in cycle %0d",
             queues[k], range_end[k], queues[k], cells, cyc);
    expect_value($sformatf("QUEUE_CELLS[%0d] once channel 0's range of it has landed", queues[k]), cells, held);
  end
  checks++;
  if (quiet_value(A_FREE_CELLS) < 0)
    fail("the buffer is not at rest after channel 0's ranges");
  else
    reg_check(A_FREE_CELLS, quiet_value(A_FREE_CELLS), "FREE_CELLS once both held cells are freed");

  // A held cell released under the wrong queue can leave both counts right, when the range of
  // the other queue then frees the same cell again and keeps its own. The drain and the final
  // check show that as lost or corrupted frames and counts.
  wait_channels_idle();
  header_logging = 0;
  traffic_defaults();
  drain();
  final_check("held cells of queues 4 and 6 on channel 1");
endtask

task automatic run_queues();
  int limits [16];
  int drops;
  logic [31:0] value;
  bench_start();
  traffic_defaults();

  // an empty buffer, then a full one: two frames of 32 cells in each queue
  reg_check(A_FREE_CELLS, 1024, "FREE_CELLS of the empty buffer");
  for (int q = 0; q < 16; q++)
    fill_queue(q, 2, 2048);
  wait_cycles(40);
  reg_check(A_FREE_CELLS, 0, "FREE_CELLS of the full buffer");
  for (int q = 0; q < 16; q++)
    reg_check(A_QUEUE_CELLS + 12'(q), 64, "QUEUE_CELLS of a full queue");
  fill_queue(0, 1, 64);
  fill_queue(9, 1, 8);
  wait_cycles(20);
  reg_check(A_ING_DROP_LIMIT, 2, "ING_DROP_LIMIT with the buffer full");
  reg_check(A_FREE_CELLS, 0, "FREE_CELLS after the drops");
  drain();
  final_check("full buffer");
  reg_check(A_FREE_CELLS, 1024, "FREE_CELLS after the drain");

  // a queue at its limit: taken at QUEUE_LIMIT - 32 cells, dropped above
  for (int q = 0; q < 16; q++)
    limits[q] = q == 3 ? 100 : q == 4 ? 28 : q == 5 ? 48 : 60;
  limits[15] = 1024 - 100 - 28 - 48 - 60 * 12;
  set_limits(limits);
  fill_queue(3, 2, 2048);
  fill_queue(3, 1, 256);
  fill_queue(3, 1, 64);
  reg_check(A_QUEUE_CELLS + 12'd3, 69, "QUEUE_CELLS[3] past its limit less 32");
  fill_queue(3, 1, 100);
  fill_queue(3, 1, 64);
  reg_check(A_QUEUE_CELLS + 12'd3, 69, "QUEUE_CELLS[3] after two frames over the limit");
  fill_queue(3, 1, 2048);
  reg_check(A_QUEUE_CELLS + 12'd3, 69, "QUEUE_CELLS[3] after a frame over the limit");
  fill_queue(4, 3, 8);
  reg_check(A_QUEUE_CELLS + 12'd4, 0, "QUEUE_CELLS[4] with a limit under 32");
  // a limit lowered below the count only drops later frames
  reg_write_wait(A_QUEUE_LIMIT + 12'd3, 40);
  reg_check(A_QUEUE_CELLS + 12'd3, 69, "QUEUE_CELLS[3] after its limit was lowered");
  fill_queue(3, 1, 64);
  reg_check(A_QUEUE_CELLS + 12'd3, 69, "QUEUE_CELLS[3] after a frame over the lowered limit");
  reg_check(A_ING_DROP_LIMIT, counter_expected(A_ING_DROP_LIMIT), "ING_DROP_LIMIT at the limits");
  drain();
  final_check("queue limits");

  // every queue but 0 full and never granted, and queue 0 still gets through
  for (int q = 0; q < 16; q++)
    limits[q] = 64;
  set_limits(limits);
  reg_write_wait(A_QUEUE_LIMIT, 65);
  reg_check(A_QUEUE_LIMIT, 64, "QUEUE_LIMIT[0] refused beyond 1024");
  for (int q = 1; q < 16; q++)
    fill_queue(q, 2, 2048);
  drops = ing_drop_sure + ing_unsure_dropped + runt_or_drop;
  traffic_defaults();
  ing_queues = {0};
  for (int n = 0; n < 2; n++)
    chs[n].gen_llids = {0};
  ing_gen_on = 1;
  ing_frames_left = 120;
  ing_len_max = 1024;
  ing_gap_min = 100;
  ing_gap_max = 300;
  channel_generator(0, 100, 600, 20);
  channel_generator(1, 100, 600, 20);
  while (ing_frames_left != 0)
    @(negedge clk);
  drain(16'hFFFE);
  final_check("queue 0 among full queues");
  expect_value("frames of queue 0 dropped", ing_drop_sure + ing_unsure_dropped + runt_or_drop - drops, 0);

  // one queue never granted while the others flow
  drain(0);
  traffic_defaults();
  ing_queues = {0, 1, 2, 3, 5};
  for (int n = 0; n < 2; n++)
    chs[n].gen_llids = {0, 1, 2, 3};
  ing_gen_on = 1;
  ing_frames_left = 300;
  channel_generator(0, 40, 400, 20);
  channel_generator(1, 40, 400, 20);
  while (ing_frames_left != 0)
    @(negedge clk);
  drain(16'h0020);
  final_check("queue 5 never granted");
  reg_read_wait(A_QUEUE_CELLS + 12'd5, value);
  if (value + 32 <= 64)
    fail($sformatf("queue 5 holds only %0d cells and yet dropped frames", value));

  held_cells_two_queues();
endtask

task automatic run_reset();
  int base;
  int tag;
  logic [31:0] value;
  bench_start();
  traffic_defaults();
  ing_gen_on = 1;
  channel_generator(0, 40, 400, 30);
  channel_generator(1, 40, 400, 30);
  background_reads = 1;

  // in the middle of a frame and a burst, at the minimum length
  for (int i = 0; i < 3; i++) begin
    ing_gen_on = 1;
    channel_generator(0, 40, 400, 30);
    channel_generator(1, 40, 400, 30);
    background_reads = 1;
    wait_cycles(rand_range(2000, 4000));
    while (!(ing_in_frame && (chs[0].in_burst || chs[1].in_burst)))
      @(negedge clk);
    ing_gen_on = 0;
    generators_off();
    do_reset(8, rand_range(1, 3));
    ing_words.delete();
    gnt_words0.delete();
    gnt_words1.delete();
    background_reads = 0;
    check_reset_values($sformatf("after reset %0d", i));
  end
  background_reads = 0;
  ing_gen_on = 0;
  generators_off();

  // a reset starting in each cycle of a register access and of an ingress and a grant transfer
  for (int k = -3; k <= 3; k++) begin
    wait_ingress_done();
    wait_channels_idle(20000);
    base = cyc + 20;
    tag = reg_issue(0, A_ID, 0, base);
    ing_words.push_back('{data: 64'(ing_next_id), queue: 4'd1, sof: 1'b1, eof: 1'b1, bytes: 3'd0, mode: 2'd2, at: base + 1});
    ing_next_id++;
    grant_push(0, '{start: mpcp_now + 32'd5000, length: 16'd40, llid: 8'd1, mode: 2'd2, at: base + 1, want: -1});
    wait_cycle(base + k - 2);
    do_reset(8, 1);
    reg_wait(tag, value);
  end

  // the first cycles after reset: a request at r + 2, a word without a credit at r + 4, a frame at r + 6
  base = cyc + 10;
  reset_length = 8;
  reset_at = base;
  void'(reg_issue(0, A_CTRL, 0, base + 8 + 1));
  tag = reg_issue(0, A_CTRL, 0, base + 8 + 2);
  ing_words.push_back('{data: 64'(ing_next_id), queue: 4'd2, sof: 1'b1, eof: 1'b1, bytes: 3'd0, mode: 2'd2, at: base + 8 + 4});
  ing_next_id++;
  queue_frame(2, 100);
  ing_words[ing_words.size() - 13].at = base + 8 + 6;
  ing_words[ing_words.size() - 13].mode = 2'd2;
  grant_push(1, '{start: mpcp_now + 32'd3000, length: 16'd60, llid: 8'd2, mode: 2'd2, at: base + 8 + 6, want: -1});
  reg_wait(tag, value);
  expect_value("CTRL read in the first cycle served after reset", value, 32'hF);
  wait_ingress_done();
  reg_check(A_ING_CREDIT_ERR, 1, "ING_CREDIT_ERR for a word in the fourth cycle after reset");
  reg_check(A_ING_FRAMES, 1, "ING_FRAMES for a frame in the sixth cycle after reset");
  reg_check(A_GNT + 16 + G_ACCEPTED, 1, "GNT1_ACCEPTED for a grant in the sixth cycle after reset");

  // a long reset and two resets back to back
  do_reset(200);
  do_reset(8);
  do_reset(8);
  traffic_defaults();
  ing_gen_on = 1;
  ing_frames_left = 80;
  channel_generator(0, 40, 400, 30);
  channel_generator(1, 40, 400, 30);
  while (ing_frames_left != 0)
    @(negedge clk);
  drain();
  final_check("reset");
endtask

task automatic run_random();
  int pick;
  int laser_drawn;
  int lead_drawn;
  string raised;
  string laser_raised;
  traffic_defaults();
  tick_div = rand_range(2, 8);
  mpcp_now = rand32();
  bench_start();
  reg_write_wait(A_SYNC_WORDS, rand_range(2, 16));
  reg_write_wait(A_ENV_MARGIN, rand_range(16, 36));
  reg_write_wait(A_GRANT_SCALE, rand_range(1000, 65535));
  // The leads are drawn before they are raised to the floor, so that every seed keeps its random stream.
  laser_drawn = rand_range(20, 120);
  reg_write_wait(A_LASER_LEAD, laser_drawn < fetch_lead_floor() ? fetch_lead_floor() : laser_drawn);
  lead_drawn = rand_range(10, 60);
  reg_write_wait(A_FETCH_LEAD, lead_drawn < fetch_lead_floor() ? fetch_lead_floor() : lead_drawn);
  reg_write_wait(A_RPT_INTERVAL, rand_range(0, 20));
  for (int q = 0; q < 16; q++)
    if (chance(30))
      reg_write_wait(A_LLID + 12'(q), rand32());
  rpt_ready_pct = rand_range(20, 100);
  ing_queues = {};
  for (int q = 0; q < 16; q++)
    if (chance(40) || q < 2)
      ing_queues.push_back(q);
  ing_err_pct = 5;
  ing_allow_nocredit = 1;
  ing_gap_max = rand_range(10, 200);
  for (int n = 0; n < 2; n++) begin
    chs[n].gen_llids = ing_queues;
    chs[n].ready_pct = rand_range(15, 43);
    chs[n].gap_pct = rand_range(0, 2);
    chs[n].gap_min = 20;
    chs[n].gap_max = 300;
    chs[n].gen_bad_pct = 10;
    chs[n].gen_nocredit_pct = 1;
  end
  raised = cfg_fetch_lead != lead_drawn ? $sformatf(" (raised from %0d)", lead_drawn) : "";
  laser_raised = cfg_laser_lead != laser_drawn ? $sformatf(" (raised from %0d)", laser_drawn) : "";
  $display("BENCH random: %0d cycles a tick, SYNC_WORDS %0d, LASER_LEAD %0d%s, FETCH_LEAD %0d%s, ENV_MARGIN %0d, GRANT_SCALE %0d, %0d queues",
           tick_div, cfg_sync_words, cfg_laser_lead, laser_raised, cfg_fetch_lead, raised, cfg_env_margin, cfg_grant_scale,
           ing_queues.size());
  ing_gen_on = 1;
  ing_frames_left = 400;
  channel_generator(0, 20, 700, 40);
  channel_generator(1, 20, 700, 40);
  background_reads = 1;
  while (ing_frames_left != 0) begin
    wait_cycles(rand_range(500, 2000));
    pick = rand_range(0, 3);
    if (pick == 0) begin
      reg_write_wait(A_CTRL, 32'hE);
      wait_cycles(rand_range(10, 50));
      reg_write_wait(A_CTRL, 32'hF);
    end else if (pick == 1) begin
      reg_write_wait(A_CTRL, 32'h7);
      wait_cycles(rand_range(10, 300));
      reg_write_wait(A_CTRL, 32'hF);
    end
  end
  background_reads = 0;
  drain();
  final_check("random");
endtask
