// A grant behind a short burst

// one queue gets room for long runs of small frames, the others share what is left
task automatic queue_room(int queue, int cells);
  int limits [16];
  for (int q = 0; q < 16; q++)
    limits[q] = q == queue ? cells : (1024 - cells) / 15;
  set_limits(limits);
endtask

// a short grant on channel 0, then a long one that starts gap ticks after its end
task automatic short_burst_pair(int head_length, int next_length, int gap);
  logic [31:0] start;
  start = mpcp_now + 32'(lead_max() + 20);
  grant_push(0, '{start: start, length: 16'(head_length), llid: 8'd0, mode: 2'd0, at: -1, want: V_ACCEPT});
  start = grant_end(start, head_length, cfg_grant_scale) + 32'(gap);
  grant_push(0, '{start: start, length: 16'(next_length), llid: 8'd0, mode: 2'd0, at: -1, want: V_ACCEPT});
  wait_channels_idle();
endtask

// The long grant's first envelope is reserved while the 3-word burst runs. Each round moves the
// ready pattern one cycle against the ticks.
task automatic run_behind_short_burst();
  tick_div = 7;
  bench_start();
  traffic_defaults();
  queue_room(0, 500);
  short_burst_setup(1, 13, -1, 32768);
  fill_queue(0, 12, 2048);
  for (int shift = 0; shift < 7; shift++) begin
    fixed_ready(7'b0001001 << shift | 7'b0001001 >> (7 - shift));
    if (shift > 0)
      fill_queue(0, 2, 2048);
    short_burst_pair(3, 532, 1);
  end
  drain();
  final_check("grant behind a 3-word burst");
  $display("BENCH %0d first envelopes with idles before their header", late_first_headers);
endtask
