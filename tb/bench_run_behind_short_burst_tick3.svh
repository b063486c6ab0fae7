// A grant whose start passes while a burst of one envelope runs, ticks of 3 cycles

task automatic run_behind_short_burst_tick3();
  tick_div = 3;
  bench_start();
  traffic_defaults();
  queue_room(0, 500);
  short_burst_setup(4, 20, -1, 65536);
  fill_queue(0, 8, 2048);
  for (int shift = 0; shift < 7; shift++) begin
    fixed_ready(7'b0000111 << shift | 7'b0000111 >> (7 - shift));
    if (shift > 0)
      fill_queue(0, 1, 2048);
    short_burst_pair(6, 200, 0);
  end
  drain();
  final_check("grant behind a burst of one envelope");
  $display("BENCH %0d first envelopes with idles before their header", late_first_headers);
endtask
