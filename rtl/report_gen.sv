// Report generator. A credit seen on rpt_ready in cycle t is used in cycle t+1,
// the first cycle it is registered, when reports are enabled and the interval
// since the last word has passed. The word of the current queue is formed one
// cycle ahead, so it is presented in cycle t+2 with counts from cycle t.
module report_gen
  import calypso_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic rpt_ready,
  output logic rpt_valid,
  output logic [31:0] rpt_data,

  input  logic rpt_enable,
  input  logic [15:0] rpt_interval,
  input  logic [QUEUES-1:0][CELL_COUNT_BITS-1:0] queue_cells,
  input  logic [QUEUES-1:0][BYTE_COUNT_BITS-1:0] queue_bytes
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

  logic ready_q;
  logic enable_q;
  logic [15:0] interval_q;

  logic [QUEUE_BITS-1:0] queue;
  logic [QUEUE_BITS-1:0] next_queue;
  logic [15:0] since_last;
  logic send;
  logic [31:0] word;

  // Port and configuration registers
  always_ff @(posedge clk) begin
    ready_q <= rpt_ready;
    enable_q <= rpt_enable;
    interval_q <= rpt_interval;
  end

  // Credit use
  // The interval counts from the start of one word to the start of the next,
  // and the value in force now applies, also right after it was changed.
  assign send = ready_q && enable_q && !reset && since_last >= interval_q;
  assign next_queue = send ? queue + 1'b1 : queue;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue <= '0;
      since_last <= '1;
    end else begin
      queue <= next_queue;
      if (send) begin
        since_last <= 16'd1;
      end else if (since_last != '1) begin
        since_last <= since_last + 16'd1;
      end
    end
  end

  // Word of the next queue
  always_ff @(posedge clk) begin
    word <= {next_queue, queue_cells[next_queue], queue_bytes[next_queue]};
  end

  // Output port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      rpt_valid <= 1'b0;
      rpt_data <= '0;
    end else begin
      rpt_valid <= send;
      if (send) begin
        rpt_data <= word;
      end
    end
  end

  // Word sent for the queue in turn
  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      word_of_queue_in_turn: assert (!send || word[31:28] == queue);
    end
  end

endmodule
