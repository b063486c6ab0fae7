// Sustained load
//
// Both channels take a word in 2 of 7 cycles, 51.58 Gb/s together at 709 ps. Grants are 2048 words,
// back to back, with 4 sync words, so a burst can lose 4 sync words, 1 or 2 envelope headers and at
// most M + 1 = 28 idles at its end, with the margin at its floor of 27: 34 of 2048 words or 1.7%,
// within the 3.07% that 50 Gb/s of frame data leaves. The MPCP time runs one tick in 7 cycles and
// GRANT_SCALE is 32768 (half a tick a word), so that 2048 words take exactly the 1024 ticks of the grant.

task automatic run_workload();
  int limits [16];
  int window_cycles;
  real seconds;
  real ingress_gbps;
  real delivered_gbps;
  real channel_gbps [2];
  logic [31:0] value;
  longint occupancy_start;
  longint occupancy_end;
  int reads_start;
  int full;

  tick_div = 7;
  mpcp_now = 32'h1000_0000 + rand32() % 32'h1000_0000;
  bench_start();
  traffic_defaults();
  for (int q = 0; q < 16; q++)
    limits[q] = q < 2 ? 500 : q < 14 ? 2 : 0;
  set_limits(limits);
  reg_write_wait(A_SYNC_WORDS, 4);
  reg_write_wait(A_GRANT_SCALE, 32768);
  ing_queues = {0, 1};
  ing_len_min = 64;
  ing_len_max = 2048;
  ing_gap_min = 0;
  ing_gap_max = 80;
  ing_gen_on = 1;
  for (int n = 0; n < 2; n++) begin
    chs[n].ready_mode = 0;
    chs[n].pattern = n == 0 ? 7'b0001001 : 7'b0010010;
    chs[n].gen_llids = '{n};
    chs[n].gen_back_to_back = 1;
    channel_generator(n, 2048, 2048, 0);
  end
  gen_max_pending = 3;
  background_reads = 1;
  background_pct = 2;

  // 72-byte frames at one word a cycle, two cells each, while both channels send. Ingress must
  // keep ing_ready high through this, from the fresh cells into the free list. The queue changes
  // every 2048 cycles, so that one queue fills while the other drains.
  ing_len_min = 72;
  ing_len_max = 72;
  ing_gap_max = 0;
  for (int block = 0; block < 12; block++) begin
    ing_queues = '{block % 2};
    wait_cycles(2048);
  end
  ing_queues = {0, 1};
  ing_len_min = 64;
  ing_len_max = 2048;
  ing_gap_max = 80;

  // the buffer is at its steady occupancy once every queue has been served
  while (chs[0].bursts < 3 || chs[1].bursts < 3)
    @(negedge clk);
  background_reads = 0;
  full = 0;
  while (full != 2'h3 && cyc < 80000) begin
    for (int q = 0; q < 2; q++) begin
      reg_read_wait(A_QUEUE_CELLS + 12'(q), value);
      if (value + 40 >= 500)
        full[q] = 1'b1;
    end
  end
  if (full != 2'h3)
    fail("the queues did not reach their limits");
  wait_cycles(8);
  window_start = cyc + 1;
  reads_start = occupancy_reads.size();
  for (int q = 0; q < 2; q++)
    occupancy_sample(q, 0);
  window_cycles = 12 * 7168;
  background_reads = 1;
  wait_cycle(window_start + window_cycles - 40);
  background_reads = 0;
  wait_cycles(8);
  window_end = cyc + 1;
  for (int q = 0; q < 2; q++)
    occupancy_sample(q, 1);
  window_cycles = window_end - window_start;

  // drain, so that every frame of the window is matched
  for (int n = 0; n < 2; n++)
    chs[n].gen_back_to_back = 0;
  drain();

  seconds = window_cycles * period_ns;
  ingress_gbps = window_ingress_bytes * 8.0 / seconds;
  delivered_gbps = window_delivered_bytes * 8.0 / seconds;
  for (int n = 0; n < 2; n++)
    channel_gbps[n] = chs[n].window_words * 64.0 / seconds;
  occupancy_balance(occupancy_start, occupancy_end);
  $display("BENCH window of %0d cycles: frame bytes taken %0d, delivered %0d, buffer held %0d then %0d",
           window_cycles, window_ingress_bytes, window_delivered_bytes, occupancy_start, occupancy_end);
  $display("BENCH delivered frame data %0.2f Gb/s", delivered_gbps);
  if (window_ingress_bytes != window_delivered_bytes + occupancy_end - occupancy_start)
    if (window_ingress_bytes - window_delivered_bytes - occupancy_end + occupancy_start > 4096 ||
        window_delivered_bytes + occupancy_end - occupancy_start - window_ingress_bytes > 4096)
      fail($sformatf("frame bytes taken (%0d) do not match those delivered (%0d) and the change in the buffer (%0d)",
                     window_ingress_bytes, window_delivered_bytes, occupancy_end - occupancy_start));
  $display("FIGURE ingress_gbps %0.3f", ingress_gbps);
  $display("FIGURE ch0_gbps %0.3f", channel_gbps[0]);
  $display("FIGURE ch1_gbps %0.3f", channel_gbps[1]);
  if (ingress_gbps < 50.0)
    fail($sformatf("ingress_gbps %0.3f is below its goal of 50", ingress_gbps));
  for (int n = 0; n < 2; n++)
    if (channel_gbps[n] < 25.0)
      fail($sformatf("ch%0d_gbps %0.3f is below its goal of 25", n, channel_gbps[n]));
  final_check("workload");
endtask

// bytes in the buffer at both ends of the window: unreserved (QUEUE_BYTES) and reserved but not sent
task automatic occupancy_balance(output longint at_start, output longint at_end);
  bit found;
  longint reserved;
  at_start = 0;
  at_end = 0;
  foreach (occupancy_reads[i]) begin
    reserved = occupancy_reserved(occupancy_reads[i], found);
    if (occupancy_reads[i].window_end)
      at_end += occupancy_reads[i].bytes + reserved - occupancy_reads[i].delivered;
    else
      at_start += occupancy_reads[i].bytes + reserved - occupancy_reads[i].delivered;
  end
endtask
