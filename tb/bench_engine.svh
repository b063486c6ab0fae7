// Cycle engine: outputs are sampled and inputs set at each rising edge

// clock from +period_ns
initial begin
  realtime high;
  realtime low;
  if (!$value$plusargs("period_ns=%f", period_ns))
    period_ns = 0.709;
  high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
  low = period_ns - high;
  forever begin
    #(low) clk = 1'b1;
    #(high) clk = 1'b0;
  end
end

function automatic void flush_state();
  for (int q = 0; q < 16; q++) begin
    qs[q] = new;
    ing_last_word[q] = -100;
    limit_change[q] = -100;
  end
  reorder.delete();
  occupancy_reads.delete();
  ing_in_frame = 0;
  ing_drop = 0;
  ing_current = null;
  ing_taken = 0;
  ing_drop_sure = 0;
  ing_unsure_taken = 0;
  ing_unsure_dropped = 0;
  ing_runt = 0;
  ing_trunc = 0;
  ing_framing = 0;
  ing_credit = 0;
  runt_or_drop = 0;
  for (int n = 0; n < 2; n++) begin
    chs[n].pending.delete();
    chs[n].burst = null;
    chs[n].in_burst = 0;
    chs[n].env = null;
    chs[n].prev_valid = 0;
    chs[n].accepted = 0;
    chs[n].range_err = 0;
    chs[n].order_err = 0;
    chs[n].late_err = 0;
    chs[n].expired = 0;
    chs[n].credit_err = 0;
    chs[n].bursts = 0;
    chs[n].envelopes = 0;
    chs[n].burst_end = -100;
    chs[n].gen_next_valid = 0;
  end
  counter_base.delete();
  counter_last.delete();
  for (int b = 0; b < 6; b++)
    event_seen[b] = 0;
  limit_refused = 0;
  shadow_reset();
  rpt_next_queue = 0;
  rpt_last = -100;
endfunction

function automatic void sample_outputs();
  s_ing_ready = ing_ready;
  s_gnt_ready[0] = gnt0_ready;
  s_gnt_ready[1] = gnt1_ready;
  s_reg_ack = reg_ack;
  s_reg_rdata = reg_rdata;
  s_rpt_valid = rpt_valid;
  s_rpt_data = rpt_data;
  s_pcs_data[0] = pcs0_data;
  s_pcs_data[1] = pcs1_data;
  s_pcs_ctrl[0] = pcs0_ctrl;
  s_pcs_ctrl[1] = pcs1_ctrl;
  s_laser[0] = pcs0_laser_en;
  s_laser[1] = pcs1_laser_en;
  s_ds_out = {ds_out_lane0, ds_out_lane1, ds_out_valid, ds_out_align};
endfunction

function automatic void ingress_ready_check(int t);
  if (!live)
    return;
  if (ports_quiet(t)) begin
    if (s_ing_ready !== 1'b0)
      fail("ing_ready is high in reset");
    ing_ready_low_run = 0;
    return;
  end
  if (t - ctrl_change <= 4) begin
    ing_ready_low_run = 0;
    return;
  end
  if (cfg_ctrl[0] && s_ing_ready === 1'b0) begin
    ing_ready_low_run++;
    if (ing_ready_low_run <= ing_ready_low_allowed)
      return;
  end else begin
    ing_ready_low_run = 0;
  end
  if (s_ing_ready !== logic'(cfg_ctrl[0]))
    fail($sformatf("ing_ready is %b with ING_EN %0d%s", s_ing_ready, cfg_ctrl[0],
                   ing_ready_low_allowed > 0 ? $sformatf(", low for %0d cycles in a row", ing_ready_low_run) : ""));
endfunction

function automatic void monitor_cycle(int t);
  if (reset_low >= 0 && t == reset_low + 4)
    flush_state();
  if (reset_low >= 0 && t == reset_low + 4 && !live)
    live = 1;

  // pass-through, exactly three cycles
  if (t >= 4) begin
    checks++;
    if (s_ds_out !== ds_history[3])
      fail($sformatf("pass-through out %040h, in three cycles before %040h", s_ds_out, ds_history[3]));
  end

  reg_snapshot(t);
  reg_monitor(t);
  ingress_ready_check(t);
  ing_ready_history = {ing_ready_history[6:0], s_ing_ready === 1'b1};
  for (int n = 0; n < 2; n++) begin
    grant_ready_check(n, t);
    gnt_ready_history[n] = {gnt_ready_history[n][6:0], s_gnt_ready[n] === 1'b1};
  end
  grant_evaluate(t);
  for (int n = 0; n < 2; n++) begin
    laser_check(n, t);
    if (chs[n].ready_history[2])
      pcs_take(n, t, s_pcs_data[n], s_pcs_ctrl[n]);
  end
  report_monitor(t);
  reg_apply(t);
  if (live && $isunknown({s_ing_ready, s_gnt_ready[0], s_gnt_ready[1], s_reg_ack}))
    fail("a ready or reg_ack output is unknown");
endfunction

function automatic void drive_cycle(int u);
  logic [159:0] ds;

  // reset
  if (reset_at >= 0 && u == reset_at) begin
    reset_low = u;
    reset_high = -1;
    resets++;
  end
  n_rst_n = 1'b1;
  if (reset_low >= 0 && reset_high < 0) begin
    if (u < reset_low + reset_length) begin
      n_rst_n = 1'b0;
    end else begin
      reset_high = u;
      reset_at = -1;
      if (trace_from >= 0)
        $display("TRACE reset low from cycle %0d to %0d", reset_low, u - 1);
    end
  end

  mpcp_advance(u);
  ds = {rand64(), rand64(), rand32()};
  n_ds_in = ds;
  ds_history[3] = ds_history[2];
  ds_history[2] = ds_history[1];
  ds_history[1] = ds_history[0];
  ds_history[0] = ds;
  n_scan_in = 12'(rand32());
  reg_drive(u);
  ingress_drive(u);
  grant_drive(0, u);
  grant_drive(1, u);
  pcs_drive(0, u);
  pcs_drive(1, u);
  report_drive(u);
endfunction

always @(posedge clk) begin
  if (!finished) begin
    sample_outputs();
    monitor_cycle(cyc);
    drive_cycle(cyc + 1);
    rst_n <= n_rst_n;
    {ds_in_lane0, ds_in_lane1, ds_in_valid, ds_in_align} <= n_ds_in;
    scan_in <= n_scan_in;
    mpcp_time <= mpcp_now;
    reg_req <= n_reg_req;
    reg_write <= n_reg_write;
    reg_addr <= n_reg_addr;
    reg_wdata <= n_reg_wdata;
    ing_valid <= n_ing_valid;
    ing_data <= n_ing_data;
    ing_queue <= n_ing_queue;
    ing_sof <= n_ing_sof;
    ing_eof <= n_ing_eof;
    ing_bytes <= n_ing_bytes;
    gnt0_valid <= n_gnt_valid[0];
    gnt0_start <= n_gnt_start[0];
    gnt0_length <= n_gnt_length[0];
    gnt0_llid <= n_gnt_llid[0];
    gnt1_valid <= n_gnt_valid[1];
    gnt1_start <= n_gnt_start[1];
    gnt1_length <= n_gnt_length[1];
    gnt1_llid <= n_gnt_llid[1];
    pcs0_ready <= n_pcs_ready[0];
    pcs1_ready <= n_pcs_ready[1];
    rpt_ready <= n_rpt_ready;
    cyc <= cyc + 1;
    if (cyc > watchdog) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog));
      finish_bench();
    end
  end
end
