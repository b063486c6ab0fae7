// The cell buffer holds four bank groups with their arbiter, write sequencing
// and side read buses. A loaded cell passes the write bus station into its
// group's holding register and is then written one stripe an access. A read requested
// in cycle t lands on land_data in cycle t+4 from every group, so the staging
// register holds it from cycle t+5.
module cell_buffer
  import calypso_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  output logic phase,

  input  logic load_valid,
  input  logic [CELL_INDEX_BITS-1:0] load_cell,
  input  logic [CELL_BITS-1:0] load_data,
  output logic [GROUPS-1:0] hold_free,
  output logic written_valid,
  output logic [CELL_INDEX_BITS-1:0] written_cell,

  input  logic [CHANNELS-1:0] rd_req,
  input  logic [CHANNELS-1:0][CELL_INDEX_BITS-1:0] rd_cell,
  input  logic [CHANNELS-1:0][ACCESS_BITS-1:0] rd_access,
  output logic [CHANNELS-1:0] land,
  output logic [STRIPE_BITS-1:0] land_data,
  output logic [GROUPS-1:0] write_waiting
);

  // Checks start in the fourth cycle of the first reset, because from a random
  // start state the reset tree can show up to three cycles of reset at random.
  // Both variables are written only from an assertion, so synthesis never sees them.
  // verilator lint_off PROCASSINIT
  logic [1:0] reset_cycles = 2'd0;
  logic checks_armed = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    assert (!reset) else begin
      if (reset_cycles != 2'd3)
        reset_cycles <= reset_cycles + 2'd1;
      else
        checks_armed <= 1'b1;
    end
  end

  localparam int READ_LATENCY = 4;

  logic station_valid;
  logic [GROUP_BITS-1:0] station_group;
  logic [CELL_BITS-1:0] station_data;

  logic [GROUPS-1:0] write_request;
  logic [GROUPS-1:0][ROW_BITS-1:0] write_group_cell;
  logic [GROUPS-1:0][ACCESS_BITS-1:0] write_access;
  logic [GROUPS-1:0][GROUPS-1:0] write_older;
  logic [GROUPS-1:0] write_grant;

  logic [GROUPS-1:0] command_valid;
  logic [GROUPS-1:0] command_write;
  logic [GROUPS-1:0][ROW_BITS-1:0] command_row;
  logic [GROUPS-1:0][BANK_BITS-1:0] command_bank;
  logic [GROUPS-1:0][ACCESS_BITS-1:0] command_access;

  logic [GROUP_BITS-1:0] land_group;
  logic [GROUPS-1:0] capture_valid;
  logic [GROUPS-1:0][STRIPE_BITS-1:0] group_data;

  // Write bus station
  always_ff @(posedge clk) begin
    if (reset) begin
      station_valid <= 1'b0;
    end else begin
      station_valid <= load_valid;
    end

    if (load_valid) begin
      station_group <= load_cell[GROUP_BITS-1:0];
      station_data <= load_data;
    end
  end

  write_sequencer sequencer (
    .clk(clk),
    .reset(reset),
    .load_valid(load_valid),
    .load_cell(load_cell),
    .hold_free(hold_free),
    .write_request(write_request),
    .write_group_cell(write_group_cell),
    .write_access(write_access),
    .write_older(write_older),
    .write_grant(write_grant),
    .written_valid(written_valid),
    .written_cell(written_cell)
  );

  buf_arbiter arbiter (
    .clk(clk),
    .reset(reset),
    .phase(phase),
    .rd_req(rd_req),
    .rd_cell(rd_cell),
    .rd_access(rd_access),
    .write_request(write_request),
    .write_group_cell(write_group_cell),
    .write_access(write_access),
    .write_older(write_older),
    .write_grant(write_grant),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_row(command_row),
    .command_bank(command_bank),
    .command_access(command_access),
    .land(land),
    .land_group(land_group),
    .write_waiting(write_waiting)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : groups
    bank_group group (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .command_valid(command_valid[g]),
      .command_write(command_write[g]),
      .command_row(command_row[g]),
      .command_bank(command_bank[g]),
      .command_access(command_access[g]),
      .load_enable(station_valid && station_group == GROUP_BITS'(g)),
      .load_data(station_data),
      .capture_valid(capture_valid[g]),
      .read_data(group_data[g])
    );
  end

  read_bus side_buses (
    .group_data(group_data),
    .land_data(land_data)
  );

  // Read latency check
  logic [CHANNELS-1:0][READ_LATENCY-1:0] request_history;

  always_ff @(posedge clk) begin
    for (int n = 0; n < CHANNELS; n++) begin
      if (reset) begin
        request_history[n] <= '0;
      end else begin
        request_history[n] <= {request_history[n][READ_LATENCY-2:0], rd_req[n]};
      end
    end
  end

  for (genvar n = 0; n < CHANNELS; n++) begin : latency_rules
    always_ff @(posedge clk) begin
      if (checks_armed && !reset) begin
        land_four_cycles_after_request: assert (land[n] == request_history[n][READ_LATENCY-1]);
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : capture_rules
    always_ff @(posedge clk) begin
      if (checks_armed && !reset) begin
        group_capture_matches_land: assert (capture_valid[g] == (|land && land_group == GROUP_BITS'(g)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      load_only_into_free_group: assert (!load_valid || hold_free[load_cell[GROUP_BITS-1:0]]);
    end
  end

endmodule
