// Calypso-MCRS upstream path: ingress, shared cell buffer, envelope
// scheduler, two PCS channels, register file, report stream and the
// downstream pass-through
module calypso
  import calypso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,

  input  logic [71:0] ds_in_lane0,
  input  logic [71:0] ds_in_lane1,
  input  logic [1:0] ds_in_valid,
  input  logic [13:0] ds_in_align,
  output logic [71:0] ds_out_lane0,
  output logic [71:0] ds_out_lane1,
  output logic [1:0] ds_out_valid,
  output logic [13:0] ds_out_align,

  input  logic ing_valid,
  output logic ing_ready,
  input  logic [63:0] ing_data,
  input  logic [3:0] ing_queue,
  input  logic ing_sof,
  input  logic ing_eof,
  input  logic [2:0] ing_bytes,

  input  logic gnt0_valid,
  output logic gnt0_ready,
  input  logic [31:0] gnt0_start,
  input  logic [15:0] gnt0_length,
  input  logic [7:0] gnt0_llid,
  input  logic gnt1_valid,
  output logic gnt1_ready,
  input  logic [31:0] gnt1_start,
  input  logic [15:0] gnt1_length,
  input  logic [7:0] gnt1_llid,
  input  logic [31:0] mpcp_time,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  output logic rpt_valid,
  input  logic rpt_ready,
  output logic [31:0] rpt_data,

  output logic [63:0] pcs0_data,
  output logic [7:0] pcs0_ctrl,
  input  logic pcs0_ready,
  output logic pcs0_laser_en,
  output logic [63:0] pcs1_data,
  output logic [7:0] pcs1_ctrl,
  input  logic pcs1_ready,
  output logic pcs1_laser_en
);

  // Checks start in the fourth cycle of the first reset, because from a random
  // start state the reset tree can show up to three cycles of reset at random.
  // Both variables are written only from an assertion, so synthesis never sees them.
  // verilator lint_off PROCASSINIT
  logic [1:0] reset_cycles = 2'd0;
  logic checks_armed = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    assert (!reset[RESET_LINKS]) else begin
      if (reset_cycles != 2'd3)
        reset_cycles <= reset_cycles + 2'd1;
      else
        checks_armed <= 1'b1;
    end
  end

  // The scan chains are stitched in layout
  assign scan_out = 12'd0;

  // Reset fan-out, one final flop per unit (channel n takes RESET_CHANNELS + n)
  localparam int RESET_INGRESS = 0;
  localparam int RESET_LINKS = 1;
  localparam int RESET_SCHEDULER = 2;
  localparam int RESET_BUFFER = 3;
  localparam int RESET_CHANNELS = 4;
  localparam int RESET_REGISTERS = 6;
  localparam int RESET_REPORT = 7;

  logic [7:0] reset;

  reset_tree #(
    .CONSUMERS(8)
  ) resets (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset)
  );

  // Downstream pass-through
  passthrough #(
    .WIDTH(160)
  ) downstream (
    .clk(clk),
    .ds_in({ds_in_align, ds_in_valid, ds_in_lane1, ds_in_lane0}),
    .ds_out({ds_out_align, ds_out_valid, ds_out_lane1, ds_out_lane0})
  );

  // Local time, registered at the west edge
  logic [31:0] mpcp_now;

  always_ff @(posedge clk) begin
    mpcp_now <= mpcp_time;
  end

  // Register file
  logic [EVENT_COUNT-1:0] events;
  logic [15:0][10:0] queue_cells;
  logic [15:0][16:0] queue_bytes;
  logic [10:0] free_cells;
  logic config_ingress_enable;
  logic [1:0] config_channel_enable;
  logic config_report_enable;
  logic [15:0] laser_lead;
  logic [15:0] fetch_lead;
  logic [15:0] sync_words;
  logic [15:0] grant_scale;
  logic [15:0] rpt_interval;
  logic [15:0] env_margin;
  logic [15:0][10:0] queue_limit;
  logic [15:0][15:0] llid;

  reg_file registers (
    .clk(clk),
    .reset(reset[RESET_REGISTERS]),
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
    .ing_enable(config_ingress_enable),
    .channel_enable(config_channel_enable),
    .rpt_enable(config_report_enable),
    .laser_lead(laser_lead),
    .fetch_lead(fetch_lead),
    .sync_words(sync_words),
    .grant_scale(grant_scale),
    .rpt_interval(rpt_interval),
    .env_margin(env_margin),
    .queue_limit(queue_limit),
    .llid(llid)
  );

  // Report stream
  report_gen report (
    .clk(clk),
    .reset(reset[RESET_REPORT]),
    .rpt_enable(config_report_enable),
    .rpt_interval(rpt_interval),
    .queue_cells(queue_cells),
    .queue_bytes(queue_bytes),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data)
  );

  // Configuration registered near its users
  logic ingress_enable;
  logic [15:0][10:0] ingress_limit;

  always_ff @(posedge clk) begin
    ingress_enable <= config_ingress_enable;
    ingress_limit <= queue_limit;
  end

  // Ingress
  logic cell_start_valid;
  logic [3:0] cell_start_queue;
  logic [3:0] free_valid;
  logic [3:0][9:0] free_cell;
  logic alloc_valid;
  logic [1:0] alloc_group;
  logic [3:0] alloc_queue;
  logic alloc_last;
  logic [6:0] alloc_bytes;
  logic [3:0] hold_free;
  logic load_valid;
  logic [9:0] load_cell;
  logic [511:0] load_data;
  logic written_valid;
  logic [9:0] written_cell;
  logic publish_valid;
  logic [3:0] publish_queue;
  logic [11:0] publish_bytes;
  logic [9:0] publish_first_cell;
  logic publish_ready;

  ingress ingress_unit (
    .clk(clk),
    .reset(reset[RESET_INGRESS]),
    .ing_valid(ing_valid),
    .ing_data(ing_data),
    .ing_queue(ing_queue),
    .ing_sof(ing_sof),
    .ing_eof(ing_eof),
    .ing_bytes(ing_bytes),
    .ing_ready(ing_ready),
    .enable(ingress_enable),
    .queue_limit(ingress_limit),
    .queue_cells(queue_cells),
    .ev_frames(events[EV_ING_FRAMES]),
    .ev_drop_limit(events[EV_ING_DROP_LIMIT]),
    .ev_runt(events[EV_ING_RUNT]),
    .ev_trunc(events[EV_ING_TRUNC]),
    .ev_framing(events[EV_ING_FRAMING]),
    .ev_credit_err(events[EV_ING_CREDIT_ERR]),
    .cell_start_valid(cell_start_valid),
    .cell_start_queue(cell_start_queue),
    .free_valid(free_valid),
    .free_cell(free_cell),
    .alloc_valid(alloc_valid),
    .alloc_group(alloc_group),
    .alloc_queue(alloc_queue),
    .alloc_last(alloc_last),
    .alloc_bytes(alloc_bytes),
    .hold_free(hold_free),
    .load_valid(load_valid),
    .load_cell(load_cell),
    .load_data(load_data),
    .written_valid(written_valid),
    .written_cell(written_cell),
    .publish_valid(publish_valid),
    .publish_queue(publish_queue),
    .publish_bytes(publish_bytes),
    .publish_first_cell(publish_first_cell),
    .publish_ready(publish_ready)
  );

  // Link manager
  logic [1:0] release_valid;
  logic [1:0][9:0] release_cell;
  logic [1:0][3:0] release_queue;
  logic [1:0] release_follows;
  logic [1:0] release_ready;
  logic [3:0] link_req;
  logic [3:0] link_ahead;
  logic [3:0][3:0] link_queue;
  logic [3:0][9:0] link_cell;
  logic [3:0] link_grant;
  logic [3:0] link_valid;
  logic [3:0][9:0] link_next;
  logic [3:0] link_last;
  logic [3:0][6:0] link_bytes;

  link_manager links (
    .clk(clk),
    .reset(reset[RESET_LINKS]),
    .cell_start_valid(cell_start_valid),
    .cell_start_queue(cell_start_queue),
    .free_valid(free_valid),
    .free_cell(free_cell),
    .alloc_valid(alloc_valid),
    .alloc_group(alloc_group),
    .alloc_queue(alloc_queue),
    .alloc_last(alloc_last),
    .alloc_bytes(alloc_bytes),
    .release_valid(release_valid),
    .release_cell(release_cell),
    .release_queue(release_queue),
    .release_follows(release_follows),
    .release_ready(release_ready),
    .read_req(link_req),
    .read_ahead(link_ahead),
    .read_queue(link_queue),
    .read_cell(link_cell),
    .read_grant(link_grant),
    .read_valid(link_valid),
    .read_next(link_next),
    .read_last(link_last),
    .read_bytes(link_bytes),
    .queue_cells(queue_cells),
    .free_cells(free_cells)
  );

  // Envelope scheduler
  logic [1:0] rsv_req;
  logic [1:0][3:0] rsv_queue;
  logic [1:0][15:0] rsv_room;
  logic [1:0] rsv_grace;
  logic [1:0] rsv_ack;
  logic [1:0] rsv_valid;
  logic [15:0] rsv_bytes;
  logic [7:0] rsv_sequence;
  logic [3:0] rsv_result_queue;
  logic [9:0] rsv_cell;
  logic [5:0] rsv_offset;
  logic rsv_frame_start;
  logic rsv_scan;
  logic [1:0] rsv_wait_other;
  logic [1:0] scan_done;
  logic [1:0][3:0] scan_done_queue;
  logic [1:0][9:0] scan_end_cell;
  logic [1:0][5:0] scan_end_offset;
  logic [1:0] scan_end_frame_start;
  logic [1:0] fetch_done;
  logic [1:0][3:0] fetch_done_queue;
  logic [1:0] envelope_retired;
  logic [1:0][1:0] grant_queue_valid;
  logic [1:0][1:0][3:0] grant_queue;

  env_scheduler scheduler (
    .clk(clk),
    .reset(reset[RESET_SCHEDULER]),
    .publish_valid(publish_valid),
    .publish_queue(publish_queue),
    .publish_bytes(publish_bytes),
    .publish_first_cell(publish_first_cell),
    .publish_ready(publish_ready),
    .rsv_req(rsv_req),
    .rsv_queue(rsv_queue),
    .rsv_room(rsv_room),
    .rsv_grace(rsv_grace),
    .rsv_ack(rsv_ack),
    .rsv_valid(rsv_valid),
    .rsv_bytes(rsv_bytes),
    .rsv_sequence(rsv_sequence),
    .rsv_result_queue(rsv_result_queue),
    .rsv_cell(rsv_cell),
    .rsv_offset(rsv_offset),
    .rsv_frame_start(rsv_frame_start),
    .rsv_scan(rsv_scan),
    .rsv_wait_other(rsv_wait_other),
    .scan_done(scan_done),
    .scan_queue(scan_done_queue),
    .scan_cell(scan_end_cell),
    .scan_offset(scan_end_offset),
    .scan_frame_start(scan_end_frame_start),
    .fetch_done(fetch_done),
    .envelope_retired(envelope_retired),
    .queue_bytes(queue_bytes),
    .config_env_margin(env_margin)
  );

  // Cell buffer
  logic phase;
  logic [1:0] rd_req;
  logic [1:0][9:0] rd_cell;
  logic [1:0][1:0] rd_access;
  logic [1:0] land;
  logic [STRIPE_BITS-1:0] land_data;
  logic [3:0] write_waiting;

  cell_buffer buffer (
    .clk(clk),
    .reset(reset[RESET_BUFFER]),
    .scan_en(scan_en),
    .phase(phase),
    .load_valid(load_valid),
    .load_cell(load_cell),
    .load_data(load_data),
    .hold_free(hold_free),
    .written_valid(written_valid),
    .written_cell(written_cell),
    .rd_req(rd_req),
    .rd_cell(rd_cell),
    .rd_access(rd_access),
    .land(land),
    .land_data(land_data),
    .write_waiting(write_waiting)
  );

  // Channels
  logic [1:0] gnt_valid;
  logic [1:0][31:0] gnt_start;
  logic [1:0][15:0] gnt_length;
  logic [1:0][7:0] gnt_llid;
  logic [1:0] gnt_ready;
  logic [1:0] pcs_ready;
  logic [1:0][63:0] pcs_data;
  logic [1:0][7:0] pcs_ctrl;
  logic [1:0] pcs_laser_en;

  assign gnt_valid = {gnt1_valid, gnt0_valid};
  assign gnt_start = {gnt1_start, gnt0_start};
  assign gnt_length = {gnt1_length, gnt0_length};
  assign gnt_llid = {gnt1_llid, gnt0_llid};
  assign gnt0_ready = gnt_ready[0];
  assign gnt1_ready = gnt_ready[1];
  assign pcs_ready = {pcs1_ready, pcs0_ready};
  assign pcs0_data = pcs_data[0];
  assign pcs0_ctrl = pcs_ctrl[0];
  assign pcs0_laser_en = pcs_laser_en[0];
  assign pcs1_data = pcs_data[1];
  assign pcs1_ctrl = pcs_ctrl[1];
  assign pcs1_laser_en = pcs_laser_en[1];

  for (genvar n = 0; n < 2; n++) begin : channels
    channel #(
      .CHANNEL(n)
    ) upstream (
      .clk(clk),
      .reset(reset[RESET_CHANNELS + n]),
      .scan_en(scan_en),
      .gnt_valid(gnt_valid[n]),
      .gnt_start(gnt_start[n]),
      .gnt_length(gnt_length[n]),
      .gnt_llid(gnt_llid[n]),
      .gnt_ready(gnt_ready[n]),
      .mpcp_time(mpcp_now),
      .pcs_ready(pcs_ready[n]),
      .pcs_data(pcs_data[n]),
      .pcs_ctrl(pcs_ctrl[n]),
      .pcs_laser_en(pcs_laser_en[n]),
      .config_enable(config_channel_enable[n]),
      .config_laser_lead(laser_lead),
      .config_fetch_lead(fetch_lead),
      .config_sync_words(sync_words),
      .config_grant_scale(grant_scale),
      .config_env_margin(env_margin),
      .config_llid(llid),
      .rsv_req(rsv_req[n]),
      .rsv_queue(rsv_queue[n]),
      .rsv_room(rsv_room[n]),
      .rsv_grace(rsv_grace[n]),
      .rsv_ack(rsv_ack[n]),
      .rsv_valid(rsv_valid[n]),
      .rsv_bytes(rsv_bytes),
      .rsv_sequence(rsv_sequence),
      .rsv_result_queue(rsv_result_queue),
      .rsv_cell(rsv_cell),
      .rsv_offset(rsv_offset),
      .rsv_frame_start(rsv_frame_start),
      .rsv_scan(rsv_scan),
      .rsv_wait_other(rsv_wait_other),
      .scan_done(scan_done[n]),
      .scan_done_queue(scan_done_queue[n]),
      .scan_end_cell(scan_end_cell[n]),
      .scan_end_offset(scan_end_offset[n]),
      .scan_end_frame_start(scan_end_frame_start[n]),
      .fetch_done(fetch_done[n]),
      .fetch_done_queue(fetch_done_queue[n]),
      .envelope_retired(envelope_retired[n]),
      .other_done(fetch_done[1 - n]),
      .other_done_queue(fetch_done_queue[1 - n]),
      .other_queue_valid(grant_queue_valid[1 - n]),
      .other_queue(grant_queue[1 - n]),
      .grant_queue_valid(grant_queue_valid[n]),
      .grant_queue(grant_queue[n]),
      .link_req(link_req[2*n +: 2]),
      .link_ahead(link_ahead[2*n +: 2]),
      .link_queue(link_queue[2*n +: 2]),
      .link_cell(link_cell[2*n +: 2]),
      .link_grant(link_grant[2*n +: 2]),
      .link_valid(link_valid[2*n +: 2]),
      .link_next(link_next[2*n +: 2]),
      .link_last(link_last[2*n +: 2]),
      .link_bytes(link_bytes[2*n +: 2]),
      .release_valid(release_valid[n]),
      .release_cell(release_cell[n]),
      .release_queue(release_queue[n]),
      .release_follows(release_follows[n]),
      .release_ready(release_ready[n]),
      .phase(phase),
      .rd_req(rd_req[n]),
      .rd_cell(rd_cell[n]),
      .rd_access(rd_access[n]),
      .land(land[n]),
      .land_data(land_data),
      .write_waiting(write_waiting),
      .events(events[EV_CHANNEL_BASE + n*EV_CHANNEL_STRIDE +: EV_CHANNEL_STRIDE])
    );
  end

  // Cells are freed only once no reservation of the other channel still reads them
  always_ff @(posedge clk) begin
    if (checks_armed && !reset[RESET_LINKS]) begin
      for (int n = 0; n < 2; n++) begin
        assert (!(release_valid[n] && release_ready[n] && rd_req[1-n] && rd_cell[1-n] == release_cell[n]))
          else $error("cell freed while the other channel reads it");
      end
    end
  end

endmodule
