// Both channels reading two queues of 8-byte frames at once, PCS ready in 3 cycles in a row of 7

localparam int MACRO_PAIRS_FRAMES = 94;
localparam int MACRO_PAIRS_GRANT = 150;

// Frames of one cell into queues 0 to 7 in turn from reset give queue q the cells 8k + q. The
// link entries of those cells lie in only two of the four link macros for each of the pairs
// (0, 2), (5, 7) and (1, 3), so the two channels' link reads meet on the same macros in nearly
// every cycle. That placement is not seen at the ports, so the case relies on the fill order only.
task automatic macro_pairs_case(int first, int second);
  int limits [16];
  int bytes;
  int queues [2];
  logic [31:0] start;
  logic [31:0] value;
  string where;
  where = $sformatf("both channels on queues %0d and %0d", first, second);
  queues = '{first, second};
  bytes = 8 * MACRO_PAIRS_FRAMES;

  // cells handed out in their reset order
  tick_div = 7;
  bench_start();
  traffic_defaults();
  ing_gap_min = 4;
  ing_gap_max = 4;
  // A queue takes a frame while QUEUE_CELLS + 32 is within its limit, so these limits take
  // every frame of the fill and drop none, which would upset the order of the cells.
  for (int q = 0; q < 16; q++)
    limits[q] = q < 8 ? MACRO_PAIRS_FRAMES + 31 : 0;
  set_limits(limits);
  reg_write_wait(A_SYNC_WORDS, 4);
  reg_write_wait(A_FETCH_LEAD, fetch_lead_floor() + 10);
  fixed_ready(7'b0000111);

  // fill queues 0 to 7 in turn
  ing_ready_low_allowed = 100000;
  for (int i = 0; i < MACRO_PAIRS_FRAMES; i++)
    for (int q = 0; q < 8; q++)
      queue_frame(q, 8);
  wait_ingress_done();
  ing_ready_low_allowed = 0;
  for (int n = 0; n < 2; n++)
    wait_queue_bytes(queues[n], bytes);

  // One grant a channel with the same start. No frame arrives during the bursts, so every cell
  // that the reads release goes back to the free list.
  header_log[0].delete();
  header_log[1].delete();
  header_logging = 1;
  start = mpcp_now + 32'(lead_max() + 10);
  for (int n = 0; n < 2; n++)
    grant_push(n, '{start: start, length: 16'(MACRO_PAIRS_GRANT), llid: 8'(queues[n]), mode: 2'd0, at: -1,
                    want: V_ACCEPT});
  $display("BENCH %s: %0d bytes each, grants of %0d words from tick %08h", where, bytes, MACRO_PAIRS_GRANT, start);
  wait_channels_idle();
  header_logging = 0;

  // each queue whole in one envelope
  both_small_counters(where);
  for (int n = 0; n < 2; n++) begin
    checks++;
    if (header_log[n].size() != 1)
      fail($sformatf("%s: channel %0d sent %0d envelopes, one was wanted", where, n, header_log[n].size()));
    else
      expect_value($sformatf("%s: payload length of channel %0d's envelope", where, n), header_log[n][0][15:0], bytes);
    reg_read_wait(A_QUEUE_BYTES + 12'(queues[n]), value);
    expect_value($sformatf("%s: QUEUE_BYTES[%0d] after the grants", where, queues[n]), value, 0);
  end

  drain();
  final_check(where);
endtask

// A reset before each case. The cases stop at the first one with an error, because the bench's
// parse of a burst is out of step behind an idle inside an envelope.
task automatic run_both_channels_macro_pairs();
  int pairs [3][2] = '{'{0, 2}, '{5, 7}, '{1, 3}};
  for (int i = 0; i < 3; i++) begin
    macro_pairs_case(pairs[i][0], pairs[i][1]);
    if (errors > 0)
      return;
  end
endtask
