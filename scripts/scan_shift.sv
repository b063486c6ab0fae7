// Scan shift of the routed netlist, recording every chain's input and output
`timescale 1ns / 1ps

module scan_shift #(
  parameter int CHAINS = 12
);

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int cycles;
  int record;
  string record_name;
  logic [CHAINS-1:0] observed;

  // Functional inputs are left open, since no flip-flop takes its D input while scan_en is high
  calypso dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clock at 200 MHz
  always #2.5 clk = ~clk;

  // Each cycle records the output seen before the rising edge and the input that edge captures
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("record=%s", record_name)) begin
      $fatal(1, "scan: +cycles=N and +record=FILE are required");
    end
    record = $fopen(record_name, "w");
    if (record == 0) begin
      $fatal(1, "scan: cannot write %s", record_name);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      observed = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      $fwrite(record, "%b %b\n", observed, scan_in);
    end

    $fclose(record);
    $finish;
  end

endmodule
