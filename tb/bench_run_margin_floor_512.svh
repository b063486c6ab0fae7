// Later envelopes sized with the margin floor over frames of 11 to 40 bytes

// Four rounds of 500 frames in queue 0 and six grants of it, on alternate channels, each grant 3
// ticks after the end of its channel's grant before. With ENV_MARGIN 0 the floor F is the margin
// in force, and an envelope reserved during its burst must still end within the burst.
task automatic run_margin_floor_512();
  logic [31:0] start [2];
  int length;
  int envelopes;
  tick_div = 7;
  bench_start();
  traffic_defaults();
  queue_room(0, 900);
  fixed_ready(7'b0000111);
  short_burst_setup(4, 64, 8, 10159);
  reg_write_wait(A_ENV_MARGIN, 0);
  $display("BENCH ENV_MARGIN %0d, margin in force %0d words", cfg_env_margin, envelope_margin());
  envelopes = chs[0].envelopes + chs[1].envelopes;
  for (int round = 0; round < 4; round++) begin
    for (int i = 0; i < 500; i++)
      queue_frame(0, rand_range(11, 40));
    wait_ingress_done();
    start[0] = mpcp_now + 32'(lead_max() + 20);
    start[1] = start[0];
    for (int i = 0; i < 6; i++) begin
      length = rand_range(150, 400);
      if (i == 1)
        start[1] = start[0];
      grant_push(i % 2, '{start: start[i % 2], length: 16'(length), llid: 8'd0, mode: 2'd0, at: -1, want: V_ACCEPT});
      start[i % 2] = grant_end(start[i % 2], length, cfg_grant_scale) + 32'd3;
    end
    wait_channels_idle();
  end
  $display("BENCH %0d envelopes in the four rounds, %0d cut at the margin", chs[0].envelopes + chs[1].envelopes - envelopes,
           margin_cuts);
  checks++;
  if (margin_cuts == 0)
    fail("no envelope was cut at the margin, so the rounds did not reserve a later envelope of a burst");
  underrun_overrun_check("later envelopes at the margin floor");
  drain();
  final_check("later envelopes at the margin floor");
endtask
