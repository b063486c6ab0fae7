// Both channels reading two queues of 8-byte frames whose link entries share one macro

localparam int ONE_MACRO_ROUNDS = 56;
localparam int ONE_MACRO_GRANT = 100;

// From reset the cells are handed out in order, and each round of the fill below takes 16 of
// them, so queue 0 gets the cells 16k and queue 5 the cells 16k + 5. The link manager keeps the
// link entry of cell c in macro c[1:0] ^ c[3:2], which puts every cell of both queues in macro 0.
// Each channel then needs one link read and one free-list write a cell from that one macro.
// Which cell a frame gets is not seen at the ports, so the case relies on the fill order only.
task automatic run_both_channels_one_macro();
  int limits [16];
  int queues [2] = '{0, 5};
  int fills [4] = '{0, 1, 5, 2};
  int lengths [4] = '{8, 256, 8, 640};
  int bytes;
  logic [31:0] start;
  logic [31:0] value;
  string where;
  where = "both channels on queues 0 and 5 in one link macro";
  bytes = 8 * ONE_MACRO_ROUNDS;

  // cells handed out in their reset order
  tick_div = 7;
  bench_start();
  traffic_defaults();
  ing_gap_min = 4;
  ing_gap_max = 4;
  // A queue takes a frame while QUEUE_CELLS + 32 is within its limit. These limits take all 56
  // rounds and sum to 1024, and a dropped frame would shift the cells of every later one.
  limits = '{default: 0};
  limits[0] = 88;
  limits[1] = 256;
  limits[2] = 592;
  limits[5] = 88;
  set_limits(limits);
  reg_write_wait(A_SYNC_WORDS, 4);
  short_burst_setup(4, fetch_lead_floor() + 10, fetch_lead_floor() + 10, full_time_scale());
  fixed_ready(7'b0000111);

  // 16 cells a round
  ing_ready_low_allowed = 100000;
  for (int round = 0; round < ONE_MACRO_ROUNDS; round++)
    for (int i = 0; i < 4; i++)
      queue_frame(fills[i], lengths[i]);
  wait_ingress_done();
  ing_ready_low_allowed = 0;
  for (int i = 0; i < 4; i++)
    wait_queue_bytes(fills[i], lengths[i] * ONE_MACRO_ROUNDS);

  // One grant a channel with the same start. No frame arrives during the bursts, so every cell
  // that the reads release goes back to the free list.
  header_log[0].delete();
  header_log[1].delete();
  header_logging = 1;
  start = mpcp_now + 32'(lead_max() + 10);
  for (int n = 0; n < 2; n++)
    grant_push(n, '{start: start, length: 16'(ONE_MACRO_GRANT), llid: 8'(queues[n]), mode: 2'd0, at: -1,
                    want: V_ACCEPT});
  $display("BENCH %s: %0d bytes each, grants of %0d words from tick %08h", where, bytes, ONE_MACRO_GRANT, start);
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
    checks++;
    if (qs[queues[n]].frames.size() != 0)
      fail($sformatf("%s: %0d of the %0d frames of queue %0d were not rebuilt", where, qs[queues[n]].frames.size(),
                     ONE_MACRO_ROUNDS, queues[n]));
  end

  drain();
  final_check(where);
endtask
