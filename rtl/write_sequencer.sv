// Write sequencing of the cell buffer. Each group's holding register takes one
// loaded cell, whose accesses are then requested one after another. Requests
// carry the load order, so the arbiter can serve the oldest cell first, and
// written cells are reported strictly in load order.
module write_sequencer
  import calypso_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic load_valid,
  input  logic [CELL_INDEX_BITS-1:0] load_cell,
  output logic [GROUPS-1:0] hold_free,

  output logic [GROUPS-1:0] write_request,
  output logic [GROUPS-1:0][ROW_BITS-1:0] write_group_cell,
  output logic [GROUPS-1:0][ACCESS_BITS-1:0] write_access,
  output logic [GROUPS-1:0][GROUPS-1:0] write_older,
  input  logic [GROUPS-1:0] write_grant,

  output logic written_valid,
  output logic [CELL_INDEX_BITS-1:0] written_cell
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

  localparam logic [ACCESS_BITS-1:0] LAST_ACCESS = ACCESS_BITS'(ACCESSES - 1);

  logic [GROUPS-1:0] occupied;
  logic [GROUPS-1:0] pending;
  logic [GROUPS-1:0] finishing;
  logic [GROUPS-1:0] done;
  logic [GROUPS-1:0][ROW_BITS-1:0] group_cell;
  logic [GROUPS-1:0][ACCESS_BITS-1:0] next_access;
  logic [GROUPS-1:0][GROUPS-1:0] older;

  logic [GROUPS-1:0] loading;
  logic [GROUPS-1:0] oldest;
  logic [GROUPS-1:0] reporting;
  logic [CELL_INDEX_BITS-1:0] reported_cell;

  // Load decode
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      loading[g] = load_valid && !reset && (load_cell[GROUP_BITS-1:0] == GROUP_BITS'(g));
    end
  end

  // Oldest occupied group reports once its writes are done
  always_comb begin
    reported_cell = '0;
    for (int i = 0; i < GROUPS; i++) begin
      oldest[i] = occupied[i];
      for (int j = 0; j < GROUPS; j++) begin
        if (j != i && occupied[j] && older[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
      reporting[i] = oldest[i] && done[i];
      reported_cell = reported_cell | ({group_cell[i], GROUP_BITS'(i)} & {CELL_INDEX_BITS{reporting[i]}});
    end
  end

  // Per-group state
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (reset) begin
        occupied[g] <= 1'b0;
        pending[g] <= 1'b0;
        finishing[g] <= 1'b0;
        done[g] <= 1'b0;
      end else if (loading[g]) begin
        occupied[g] <= 1'b1;
        pending[g] <= 1'b1;
        finishing[g] <= 1'b0;
        done[g] <= 1'b0;
      end else begin
        if (reporting[g]) begin
          occupied[g] <= 1'b0;
        end
        if (write_grant[g] && next_access[g] == LAST_ACCESS) begin
          pending[g] <= 1'b0;
        end
        finishing[g] <= write_grant[g] && next_access[g] == LAST_ACCESS;
        done[g] <= (done[g] || finishing[g]) && !reporting[g];
      end

      if (loading[g]) begin
        group_cell[g] <= load_cell[CELL_INDEX_BITS-1:GROUP_BITS];
        next_access[g] <= '0;
      end else if (write_grant[g]) begin
        next_access[g] <= next_access[g] + 1'b1;
      end
    end
  end

  // Load order
  always_ff @(posedge clk) begin
    for (int i = 0; i < GROUPS; i++) begin
      for (int j = 0; j < GROUPS; j++) begin
        if (reset) begin
          older[i][j] <= 1'b0;
        end else if (loading[j] && i != j) begin
          older[i][j] <= occupied[i];
        end else if (loading[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  // Written report
  always_ff @(posedge clk) begin
    if (reset) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= |reporting;
    end
    written_cell <= reported_cell;
  end

  assign hold_free = ~occupied;
  assign write_request = pending;
  assign write_group_cell = group_cell;
  assign write_access = next_access;
  assign write_older = older;

  // Sequencing rules
  for (genvar g = 0; g < GROUPS; g++) begin : group_rules
    always_ff @(posedge clk) begin
      if (checks_armed && !reset) begin
        load_into_free_group: assert (!loading[g] || !occupied[g]);
        grant_only_pending: assert (!write_grant[g] || pending[g]);
        pending_is_occupied: assert (!pending[g] || occupied[g]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      one_write_grant: assert ($countones(write_grant) <= 1);
    end
  end

endmodule
