// Register map
localparam logic [11:0] A_ID = 12'h000;
localparam logic [11:0] A_CTRL = 12'h001;
localparam logic [11:0] A_LASER_LEAD = 12'h002;
localparam logic [11:0] A_FETCH_LEAD = 12'h003;
localparam logic [11:0] A_SYNC_WORDS = 12'h004;
localparam logic [11:0] A_GRANT_SCALE = 12'h005;
localparam logic [11:0] A_RPT_INTERVAL = 12'h006;
localparam logic [11:0] A_ENV_MARGIN = 12'h007;
localparam logic [11:0] A_FREE_CELLS = 12'h008;
localparam logic [11:0] A_LIMIT_SUM = 12'h009;
localparam logic [11:0] A_METAL_REV = 12'h00A;
localparam logic [11:0] A_QUEUE_LIMIT = 12'h010;
localparam logic [11:0] A_LLID = 12'h020;
localparam logic [11:0] A_QUEUE_CELLS = 12'h030;
localparam logic [11:0] A_QUEUE_BYTES = 12'h040;
localparam logic [11:0] A_ING_FRAMES = 12'h050;
localparam logic [11:0] A_ING_DROP_LIMIT = 12'h051;
localparam logic [11:0] A_ING_RUNT = 12'h052;
localparam logic [11:0] A_ING_TRUNC = 12'h053;
localparam logic [11:0] A_ING_FRAMING = 12'h054;
localparam logic [11:0] A_ING_CREDIT_ERR = 12'h055;
localparam logic [11:0] A_GNT = 12'h060;
localparam logic [11:0] A_EVENTS = 12'h080;

// channel register offsets from A_GNT + 16n
localparam int G_ACCEPTED = 0;
localparam int G_RANGE = 1;
localparam int G_ORDER = 2;
localparam int G_LATE = 3;
localparam int G_EXPIRED = 4;
localparam int G_CREDIT = 5;
localparam int G_BURSTS = 6;
localparam int G_UNDERRUN = 7;
localparam int G_OVERRUN = 8;
localparam int G_ENVELOPES = 9;

// EVENTS bits
localparam int EV_LIMIT_REFUSED = 0;
localparam int EV_REG_PROTOCOL = 1;
localparam int EV_ING_DROP = 2;
localparam int EV_GNT0_DISCARD = 3;
localparam int EV_GNT1_DISCARD = 4;
localparam int EV_CREDIT = 5;

// grant verdicts
localparam int V_ACCEPT = 0;
localparam int V_RANGE = 1;
localparam int V_ORDER = 2;
localparam int V_LATE = 3;
localparam int V_CREDIT = 4;
localparam int V_RESET = 5;

// frame status
localparam int F_TAKEN = 0;
localparam int F_UNSURE = 1;

// cycles after the acknowledge from which a written value is in force everywhere
localparam int REG_SETTLE = 4;

// PCS word types
localparam logic [7:0] CTRL_HEADER = 8'h40;
localparam logic [7:0] CTRL_SYNC = 8'h80;
localparam logic [7:0] CTRL_IDLE = 8'hC0;
localparam logic [63:0] SYNC_DATA = 64'h5555_5555_5555_5555;

// errors and checks
// every message up to 40, then the first of each kind
function automatic void fail(string msg);
  string kind;
  kind = "";
  for (int i = 0; i < msg.len() && kind.len() < 40; i++)
    if (msg[i] < "0" || msg[i] > "9")
      kind = {kind, string'(msg[i])};
  errors++;
  if (errors <= 40 || (!error_kinds.exists(kind) && error_kinds.num() < 100))
    $display("ERROR cycle %0d: %s", cyc, msg);
  error_kinds[kind] = 1;
endfunction

function automatic void expect_value(string what, longint got, longint want);
  checks++;
  if (got != want)
    fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, want));
endfunction

// xorshift64* so that every simulator draws the same numbers
function automatic int unsigned rand32();
  rng_state ^= rng_state >> 12;
  rng_state ^= rng_state << 25;
  rng_state ^= rng_state >> 27;
  return 32'((rng_state * 64'h2545F4914F6CDD1D) >> 32);
endfunction

function automatic int rand_range(int low, int high);
  if (high <= low)
    return low;
  return low + int'(rand32() % 32'(high - low + 1));
endfunction

function automatic bit chance(int percent);
  return int'(rand32() % 100) < percent;
endfunction

function automatic logic [63:0] rand64();
  return {rand32(), rand32()};
endfunction

// header CRC-8, x^8 + x^2 + x + 1, bit 63 first
function automatic logic [7:0] crc8(logic [55:0] bits);
  logic [7:0] crc;
  logic feedback;
  crc = 8'h00;
  for (int i = 55; i >= 0; i--) begin
    feedback = crc[7] ^ bits[i];
    crc = {crc[6:0], 1'b0};
    if (feedback)
      crc = crc ^ 8'h07;
  end
  return crc;
endfunction

// FNV-1a over frame bytes
function automatic longint unsigned hash_byte(longint unsigned hash, byte unsigned value);
  return (hash ^ 64'(value)) * 64'h0000_0100_0000_01B3;
endfunction

// wrap-safe time order
function automatic int time_diff(logic [31:0] later, logic [31:0] earlier);
  return int'(later - earlier);
endfunction

function automatic bit time_before(logic [31:0] a, logic [31:0] b);
  return int'(b - a) > 0;
endfunction

function automatic logic [31:0] grant_end(logic [31:0] start, int length, int scale);
  longint ticks;
  ticks = (longint'(length) * longint'(scale) + 65535) / 65536;
  return start + 32'(ticks);
endfunction

// reset windows, relative to the last reset (low from reset_low to reset_high - 1)
function automatic bit in_window(int t, int from_offset, int to_offset);
  if (reset_low < 0)
    return 0;
  if (t < reset_low + from_offset)
    return 0;
  if (reset_high < 0)
    return 1;
  return t <= reset_high + to_offset;
endfunction

function automatic bit ports_quiet(int t);
  return in_window(t, 4, 3);
endfunction

function automatic bit words_discarded(int t);
  return in_window(t, 2, 3);
endfunction

function automatic bit request_ignored(int t);
  return in_window(t, 2, 1);
endfunction

// register shadow
function automatic void shadow_reset();
  cfg_ctrl = 4'hF;
  cfg_laser_lead = 64;
  cfg_fetch_lead = 32;
  cfg_sync_words = 16;
  cfg_grant_scale = 10159;
  cfg_rpt_interval = 0;
  cfg_env_margin = 16;
  for (int q = 0; q < 16; q++) begin
    cfg_limit[q] = 64;
    cfg_llid[q] = 16'(q);
    limit_low[q] = 64;
    limit_high[q] = 64;
  end
  cfg_change = cyc;
endfunction

// the shadow takes a write 2 cycles before its acknowledge, and ingress holds it REG_SETTLE cycles after
function automatic bit limit_settled(int queue, int u);
  return u >= limit_change[queue] + 2 + REG_SETTLE;
endfunction

// Each queue counts with the larger of its limit and the cells that it holds, and a frame in
// progress with the 32 cells that it may take. Where the bench's bounds on the cells give two
// verdicts, the write cannot be judged.
function automatic bit limit_write_refused(int queue, int value);
  int upper = 0;
  int lower = 0;
  int limit;
  int frame;
  for (int q = 0; q < 16; q++) begin
    limit = q == queue ? value : cfg_limit[q];
    frame = ing_in_frame && !ing_drop && ing_frame_queue == q ? 32 : 0;
    upper += cells_upper(q) + frame > limit ? cells_upper(q) + frame : limit;
    lower += cells_lower(q) + frame > limit ? cells_lower(q) + frame : limit;
  end
  if ((upper > 1024) != (lower > 1024))
    fail($sformatf("a write of %0d to QUEUE_LIMIT[%0d] meets cell counts that the bench knows only as %0d to %0d in all",
                   value, queue, lower, upper));
  return upper > 1024;
endfunction

function automatic int limit_sum();
  int sum = 0;
  for (int q = 0; q < 16; q++)
    sum += cfg_limit[q];
  return sum;
endfunction

function automatic int lead_max();
  return cfg_laser_lead > cfg_fetch_lead ? cfg_laser_lead : cfg_fetch_lead;
endfunction

function automatic int lead_min();
  return cfg_laser_lead < cfg_fetch_lead ? cfg_laser_lead : cfg_fetch_lead;
endfunction

// least lead in ticks for the SYNC_WORDS and tick in force
function automatic int fetch_lead_floor();
  int header_ready;
  int cycles;
  header_ready = 63;
  cycles = header_ready - 7 * (cfg_sync_words / 3) - cfg_sync_words % 3;
  if (cycles <= tick_div)
    return 1;
  return (cycles + tick_div - 1) / tick_div;
endfunction

// apply a write in the cycle in which it is in force
function automatic void shadow_write(logic [11:0] addr, logic [31:0] data);
  int old;
  case (addr)
    A_CTRL: begin
      if (cfg_ctrl[3] != data[3])
        rpt_next_queue = -1;
      cfg_ctrl = data[3:0];
      ctrl_change = cyc;
    end
    A_LASER_LEAD: cfg_laser_lead = data[15:0];
    A_FETCH_LEAD: cfg_fetch_lead = data[15:0];
    A_SYNC_WORDS: cfg_sync_words = data[15:0];
    A_GRANT_SCALE: cfg_grant_scale = data[15:0];
    A_RPT_INTERVAL: cfg_rpt_interval = data[15:0];
    A_ENV_MARGIN: cfg_env_margin = data[15:0];
    A_EVENTS: begin
      for (int b = 0; b < 6; b++)
        if (data[b])
          event_seen[b] = 0;
    end
    default: begin
      if (addr >= A_QUEUE_LIMIT && addr < A_QUEUE_LIMIT + 16) begin
        old = cfg_limit[addr[3:0]];
        if (limit_write_refused(addr[3:0], int'(data[10:0]))) begin
          event_seen[EV_LIMIT_REFUSED] = 1;
          limit_refused++;
        end else begin
          // ingress may hold any value written since the last one that settled
          if (limit_settled(addr[3:0], cyc + 1)) begin
            limit_low[addr[3:0]] = old;
            limit_high[addr[3:0]] = old;
          end
          if (int'(data[10:0]) < limit_low[addr[3:0]])
            limit_low[addr[3:0]] = data[10:0];
          if (int'(data[10:0]) > limit_high[addr[3:0]])
            limit_high[addr[3:0]] = data[10:0];
          cfg_limit[addr[3:0]] = data[10:0];
          limit_change[addr[3:0]] = cyc;
        end
      end else if (addr >= A_LLID && addr < A_LLID + 16) begin
        cfg_llid[addr[3:0]] = data[15:0];
      end else if (is_counter(addr)) begin
        counter_clear(addr);
      end
    end
  endcase
  cfg_change = cyc;
endfunction

function automatic bit is_counter(logic [11:0] addr);
  if (addr >= A_ING_FRAMES && addr <= A_ING_CREDIT_ERR)
    return 1;
  if (addr >= A_GNT && addr <= A_GNT + 9)
    return 1;
  if (addr >= A_GNT + 16 && addr <= A_GNT + 16 + 9)
    return 1;
  return 0;
endfunction

// expected value of a register that the bench knows exactly, or -1
function automatic longint static_value(logic [11:0] addr);
  if (addr == A_ID)
    return longint'(32'hCA15_0000 + stripe);
  if (addr == A_CTRL)
    return cfg_ctrl;
  if (addr == A_LASER_LEAD)
    return cfg_laser_lead;
  if (addr == A_FETCH_LEAD)
    return cfg_fetch_lead;
  if (addr == A_SYNC_WORDS)
    return cfg_sync_words;
  if (addr == A_GRANT_SCALE)
    return cfg_grant_scale;
  if (addr == A_RPT_INTERVAL)
    return cfg_rpt_interval;
  if (addr == A_ENV_MARGIN)
    return cfg_env_margin;
  if (addr == A_LIMIT_SUM)
    return limit_sum();
  if (addr == A_METAL_REV)
    return 0;
  if (addr >= A_QUEUE_LIMIT && addr < A_QUEUE_LIMIT + 16)
    return cfg_limit[addr[3:0]];
  if (addr >= A_LLID && addr < A_LLID + 16)
    return cfg_llid[addr[3:0]];
  if (!mapped(addr))
    return 0;
  return -1;
endfunction

function automatic bit mapped(logic [11:0] addr);
  if (addr <= A_METAL_REV)
    return 1;
  if (addr >= A_QUEUE_LIMIT && addr < A_QUEUE_BYTES + 16)
    return 1;
  if (is_counter(addr))
    return 1;
  return addr == A_EVENTS;
endfunction
