// Grant table of channel 0 and the register file that counts its events, behind the reset tree
module grant_events
  import calypso_pkg::*;
(
  input  logic clk,
  input  logic rst_n_request,

  input  logic gnt_valid,
  input  logic [31:0] gnt_start,
  input  logic [15:0] gnt_length,
  input  logic [7:0] gnt_llid,
  output logic gnt_ready,
  input  logic [31:0] mpcp_time,
  input  logic enable,
  input  logic [15:0] laser_lead,
  input  logic [15:0] fetch_lead,
  input  logic [15:0] sync_words,
  input  logic [15:0] grant_scale,
  input  logic [1:0] slots_held,
  output logic table_nonempty,
  input  logic pop_req,
  output logic pop_ack,
  output logic pop_valid,
  output logic [31:0] pop_start,
  output logic [15:0] pop_length,
  output logic [7:0] pop_llid,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  input  logic [EVENT_COUNT-1:0] other_events,
  input  logic [QUEUES-1:0][CELL_COUNT_BITS-1:0] queue_cells,
  input  logic [QUEUES-1:0][BYTE_COUNT_BITS-1:0] queue_bytes,
  input  logic [CELL_COUNT_BITS-1:0] free_cells,
  output logic ing_enable,
  output logic [CHANNELS-1:0] channel_enable,
  output logic rpt_enable,
  output logic [15:0] laser_lead_setting,
  output logic [15:0] fetch_lead_setting,
  output logic [15:0] sync_words_setting,
  output logic [15:0] grant_scale_setting,
  output logic [15:0] rpt_interval,
  output logic [15:0] env_margin,
  output logic [QUEUES-1:0][CELL_COUNT_BITS-1:0] queue_limit,
  output logic [QUEUES-1:0][15:0] llid
);

  // Pin reset held low for at least 8 cycles, the specification's shortest reset
  logic [3:0] low_cycles;
  logic rst_n;

  assign rst_n = rst_n_request && (low_cycles == 4'd0 || low_cycles >= 4'd8);

  always_ff @(posedge clk) begin
    if (rst_n)
      low_cycles <= 4'd0;
    else if (low_cycles < 4'd8)
      low_cycles <= low_cycles + 4'd1;
  end

  // Reset tree
  logic [1:0] reset;

  reset_tree #(
    .CONSUMERS(2)
  ) resets (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset)
  );

  // Grant table
  logic [EV_CHANNEL_STRIDE-1:0] table_events;

  grant_table grants (
    .clk(clk),
    .reset(reset[0]),
    .gnt_valid(gnt_valid),
    .gnt_start(gnt_start),
    .gnt_length(gnt_length),
    .gnt_llid(gnt_llid),
    .gnt_ready(gnt_ready),
    .mpcp_time(mpcp_time),
    .enable(enable),
    .laser_lead(laser_lead),
    .fetch_lead(fetch_lead),
    .sync_words(sync_words),
    .grant_scale(grant_scale),
    .ev_accepted(table_events[EV_GNT_ACCEPTED]),
    .ev_range_err(table_events[EV_GNT_RANGE_ERR]),
    .ev_order_err(table_events[EV_GNT_ORDER_ERR]),
    .ev_late_err(table_events[EV_GNT_LATE_ERR]),
    .ev_credit_err(table_events[EV_GNT_CREDIT_ERR]),
    .slots_held(slots_held),
    .table_nonempty(table_nonempty),
    .pop_req(pop_req),
    .pop_ack(pop_ack),
    .pop_valid(pop_valid),
    .pop_start(pop_start),
    .pop_length(pop_length),
    .pop_llid(pop_llid)
  );

  // Register file, with the table's events in the places of channel 0
  logic [EVENT_COUNT-1:0] events;

  always_comb begin
    events = other_events;
    events[channel_event(0, EV_GNT_ACCEPTED)] = table_events[EV_GNT_ACCEPTED];
    events[channel_event(0, EV_GNT_RANGE_ERR)] = table_events[EV_GNT_RANGE_ERR];
    events[channel_event(0, EV_GNT_ORDER_ERR)] = table_events[EV_GNT_ORDER_ERR];
    events[channel_event(0, EV_GNT_LATE_ERR)] = table_events[EV_GNT_LATE_ERR];
    events[channel_event(0, EV_GNT_CREDIT_ERR)] = table_events[EV_GNT_CREDIT_ERR];
  end

  reg_file registers (
    .clk(clk),
    .reset(reset[1]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .events(events),
    .queue_cells(queue_cells),
    .queue_bytes(queue_bytes),
    .free_cells(free_cells),
    .ing_enable(ing_enable),
    .channel_enable(channel_enable),
    .rpt_enable(rpt_enable),
    .laser_lead(laser_lead_setting),
    .fetch_lead(fetch_lead_setting),
    .sync_words(sync_words_setting),
    .grant_scale(grant_scale_setting),
    .rpt_interval(rpt_interval),
    .env_margin(env_margin),
    .queue_limit(queue_limit),
    .llid(llid)
  );

endmodule
