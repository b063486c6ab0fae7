// CRC-8 of an envelope header, polynomial 0x07, initial value 0, bit 55 first
module crc8 (
  input  logic [55:0] data,
  output logic [7:0] crc
);

  // The CRC is linear, so each bit is the parity of a fixed set of data
  // bits. We derive the sets from the serial form while elaborating and
  // build each bit as one balanced XOR tree.
  function automatic logic [7:0][55:0] crc_masks();
    logic [7:0][55:0] masks;
    logic [7:0] state;
    logic feedback;
    masks = '0;
    for (int i = 0; i < 56; i++) begin
      state = 8'h00;
      for (int k = 55; k >= 0; k--) begin
        feedback = state[7] ^ (k == i);
        state = {state[6:0], 1'b0};
        if (feedback)
          state = state ^ 8'h07;
      end
      for (int j = 0; j < 8; j++)
        masks[j][i] = state[j];
    end
    return masks;
  endfunction

  localparam logic [7:0][55:0] MASKS = crc_masks();

  always_comb begin
    for (int j = 0; j < 8; j++)
      crc[j] = ^(data & MASKS[j]);
  end

endmodule
