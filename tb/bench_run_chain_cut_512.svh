// First envelopes of back-to-back bursts, at 512 bits fetched from inside a cell

// Grants of 100, 103, ... 121 words, with 0 to 3 sync words, each from a reset. Every first
// envelope is reserved during the burst before, so it must either have its header ready after
// the sync words or be sized with the margin. At 128 and 256 bits the same chains run as well.
task automatic run_chain_cut_512();
  int lengths [$];
  string where;
  for (int i = 0; i < 8; i++)
    lengths.push_back(100 + 3 * i);
  for (int sync_words = 0; sync_words < 4; sync_words++) begin
    mpcp_now = 32'h1000;
    tick_div = 7;
    bench_start();
    traffic_defaults();
    queue_room(0, 500);
    fixed_ready(7'b1110000);
    short_burst_setup(sync_words, 11, 7, chain_scale());
    fill_queue(0, 14, 2048);
    where = $sformatf("SYNC_WORDS %0d", sync_words);
    chain_run(lengths);
    chain_held_check(where, lengths.size() - 1);
    chain_header_check(where);
    chain_laser_check(where);
    chain_counters_zero(where, '{G_UNDERRUN, G_OVERRUN, G_EXPIRED});
  end

  // A chain that went wrong leaves the bench's burst parse out of step, so the run ends here.
  if (errors > 0)
    return;
  drain();
  final_check("first envelopes of back-to-back bursts");
endtask
