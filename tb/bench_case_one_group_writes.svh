// Both channels reading one bank group while cell writes of that group wait

// cells handed to each queue, by the bank group of the cell index
int shared_group_cells [16][4];

`ifdef CALYPSO_LINK_CHECK
always @(posedge clk) begin
  if (live && dut.links.alloc_valid)
    shared_group_cells[dut.links.alloc_queue][dut.links.free_cell[dut.links.alloc_group][1:0]]++;
end
`endif

// Ingress hands cells to the groups in turn from reset, so frames of one cell into queues 0 to 7
// in turn give queues 0 and 4 cells of one group. Grants on both channels then read that group in
// nearly every cycle, while frames into queues 8 to 11 put a cell of the same group into every
// fourth write. The reads must leave room for those writes, so that ing_ready drops for at most
// 6 cycles a stripe, and both envelopes must still fill their grants.
task automatic one_group_writes_waiting();
  int limits [16];
  int frames = 60;
  int grant_length = 66;
  int room;
  logic [31:0] start;
  logic [31:0] value;
  tick_div = 7;
  bench_start();
  traffic_defaults();
  ing_gap_min = 4;
  ing_gap_max = 4;
  for (int q = 0; q < 16; q++)
    limits[q] = q < 8 ? 96 : q < 12 ? 60 : 0;
  set_limits(limits);
  reg_write_wait(A_SYNC_WORDS, 4);
  reg_write_wait(A_FETCH_LEAD, fetch_lead_floor());
  fixed_ready(7'b0000111);
  for (int q = 0; q < 16; q++)
    for (int g = 0; g < 4; g++)
      shared_group_cells[q][g] = 0;
  for (int i = 0; i < frames; i++)
    for (int q = 0; q < 8; q++)
      queue_frame(q, 8);
  wait_ingress_done();
  wait_queue_bytes(0, 8 * frames);
  wait_queue_bytes(4, 8 * frames);

`ifdef CALYPSO_LINK_CHECK
  checks++;
  for (int g = 0; g < 4; g++) begin
    if (shared_group_cells[0][g] != shared_group_cells[4][g] || shared_group_cells[0][g] != 0 && shared_group_cells[0][g] != frames)
      fail($sformatf("queues 0 and 4 got %0d and %0d cells in bank group %0d, not %0d each in one group, so the case is not covered",
                     shared_group_cells[0][g], shared_group_cells[4][g], g, frames));
  end
`endif

  // Writes wait for reads of their group, each stripe for at most 6 cycles.
  ing_ready_low_allowed = 6 * 512 / stripe;
  header_log[0].delete();
  header_log[1].delete();
  header_logging = 1;
  start = mpcp_now + 32'(lead_max() + 10);
  grant_push(0, '{start: start, length: 16'(grant_length), llid: 8'd0, mode: 2'd0, at: -1, want: V_ACCEPT});
  grant_push(1, '{start: start, length: 16'(grant_length), llid: 8'd4, mode: 2'd0, at: -1, want: V_ACCEPT});
  while (!chs[0].in_burst)
    @(negedge clk);
  for (int i = 0; i < 40; i++)
    queue_frame(8 + i % 4, 100);
  wait_channels_idle();
  wait_ingress_done();
  header_logging = 0;
  ing_ready_low_allowed = 0;

  room = 8 * (grant_length - cfg_sync_words - 1);
  if (room > 8 * frames)
    room = 8 * frames;
  for (int n = 0; n < 2; n++) begin
    checks++;
    if (header_log[n].size() != 1)
      fail($sformatf("one group on both channels: channel %0d sent %0d envelopes, one was wanted", n, header_log[n].size()));
    else
      expect_value($sformatf("one group on both channels: payload length of channel %0d's envelope", n), header_log[n][0][15:0], room);
    reg_read_wait(A_GNT + 12'(16 * n + G_UNDERRUN), value);
    expect_value($sformatf("one group on both channels: UNDERRUN%0d", n), value, 0);
    reg_read_wait(A_GNT + 12'(16 * n + G_OVERRUN), value);
    expect_value($sformatf("one group on both channels: OVERRUN%0d", n), value, 0);
  end
  drain();
  final_check("one group on both channels with writes waiting");
endtask
