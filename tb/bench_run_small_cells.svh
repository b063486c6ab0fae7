// Envelopes of frames that fill few bytes of their cells

// one grant of 300 words over frames of one length, then the rest drained
task automatic small_cells_case(int frames, int length, logic [6:0] pattern);
  fixed_ready(pattern);
  $display("BENCH %0d frames of %0d bytes, PCS ready %07b", frames, length, pattern);
  fill_queue(0, frames, length);
  grant_push(0, '{start: mpcp_now + 32'(lead_max() + 10), length: 16'd300, llid: 8'd0, mode: 2'd0, at: -1, want: V_ACCEPT});
  wait_channels_idle();
  drain();
  final_check($sformatf("frames of %0d bytes", length));
endtask

task automatic small_cells_setup();
  tick_div = 7;
  bench_start();
  traffic_defaults();
  queue_room(0, 700);
  reg_write_wait(A_SYNC_WORDS, 4);
  reg_write_wait(A_FETCH_LEAD, fetch_lead_floor() + 10);
endtask

// The report's inputs: 8-byte frames at 2 in 7 at 256 and 512 bits, 65 and 24 bytes at 3 in 7 at 128
task automatic run_small_cells();
  small_cells_setup();
  if (stripe == 128) begin
    small_cells_case(300, 65, 7'b0000111);
    small_cells_case(300, 24, 7'b0000111);
  end else begin
    small_cells_case(300, 8, 7'b0001001);
  end
endtask

// 8-byte frames at the most that the PCS takes, 3 in 7
task automatic run_small_cells_fast();
  small_cells_setup();
  small_cells_case(300, 8, 7'b0000111);
endtask
