// Grants behind bursts of 2 words, without sync words

// Grants of 60, 2, 61, 2, ... 67, 2 words. The 2-word bursts end a few cycles after they begin,
// and the grant behind each must still run right after it instead of expiring.
task automatic run_chain_after_2_words();
  int lengths [$];
  mpcp_now = 32'h1000;
  tick_div = 7;
  bench_start();
  traffic_defaults();
  queue_room(0, 500);
  fixed_ready(7'b1110000);
  short_burst_setup(0, 11, 7, chain_scale());
  fill_queue(0, 12, 2048);
  for (int i = 0; i < 8; i++) begin
    lengths.push_back(60 + i);
    lengths.push_back(2);
  end
  chain_run(lengths);
  chain_laser_check("grants behind 2-word bursts");
  expect_value("grants behind 2-word bursts: grants discarded as expired", chs[0].expired, 0);
  chain_counters_zero("grants behind 2-word bursts", '{G_EXPIRED});
  reg_check(A_GNT + G_BURSTS, lengths.size(), "grants behind 2-word bursts: BURSTS0");

  // A chain that went wrong leaves the bench's burst parse out of step, so the run ends here.
  if (errors > 0)
    return;
  drain();
  final_check("grants behind 2-word bursts");
endtask
