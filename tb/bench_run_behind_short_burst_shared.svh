// A first envelope that waits for the other channel's short range of the same queue, ticks of 1 cycle

// Channel 0 reaches its fetch lead "ahead" cycles before channel 1 and takes 8 bytes of queue 0,
// so that channel 1's first envelope waits for the end of that range. The queue holds 100-byte
// frames, so the range that channel 1 then takes starts among part-filled cells.
task automatic shared_range_round(int ahead);
  logic [31:0] start;
  if (queue_bytes_model(0) < 4096)
    fill_queue(0, 82, 100);
  mpcp_frozen = 1;
  wait_cycles(2);
  start = mpcp_now + 32'(lead_max() + 60);
  grant_push(0, '{start: start - 32'(ahead), length: 16'(cfg_sync_words + 2), llid: 8'd0, mode: 2'd0, at: -1, want: V_ACCEPT});
  grant_push(1, '{start: start, length: 16'd120, llid: 8'd0, mode: 2'd0, at: -1, want: V_ACCEPT});
  while (grant_queue_size(0) > 0 || grant_queue_size(1) > 0)
    @(negedge clk);
  wait_cycles(4);
  mpcp_frozen = 0;
  wait_channels_idle();
endtask

// Channel 0 also comes up to 3 cycles after channel 1. The ready pattern takes every phase.
task automatic run_behind_short_burst_shared();
  tick_div = 1;
  bench_start();
  traffic_defaults();
  queue_room(0, 500);
  short_burst_setup(4, 68, -1, 10159);
  for (int ahead = -3; ahead <= 10; ahead++)
    for (int shift = 0; shift < 7; shift++) begin
      fixed_ready(7'b0000111 << shift | 7'b0000111 >> (7 - shift));
      shared_range_round(ahead);
    end
  drain();
  final_check("first envelope behind the other channel's short range");
  $display("BENCH %0d first envelopes with idles before their header", late_first_headers);
endtask
