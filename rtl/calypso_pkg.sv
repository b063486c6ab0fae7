// Shared sizes, event indices and address map of the block
`ifndef CALYPSO_STRIPE_BITS
`define CALYPSO_STRIPE_BITS 256
`endif

package calypso_pkg;

  // Buffer geometry
  localparam int STRIPE_BITS = `CALYPSO_STRIPE_BITS;
  localparam int CELL_BITS = 512;
  localparam int CELLS = 1024;
  localparam int CELL_INDEX_BITS = 10;
  localparam int GROUPS = 4;
  localparam int GROUP_BITS = 2;
  localparam int MACROS_PER_GROUP = 8;
  localparam int MACRO_BITS = 64;
  localparam int MACRO_ROWS = 256;
  localparam int ROW_BITS = 8;
  localparam int MACROS_PER_BANK = STRIPE_BITS / MACRO_BITS;
  localparam int BANKS = CELL_BITS / STRIPE_BITS;
  localparam int ACCESSES = CELL_BITS / STRIPE_BITS;
  localparam int BANK_BITS = 2;
  localparam int ACCESS_BITS = 2;
  localparam int STRIPE_BYTES = STRIPE_BITS / 8;

  // Quantum buffer of a channel. It holds the quanta of one stripe and a
  // flush (9 at 512 bits) beside what the PCS can take, at 3 words in 7
  // cycles, in the 10 cycles until a stripe requested for the freed room
  // is pushed.
  localparam int QUANTUM_CAPACITY = 16;

  // Quanta staged before an envelope's header is sent. It is what two
  // stripes bring, at most a cell, so that the header of a later envelope
  // stays within the margin floor below.
  localparam int HEADER_QUANTA = (STRIPE_BITS / 32 < 8) ? STRIPE_BITS / 32 : 8;

  // Envelope margin floor. The first 64 bytes of a later envelope can lie in
  // up to 10 part-filled cells, one link walk each, and its header is then
  // ready at most 58 cycles after the reservation. The PCS takes at most 3
  // words in 7 cycles from the cycle before the reservation on.
  localparam int HEADER_CYCLES = 58;
  localparam int HEADER_WINDOW = HEADER_CYCLES + 1;
  localparam int ENV_MARGIN_FLOOR = 3 * (HEADER_WINDOW / 7) + ((HEADER_WINDOW % 7 < 3) ? HEADER_WINDOW % 7 : 3);

  // Queues and counts
  localparam int QUEUES = 16;
  localparam int QUEUE_BITS = 4;
  localparam int CELL_COUNT_BITS = 11;
  localparam int BYTE_COUNT_BITS = 17;
  localparam int COUNTER_BITS = 16;
  localparam int CHANNELS = 2;

  // Event pulses into the register file, one bit per counter
  localparam int EV_ING_FRAMES = 0;
  localparam int EV_ING_DROP_LIMIT = 1;
  localparam int EV_ING_RUNT = 2;
  localparam int EV_ING_TRUNC = 3;
  localparam int EV_ING_FRAMING = 4;
  localparam int EV_ING_CREDIT_ERR = 5;
  localparam int EV_INGRESS_COUNT = 6;

  // Channel n event at EV_CHANNEL_BASE + n * EV_CHANNEL_STRIDE + offset
  localparam int EV_CHANNEL_BASE = 6;
  localparam int EV_CHANNEL_STRIDE = 10;
  localparam int EV_GNT_ACCEPTED = 0;
  localparam int EV_GNT_RANGE_ERR = 1;
  localparam int EV_GNT_ORDER_ERR = 2;
  localparam int EV_GNT_LATE_ERR = 3;
  localparam int EV_GNT_EXPIRED = 4;
  localparam int EV_GNT_CREDIT_ERR = 5;
  localparam int EV_BURSTS = 6;
  localparam int EV_UNDERRUN = 7;
  localparam int EV_OVERRUN = 8;
  localparam int EV_ENVELOPES = 9;

  localparam int EVENT_COUNT = EV_CHANNEL_BASE + CHANNELS * EV_CHANNEL_STRIDE;

  function automatic int channel_event(int channel, int offset);
    return EV_CHANNEL_BASE + channel * EV_CHANNEL_STRIDE + offset;
  endfunction

  // Register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_LASER_LEAD = 12'h002;
  localparam logic [11:0] ADDR_FETCH_LEAD = 12'h003;
  localparam logic [11:0] ADDR_SYNC_WORDS = 12'h004;
  localparam logic [11:0] ADDR_GRANT_SCALE = 12'h005;
  localparam logic [11:0] ADDR_RPT_INTERVAL = 12'h006;
  localparam logic [11:0] ADDR_ENV_MARGIN = 12'h007;
  localparam logic [11:0] ADDR_FREE_CELLS = 12'h008;
  localparam logic [11:0] ADDR_LIMIT_SUM = 12'h009;
  localparam logic [11:0] ADDR_METAL_REV = 12'h00A;
  localparam logic [11:0] ADDR_QUEUE_LIMIT = 12'h010;
  localparam logic [11:0] ADDR_LLID = 12'h020;
  localparam logic [11:0] ADDR_QUEUE_CELLS = 12'h030;
  localparam logic [11:0] ADDR_QUEUE_BYTES = 12'h040;
  localparam logic [11:0] ADDR_ING_COUNTERS = 12'h050;
  localparam logic [11:0] ADDR_CHANNEL_COUNTERS = 12'h060;
  localparam logic [11:0] ADDR_EVENTS = 12'h080;

  // EVENTS bits
  localparam int EVENTS_LIMIT_REFUSED = 0;
  localparam int EVENTS_REG_PROTOCOL = 1;
  localparam int EVENTS_ING_DROP = 2;
  localparam int EVENTS_GNT0_DISCARD = 3;
  localparam int EVENTS_GNT1_DISCARD = 4;
  localparam int EVENTS_CREDIT = 5;
  localparam int EVENTS_BITS = 6;

  // Reset values
  localparam logic [31:0] ID_VALUE = 32'hCA15_0000 + STRIPE_BITS;
  localparam int METAL_REV_BITS = 4;
  localparam logic [3:0] CTRL_RESET = 4'hF;
  localparam logic [15:0] LASER_LEAD_RESET = 16'd64;
  localparam logic [15:0] FETCH_LEAD_RESET = 16'd32;
  localparam logic [15:0] SYNC_WORDS_RESET = 16'd16;
  localparam logic [15:0] GRANT_SCALE_RESET = 16'd10159;
  localparam logic [15:0] RPT_INTERVAL_RESET = 16'd0;
  localparam logic [15:0] ENV_MARGIN_RESET = 16'd16;
  localparam logic [10:0] QUEUE_LIMIT_RESET = 11'd64;
  localparam logic [10:0] LIMIT_TOTAL = 11'd1024;

  // Row and bank of access k of a cell within its group (group cell = cell index [9:2])
  function automatic logic [ROW_BITS-1:0] cell_row(logic [ROW_BITS-1:0] group_cell,
                                                   logic [ACCESS_BITS-1:0] access);
    logic [ROW_BITS-1:0] low_mask;
    low_mask = ROW_BITS'(ACCESSES - 1);
    return (group_cell & ~low_mask) | (ROW_BITS'(access) & low_mask);
  endfunction

  function automatic logic [BANK_BITS-1:0] cell_bank(logic [ROW_BITS-1:0] group_cell);
    logic [ROW_BITS-1:0] bank_mask;
    bank_mask = ROW_BITS'(BANKS - 1);
    return BANK_BITS'(group_cell & bank_mask);
  endfunction

  // Wrap-safe time difference a - b, registered as four byte differences
  // with their borrows and joined in the next stage, so that no carry chain
  // longer than a byte sits in the stage of the subtraction.
  typedef logic [35:0] split_time_t;

  function automatic split_time_t split_difference(logic [31:0] a, logic [31:0] b);
    split_time_t split;
    for (int k = 0; k < 4; k++)
      split[9*k +: 9] = {1'b0, a[8*k +: 8]} - {1'b0, b[8*k +: 8]};
    return split;
  endfunction

  function automatic logic [31:0] join_difference(split_time_t split);
    logic [31:0] difference;
    logic borrow;
    borrow = 1'b0;
    for (int k = 0; k < 4; k++) begin
      difference[8*k +: 8] = split[9*k +: 8] - 8'(borrow);
      borrow = split[9*k + 8] || (borrow && split[9*k +: 8] == 8'd0);
    end
    return difference;
  endfunction

  // Sum of two byte counts as a carry select at bit 8, because a ripple of 17
  // bits missed the clock
  function automatic logic [16:0] sum_select(logic [16:0] a, logic [16:0] b);
    logic [8:0] low;
    logic [8:0] high;
    logic [8:0] high_carry;
    low = {1'b0, a[7:0]} + {1'b0, b[7:0]};
    high = a[16:8] + b[16:8];
    high_carry = a[16:8] + b[16:8] + 9'd1;
    return {low[8] ? high_carry : high, low[7:0]};
  endfunction

endpackage
