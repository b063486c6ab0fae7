// Both channels on the one-macro queues while ingress writes 72-byte frames into them

localparam int ONE_MACRO_INGRESS_ROUNDS = 58;
localparam int ONE_MACRO_INGRESS_GRANT = 130;
localparam int ONE_MACRO_INGRESS_LENGTH = 72;

// cycles from a cell's first word to its count in QUEUE_CELLS, and from a frame's last word to
// its bytes in QUEUE_BYTES
function automatic int ingress_cells_bound();
  return stripe == 128 ? 204 : stripe == 256 ? 132 : 123;
endfunction

function automatic int ingress_bytes_bound();
  return stripe == 128 ? 274 : stripe == 256 ? 178 : 166;
endfunction

// A read issued so that it returns the register as it was in cycle at, or as soon after it as
// the port allows. The cycle whose value came back is returned in seen.
task automatic reg_read_at(logic [11:0] addr, int at, output logic [31:0] value, output int seen);
  int tag;
  tag = reg_issue(0, addr, 0, at - 1 > reg_last_request + 3 ? at - 1 : reg_last_request + 4);
  reg_wait(tag, value);
  seen = reg_read_cycle[tag];
endtask

// Queue 7 first takes 96 cells and sends them, so the fresh-cell counter stands at 96, a
// multiple of 16, and the fill takes the other 928 fresh cells in rounds of 16. Each round gives
// queue 0 the cells 16k and 16k + 10 and queue 5 the cells 16k + 5 and 16k + 15, whose link
// entries all lie in macro 0 (c[1:0] ^ c[3:2]). The frames that ingress writes during the bursts
// take their cells from the free list, so that macro also gets their link writes. Which cell a
// frame gets is not seen at the ports, so the case relies on the fill order only.
task automatic run_both_channels_one_macro_ingress();
  int limits [16];
  int queues [2] = '{0, 5};
  int fills [7] = '{0, 2, 5, 2, 0, 2, 5};
  int lengths [7] = '{8, 256, 8, 256, 8, 256, 8};
  int bytes;
  int first_ingress;
  int offered [2];
  int taken;
  int ingress_begin;
  int ingress_words;
  int fill_left;
  int last;
  int seen;
  int next;
  int pick;
  int dues [4];
  bit read_done [4];
  logic [11:0] addresses [4];
  logic [31:0] values [4];
  logic [31:0] frames_before;
  logic [31:0] frames_after;
  logic [31:0] drops_before;
  logic [31:0] drops_after;
  logic [31:0] start;
  string where;
  where = $sformatf("one link macro with ingress of %0d-byte frames", ONE_MACRO_INGRESS_LENGTH);
  bytes = 16 * ONE_MACRO_INGRESS_ROUNDS;

  tick_div = 7;
  bench_start();
  traffic_defaults();
  ing_gap_min = 4;
  ing_gap_max = 4;
  reg_write_wait(A_SYNC_WORDS, 4);
  reg_write_wait(A_FETCH_LEAD, fetch_lead_floor() + 10);
  fixed_ready(7'b0000111);

  // 96 cells through queue 7
  limits = '{default: 0};
  limits[7] = 127;
  set_limits(limits);
  ing_ready_low_allowed = 100000;
  for (int i = 0; i < 96; i++)
    queue_frame(7, 8);
  wait_ingress_done();
  ing_ready_low_allowed = 0;
  wait_queue_bytes(7, 768);
  header_log[0].delete();
  header_logging = 1;
  grant_push(0, '{start: mpcp_now + 32'(lead_max() + 10), length: 16'd110, llid: 8'd7, mode: 2'd0, at: -1,
                  want: V_ACCEPT});
  wait_channels_idle();
  header_logging = 0;
  checks++;
  if (header_log[0].size() != 1)
    fail($sformatf("channel 0 sent %0d envelopes of queue 7 before the fill, one was wanted", header_log[0].size()));
  else
    expect_value("payload length of queue 7's envelope before the fill", header_log[0][0][15:0], 768);
  reg_check(A_QUEUE_BYTES + 12'd7, 0, "QUEUE_BYTES[7] after its grant");
  checks++;
  if (qs[7].frames.size() != 0)
    fail($sformatf("%0d of the 96 frames of queue 7 were not rebuilt before the fill", qs[7].frames.size()));

  // Fill of 58 rounds. A queue takes a frame while QUEUE_CELLS + 32 is within its limit, so
  // these limits take every frame, and a dropped one would shift the cells of all later frames.
  limits = '{default: 0};
  limits[0] = 2 * ONE_MACRO_INGRESS_ROUNDS + 31;
  limits[2] = 12 * ONE_MACRO_INGRESS_ROUNDS + 28;
  limits[5] = 2 * ONE_MACRO_INGRESS_ROUNDS + 31;
  set_limits(limits);
  ing_ready_low_allowed = 100000;
  for (int round = 0; round < ONE_MACRO_INGRESS_ROUNDS; round++)
    for (int i = 0; i < 7; i++)
      queue_frame(fills[i], lengths[i]);
  wait_ingress_done();
  ing_ready_low_allowed = 0;
  wait_queue_bytes(0, bytes);
  wait_queue_bytes(5, bytes);
  wait_queue_bytes(2, 3 * 256 * ONE_MACRO_INGRESS_ROUNDS);
  reg_read_wait(A_ING_FRAMES, frames_before);
  reg_read_wait(A_ING_DROP_LIMIT, drops_before);

  // one grant a channel with the same start
  header_log[0].delete();
  header_log[1].delete();
  header_logging = 1;
  start = mpcp_now + 32'(lead_max() + 10);
  for (int n = 0; n < 2; n++)
    grant_push(n, '{start: start, length: 16'(ONE_MACRO_INGRESS_GRANT), llid: 8'(queues[n]), mode: 2'd0, at: -1,
                    want: V_ACCEPT});
  $display("BENCH %s: %0d bytes in queues 0 and 5, grants of %0d words from tick %08h", where, bytes,
           ONE_MACRO_INGRESS_GRANT, start);

  // Ingress from the first word of the later burst to the end of both, one word a cycle. A frame
  // is queued while fewer than a frame's words wait, so that no cycle goes without a word.
  while (!(chs[0].in_burst && chs[1].in_burst))
    @(negedge clk);
  ing_gap_min = 0;
  ing_gap_max = 0;
  ing_ready_low_allowed = 6 * 512 / stripe;
  first_ingress = ing_next_id;
  offered = '{0, 0};
  next = 0;
  ingress_begin = cyc;
  while (!channels_idle()) begin
    if (ing_words.size() < (ONE_MACRO_INGRESS_LENGTH + 7) / 8) begin
      queue_frame(queues[next], ONE_MACRO_INGRESS_LENGTH);
      offered[next]++;
      next = 1 - next;
    end
    @(negedge clk);
  end
  while (ing_words.size() > 0 || ing_in_frame)
    @(negedge clk);
  ingress_words = (offered[0] + offered[1]) * ((ONE_MACRO_INGRESS_LENGTH + 7) / 8);
  last = ing_last_word[0] > ing_last_word[5] ? ing_last_word[0] : ing_last_word[5];
  $display("BENCH %s: %0d and %0d frames offered to queues 0 and 5, %0d words in %0d cycles", where, offered[0],
           offered[1], ingress_words, last - ingress_begin);

  // QUEUE_CELLS N cycles after the last cell's first word, which is the frame's last word, and
  // QUEUE_BYTES M cycles after that word, each read in the cycle in which it is due. Nothing is
  // reserved from either queue after the bursts, so each register holds exactly the frames that
  // the queue took, and the two queues together hold the frames that ING_FRAMES counted.
  for (int n = 0; n < 2; n++) begin
    addresses[n] = A_QUEUE_CELLS + 12'(queues[n]);
    dues[n] = ing_last_word[queues[n]] + ingress_cells_bound();
    addresses[n + 2] = A_QUEUE_BYTES + 12'(queues[n]);
    dues[n + 2] = ing_last_word[queues[n]] + ingress_bytes_bound();
  end
  read_done = '{default: 0};
  for (int k = 0; k < 4; k++) begin
    pick = -1;
    for (int i = 0; i < 4; i++)
      if (!read_done[i] && (pick < 0 || dues[i] < dues[pick]))
        pick = i;
    read_done[pick] = 1;
    reg_read_at(addresses[pick], dues[pick], values[pick], seen);
    if (seen > dues[pick])
      fail($sformatf("register 0x%03h was read %0d cycles after its due cycle", addresses[pick], seen - dues[pick]));
  end
  reg_read_wait(A_ING_FRAMES, frames_after);
  reg_read_wait(A_ING_DROP_LIMIT, drops_after);
  taken = frames_after - frames_before;
  $display("BENCH %s: ING_FRAMES counted %0d of them, QUEUE_CELLS %0d and %0d, QUEUE_BYTES %0d and %0d", where, taken,
           values[0], values[1], values[2], values[3]);
  expect_value("ING_FRAMES and ING_DROP_LIMIT over the frames of the bursts' ingress",
               taken + drops_after - drops_before, offered[0] + offered[1]);
  expect_value($sformatf("QUEUE_CELLS[0] + QUEUE_CELLS[5] %0d cycles after their last words", ingress_cells_bound()),
               values[0] + values[1], taken * ((ONE_MACRO_INGRESS_LENGTH + 63) / 64));
  expect_value($sformatf("QUEUE_BYTES[0] + QUEUE_BYTES[5] %0d cycles after their last words", ingress_bytes_bound()),
               values[2] + values[3], taken * ONE_MACRO_INGRESS_LENGTH);
  ing_ready_low_allowed = 0;
  header_logging = 0;

  // each fill whole in one envelope, no frame of the bursts' ingress sent
  both_small_counters(where);
  for (int n = 0; n < 2; n++) begin
    checks++;
    if (header_log[n].size() != 1)
      fail($sformatf("channel %0d sent %0d envelopes in its burst, one was wanted", n, header_log[n].size()));
    else
      expect_value($sformatf("payload length of channel %0d's envelope", n), header_log[n][0][15:0], bytes);
    fill_left = 0;
    foreach (qs[queues[n]].frames[i])
      if (qs[queues[n]].frames[i].id < first_ingress)
        fill_left++;
    checks++;
    if (fill_left != 0)
      fail($sformatf("%0d of the %0d frames of the fill of queue %0d were not rebuilt", fill_left,
                     2 * ONE_MACRO_INGRESS_ROUNDS, queues[n]));
  end

  // every frame out
  drain();
  final_check(where);
  reg_check(A_FREE_CELLS, 1024, "FREE_CELLS after the drain");
  for (int q = 0; q < 16; q++) begin
    reg_check(A_QUEUE_CELLS + 12'(q), 0, $sformatf("QUEUE_CELLS[%0d] after the drain", q));
    reg_check(A_QUEUE_BYTES + 12'(q), 0, $sformatf("QUEUE_BYTES[%0d] after the drain", q));
  end
endtask
