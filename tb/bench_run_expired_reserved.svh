// Grants discarded as expired after their first envelope was reserved

// the frames of queue 3 that the bench still waits for
function automatic int frames_waiting();
  return qs[3].frames.size();
endfunction

// The rules leave open whether an expired grant's range goes back to the queue or waits for a
// later grant, so the occupancy of queue 3 is judged only once its frames have gone out.
function automatic void occupancy_unjudged();
  qs[3].reserve_until = 32'h3FFF_FFFF;
endfunction

task automatic later_grant_sends(string where);
  grant_push(0, '{start: mpcp_now + 32'(lead_max() + 20), length: 16'd60, llid: 8'd3, mode: 2'd0, at: -1, want: V_ACCEPT});
  wait_channels_idle();
  expect_value($sformatf("%s: frames of queue 3 not sent by the grant that followed", where), frames_waiting(), 0);
  qs[3].reserve_until = cyc;
endtask

task automatic run_expired_reserved();
  logic [31:0] start;
  int expired;
  tick_div = 7;
  bench_start();
  traffic_defaults();
  fixed_ready(7'b0001001);
  short_burst_setup(4, 4, 8, 10159);

  // the time jumps 20 ticks when the start is 6 ticks ahead, past the fetch lead and before the laser lead
  fill_queue(3, 1, 300);
  occupancy_unjudged();
  start = mpcp_now + 32'd40;
  grant_push(0, '{start: start, length: 16'd60, llid: 8'd3, mode: 2'd0, at: -1, want: V_ACCEPT});
  while (time_diff(start, mpcp_now) > 6)
    @(negedge clk);
  wait_cycles(3);
  jump_delta = 32'd20;
  jump_at = cyc + 1;
  wait_cycles(100);
  expect_value("grants expired by the jump", chs[0].expired, 1);
  reg_check(A_GNT + G_EXPIRED, counter_expected(A_GNT + G_EXPIRED), "GNT0_EXPIRED after the jump");
  later_grant_sends("after the jump");

  // with no laser lead every grant reaches its start as its laser would rise
  expired = chs[0].expired;
  fill_queue(3, 1, 300);
  occupancy_unjudged();
  reg_write_wait(A_LASER_LEAD, 0);
  start = mpcp_now + 32'(lead_max() + 20);
  for (int i = 0; i < 3; i++)
    grant_push(0, '{start: start + 32'(30 * i), length: 16'd60, llid: 8'd3, mode: 2'd0, at: -1, want: V_ACCEPT});
  wait_channels_idle();
  expect_value("grants expired with LASER_LEAD 0", chs[0].expired - expired, 3);
  reg_check(A_GNT + G_EXPIRED, counter_expected(A_GNT + G_EXPIRED), "GNT0_EXPIRED with LASER_LEAD 0");
  reg_write_wait(A_LASER_LEAD, 4);
  later_grant_sends("with LASER_LEAD 4 again");
  drain();
  final_check("expired grants");
endtask
