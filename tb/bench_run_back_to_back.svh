// Chains of back-to-back bursts with ready slots in adjacent cycles

// Each grant gets 80% of the time that its words take at 3 in 7 cycles, so the next start has
// passed before the burst ends and every burst follows the one before it on the next ready slot.
task automatic run_back_to_back();
  logic [31:0] start [2];
  int length;
  int scale;
  tick_div = 7;
  bench_start();
  traffic_defaults();
  fixed_ready(7'b0000111);
  scale = 65536 * 7 * 8 / (3 * 7 * 10);
  short_burst_setup(4, 12, 8, scale);
  for (int n = 0; n < 2; n++)
    fill_queue(n, 5, 2048);
  mpcp_frozen = 1;
  wait_cycles(2);
  for (int n = 0; n < 2; n++)
    start[n] = mpcp_now + 32'(lead_max() + 20 + 3 * n);
  for (int i = 0; i < 14; i++) begin
    length = 60 + (i * 5) % 14;
    for (int n = 0; n < 2; n++) begin
      grant_push(n, '{start: start[n], length: 16'(length), llid: 8'(n), mode: 2'd0, at: -1, want: V_ACCEPT});
      start[n] = grant_end(start[n], length, cfg_grant_scale);
    end
  end
  while (grant_queue_size(0) > 0 || grant_queue_size(1) > 0)
    @(negedge clk);
  wait_cycles(4);
  mpcp_frozen = 0;
  wait_channels_idle();
  $display("BENCH %0d bursts began behind the burst before them", held_bursts);
  expect_value("bursts that follow a burst whose end their start had passed", held_bursts, 26);
  drain();
  final_check("back-to-back bursts");
endtask
