// Envelope formatter of a channel. Payload quanta from the byte aligner wait
// in a quantum buffer of interleaved lanes, so that a stripe can push all its
// quanta in one cycle; envelope descriptors wait with their finished header.
// On every word that the PCS takes we choose a sync word, a header, a payload
// quantum or an idle, and we count the burst down to its exact length. A burst
// started during the one before waits and begins on the next take after its
// last word.
module env_formatter
  import calypso_pkg::*;
#(
  parameter int CAPACITY = QUANTUM_CAPACITY,
  parameter int HEADER_THRESHOLD = HEADER_QUANTA
) (
  input  logic clk,
  input  logic reset,

  input  logic [15:0] sync_words,

  // Quanta from the byte aligner
  input  logic [$clog2(MACROS_PER_BANK+1)-1:0] push_count,
  input  logic [MACROS_PER_BANK-1:0][63:0] push_data,
  input  logic [MACROS_PER_BANK-1:0] push_end,
  input  logic [MACROS_PER_BANK-1:0][2:0] push_lane,
  output logic quantum_pop,

  // Envelope descriptors
  input  logic desc_valid,
  input  logic [15:0] desc_bytes,
  input  logic [7:0] desc_sequence,
  input  logic [3:0] desc_queue,
  input  logic desc_continuation,
  input  logic [15:0] desc_llid,
  input  logic [1:0] desc_tag,
  output logic [2:0] desc_count,

  // Burst control
  input  logic burst_start,
  input  logic [15:0] burst_length,
  input  logic [1:0] grant_tag,
  output logic burst_done,
  output logic envelope_retired,
  output logic idle_used,

  // PCS word
  input  logic take,
  output logic [63:0] word_data,
  output logic [7:0] word_ctrl,

  output logic ev_underrun,
  output logic ev_overrun,
  output logic ev_envelope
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

  localparam int LANES = MACROS_PER_BANK;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int ROWS = CAPACITY / LANES;
  localparam int POINTER_BITS = $clog2(CAPACITY);
  localparam int DESC_DEPTH = 4;

  localparam logic [7:0] CTRL_HEADER = 8'h40;
  localparam logic [7:0] CTRL_SYNC = 8'h80;
  localparam logic [7:0] CTRL_IDLE = 8'hC0;
  localparam logic [63:0] SYNC_DATA = 64'h5555_5555_5555_5555;

  // Quantum buffer
  logic [LANES-1:0][ROWS-1:0][63:0] lane_data;
  logic [LANES-1:0][ROWS-1:0] lane_end;
  logic [LANES-1:0][ROWS-1:0][2:0] lane_lane;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] quantum_count;

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      logic [LANE_BITS:0] index;
      logic [POINTER_BITS-1:0] position;
      index = (LANE_BITS+1)'((j - int'(write_pointer)) & (LANES - 1));
      position = write_pointer + POINTER_BITS'(index);
      if (index < (LANE_BITS+1)'(push_count)) begin
        lane_data[j][position[POINTER_BITS-1:LANE_BITS]] <= push_data[index[LANE_BITS-1:0]];
        lane_end[j][position[POINTER_BITS-1:LANE_BITS]] <= push_end[index[LANE_BITS-1:0]];
        lane_lane[j][position[POINTER_BITS-1:LANE_BITS]] <= push_lane[index[LANE_BITS-1:0]];
      end
    end
  end

  logic [63:0] head_data;
  logic head_end;
  logic [2:0] head_lane;
  logic [LANE_BITS-1:0] head_lane_index;

  assign head_lane_index = LANE_BITS'(read_pointer);
  assign head_data = lane_data[head_lane_index][read_pointer[POINTER_BITS-1:LANE_BITS]];
  assign head_end = lane_end[head_lane_index][read_pointer[POINTER_BITS-1:LANE_BITS]];
  assign head_lane = lane_lane[head_lane_index][read_pointer[POINTER_BITS-1:LANE_BITS]];

  // Descriptor build: header fields, then the CRC
  logic build_valid;
  logic [55:0] build_fields;
  logic [12:0] build_quanta;
  logic [1:0] build_tag;
  logic [7:0] build_crc;

  always_ff @(posedge clk) begin
    if (reset)
      build_valid <= 1'b0;
    else
      build_valid <= desc_valid;
  end

  always_ff @(posedge clk) begin
    if (desc_valid) begin
      build_fields <= {desc_llid, desc_bytes, desc_sequence, 7'd0, desc_continuation, desc_queue, 4'd0};
      build_quanta <= 13'((17'(desc_bytes) + 17'd7) >> 3);
      build_tag <= desc_tag;
    end
  end

  crc8 header_crc (
    .data(build_fields),
    .crc(build_crc)
  );

  logic [DESC_DEPTH-1:0][63:0] desc_header;
  logic [DESC_DEPTH-1:0][12:0] desc_quanta;
  logic [DESC_DEPTH-1:0][1:0] desc_tags;
  logic [1:0] desc_write;
  logic [1:0] desc_read;
  logic desc_pop;

  always_ff @(posedge clk) begin
    if (build_valid) begin
      desc_header[desc_write] <= {build_fields, build_crc};
      desc_quanta[desc_write] <= build_quanta;
      desc_tags[desc_write] <= build_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_write <= 2'd0;
      desc_read <= 2'd0;
      desc_count <= 3'd0;
    end else begin
      if (build_valid)
        desc_write <= desc_write + 2'd1;
      if (desc_pop)
        desc_read <= desc_read + 2'd1;
      desc_count <= desc_count + 3'(build_valid) - 3'(desc_pop);
    end
  end

  logic [63:0] head_header;
  logic [12:0] head_quanta;
  logic head_stale;
  logic head_current;
  logic head_present;

  assign head_present = desc_count != 3'd0;
  assign head_header = desc_header[desc_read];
  assign head_quanta = desc_quanta[desc_read];
  // A descriptor of the grant behind the burst waits; one of an ended grant is stale
  logic [1:0] burst_tag;

  assign head_stale = desc_tags[desc_read] != grant_tag && desc_tags[desc_read] != grant_tag + 2'd1;
  assign head_current = desc_tags[desc_read] == burst_tag;

  // Burst and envelope state
  logic burst_active;
  logic [15:0] words_left;
  logic [15:0] sync_left;
  logic [12:0] envelope_left;
  logic [12:0] drain_left;

  // Flags of a nonzero sync and envelope count, kept beside the counts so that
  // the word choice does not wait for their zero tests
  logic sync_busy;
  logic envelope_busy;

  // Burst waiting behind the current one
  logic follow_valid;
  logic [15:0] follow_length;
  logic follow_now;
  logic [15:0] follow_words;

  logic quanta_staged;
  logic header_ready;
  logic [12:0] staged_needed;

  assign staged_needed = (head_quanta < 13'(HEADER_THRESHOLD)) ? head_quanta : 13'(HEADER_THRESHOLD);
  assign quanta_staged = quantum_count != '0;
  assign header_ready = head_present && head_current && drain_left == 13'd0
                        && 13'(quantum_count) >= staged_needed;

  typedef enum logic [2:0] {
    WORD_IDLE,
    WORD_SYNC,
    WORD_HEADER,
    WORD_QUANTUM,
    WORD_UNDERRUN,
    WORD_GAP
  } word_kind_t;

  word_kind_t kind;

  always_comb begin
    if (!burst_active)
      kind = WORD_IDLE;
    else if (sync_busy)
      kind = WORD_SYNC;
    else if (envelope_busy)
      kind = quanta_staged ? WORD_QUANTUM : WORD_UNDERRUN;
    else if (header_ready)
      kind = WORD_HEADER;
    else
      kind = WORD_GAP;
  end

  always_comb begin
    case (kind)
      WORD_SYNC: begin
        word_data = SYNC_DATA;
        word_ctrl = CTRL_SYNC;
      end
      WORD_HEADER: begin
        word_data = head_header;
        word_ctrl = CTRL_HEADER;
      end
      WORD_QUANTUM: begin
        word_data = head_data;
        word_ctrl = {4'b0000, head_end, head_end ? head_lane : 3'd0};
      end
      default: begin
        word_data = 64'd0;
        word_ctrl = CTRL_IDLE;
      end
    endcase
  end

  logic take_quantum;
  logic take_header;
  logic last_word;
  logic drain_pop;
  logic stale_drop;
  logic [12:0] envelope_after;

  assign take_quantum = take && kind == WORD_QUANTUM;
  assign take_header = take && kind == WORD_HEADER;
  assign last_word = take && burst_active && words_left == 16'd1;
  assign drain_pop = drain_left != 13'd0 && quanta_staged && !take_quantum;
  assign stale_drop = head_present && head_stale && envelope_left == 13'd0 && drain_left == 13'd0
                      && !take_header;
  assign quantum_pop = take_quantum || drain_pop;
  assign desc_pop = take_header || stale_drop;
  assign follow_now = last_word && (follow_valid || burst_start);
  assign follow_words = follow_valid ? follow_length : burst_length;

  always_comb begin
    envelope_after = envelope_left;
    if (take_header)
      envelope_after = head_quanta;
    else if (take_quantum)
      envelope_after = envelope_left - 13'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_active <= 1'b0;
      words_left <= 16'd0;
      sync_left <= 16'd0;
      sync_busy <= 1'b0;
      envelope_left <= 13'd0;
      envelope_busy <= 1'b0;
      drain_left <= 13'd0;
    end else begin
      if (burst_start && !burst_active) begin
        burst_active <= 1'b1;
        words_left <= burst_length;
        sync_left <= sync_words;
        sync_busy <= sync_words != 16'd0;
      end else if (follow_now) begin
        words_left <= follow_words;
        sync_left <= sync_words;
        sync_busy <= sync_words != 16'd0;
      end else if (take && burst_active) begin
        words_left <= words_left - 16'd1;
        if (kind == WORD_SYNC) begin
          sync_left <= sync_left - 16'd1;
          sync_busy <= sync_left != 16'd1;
        end
        if (last_word)
          burst_active <= 1'b0;
      end

      // An envelope cut by the end of the burst drains its remaining quanta
      if (last_word && envelope_after != 13'd0) begin
        envelope_left <= 13'd0;
        envelope_busy <= 1'b0;
        drain_left <= envelope_after;
      end else begin
        envelope_left <= envelope_after;
        if (take_header)
          envelope_busy <= 1'b1;
        else if (take_quantum)
          envelope_busy <= envelope_left != 13'd1;
        if (stale_drop)
          drain_left <= head_quanta;
        else if (drain_pop)
          drain_left <= drain_left - 13'd1;
      end
    end
  end

  // A start in the cycle after a last word is that of the grant behind, whose
  // tag the executor advances in this cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      follow_valid <= 1'b0;
      burst_tag <= 2'd0;
    end else begin
      if (last_word)
        follow_valid <= 1'b0;
      else if (burst_start && burst_active)
        follow_valid <= 1'b1;
      if (burst_start && !burst_active)
        burst_tag <= burst_done ? grant_tag + 2'd1 : grant_tag;
      else if (follow_now)
        burst_tag <= burst_tag + 2'd1;
    end
    if (burst_start)
      follow_length <= burst_length;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      quantum_count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push_count);
      if (quantum_pop)
        read_pointer <= read_pointer + POINTER_BITS'(1);
      quantum_count <= quantum_count + (POINTER_BITS+1)'(push_count) - (POINTER_BITS+1)'(quantum_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_done <= 1'b0;
      envelope_retired <= 1'b0;
      idle_used <= 1'b0;
      ev_underrun <= 1'b0;
      ev_overrun <= 1'b0;
      ev_envelope <= 1'b0;
    end else begin
      burst_done <= last_word;
      envelope_retired <= desc_pop;
      idle_used <= take && (kind == WORD_GAP || kind == WORD_UNDERRUN);
      ev_underrun <= take && kind == WORD_UNDERRUN;
      ev_overrun <= (last_word && envelope_after != 13'd0) || stale_drop;
      ev_envelope <= take_header;
    end
  end

  // Buffer bounds
  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (int'(quantum_count) + int'(push_count) <= CAPACITY)
        else $error("quantum buffer overflow");
      assert (sync_busy == (sync_left != 16'd0) && envelope_busy == (envelope_left != 13'd0))
        else $error("count flags out of step with their counts");
      assert (!(desc_count == 3'(DESC_DEPTH) && build_valid))
        else $error("descriptor buffer overflow");
      assert (!(burst_active && words_left == 16'd0))
        else $error("burst word count below zero");
      assert (!(burst_start && follow_valid))
        else $error("second burst waiting behind a burst");
      assert (!(quantum_pop && quantum_count == '0))
        else $error("quantum taken from an empty buffer");
    end
  end

endmodule
