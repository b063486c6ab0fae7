// No control output unknown after reset, from an all-unknown start
module reset_xcheck;
  timeunit 1ps;
  timeprecision 1ps;

  // Run length
  int reset_cycles = 8;
  int idle_cycles = 100;
  int traffic_cycles = 1000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #354 clk = ~clk;

  // Ports
  logic scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;
  logic [71:0] ds_in_lane0;
  logic [71:0] ds_in_lane1;
  logic [1:0] ds_in_valid;
  logic [13:0] ds_in_align;
  logic [71:0] ds_out_lane0;
  logic [71:0] ds_out_lane1;
  logic [1:0] ds_out_valid;
  logic [13:0] ds_out_align;
  logic ing_valid;
  logic ing_ready;
  logic [63:0] ing_data;
  logic [3:0] ing_queue;
  logic ing_sof;
  logic ing_eof;
  logic [2:0] ing_bytes;
  logic [1:0] gnt_valid;
  logic [1:0] gnt_ready;
  logic [1:0][31:0] gnt_start;
  logic [1:0][15:0] gnt_length;
  logic [1:0][7:0] gnt_llid;
  logic [31:0] mpcp_time;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic rpt_valid;
  logic rpt_ready;
  logic [31:0] rpt_data;
  logic [1:0][63:0] pcs_data;
  logic [1:0][7:0] pcs_ctrl;
  logic [1:0] pcs_ready;
  logic [1:0] pcs_laser_en;

  calypso dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ds_in_lane0(ds_in_lane0),
    .ds_in_lane1(ds_in_lane1),
    .ds_in_valid(ds_in_valid),
    .ds_in_align(ds_in_align),
    .ds_out_lane0(ds_out_lane0),
    .ds_out_lane1(ds_out_lane1),
    .ds_out_valid(ds_out_valid),
    .ds_out_align(ds_out_align),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .ing_queue(ing_queue),
    .ing_sof(ing_sof),
    .ing_eof(ing_eof),
    .ing_bytes(ing_bytes),
    .gnt0_valid(gnt_valid[0]),
    .gnt0_ready(gnt_ready[0]),
    .gnt0_start(gnt_start[0]),
    .gnt0_length(gnt_length[0]),
    .gnt0_llid(gnt_llid[0]),
    .gnt1_valid(gnt_valid[1]),
    .gnt1_ready(gnt_ready[1]),
    .gnt1_start(gnt_start[1]),
    .gnt1_length(gnt_length[1]),
    .gnt1_llid(gnt_llid[1]),
    .mpcp_time(mpcp_time),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .pcs0_data(pcs_data[0]),
    .pcs0_ctrl(pcs_ctrl[0]),
    .pcs0_ready(pcs_ready[0]),
    .pcs0_laser_en(pcs_laser_en[0]),
    .pcs1_data(pcs_data[1]),
    .pcs1_ctrl(pcs_ctrl[1]),
    .pcs1_ready(pcs_ready[1]),
    .pcs1_laser_en(pcs_laser_en[1])
  );

  // Control outputs
  // Every output but the data buses and the scan outputs
  localparam int CONTROL_COUNT = 11;
  localparam string CONTROL_NAMES [CONTROL_COUNT] = '{
    "ing_ready", "gnt0_ready", "gnt1_ready", "reg_ack", "rpt_valid", "pcs0_ctrl", "pcs1_ctrl",
    "pcs0_laser_en", "pcs1_laser_en", "ds_out_valid", "ds_out_align"
  };

  function automatic logic [CONTROL_COUNT-1:0] unknown_controls();
    logic [CONTROL_COUNT-1:0] unknown;
    unknown[0] = $isunknown(ing_ready);
    unknown[1] = $isunknown(gnt_ready[0]);
    unknown[2] = $isunknown(gnt_ready[1]);
    unknown[3] = $isunknown(reg_ack);
    unknown[4] = $isunknown(rpt_valid);
    unknown[5] = $isunknown(pcs_ctrl[0]);
    unknown[6] = $isunknown(pcs_ctrl[1]);
    unknown[7] = $isunknown(pcs_laser_en[0]);
    unknown[8] = $isunknown(pcs_laser_en[1]);
    unknown[9] = $isunknown(ds_out_valid);
    unknown[10] = $isunknown(ds_out_align);
    return unknown;
  endfunction

  // Traffic state
  // Ready histories give the credits of the ready latency of 2.
  int cycle;
  logic traffic;
  logic [2:0] ing_credit;
  logic [1:0][2:0] gnt_credit;
  logic [1:0][6:0] pcs_window;
  int frame_words_left;
  int frame_words;
  logic [3:0] frame_queue;
  int reg_busy;
  int reg_setup_step;
  logic [1:0][31:0] next_start;
  int mpcp_divider;
  int laser_rises;
  int headers_seen;
  int acks_seen;
  int reports_seen;
  logic [1:0] laser_before;
  int unknown_cycles;
  int reports_left;

  // Configuration written when the traffic starts. The leads are short, so that
  // bursts and laser enables move within the run. A tick is 4 cycles here and a
  // PCS word at 2 of 7 ready cycles takes 3.5, so GRANT_SCALE is 0.875 ticks.
  localparam int SETUP_COUNT = 4;
  localparam logic [11:0] SETUP_ADDRESS [SETUP_COUNT] = '{12'h002, 12'h003, 12'h005, 12'h006};
  localparam logic [31:0] SETUP_DATA [SETUP_COUNT] = '{32'd12, 32'd10, 32'd57344, 32'd5};

  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Pins of one cycle
  task automatic drive_idle();
    ing_valid = 1'b0;
    ing_sof = 1'b0;
    ing_eof = 1'b0;
    gnt_valid = 2'b00;
    reg_req = 1'b0;
  endtask

  task automatic drive_ingress();
    if (!ing_credit[2] || $urandom % 4 == 0)
      return;
    if (frame_words_left == 0) begin
      frame_words = pick(1, 12);
      frame_words_left = frame_words;
      frame_queue = 4'(pick(0, 3));
    end
    ing_valid = 1'b1;
    ing_data = {$urandom, $urandom};
    ing_queue = frame_queue;
    ing_sof = frame_words_left == frame_words;
    ing_eof = frame_words_left == 1;
    ing_bytes = ing_eof ? 3'($urandom) : 3'd0;
    if (frame_words == 1)
      ing_bytes = 3'd0;
    frame_words_left--;
  endtask

  task automatic drive_grants();
    for (int n = 0; n < 2; n++) begin
      if (gnt_credit[n][2] && $urandom % 32 == 0) begin
        logic [15:0] length;
        int ahead;
        length = 16'(pick(18, 30));
        ahead = int'(next_start[n] - mpcp_time);
        if (ahead < 14 || ahead > 400)
          next_start[n] = mpcp_time + 32'(pick(14, 24));
        gnt_valid[n] = 1'b1;
        gnt_start[n] = next_start[n];
        gnt_length[n] = length;
        gnt_llid[n] = 8'(pick(0, 3));
        next_start[n] = next_start[n] + 32'(length) + 32'(pick(14, 40));
      end
    end
  endtask

  task automatic drive_register();
    if (reg_busy > 0) begin
      reg_busy--;
      return;
    end
    if (reg_setup_step < SETUP_COUNT) begin
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = SETUP_ADDRESS[reg_setup_step];
      reg_wdata = SETUP_DATA[reg_setup_step];
      reg_setup_step++;
      reg_busy = 3;
    end else if ($urandom % 3 == 0) begin
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = 12'(pick(0, 12'h08F));
      reg_wdata = $urandom;
      reg_busy = 3;
    end
  endtask

  task automatic drive_pcs_ready();
    for (int n = 0; n < 2; n++) begin
      pcs_ready[n] = $countones(pcs_window[n][5:0]) < 2 && $urandom % 7 < 3;
      pcs_window[n] = {pcs_window[n][5:0], pcs_ready[n]};
    end
    rpt_ready = $urandom % 4 != 0;
  endtask

  // Cycle count
  always @(posedge clk)
    cycle <= cycle + 1;

  // Every input is driven away from the rising edge.
  always @(negedge clk) begin
    logic [CONTROL_COUNT-1:0] unknown;

    // outputs of this cycle
    if (cycle >= reset_cycles + 3) begin
      unknown = unknown_controls();
      if (unknown != '0) begin
        unknown_cycles++;
        for (int i = 0; i < CONTROL_COUNT; i++)
          if (unknown[i] && reports_left > 0) begin
            $display("cycle %0d: %s is unknown", cycle, CONTROL_NAMES[i]);
            reports_left--;
          end
      end
    end
    if (!$isunknown(reg_ack) && reg_ack)
      acks_seen++;
    if (!$isunknown(rpt_valid) && rpt_valid)
      reports_seen++;
    for (int n = 0; n < 2; n++) begin
      if (!$isunknown(pcs_laser_en[n]) && pcs_laser_en[n] && laser_before[n] !== 1'b1)
        laser_rises++;
      if (pcs_window[n][1] && pcs_ctrl[n] === 8'h40)
        headers_seen++;
    end
    laser_before = pcs_laser_en;

    // credits from the ready outputs of this cycle
    ing_credit = {ing_credit[1:0], ing_ready === 1'b1};
    for (int n = 0; n < 2; n++)
      gnt_credit[n] = {gnt_credit[n][1:0], gnt_ready[n] === 1'b1};

    // inputs of this cycle, taken at its closing edge
    rst_n = cycle >= reset_cycles;
    mpcp_divider++;
    if (mpcp_divider == 4) begin
      mpcp_divider = 0;
      mpcp_time++;
    end
    {ds_in_lane0, ds_in_lane1, ds_in_valid, ds_in_align} = {$urandom, $urandom, $urandom, $urandom, $urandom};
    drive_idle();
    drive_pcs_ready();
    if (traffic) begin
      drive_ingress();
      drive_grants();
      drive_register();
    end
  end

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("traffic_cycles=%d", traffic_cycles));
    unknown_cycles = 0;
    reports_left = 20;
    cycle = 0;
    traffic = 1'b0;
    ing_credit = '0;
    gnt_credit = '0;
    pcs_window = '0;
    frame_words_left = 0;
    frame_words = 0;
    frame_queue = 4'd0;
    reg_busy = 0;
    reg_setup_step = 0;
    next_start = '0;
    mpcp_divider = 0;
    laser_rises = 0;
    headers_seen = 0;
    acks_seen = 0;
    reports_seen = 0;
    laser_before = 2'b00;

    // Known inputs from the first edge on
    scan_en = 1'b0;
    scan_in = 12'd0;
    mpcp_time = $urandom;
    {ds_in_lane0, ds_in_lane1, ds_in_valid, ds_in_align} = '0;
    ing_data = '0;
    ing_queue = 4'd0;
    ing_bytes = 3'd0;
    gnt_start = '0;
    gnt_length = '0;
    gnt_llid = '0;
    reg_write = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;
    pcs_ready = 2'b00;
    rpt_ready = 1'b0;
    drive_idle();

    // Idle after reset, then random traffic
    wait (cycle == reset_cycles + 2);
    $display("reset low in cycles 0 to %0d, checks from cycle %0d", reset_cycles - 1, reset_cycles + 3);
    wait (cycle == reset_cycles + 3 + idle_cycles);
    traffic = 1'b1;
    wait (cycle == reset_cycles + 3 + idle_cycles + traffic_cycles);

    $display("%0d register acknowledges, %0d report words, %0d laser rises, %0d envelope headers taken",
             acks_seen, reports_seen, laser_rises, headers_seen);
    if (unknown_cycles == 0) begin
      $display("RESET-X PASS: no control output unknown in %0d cycles after reset", idle_cycles + traffic_cycles);
      $finish;
    end else begin
      $display("RESET-X FAIL: a control output was unknown in %0d of %0d cycles after reset", unknown_cycles,
               idle_cycles + traffic_cycles);
      $fatal(1);
    end
  end

endmodule
