// Self-checking testbench of calypso, written from its interface specification
`timescale 1ns/1ps

module tb;

// The stripe width is given by the define, else taken from ID once after the first reset.
`ifdef CALYPSO_STRIPE_BITS
  int stripe = `CALYPSO_STRIPE_BITS;
`else
  int stripe = 0;
`endif

`include "bench_types.svh"

  typedef struct packed {
    logic write;
    logic [11:0] addr;
    logic [31:0] data;
    int at;
    logic illegal;
    int tag;
  } reg_cmd_t;

  typedef struct packed {
    int cycle;
    int tag;
    logic write;
    logic [11:0] addr;
  } reg_wait_t;

  typedef struct packed {
    int cycle;
    logic [11:0] addr;
    logic [31:0] data;
  } reg_apply_t;

  typedef struct packed {
    logic [63:0] data;
    logic [3:0] queue;
    logic sof;
    logic eof;
    logic [2:0] bytes;
    logic [1:0] mode;
    int at;
  } ing_word_t;

  typedef struct packed {
    logic [31:0] start;
    logic [15:0] length;
    logic [7:0] llid;
    logic [1:0] mode;
    int at;
    int want;
  } grant_word_t;

  // Pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic [71:0] ds_in_lane0 = '0;
  logic [71:0] ds_in_lane1 = '0;
  logic [1:0] ds_in_valid = '0;
  logic [13:0] ds_in_align = '0;
  logic [71:0] ds_out_lane0;
  logic [71:0] ds_out_lane1;
  logic [1:0] ds_out_valid;
  logic [13:0] ds_out_align;
  logic ing_valid = 1'b0;
  logic ing_ready;
  logic [63:0] ing_data = '0;
  logic [3:0] ing_queue = '0;
  logic ing_sof = 1'b0;
  logic ing_eof = 1'b0;
  logic [2:0] ing_bytes = '0;
  logic gnt0_valid = 1'b0;
  logic gnt1_valid = 1'b0;
  logic gnt0_ready;
  logic gnt1_ready;
  logic [31:0] gnt0_start = '0;
  logic [31:0] gnt1_start = '0;
  logic [15:0] gnt0_length = '0;
  logic [15:0] gnt1_length = '0;
  logic [7:0] gnt0_llid = '0;
  logic [7:0] gnt1_llid = '0;
  logic [31:0] mpcp_time = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic rpt_valid;
  logic rpt_ready = 1'b0;
  logic [31:0] rpt_data;
  logic [63:0] pcs0_data;
  logic [63:0] pcs1_data;
  logic [7:0] pcs0_ctrl;
  logic [7:0] pcs1_ctrl;
  logic pcs0_ready = 1'b0;
  logic pcs1_ready = 1'b0;
  logic pcs0_laser_en;
  logic pcs1_laser_en;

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
    .gnt0_valid(gnt0_valid),
    .gnt1_valid(gnt1_valid),
    .gnt0_ready(gnt0_ready),
    .gnt1_ready(gnt1_ready),
    .gnt0_start(gnt0_start),
    .gnt1_start(gnt1_start),
    .gnt0_length(gnt0_length),
    .gnt1_length(gnt1_length),
    .gnt0_llid(gnt0_llid),
    .gnt1_llid(gnt1_llid),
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
    .pcs0_data(pcs0_data),
    .pcs1_data(pcs1_data),
    .pcs0_ctrl(pcs0_ctrl),
    .pcs1_ctrl(pcs1_ctrl),
    .pcs0_ready(pcs0_ready),
    .pcs1_ready(pcs1_ready),
    .pcs0_laser_en(pcs0_laser_en),
    .pcs1_laser_en(pcs1_laser_en)
  );

  // Run control
  int cyc = 0;
  int errors = 0;
  bit error_kinds [string];
  longint checks = 0;
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;
  string test_name = "random";
  int seed = 1;
  real period_ns = 0.709;
  int watchdog = 400000;
  bit live = 1'b0;
  bit finished = 1'b0;
  int trace_from = -1;

  // Reset
  int reset_low = -1;
  int reset_high = -1;
  int reset_at = -1;
  int reset_length = 0;
  int resets = 0;

  // Register shadow, in force in the current cycle
  int cfg_ctrl;
  int cfg_laser_lead;
  int cfg_fetch_lead;
  int cfg_sync_words;
  int cfg_grant_scale;
  int cfg_rpt_interval;
  int cfg_env_margin;
  int cfg_limit [16];
  int cfg_llid [16];
  int limit_change [16];
  int limit_low [16];
  int limit_high [16];
  int cfg_change = 0;
  int ctrl_change = 0;
  bit event_seen [6];
  int limit_refused = 0;
  longint counter_base [int];
  longint counter_last [int];

  // Pass-through
  logic [159:0] ds_history [4];

  // Register port
  reg_cmd_t reg_cmds[$];
  reg_wait_t reg_waits[$];
  reg_apply_t reg_applies[$];
  int reg_last_request = -100;
  int reg_next_tag = 1;
  logic [31:0] reg_results [int];
  bit reg_acked [int];
  longint reg_expected [int];
  int reg_read_cycle [int];
  bit background_reads = 1'b0;
  int background_pct = 5;

  // Ingress
  ing_word_t ing_words[$];
  logic [7:0] ing_ready_history = '0;
  int ing_ready_low_allowed = 0;
  int ing_ready_low_run = 0;
  bit ing_gen_on = 1'b0;
  int ing_queues[$];
  int ing_len_min = 8;
  int ing_len_max = 2048;
  int ing_gap_min = 0;
  int ing_gap_max = 8;
  int ing_gap_left = 0;
  int ing_err_pct = 0;
  int ing_frames_left = -1;
  int ing_next_id = 1;
  bit ing_in_frame = 1'b0;
  bit ing_drop = 1'b0;
  bit ing_truncated = 1'b0;
  int ing_words_in_frame = 0;
  frame_rec ing_current;
  int ing_frame_queue = 0;
  int ing_last_word [16];
  int ing_taken = 0;
  int ing_drop_sure = 0;
  int ing_unsure_taken = 0;
  int ing_unsure_dropped = 0;
  int ing_runt = 0;
  int ing_trunc = 0;
  int ing_framing = 0;
  int ing_credit = 0;
  bit ing_allow_nocredit = 1'b0;

  // Scoreboard
  queue_state qs [16];
  envelope reorder [int];
  occupancy_read occupancy_reads[$];
  int occupancy_tags [int];
  bit occupancy_ends [int];
  occupancy_read occupancy_by_tag [int];
  int frames_rebuilt = 0;
  int first_margin = 0;
  int margin_cuts = 0;
  int length_cuts = 0;
  int late_laser = 0;
  int held_bursts = 0;
  int late_first_headers = 0;
  int runt_or_drop = 0;
  bit header_logging = 1'b0;
  logic [63:0] header_log [2][$];
  longint bytes_rebuilt = 0;

  // Grants and channels
  channel_state chs [2];
  grant_word_t gnt_words0[$];
  grant_word_t gnt_words1[$];
  logic [7:0] gnt_ready_history [2];
  int gnt_next_id = 1;
  int gen_max_pending = 6;
  int ready_high_since [2];

  // MPCP time
  logic [31:0] mpcp_now = '0;
  int tick_div = 7;
  int tick_phase = 0;
  logic [31:0] tick_step = 32'd1;
  bit mpcp_frozen = 1'b0;
  int jump_at = -1;
  logic [31:0] jump_delta = '0;

  // Report stream
  logic [7:0] rpt_ready_history = '0;
  int rpt_ready_pct = 100;
  int rpt_next_queue = 0;
  int rpt_last = -100;
  int rpt_words = 0;
  int rpt_min_gap = 1000000;
  int rpt_missed_since = -1;

  // Figures
  int window_start = -1;
  int window_end = -1;
  longint window_ingress_bytes = 0;
  longint window_delivered_bytes = 0;

  // Sampled outputs of the current cycle
  logic s_ing_ready;
  logic s_gnt_ready [2];
  logic s_reg_ack;
  logic [31:0] s_reg_rdata;
  logic s_rpt_valid;
  logic [31:0] s_rpt_data;
  logic [63:0] s_pcs_data [2];
  logic [7:0] s_pcs_ctrl [2];
  logic s_laser [2];
  logic [159:0] s_ds_out;

  // Inputs of the next cycle
  logic n_ing_valid;
  logic [63:0] n_ing_data;
  logic [3:0] n_ing_queue;
  logic n_ing_sof;
  logic n_ing_eof;
  logic [2:0] n_ing_bytes;
  logic n_gnt_valid [2];
  logic [31:0] n_gnt_start [2];
  logic [15:0] n_gnt_length [2];
  logic [7:0] n_gnt_llid [2];
  logic n_reg_req;
  logic n_reg_write;
  logic [11:0] n_reg_addr;
  logic [31:0] n_reg_wdata;
  logic n_pcs_ready [2];
  logic n_rpt_ready;
  logic n_rst_n;
  logic [159:0] n_ds_in;
  logic [11:0] n_scan_in;

`include "bench_base.svh"
`include "bench_regs.svh"
`include "bench_ingress.svh"
`include "bench_scoreboard.svh"
`include "bench_grants.svh"
`include "bench_pcs.svh"
`include "bench_report.svh"
`include "bench_engine.svh"
`include "bench_cases.svh"
`include "bench_tests.svh"

endmodule

`ifdef CALYPSO_LINK_CHECK
`include "link_entry_check.svh"
`endif
