// One bank group of the cell buffer: eight 256x64 macros with their command,
// write holding and read capture registers behind one clock gate. A command
// taken at the end of cycle 1 drives the macros in cycle 2, and read data is
// captured at the end of cycle 3 and offered to the side bus in cycle 4. The
// holding register keeps the whole cell while its accesses are written.
module bank_group
  import calypso_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic command_valid,
  input  logic command_write,
  input  logic [ROW_BITS-1:0] command_row,
  input  logic [BANK_BITS-1:0] command_bank,
  input  logic [ACCESS_BITS-1:0] command_access,

  input  logic load_enable,
  input  logic [CELL_BITS-1:0] load_data,

  output logic capture_valid,
  output logic [STRIPE_BITS-1:0] read_data
);

  logic gated_clk;
  logic clock_enable;

  logic command_valid_q;
  logic command_write_q;
  logic [ROW_BITS-1:0] command_row_q;
  logic [BANK_BITS-1:0] command_bank_q;
  logic [ACCESS_BITS-1:0] command_access_q;

  logic [CELL_BITS-1:0] holding;
  logic [ACCESS_BITS-1:0] stripe_index;
  logic [STRIPE_BITS-1:0] write_stripe;

  logic [MACROS_PER_GROUP-1:0] macro_enable;
  logic [MACROS_PER_GROUP-1:0][MACRO_BITS-1:0] macro_data;
  logic [BANKS-1:0][STRIPE_BITS-1:0] bank_data;

  logic read_pending;
  logic [BANK_BITS-1:0] read_bank;
  logic [STRIPE_BITS-1:0] capture;

  // Group clock gate
  // The gate must also run in the cycle after each stage was loaded, so that
  // the stage's valid flag is cleared before the clock stops.
  assign clock_enable = reset || command_valid || command_valid_q || read_pending ||
                        capture_valid || load_enable;

  clock_gate group_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Command register
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      command_valid_q <= 1'b0;
    end else begin
      command_valid_q <= command_valid;
    end

    if (command_valid) begin
      command_write_q <= command_write;
      command_row_q <= command_row;
      command_bank_q <= command_bank;
      command_access_q <= command_access;
    end
  end

  // Write holding register
  always_ff @(posedge gated_clk) begin
    if (load_enable) begin
      holding <= load_data;
    end
  end

  assign stripe_index = command_access_q & ACCESS_BITS'(ACCESSES - 1);
  assign write_stripe = holding[stripe_index * STRIPE_BITS +: STRIPE_BITS];

  // Macros
  // Enables are held low in reset, so no macro is written from a command
  // register that has not been cleared yet.
  for (genvar m = 0; m < MACROS_PER_GROUP; m++) begin : macros
    localparam int BANK = m / MACROS_PER_BANK;
    localparam int LANE = m % MACROS_PER_BANK;

    assign macro_enable[m] = command_valid_q && !reset &&
                             command_bank_q == BANK_BITS'(BANK);

    sram_256x64 macro (
      .clk(gated_clk),
      .chip_enable(macro_enable[m]),
      .write_enable(command_write_q),
      .address(command_row_q),
      .write_data(write_stripe[LANE * MACRO_BITS +: MACRO_BITS]),
      .read_data(macro_data[m])
    );

    assign bank_data[BANK][LANE * MACRO_BITS +: MACRO_BITS] = macro_data[m];
  end

  // Read capture
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_pending <= command_valid_q && !command_write_q;
      capture_valid <= read_pending;
    end

    read_bank <= command_bank_q;

    if (read_pending) begin
      capture <= bank_data[read_bank];
    end
  end

  // Side bus AND term
  assign read_data = capture & {STRIPE_BITS{capture_valid}};

endmodule
