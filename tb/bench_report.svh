// Report stream

function automatic void report_drive(int u);
  logic ready;
  ready = rpt_ready_pct >= 100 ? 1'b1 : logic'(chance(rpt_ready_pct));
  rpt_ready_history = {rpt_ready_history[6:0], ready};
  n_rpt_ready = ready;
endfunction

function automatic void report_monitor(int t);
  bit credit;
  int queue;
  int cells;
  int bytes;
  longint want;
  credit = rpt_ready_history[2];
  if (!live)
    return;
  if ($isunknown(s_rpt_valid)) begin
    fail("rpt_valid is unknown");
    return;
  end
  if (ports_quiet(t)) begin
    if (s_rpt_valid)
      fail("rpt_valid is high in reset");
    rpt_next_queue = 0;
    rpt_last = -100;
    rpt_missed_since = -1;
    return;
  end
  if (!s_rpt_valid) begin
    if (credit && cfg_ctrl[3] && t - ctrl_change > 8 && t - rpt_last > cfg_rpt_interval + 4) begin
      if (rpt_missed_since < 0)
        rpt_missed_since = t;
      else if (t - rpt_missed_since > 4) begin
        fail($sformatf("no report word though credits are given and %0d cycles have passed", t - rpt_last));
        rpt_missed_since = -1;
        rpt_last = t;
      end
    end
    return;
  end
  rpt_missed_since = -1;
  if (!credit)
    fail("rpt_valid without a credit");
  if (!cfg_ctrl[3] && t - ctrl_change > 8)
    fail("rpt_valid while RPT_EN is 0");
  if (rpt_last >= 0 && t - rpt_last < rpt_min_gap)
    rpt_min_gap = t - rpt_last;
  if (rpt_last >= 0 && t - rpt_last < cfg_rpt_interval && t - cfg_change > 8)
    fail($sformatf("report words %0d cycles apart, RPT_INTERVAL is %0d", t - rpt_last, cfg_rpt_interval));
  queue = int'(s_rpt_data[31:28]);
  cells = int'(s_rpt_data[27:17]);
  bytes = int'(s_rpt_data[16:0]);
  if (rpt_next_queue >= 0 && queue != rpt_next_queue)
    fail($sformatf("report word for queue %0d, expected queue %0d", queue, rpt_next_queue));
  rpt_next_queue = (queue + 1) % 16;
  if (cells > 1024 || bytes > 65536 || bytes > 64 * cells)
    fail($sformatf("report word for queue %0d holds %0d cells and %0d bytes", queue, cells, bytes));
  if (queue_quiet(queue)) begin
    want = queue_cells_model(queue);
    if (cells != want)
      fail($sformatf("report word for queue %0d holds %0d cells, the queue holds %0d", queue, cells, want));
    want = queue_bytes_model(queue);
    if (bytes != want)
      fail($sformatf("report word for queue %0d holds %0d bytes, the queue holds %0d", queue, bytes, want));
    checks++;
  end
  rpt_last = t;
  rpt_words++;
endfunction
