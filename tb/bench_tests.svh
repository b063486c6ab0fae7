// Runs

task automatic wait_cycles(int n);
  repeat (n) @(negedge clk);
endtask

task automatic wait_cycle(int c);
  while (cyc < c)
    @(negedge clk);
endtask

// reset low for length cycles from delay cycles ahead, back when the ports take traffic again
task automatic do_reset(int length, int delay = 1);
  int start;
  start = cyc + delay;
  reset_length = length;
  reset_at = start;
  while (!(reset_low == start && reset_high >= 0 && cyc >= reset_high + 4))
    @(negedge clk);
endtask

task automatic bench_start();
  logic [31:0] id;
  do_reset(10, 1);
  reg_read_wait(A_ID, id);
  if (stripe == 0 && id[31:16] == 16'hCA15 && (id[15:0] == 128 || id[15:0] == 256 || id[15:0] == 512))
    stripe = id[15:0];
  expect_value("ID", id, 32'hCA15_0000 + stripe);
  $display("BENCH STRIPE_BITS %0d", stripe);
endtask

// limits are lowered before others are raised, so that no write is refused
task automatic set_limits(int limits [16]);
  for (int q = 0; q < 16; q++)
    if (limits[q] < cfg_limit[q])
      reg_write_wait(A_QUEUE_LIMIT + 12'(q), limits[q]);
  for (int q = 0; q < 16; q++)
    if (limits[q] > cfg_limit[q])
      reg_write_wait(A_QUEUE_LIMIT + 12'(q), limits[q]);
  wait_cycles(4);
endtask

task automatic wait_ingress_done();
  while (ing_words.size() > 0 || ing_in_frame)
    @(negedge clk);
  wait_cycles(20);
endtask

function automatic bit channels_idle();
  for (int n = 0; n < 2; n++)
    if (chs[n].pending.size() > 0 || chs[n].in_burst || grant_queue_size(n) > 0)
      return 0;
  return 1;
endfunction

task automatic wait_channels_idle(int limit = 300000);
  int start;
  start = cyc;
  while (!channels_idle() && cyc - start < limit)
    @(negedge clk);
  wait_cycles(40);
endtask

task automatic generators_off();
  chs[0].gen_on = 0;
  chs[1].gen_on = 0;
endtask

task automatic channel_generator(int n, int len_min, int len_max, int slack_max);
  chs[n].gen_len_min = len_min;
  chs[n].gen_len_max = len_max;
  chs[n].gen_slack_max = slack_max;
  chs[n].gen_left = -1;
  if (!chs[n].gen_on)
    chs[n].gen_next_valid = 0;
  chs[n].gen_on = 1;
endtask

// grant every queue that still holds bytes until all are empty
task automatic drain(int keep_mask = 0, int len_min = 400, int len_max = 800);
  logic [31:0] value;
  int busy [$];
  int rounds;
  int empty_rounds;
  bit register_busy;
  ing_gen_on = 0;
  ingress_close();
  wait_ingress_done();
  rounds = 0;
  empty_rounds = 0;
  forever begin
    busy.delete();
    register_busy = 0;
    for (int q = 0; q < 16; q++) begin
      if (keep_mask[q])
        continue;
      reg_read_wait(A_QUEUE_BYTES + 12'(q), value);
      if (value != 0)
        register_busy = 1;
      if (value != 0 || qs[q].frames.size() > 0 && qs[q].frames[0].status == F_TAKEN)
        busy.push_back(q);
    end
    if (busy.size() == 0 && channels_idle())
      break;
    // frames that the bench still waits for, though the block holds no bytes
    empty_rounds = register_busy ? 0 : empty_rounds + 1;
    if (empty_rounds > 4) begin
      generators_off();
      wait_channels_idle();
      break;
    end
    rounds++;
    if (trace_from >= 0 && cyc >= trace_from)
      $display("TRACE %0d drain round %0d: %0d busy, mpcp %08h, channel 0 next start %08h (%0d pending), channel 1 next start %08h (%0d pending)",
               cyc, rounds, busy.size(), mpcp_now, chs[0].pending.size() > 0 ? chs[0].pending[0].start : 0, chs[0].pending.size(),
               chs[1].pending.size() > 0 ? chs[1].pending[0].start : 0, chs[1].pending.size());
    if (rounds > 200) begin
      fail($sformatf("drain did not empty the queues (%0d still hold bytes; channels: %0d and %0d grants, %0d and %0d in a burst, %0d and %0d to send)",
                     busy.size(), chs[0].pending.size(), chs[1].pending.size(), chs[0].in_burst, chs[1].in_burst,
                     grant_queue_size(0), grant_queue_size(1)));
      foreach (busy[i])
        $display("BENCH queue %0d: %0d frames expected", busy[i], qs[busy[i]].frames.size());
      break;
    end
    for (int n = 0; n < 2; n++) begin
      chs[n].gen_llids = busy;
      chs[n].gen_bad_pct = 0;
      chs[n].gen_nocredit_pct = 0;
      chs[n].gen_back_to_back = 0;
      if (busy.size() > 0)
        channel_generator(n, len_min, len_max, 20);
      else
        chs[n].gen_on = 0;
    end
    wait_cycles(busy.size() > 0 ? 1500 : 200);
  end
  generators_off();
  wait_channels_idle();
  wait_cycles(60);
  for (int q = 0; q < 16; q++)
    resolve_queue(q, !keep_mask[q]);
endtask

// runts into a queue over its limit count as runts or as limit drops
task automatic runt_check(string where);
  logic [31:0] runts;
  logic [31:0] drops;
  longint low;
  reg_read_wait(A_ING_RUNT, runts);
  reg_read_wait(A_ING_DROP_LIMIT, drops);
  low = counter_expected(A_ING_RUNT);
  checks++;
  if (runts < low || runts > low + runt_or_drop)
    fail($sformatf("%s: ING_RUNT is %0d, expected %0d to %0d", where, runts, low, low + runt_or_drop));
  expect_value($sformatf("%s: ING_RUNT + ING_DROP_LIMIT", where), runts + drops,
               low + runt_or_drop + counter_expected(A_ING_DROP_LIMIT));
  if (runt_or_drop > 0)
    $display("BENCH %0d of %0d runts into queues over their limit were counted as runts", runts - low, runt_or_drop);
endtask

// every counter and queue register against the bench's own count
task automatic final_check(string where);
  logic [31:0] value;
  longint want;
  wait_cycles(60);
  for (logic [11:0] a = A_ING_FRAMES; a <= A_ING_CREDIT_ERR; a++)
    if (a != A_ING_DROP_LIMIT && a != A_ING_RUNT)
      reg_check(a, counter_expected(a), $sformatf("%s: ingress counter", where));
  runt_check(where);
  for (int n = 0; n < 2; n++) begin
    for (int k = 0; k <= 9; k++)
      reg_check(A_GNT + 12'(16 * n + k), counter_expected(A_GNT + 12'(16 * n + k)),
                $sformatf("%s: channel %0d counter %0d", where, n, k));
  end
  for (int q = 0; q < 16; q++) begin
    want = quiet_value(A_QUEUE_CELLS + 12'(q));
    if (want < 0) begin
      fail($sformatf("%s: queue %0d is not at rest", where, q));
      continue;
    end
    reg_check(A_QUEUE_CELLS + 12'(q), want, $sformatf("%s: QUEUE_CELLS[%0d]", where, q));
    reg_check(A_QUEUE_BYTES + 12'(q), quiet_value(A_QUEUE_BYTES + 12'(q)), $sformatf("%s: QUEUE_BYTES[%0d]", where, q));
  end
  want = quiet_value(A_FREE_CELLS);
  if (want >= 0)
    reg_check(A_FREE_CELLS, want, $sformatf("%s: FREE_CELLS", where));
  reg_check(A_LIMIT_SUM, limit_sum(), $sformatf("%s: LIMIT_SUM", where));
  reg_read_wait(A_EVENTS, value);
  if (runt_or_drop > 0 && !event_seen[EV_ING_DROP])
    value[EV_ING_DROP] = 1'b0;
  expect_value($sformatf("%s: EVENTS", where), value, events_expected());
  occupancy_check();
  occupancy_reads.delete();
endtask

task automatic finish_bench();
  if (finished)
    return;
  finished = 1;
  $display("BENCH %0d checks, %0d frames rebuilt (%0d bytes), bursts %0d and %0d, envelopes %0d and %0d, resets %0d",
           checks, frames_rebuilt, bytes_rebuilt, chs[0].bursts, chs[1].bursts,
           chs[0].envelopes, chs[1].envelopes, resets);
  if (chs[0].laser_delay >= 0 || chs[1].laser_delay >= 0)
    $display("BENCH laser rises %0d and %0d cycles after the lead is reached; bursts begin %0d to %0d cycles after the start",
             chs[0].laser_delay, chs[1].laser_delay, chs[0].begin_lo, chs[0].begin_hi);
  if (late_laser > 0 || first_margin > 0)
    $display("BENCH the laser rose late in %0d cycles for grants that arrived at their lead; %0d first envelopes stopped short of the burst's end",
             late_laser, first_margin);
  if (margin_cuts > 0 || length_cuts > 0)
    $display("BENCH %0d envelopes cut at the margin, %0d at 65528 bytes", margin_cuts, length_cuts);
  if (rpt_words > 0)
    $display("BENCH %0d report words, closest %0d cycles apart", rpt_words, rpt_min_gap);
`ifdef CALYPSO_LINK_CHECK
  $display("BENCH link entries: %0d releases into chains, %0d to a cache while the channel's chain held cells; %0d flushes, %0d of 32 cells, %0d onto an empty list (%0d after fills had emptied it); %0d fill reads",
           dut.links.link_entry_check.chained_releases, dut.links.link_entry_check.cached_in_chain,
           dut.links.link_entry_check.flushes, dut.links.link_entry_check.full_flushes,
           dut.links.link_entry_check.empty_flushes, dut.links.link_entry_check.ran_empty_flushes,
           dut.links.link_entry_check.fill_reads);
`endif
  if (checks < 100)
    fail($sformatf("only %0d checks were made", checks));
  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL %0d errors", errors);
  $finish;
endtask

// Traffic settings
task automatic traffic_defaults();
  ing_queues = {0, 1, 2, 3};
  ing_len_min = 8;
  ing_len_max = 2048;
  ing_gap_min = 0;
  ing_gap_max = 60;
  ing_err_pct = 0;
  ing_frames_left = -1;
  for (int n = 0; n < 2; n++) begin
    chs[n].ready_mode = 1;
    chs[n].ready_pct = 35;
    chs[n].gap_pct = 0;
    chs[n].gen_llids = {0, 1, 2, 3};
    chs[n].gen_bad_pct = 0;
    chs[n].gen_nocredit_pct = 0;
    chs[n].gen_back_to_back = 0;
  end
  gen_max_pending = 6;
endtask

task automatic fixed_ready(logic [6:0] pattern);
  for (int n = 0; n < 2; n++) begin
    chs[n].ready_mode = 2;
    chs[n].pattern = pattern;
  end
endtask

// A fetch lead below 0 asks for the least value at this tick and width
task automatic short_burst_setup(int sync_words, int laser_lead, int fetch_lead, int scale);
  reg_write_wait(A_SYNC_WORDS, sync_words);
  reg_write_wait(A_LASER_LEAD, laser_lead);
  reg_write_wait(A_FETCH_LEAD, fetch_lead < 0 ? fetch_lead_floor() : fetch_lead);
  reg_write_wait(A_GRANT_SCALE, scale);
  $display("BENCH %0d cycles a tick, SYNC_WORDS %0d, LASER_LEAD %0d, FETCH_LEAD %0d (least %0d), GRANT_SCALE %0d",
           tick_div, cfg_sync_words, cfg_laser_lead, cfg_fetch_lead, fetch_lead_floor(), cfg_grant_scale);
endtask

`include "bench_run_workload.svh"
`include "bench_run_registers.svh"
`include "bench_case_one_group_writes.svh"
`include "bench_run_traffic.svh"
// The directed runs of the project's test target. Sign-off builds the bench without them,
// because it runs only its twelve runs, and with them the largest file that the simulator
// generates grows by half (18 to 28 MB) and takes over an hour to compile.
`ifdef CALYPSO_DIRECTED_RUNS
`include "bench_run_limit_lowered.svh"
`include "bench_run_shared_queue_wait.svh"
`include "bench_run_shared_cell_free.svh"
`include "bench_run_behind_short_burst.svh"
`include "bench_run_behind_short_burst_lead32.svh"
`include "bench_run_behind_short_burst_tick3.svh"
`include "bench_run_behind_short_burst_shared.svh"
`include "bench_run_back_to_back.svh"
`include "bench_run_small_cells.svh"
`include "bench_run_expired_reserved.svh"
`include "bench_chain.svh"
`include "bench_run_chain_after_3_words.svh"
`include "bench_run_chain_after_2_words.svh"
`include "bench_run_chain_cut_512.svh"
`include "bench_run_small_cells_8_10.svh"
`include "bench_run_margin_floor_512.svh"
`include "bench_run_held_cell_order.svh"
`include "bench_run_one_group_cells.svh"
`include "bench_run_behind_lead_crossing.svh"
`include "bench_run_both_channels_small.svh"
`include "bench_run_behind_fetch_busy.svh"
`include "bench_run_both_channels_macro_pairs.svh"
`include "bench_run_both_channels_one_macro.svh"
`include "bench_run_chains_list_empty.svh"
`include "bench_run_both_channels_one_macro_ingress.svh"
`include "bench_run_both_channels_two_macros.svh"
`endif

initial begin
  string name;
  if ($value$plusargs("test=%s", name))
    test_name = name;
  if (!$value$plusargs("seed=%d", seed))
    seed = 1;
  if (!$value$plusargs("trace=%d", trace_from))
    trace_from = -1;
  rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
  void'(rand32());
  for (int n = 0; n < 2; n++) begin
    chs[n] = new(n);
    gnt_ready_history[n] = '0;
  end
  for (int q = 0; q < 16; q++) begin
    qs[q] = new;
    ing_last_word[q] = -100;
    limit_change[q] = -100;
  end
  for (int b = 0; b < 6; b++)
    event_seen[b] = 0;
  shadow_reset();
  $display("BENCH test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
  crc_self_test();
  case (test_name)
    "workload": run_workload();
    "registers": run_registers();
    "ingress": run_ingress();
    "grants": run_grants();
    "envelopes": run_envelopes();
    "queues": run_queues();
    "reset": run_reset();
    "random": run_random();
`ifdef CALYPSO_DIRECTED_RUNS
    "limit_lowered": run_limit_lowered();
    "shared_queue_wait": run_shared_queue_wait();
    "shared_cell_free": run_shared_cell_free();
    "behind_short_burst": run_behind_short_burst();
    "behind_short_burst_lead32": run_behind_short_burst_lead32();
    "behind_short_burst_tick3": run_behind_short_burst_tick3();
    "behind_short_burst_shared": run_behind_short_burst_shared();
    "back_to_back": run_back_to_back();
    "small_cells": run_small_cells();
    "small_cells_fast": run_small_cells_fast();
    "expired_reserved": run_expired_reserved();
    "chain_after_3_words": run_chain_after_3_words();
    "chain_after_2_words": run_chain_after_2_words();
    "chain_cut_512": run_chain_cut_512();
    "small_cells_8_10": run_small_cells_8_10();
    "margin_floor_512": run_margin_floor_512();
    "held_cell_order": run_held_cell_order();
    "one_group_cells": run_one_group_cells();
    "behind_lead_crossing": run_behind_lead_crossing();
    "one_group_both_channels": one_group_writes_waiting();
    "both_channels_small": run_both_channels_small();
    "behind_fetch_busy": run_behind_fetch_busy();
    "both_channels_macro_pairs": run_both_channels_macro_pairs();
    "both_channels_one_macro": run_both_channels_one_macro();
    "chains_list_empty": run_chains_list_empty();
    "both_channels_one_macro_ingress": run_both_channels_one_macro_ingress();
    "both_channels_two_macros": run_both_channels_two_macros();
`endif
    default: fail($sformatf("unknown test %s", test_name));
  endcase
  finish_bench();
end
