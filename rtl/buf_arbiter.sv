// Buffer arbiter. Channel 0 reads in even cycles and channel 1 in odd ones, and
// a read is never refused. The write of the oldest loaded cell whose group is
// not read in this cycle is granted alongside, so every group takes at most one
// access a cycle. Grants are registered as one command a group at the end of
// the cycle, and each access then holds its group's command register in the
// next cycle, its bank in the one after, and its side bus three cycles later.
// When the oldest write has waited, its group is flagged to one channel, which
// leaves its next slot on that group to the write.
module buf_arbiter
  import calypso_pkg::*;
(
  input  logic clk,
  input  logic reset,
  output logic phase,

  input  logic [CHANNELS-1:0] rd_req,
  input  logic [CHANNELS-1:0][CELL_INDEX_BITS-1:0] rd_cell,
  input  logic [CHANNELS-1:0][ACCESS_BITS-1:0] rd_access,

  input  logic [GROUPS-1:0] write_request,
  input  logic [GROUPS-1:0][ROW_BITS-1:0] write_group_cell,
  input  logic [GROUPS-1:0][ACCESS_BITS-1:0] write_access,
  input  logic [GROUPS-1:0][GROUPS-1:0] write_older,
  output logic [GROUPS-1:0] write_grant,

  output logic [GROUPS-1:0] command_valid,
  output logic [GROUPS-1:0] command_write,
  output logic [GROUPS-1:0][ROW_BITS-1:0] command_row,
  output logic [GROUPS-1:0][BANK_BITS-1:0] command_bank,
  output logic [GROUPS-1:0][ACCESS_BITS-1:0] command_access,

  output logic [CHANNELS-1:0] land,
  output logic [GROUP_BITS-1:0] land_group,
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

  localparam int LAND_STAGES = 4;

  logic read_valid;
  logic read_channel;
  logic [CELL_INDEX_BITS-1:0] read_cell;
  logic [ACCESS_BITS-1:0] read_access;
  logic [GROUP_BITS-1:0] read_group;
  logic [GROUPS-1:0] write_candidate;

  logic [LAND_STAGES-1:0] read_stage_valid;
  logic [LAND_STAGES-1:0] read_stage_channel;
  logic [LAND_STAGES-1:0][GROUP_BITS-1:0] read_stage_group;
  logic [1:0][BANK_BITS-1:0] read_stage_bank;
  logic [1:0] write_stage_valid;
  logic [1:0][GROUP_BITS-1:0] write_stage_group;
  logic [1:0][BANK_BITS-1:0] write_stage_bank;
  logic [GROUP_BITS-1:0] write_group;
  logic write_granted;

  // Phase
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Read of this cycle's channel
  assign read_channel = phase;
  assign read_valid = rd_req[read_channel] && !reset;
  assign read_cell = rd_cell[read_channel];
  assign read_access = rd_access[read_channel];
  assign read_group = read_cell[GROUP_BITS-1:0];

  // Oldest write outside the read group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      write_candidate[g] = write_request[g] && !reset &&
                           !(read_valid && read_group == GROUP_BITS'(g));
    end
    for (int i = 0; i < GROUPS; i++) begin
      write_grant[i] = write_candidate[i];
      for (int j = 0; j < GROUPS; j++) begin
        if (j != i && write_candidate[j] && write_older[j][i]) begin
          write_grant[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    write_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (write_grant[g]) begin
        write_group = GROUP_BITS'(g);
      end
    end
  end

  assign write_granted = |write_grant;

  // Command of each group
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (reset) begin
        command_valid[g] <= 1'b0;
      end else begin
        command_valid[g] <= (read_valid && read_group == GROUP_BITS'(g)) || write_grant[g];
      end

      if (read_valid && read_group == GROUP_BITS'(g)) begin
        command_write[g] <= 1'b0;
        command_row[g] <= cell_row(read_cell[CELL_INDEX_BITS-1:GROUP_BITS], read_access);
        command_bank[g] <= cell_bank(read_cell[CELL_INDEX_BITS-1:GROUP_BITS]);
        command_access[g] <= read_access;
      end else if (write_grant[g]) begin
        command_write[g] <= 1'b1;
        command_row[g] <= cell_row(write_group_cell[g], write_access[g]);
        command_bank[g] <= cell_bank(write_group_cell[g]);
        command_access[g] <= write_access[g];
      end
    end
  end

  // Occupancy of command registers, banks and side buses
  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage_valid <= '0;
      write_stage_valid <= '0;
    end else begin
      read_stage_valid <= {read_stage_valid[LAND_STAGES-2:0], read_valid};
      write_stage_valid <= {write_stage_valid[0], write_granted};
    end
    read_stage_channel <= {read_stage_channel[LAND_STAGES-2:0], read_channel};
    read_stage_group <= {read_stage_group[LAND_STAGES-2:0], read_group};
    read_stage_bank <= {read_stage_bank[0], cell_bank(read_cell[CELL_INDEX_BITS-1:GROUP_BITS])};
    write_stage_group <= {write_stage_group[0], write_group};
    write_stage_bank <= {write_stage_bank[0], cell_bank(write_group_cell[write_group])};
  end

  always_comb begin
    for (int n = 0; n < CHANNELS; n++) begin
      land[n] = read_stage_valid[LAND_STAGES-1] && read_stage_channel[LAND_STAGES-1] == 1'(n);
    end
  end

  assign land_group = read_stage_group[LAND_STAGES-1];

  // One access a resource a cycle
  for (genvar n = 0; n < CHANNELS; n++) begin : channel_rules
    always_ff @(posedge clk) begin
      if (checks_armed && !reset) begin
        read_in_own_phase: assert (!rd_req[n] || phase == 1'(n));
        read_access_in_range: assert (!rd_req[n] || int'(rd_access[n]) < ACCESSES);
      end
    end
  end

  // Oldest pending write, which only a read of its own group can hold off
  logic [GROUPS-1:0] write_oldest;
  logic [GROUPS-1:0] write_held;

  always_comb begin
    for (int i = 0; i < GROUPS; i++) begin
      write_oldest[i] = write_request[i];
      for (int j = 0; j < GROUPS; j++) begin
        if (j != i && write_request[j] && write_older[j][i])
          write_oldest[i] = 1'b0;
      end
      write_held[i] = write_oldest[i] && !write_grant[i];
    end
  end

  // Slot yield for a waiting write. The oldest write is held only by a read
  // of its own group, and the reads of the next two cycles are already
  // decided. In the third or fourth cycle of a wait we flag the group, picking
  // the cycle whose read three cycles on falls to the channel whose turn it is
  // to yield. That channel's cell fetch then leaves its slot on the group
  // free, so the write goes in by the seventh cycle, and the channels take
  // turns in giving up a slot.
  logic [GROUPS-1:0] read_of_group;
  logic [GROUPS-1:0] wait_now;
  logic [2:0] wait_length;
  logic yield_channel;
  logic yield_now;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      read_of_group[g] = read_valid && read_group == GROUP_BITS'(g);
      wait_now[g] = write_oldest[g] && read_of_group[g];
    end
  end

  assign yield_now = |wait_now && (wait_length == 3'd2 || wait_length == 3'd3) && phase != yield_channel;

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_length <= 3'd0;
      yield_channel <= 1'b0;
      write_waiting <= '0;
    end else begin
      if (!(|wait_now))
        wait_length <= 3'd0;
      else
        wait_length <= wait_length + 3'd1;
      if (yield_now)
        yield_channel <= ~yield_channel;
      write_waiting <= yield_now ? wait_now : '0;
    end
  end

  // verilator lint_off TICKCOUNT
  for (genvar g = 0; g < GROUPS; g++) begin : write_rules
    always_ff @(posedge clk) begin
      if (checks_armed && !reset) begin
        write_waits_at_most_6: assert (!(write_held[g] && $past(write_held[g], 1) && $past(write_held[g], 2)
                                          && $past(write_held[g], 3) && $past(write_held[g], 4)
                                          && $past(write_held[g], 5) && $past(write_held[g], 6)));
      end
    end
  end
  // verilator lint_on TICKCOUNT

  // No read of a flagged group two cycles after its flag
  for (genvar n = 0; n < CHANNELS; n++) begin : yield_rules
    always_ff @(posedge clk) begin
      if (checks_armed && !reset && !$past(reset, 2)) begin
        slot_left_to_write: assert (!(rd_req[n] && |($past(write_waiting, 2) & (GROUPS'(1) << rd_cell[n][GROUP_BITS-1:0]))));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      one_write_grant: assert ($countones(write_grant) <= 1);
      command_register_once: assert (!(read_stage_valid[0] && write_stage_valid[0] &&
                                       read_stage_group[0] == write_stage_group[0]));
      bank_once: assert (!(read_stage_valid[1] && write_stage_valid[1] &&
                           read_stage_group[1] == write_stage_group[1] &&
                           read_stage_bank[1] == write_stage_bank[1]));
      side_bus_once: assert ($countones(land) <= 1);
    end
  end

endmodule
