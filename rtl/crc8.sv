// CRC-8 of an envelope header, polynomial 0x07, initial value 0, bit 55 first
module crc8 (
  input  logic [55:0] data,
  output logic [7:0] crc
);

  always_comb begin
    logic [7:0] state;
    logic feedback;
    state = 8'h00;
    for (int i = 55; i >= 0; i--) begin
      feedback = state[7] ^ data[i];
      state = {state[6:0], 1'b0};
      if (feedback)
        state = state ^ 8'h07;
    end
    crc = state;
  end

endmodule
