// Shared first cells of two queues held for channel 0's ranges, which land in the other order

// A cell of queue 6 must leave QUEUE_CELLS[6] once channel 0's range of queue 6 has landed, while
// channel 1 still holds a cell of queue 4 for channel 0's longer range of that queue. The last read
// of a range has landed when the PCS takes its last quantum, and the queue is judged from 40 cycles
// later, the bench's rule for a queue at rest (24 cycles of reservation guard and 16 more).
localparam int HELD_CELL_BOUND = 40;

task automatic run_held_cell_order();
  int limits [16];
  logic [31:0] start [2];
  logic [31:0] cells;
  logic [31:0] drops;
  logic [31:0] drops_before;
  int range_end;
  int judged;
  int held;
  int id;
  tick_div = 7;
  bench_start();
  traffic_defaults();
  shared_queue_settings();
  for (int n = 0; n < 2; n++) begin
    chs[n].ready_mode = 2;
    chs[n].pattern = 7'b0001001;
  end
  for (int q = 0; q < 16; q++)
    limits[q] = q == 4 || q == 6 ? 400 : 16;
  set_limits(limits);
  fill_queue(4, 10, 2048);
  fill_queue(6, 10, 2048);
  wait_cycles(120);

  // channel 0: queue 6, then queue 4 from the end of that grant; channel 1: queue 4, then queue 6
  header_log[0].delete();
  header_log[1].delete();
  header_logging = 1;
  start[0] = mpcp_now + 32'd40;
  grant_push(0, '{start: start[0], length: 16'd400, llid: 8'd6, mode: 2'd0, at: -1, want: V_ACCEPT});
  start[1] = grant_end(start[0], 400, cfg_grant_scale);
  grant_push(0, '{start: start[1], length: 16'd1800, llid: 8'd4, mode: 2'd0, at: -1, want: V_ACCEPT});
  start[1] = start[1] + 32'd150;
  grant_push(1, '{start: start[1], length: 16'd60, llid: 8'd4, mode: 2'd0, at: -1, want: V_ACCEPT});
  start[1] = grant_end(start[1], 60, cfg_grant_scale);
  grant_push(1, '{start: start[1], length: 16'd60, llid: 8'd6, mode: 2'd0, at: -1, want: V_ACCEPT});

  // channel 0's PCS stops 100 cycles into its first envelope and goes on once channel 1 is done
  while (!(chs[0].in_burst && chs[0].env != null))
    @(negedge clk);
  wait_cycle(chs[0].env.header_cycle + 100);
  chs[0].pattern = 7'b0000000;
  while (chs[1].bursts < 2)
    @(negedge clk);
  chs[0].pattern = 7'b0001001;
  while (chs[0].bursts < 1)
    @(negedge clk);
  range_end = chs[0].burst_end;
  $display("BENCH channel 0 took the last quantum of its range of queue 6 in cycle %0d", range_end);

  // both shared cells exist: channel 0's ranges end inside a cell, and channel 1's start there
  checks++;
  if (header_log[0].size() != 1 || header_log[1].size() != 2) begin
    fail($sformatf("channels 0 and 1 sent %0d and %0d headers before channel 0's second burst, 1 and 2 were wanted",
                   header_log[0].size(), header_log[1].size()));
  end else begin
    expect_value("queue of channel 0's first envelope", header_log[0][0][63:60], 6);
    expect_value("payload length of channel 0's envelope of queue 6", header_log[0][0][15:0], 8 * (400 - cfg_sync_words - 1));
    for (int i = 0; i < 2; i++) begin
      expect_value($sformatf("queue of channel 1's envelope %0d", i), header_log[1][i][63:60], i == 0 ? 4 : 6);
      expect_value($sformatf("sequence number of channel 1's envelope %0d", i), header_log[1][i][59:52], 1);
    end
  end

  // the cell of queue 6 is free while channel 0 is still early in its range of queue 4
  while (cyc < range_end + HELD_CELL_BOUND || !queue_quiet(6))
    @(negedge clk);
  checks++;
  if (!(chs[0].in_burst && chs[0].burst.llid == 4 && chs[0].env != null && chs[0].env.queue == 4
        && chs[0].env_left > 1000)) begin
    fail("channel 0 is not early in its first envelope of queue 4 when queue 6 is judged");
  end else begin
    // Channel 0's PCS stops inside its envelope of queue 6, so that range is still being fetched
    // at step 3 of the grant of queue 4, and its first envelope takes the margin.
    expect_value("payload length of channel 0's first envelope of queue 4", chs[0].env.length,
                 8 * (1800 - cfg_sync_words - envelope_margin() - 1));
  end
  held = int'(queue_cells_model(6));
  judged = cyc;
  reg_read_wait(A_QUEUE_CELLS + 12'd6, cells);
  $display("BENCH QUEUE_CELLS[6] reads %0d from about cycle %0d, queue 6 holds %0d cells", cells, judged, held);
  expect_value($sformatf("QUEUE_CELLS[6] read about %0d cycles after channel 0's range of queue 6", judged - range_end),
               cells, held);

  // a limit with room for exactly one more frame beside the cells held
  reg_write_wait(A_QUEUE_LIMIT + 12'd6, 32'(held + 32));
  wait_cycles(REG_SETTLE + 4);
  reg_read_wait(A_ING_DROP_LIMIT, drops_before);
  id = ing_next_id;
  queue_frame(6, 2048);
  wait_ingress_done();
  wait_cycles(120);
  reg_read_wait(A_ING_DROP_LIMIT, drops);
  expect_value("ING_DROP_LIMIT after a frame with room beside the cells of queue 6", drops - drops_before, 0);
  // a dropped frame leaves the scoreboard, so the later checks judge what the block holds
  if (drops != drops_before)
    foreach (qs[6].frames[i])
      if (qs[6].frames[i].id == id) begin
        qs[6].frames[i].status = F_UNSURE;
        qs[6].taken_cells -= qs[6].frames[i].cells;
        ing_taken--;
        unsure_settle(6, id, 0);
        break;
      end
  reg_check(A_QUEUE_CELLS + 12'd6, queue_cells_model(6), "QUEUE_CELLS[6] after the frame beside the cells held");
  checks++;
  if (!(chs[0].in_burst && chs[0].burst.llid == 4))
    fail("channel 0's burst of queue 4 ended before the frame of queue 6 was judged");

  wait_channels_idle();
  header_logging = 0;
  drain();
  final_check("held cells of queues 4 and 6");
endtask
