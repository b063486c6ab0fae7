// Envelopes of short frames whose cells all lie in one bank group

// cells handed to each queue, by the bank group of the cell index
int group_cells [16][4];

`ifdef CALYPSO_LINK_CHECK
always @(posedge clk) begin
  if (live && dut.links.alloc_valid)
    group_cells[dut.links.alloc_queue][dut.links.free_cell[dut.links.alloc_group][1:0]]++;
end
`endif

// Ingress hands cells to the groups in turn, so a frame of one cell in each of
// queues 0 to 3 in turn gives queue 0 cells of one group only. The group is not
// seen at the ports, so it is read from the allocation inside the link manager.
task automatic one_group_fill(int frames, int length);
  int groups;
  int group;
  for (int q = 0; q < 16; q++)
    for (int g = 0; g < 4; g++)
      group_cells[q][g] = 0;
  for (int i = 0; i < frames; i++)
    for (int q = 0; q < 4; q++)
      queue_frame(q, length);
  wait_ingress_done();
  wait_queue_bytes(0, frames * length);

`ifdef CALYPSO_LINK_CHECK
  groups = 0;
  group = 0;
  for (int g = 0; g < 4; g++) begin
    if (group_cells[0][g] > 0) begin
      groups++;
      group = g;
    end
  end
  checks++;
  if (groups != 1 || group_cells[0][group] != frames)
    fail($sformatf("queue 0 got %0d, %0d, %0d and %0d cells in bank groups 0 to 3, not %0d in one group, so the run does not cover its case",
                   group_cells[0][0], group_cells[0][1], group_cells[0][2], group_cells[0][3], frames));
  else
    $display("BENCH queue 0 holds %0d cells, all in bank group %0d", frames, group);
`else
  fail("the bank group of a cell is seen only in the builds with CALYPSO_LINK_CHECK");
`endif
endtask

// one grant over the whole range, then the other queues drained
task automatic one_group_case(int frames, int length, int grant_length);
  int bytes;
  int errors_before;
  logic [31:0] underruns;
  logic [31:0] overruns;
  errors_before = errors;
  $display("BENCH %0d frames of %0d bytes in each of queues 0 to 3, one grant of %0d words, PCS ready in 3 cycles in a row of 7",
           frames, length, grant_length);
  one_group_fill(frames, length);

  header_log[0].delete();
  header_logging = 1;
  grant_push(0, '{start: mpcp_now + 32'(lead_max() + 10), length: 16'(grant_length), llid: 8'd0, mode: 2'd0, at: -1, want: V_ACCEPT});
  wait_channels_idle();
  header_logging = 0;

  // the first envelope takes no margin and holds the range
  bytes = frames * length;
  if (bytes > 8 * (grant_length - cfg_sync_words - 1))
    bytes = 8 * (grant_length - cfg_sync_words - 1);
  if (header_log[0].size() == 0)
    fail($sformatf("frames of %0d bytes: the grant of %0d words sent no envelope", length, grant_length));
  else
    expect_value($sformatf("frames of %0d bytes: payload length of the first envelope", length), header_log[0][0][15:0], bytes);
  expect_value($sformatf("frames of %0d bytes: bursts seen on pcs0", length), chs[0].bursts, 1);
  reg_check(A_GNT + 12'(G_BURSTS), counter_expected(A_GNT + 12'(G_BURSTS)), $sformatf("frames of %0d bytes: BURSTS0", length));
  reg_read_wait(A_GNT + 12'(G_UNDERRUN), underruns);
  reg_read_wait(A_GNT + 12'(G_OVERRUN), overruns);
  $display("BENCH frames of %0d bytes: UNDERRUN0 %0d and OVERRUN0 %0d after the burst", length, underruns, overruns);
  expect_value($sformatf("frames of %0d bytes: UNDERRUN0", length), underruns, counter_expected(A_GNT + 12'(G_UNDERRUN)));
  expect_value($sformatf("frames of %0d bytes: OVERRUN0", length), overruns, counter_expected(A_GNT + 12'(G_OVERRUN)));

  drain();
  final_check($sformatf("frames of %0d bytes", length));
  $display("BENCH frames of %0d bytes: %0d errors", length, errors - errors_before);
endtask

// A reset before each case starts the groups' turn again and keeps a failing case
// from upsetting the bench's count of the next.
task automatic one_group_setup();
  int limits [16];
  tick_div = 7;
  bench_start();
  traffic_defaults();
  ing_gap_min = 4;
  ing_gap_max = 4;
  for (int q = 0; q < 16; q++)
    limits[q] = q < 4 ? 256 : 0;
  set_limits(limits);
  // Of the seven phases of this pattern against the ticks, this one puts the
  // header soonest after the fetch starts, so the fewest quanta are staged ahead of it.
  fixed_ready(7'b0111000);
  reg_write_wait(A_SYNC_WORDS, 4);
  reg_write_wait(A_FETCH_LEAD, fetch_lead_floor());
  $display("BENCH %0d cycles a tick, SYNC_WORDS %0d, LASER_LEAD %0d, FETCH_LEAD %0d (least %0d)",
           tick_div, cfg_sync_words, cfg_laser_lead, cfg_fetch_lead, fetch_lead_floor());
endtask

// Frames of 17 and 18 bytes take 2 stripes a cell at 128 bits, so one group's 3
// slots in 4 fall short of the PCS at 3 ready cycles in 7.
task automatic run_one_group_cells();
  one_group_setup();
  one_group_case(225, 17, 512);
  one_group_setup();
  one_group_case(225, 18, 512);
endtask
