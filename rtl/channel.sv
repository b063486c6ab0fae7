// One upstream channel: grant port and table, grant executor, cell fetch,
// staging, byte aligner, envelope formatter and PCS output
module channel
  import calypso_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Grant port
  input  logic gnt_valid,
  input  logic [31:0] gnt_start,
  input  logic [15:0] gnt_length,
  input  logic [7:0] gnt_llid,
  output logic gnt_ready,
  input  logic [31:0] mpcp_time,

  // PCS port
  input  logic pcs_ready,
  output logic [63:0] pcs_data,
  output logic [7:0] pcs_ctrl,
  output logic pcs_laser_en,

  // Configuration
  input  logic config_enable,
  input  logic [15:0] config_laser_lead,
  input  logic [15:0] config_fetch_lead,
  input  logic [15:0] config_sync_words,
  input  logic [15:0] config_grant_scale,
  input  logic [15:0] config_env_margin,
  input  logic [15:0][15:0] config_llid,

  // Envelope scheduler
  output logic rsv_req,
  output logic [3:0] rsv_queue,
  output logic [15:0] rsv_room,
  output logic rsv_grace,
  input  logic rsv_ack,
  input  logic rsv_valid,
  input  logic [15:0] rsv_bytes,
  input  logic [7:0] rsv_sequence,
  input  logic [3:0] rsv_result_queue,
  input  logic [9:0] rsv_cell,
  input  logic [5:0] rsv_offset,
  input  logic rsv_frame_start,
  input  logic rsv_scan,
  input  logic [1:0] rsv_wait_other,
  output logic scan_done,
  output logic [3:0] scan_done_queue,
  output logic [9:0] scan_end_cell,
  output logic [5:0] scan_end_offset,
  output logic scan_end_frame_start,
  output logic fetch_done,
  output logic [3:0] fetch_done_queue,
  output logic envelope_retired,
  input  logic other_done,
  input  logic [3:0] other_done_queue,
  input  logic [1:0] other_queue_valid,
  input  logic [1:0][3:0] other_queue,
  output logic [1:0] grant_queue_valid,
  output logic [1:0][3:0] grant_queue,

  // Link entry reads, walk and scan
  output logic [1:0] link_req,
  output logic [1:0] link_ahead,
  output logic [1:0][3:0] link_queue,
  output logic [1:0][9:0] link_cell,
  input  logic [1:0] link_grant,
  input  logic [1:0] link_valid,
  input  logic [1:0][9:0] link_next,
  input  logic [1:0] link_last,
  input  logic [1:0][6:0] link_bytes,

  // Cell release
  output logic release_valid,
  output logic [9:0] release_cell,
  output logic [3:0] release_queue,
  output logic release_follows,
  input  logic release_ready,

  // Buffer reads
  input  logic phase,
  output logic rd_req,
  output logic [9:0] rd_cell,
  output logic [1:0] rd_access,
  input  logic land,
  input  logic [STRIPE_BITS-1:0] land_data,
  input  logic [3:0] write_waiting,

  output logic [EV_CHANNEL_STRIDE-1:0] events
);

  // Configuration registers near the channel
  logic enable;
  logic [15:0] laser_lead;
  logic [15:0] fetch_lead;
  logic [15:0] sync_words;
  logic [15:0] grant_scale;
  logic [15:0] env_margin;
  logic [15:0][15:0] llid;

  always_ff @(posedge clk) begin
    enable <= config_enable;
    laser_lead <= config_laser_lead;
    fetch_lead <= config_fetch_lead;
    sync_words <= config_sync_words;
    grant_scale <= config_grant_scale;
    // The register keeps any value, but the margin in force never goes
    // below the floor that covers the fetch of a later envelope.
    env_margin <= (config_env_margin < 16'(ENV_MARGIN_FLOOR)) ? 16'(ENV_MARGIN_FLOOR) : config_env_margin;
    llid <= config_llid;
  end

  // Grant table
  logic table_nonempty;
  logic pop_req;
  logic pop_ack;
  logic pop_valid;
  logic [31:0] pop_start;
  logic [15:0] pop_length;
  logic [7:0] pop_llid;
  logic [1:0] slots_held;

  grant_table grants (
    .clk(clk),
    .reset(reset),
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
    .ev_accepted(events[EV_GNT_ACCEPTED]),
    .ev_range_err(events[EV_GNT_RANGE_ERR]),
    .ev_order_err(events[EV_GNT_ORDER_ERR]),
    .ev_late_err(events[EV_GNT_LATE_ERR]),
    .ev_credit_err(events[EV_GNT_CREDIT_ERR]),
    .slots_held(slots_held),
    .table_nonempty(table_nonempty),
    .pop_req(pop_req),
    .pop_ack(pop_ack),
    .pop_valid(pop_valid),
    .pop_start(pop_start),
    .pop_length(pop_length),
    .pop_llid(pop_llid)
  );

  // Grant executor
  logic laser_on;
  logic laser_set;
  logic laser_clear;
  logic burst_start;
  logic [15:0] burst_length;
  logic [1:0] grant_tag;
  logic burst_done;
  logic idle_used;
  logic [2:0] desc_count;
  logic [1:0] rsv_tag;
  logic fetch_busy;
  logic fetch_idle;

  grant_exec executor (
    .clk(clk),
    .reset(reset),
    .mpcp_time(mpcp_time),
    .laser_lead(laser_lead),
    .fetch_lead(fetch_lead),
    .sync_words(sync_words),
    .env_margin(env_margin),
    .table_nonempty(table_nonempty),
    .pop_req(pop_req),
    .pop_ack(pop_ack),
    .pop_valid(pop_valid),
    .pop_start(pop_start),
    .pop_length(pop_length),
    .pop_llid(pop_llid),
    .laser_on(laser_on),
    .laser_set(laser_set),
    .laser_clear(laser_clear),
    .burst_start(burst_start),
    .burst_length(burst_length),
    .grant_tag(grant_tag),
    .burst_done(burst_done),
    .idle_used(idle_used),
    .desc_count(desc_count),
    .rsv_req(rsv_req),
    .rsv_queue(rsv_queue),
    .rsv_room(rsv_room),
    .rsv_grace(rsv_grace),
    .rsv_ack(rsv_ack),
    .rsv_valid(rsv_valid),
    .rsv_bytes(rsv_bytes),
    .rsv_tag(rsv_tag),
    .fetch_busy(fetch_busy),
    .fetch_idle(fetch_idle),
    .grant_queue_valid(grant_queue_valid),
    .grant_queue(grant_queue),
    .slots_held(slots_held),
    .ev_expired(events[EV_GNT_EXPIRED]),
    .ev_bursts(events[EV_BURSTS])
  );

  // Cell fetch
  logic [$clog2(STRIPE_BYTES)-1:0] land_offset;
  logic [$clog2(STRIPE_BYTES):0] land_count;
  logic land_frame_end;
  logic land_range_end;
  logic quantum_pop;

  cell_fetch #(
    .CHANNEL(CHANNEL)
  ) fetch (
    .clk(clk),
    .reset(reset),
    .start_valid(rsv_valid),
    .start_queue(rsv_result_queue),
    .start_bytes(rsv_bytes),
    .start_cell(rsv_cell),
    .start_offset(rsv_offset),
    .start_scan(rsv_scan),
    .start_wait_other(rsv_wait_other),
    .other_done(other_done),
    .other_done_queue(other_done_queue),
    .other_queue_valid(other_queue_valid),
    .other_queue(other_queue),
    .fetch_done(fetch_done),
    .fetch_done_queue(fetch_done_queue),
    .busy(fetch_busy),
    .idle(fetch_idle),
    .scan_done(scan_done),
    .scan_done_queue(scan_done_queue),
    .scan_end_cell(scan_end_cell),
    .scan_end_offset(scan_end_offset),
    .scan_end_frame_start(scan_end_frame_start),
    .walk_req(link_req[0]),
    .walk_ahead(link_ahead[0]),
    .walk_queue(link_queue[0]),
    .walk_cell(link_cell[0]),
    .walk_grant(link_grant[0]),
    .walk_valid(link_valid[0]),
    .walk_next(link_next[0]),
    .walk_last(link_last[0]),
    .walk_bytes(link_bytes[0]),
    .scan_req(link_req[1]),
    .scan_ahead(link_ahead[1]),
    .scan_queue(link_queue[1]),
    .scan_cell(link_cell[1]),
    .scan_grant(link_grant[1]),
    .scan_valid(link_valid[1]),
    .scan_next(link_next[1]),
    .scan_last(link_last[1]),
    .scan_bytes(link_bytes[1]),
    .phase(phase),
    .rd_req(rd_req),
    .rd_cell(rd_cell),
    .rd_access(rd_access),
    .land(land),
    .write_waiting(write_waiting),
    .land_offset(land_offset),
    .land_count(land_count),
    .land_frame_end(land_frame_end),
    .land_range_end(land_range_end),
    .quantum_pop(quantum_pop),
    .release_valid(release_valid),
    .release_cell(release_cell),
    .release_queue(release_queue),
    .release_follows(release_follows),
    .release_ready(release_ready)
  );

  // Staging and byte alignment
  logic stage_valid;
  logic [STRIPE_BITS-1:0] stage_data;
  logic [$clog2(STRIPE_BYTES)-1:0] stage_offset;
  logic [$clog2(STRIPE_BYTES):0] stage_count;
  logic stage_frame_end;
  logic stage_range_end;

  staging stage (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .land(land),
    .land_data(land_data),
    .land_offset(land_offset),
    .land_count(land_count),
    .land_frame_end(land_frame_end),
    .land_range_end(land_range_end),
    .stage_valid(stage_valid),
    .stage_data(stage_data),
    .stage_offset(stage_offset),
    .stage_count(stage_count),
    .stage_frame_end(stage_frame_end),
    .stage_range_end(stage_range_end)
  );

  logic [$clog2(MACROS_PER_BANK+1)-1:0] push_count;
  logic [MACROS_PER_BANK-1:0][63:0] push_data;
  logic [MACROS_PER_BANK-1:0] push_end;
  logic [MACROS_PER_BANK-1:0][2:0] push_lane;

  byte_aligner aligner (
    .clk(clk),
    .reset(reset),
    .in_valid(stage_valid),
    .in_data(stage_data),
    .in_offset(stage_offset),
    .in_count(stage_count),
    .in_frame_end(stage_frame_end),
    .in_range_end(stage_range_end),
    .push_count(push_count),
    .push_data(push_data),
    .push_end(push_end),
    .push_lane(push_lane)
  );

  // Envelope formatter
  logic take;
  logic [63:0] word_data;
  logic [7:0] word_ctrl;

  env_formatter formatter (
    .clk(clk),
    .reset(reset),
    .sync_words(sync_words),
    .push_count(push_count),
    .push_data(push_data),
    .push_end(push_end),
    .push_lane(push_lane),
    .quantum_pop(quantum_pop),
    .desc_valid(rsv_valid),
    .desc_bytes(rsv_bytes),
    .desc_sequence(rsv_sequence),
    .desc_queue(rsv_result_queue),
    .desc_continuation(!rsv_frame_start),
    .desc_llid(llid[rsv_result_queue]),
    .desc_tag(rsv_tag),
    .desc_count(desc_count),
    .burst_start(burst_start),
    .burst_length(burst_length),
    .grant_tag(grant_tag),
    .burst_done(burst_done),
    .envelope_retired(envelope_retired),
    .idle_used(idle_used),
    .take(take),
    .word_data(word_data),
    .word_ctrl(word_ctrl),
    .ev_underrun(events[EV_UNDERRUN]),
    .ev_overrun(events[EV_OVERRUN]),
    .ev_envelope(events[EV_ENVELOPES])
  );

  // PCS output
  pcs_out output_stage (
    .clk(clk),
    .reset(reset),
    .pcs_ready(pcs_ready),
    .pcs_data(pcs_data),
    .pcs_ctrl(pcs_ctrl),
    .pcs_laser_en(pcs_laser_en),
    .take(take),
    .word_data(word_data),
    .word_ctrl(word_ctrl),
    .laser_set(laser_set),
    .laser_clear(laser_clear),
    .laser_on(laser_on)
  );

endmodule
