// Frames of 8 to 10 bytes at 3 ready cycles in 7

// UNDERRUNn and OVERRUNn must stay at 0 for every legal input
task automatic underrun_overrun_check(string where);
  logic [31:0] value;
  for (int n = 0; n < 2; n++) begin
    reg_read_wait(A_GNT + 12'(16 * n + G_UNDERRUN), value);
    expect_value($sformatf("%s: UNDERRUN%0d", where, n), value, 0);
    reg_read_wait(A_GNT + 12'(16 * n + G_OVERRUN), value);
    expect_value($sformatf("%s: OVERRUN%0d", where, n), value, 0);
  end
endtask

// One grant of 300 words over 300 frames of 8, 9 or 10 bytes. The grant alone must send one
// envelope of 2360 bytes, every quantum of it on its own ready slot, and then the frames that it
// did not cover go out in the drain.
task automatic run_small_cells_8_10();
  int frames;
  int bytes;
  int room;
  int covered;
  int offset;
  small_cells_setup();
  fixed_ready(7'b0000111);
  for (int i = 0; i < 300; i++)
    queue_frame(0, rand_range(8, 10));
  wait_ingress_done();
  frames = qs[0].frames.size();
  bytes = 0;
  foreach (qs[0].frames[i])
    bytes += qs[0].frames[i].length;
  $display("BENCH %0d frames of 8 to 10 bytes in queue 0, %0d bytes", frames, bytes);

  // the frames that end within the envelope
  room = 8 * (300 - cfg_sync_words - 1);
  if (room > bytes)
    room = bytes;
  covered = 0;
  offset = 0;
  foreach (qs[0].frames[i]) begin
    offset += qs[0].frames[i].length;
    if (offset <= room)
      covered++;
  end

  header_log[0].delete();
  header_logging = 1;
  grant_push(0, '{start: mpcp_now + 32'(lead_max() + 10), length: 16'd300, llid: 8'd0, mode: 2'd0, at: -1, want: V_ACCEPT});
  wait_channels_idle();
  header_logging = 0;

  checks++;
  if (header_log[0].size() != 1)
    fail($sformatf("the grant of 300 words sent %0d envelopes, one was wanted", header_log[0].size()));
  else
    expect_value("payload length of the envelope of the grant of 300 words", header_log[0][0][15:0], room);
  expect_value("frames rebuilt from the grant of 300 words", frames - qs[0].frames.size(), covered);
  underrun_overrun_check("frames of 8 to 10 bytes");
  drain();
  final_check("frames of 8 to 10 bytes");
endtask
