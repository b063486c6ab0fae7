// A 400-word grant right behind a 6-word one, at the reset fetch lead

task automatic run_behind_short_burst_lead32();
  logic [6:0] patterns [2] = '{7'b0001001, 7'b0000111};
  tick_div = 7;
  bench_start();
  traffic_defaults();
  queue_room(0, 500);
  short_burst_setup(4, 64, 32, 10159);
  foreach (patterns[k]) begin
    for (int shift = 0; shift < 7; shift++) begin
      fixed_ready(patterns[k] << shift | patterns[k] >> (7 - shift));
      if (queue_bytes_model(0) < 4096)
        fill_queue(0, 2, 2048);
      short_burst_pair(6, 400, 0);
    end
  end
  drain();
  final_check("grant behind a 6-word burst");
  $display("BENCH %0d first envelopes with idles before their header", late_first_headers);
endtask
