// Bursts behind bursts of 3 words, with the PCS ready in adjacent cycles

// Grants of 3, 120, 3, 121, ... words. Each start passes while the burst before runs, so every
// burst must take the first ready slot after the last word of the one before.
task automatic run_chain_after_3_words();
  int lengths [$];
  mpcp_now = 32'h1000;
  tick_div = 7;
  bench_start();
  traffic_defaults();
  queue_room(0, 500);
  fixed_ready(7'b1110000);
  short_burst_setup(1, 12, 8, chain_scale());
  fill_queue(0, 12, 2048);
  for (int i = 0; i < 8; i++) begin
    lengths.push_back(3);
    lengths.push_back(120 + i);
  end
  chain_run(lengths);
  // The first burst begins at its own start, so the start of the grant behind it passes only
  // in its last cycles and the begin rule promises nothing there. Every later burst runs behind
  // its start, and each burst behind one of them is judged.
  chain_held_check("bursts behind 3-word bursts", lengths.size() - 2);
  chain_laser_check("bursts behind 3-word bursts");
  chain_counters_zero("bursts behind 3-word bursts", '{G_EXPIRED, G_UNDERRUN, G_OVERRUN});

  // A chain that went wrong leaves the bench's burst parse out of step, so the run ends here.
  if (errors > 0)
    return;
  drain();
  final_check("bursts behind 3-word bursts");
endtask
