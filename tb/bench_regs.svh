// Register port

function automatic int reg_issue(bit write, logic [11:0] addr, logic [31:0] data, int at = -1, bit illegal = 0);
  int tag;
  tag = reg_next_tag;
  reg_next_tag++;
  reg_cmds.push_back('{write: write, addr: addr, data: data, at: at, illegal: illegal, tag: tag});
  return tag;
endfunction

task automatic reg_wait(int tag, output logic [31:0] data);
  while (!reg_results.exists(tag))
    @(negedge clk);
  data = reg_results[tag];
endtask

task automatic reg_write_wait(logic [11:0] addr, logic [31:0] data);
  logic [31:0] ignored;
  reg_wait(reg_issue(1, addr, data), ignored);
endtask

task automatic reg_read_wait(logic [11:0] addr, output logic [31:0] data);
  reg_wait(reg_issue(0, addr, 0), data);
endtask

// read and compare with the shadow
task automatic reg_check(logic [11:0] addr, longint want, string what);
  logic [31:0] got;
  reg_read_wait(addr, got);
  expect_value($sformatf("%s (0x%03h)", what, addr), got, want);
endtask

// drive side, cycle u
function automatic void reg_drive(int u);
  reg_cmd_t cmd;
  bit go;
  n_reg_req = 1'b0;
  n_reg_write = 1'(rand32());
  n_reg_addr = 12'(rand32());
  n_reg_wdata = rand32();
  go = 0;
  if (reg_cmds.size() > 0) begin
    cmd = reg_cmds[0];
    if (cmd.at >= 0)
      go = u >= cmd.at;
    else if (cmd.illegal)
      go = u > reg_last_request && u <= reg_last_request + 3;
    else
      go = u >= reg_last_request + 4;
  end else if (background_reads && live && u >= reg_last_request + 4 && chance(background_pct)) begin
    cmd = '{write: 0, addr: background_address(), data: 0, at: -1, illegal: 0, tag: 0};
    go = 1;
  end
  if (!go)
    return;
  if (reg_cmds.size() > 0)
    void'(reg_cmds.pop_front());
  n_reg_req = 1'b1;
  n_reg_write = cmd.write;
  n_reg_addr = cmd.addr;
  n_reg_wdata = cmd.write ? cmd.data : rand32();
  if (request_ignored(u)) begin
    if (cmd.tag != 0) begin
      reg_results[cmd.tag] = 32'hDEAD_BEEF;
      reg_acked[cmd.tag] = 0;
    end
    return;
  end
  if (u <= reg_last_request + 3) begin
    event_seen[EV_REG_PROTOCOL] = 1;
    if (cmd.tag != 0) begin
      reg_results[cmd.tag] = 32'hDEAD_BEEF;
      reg_acked[cmd.tag] = 0;
    end
    return;
  end
  reg_last_request = u;
  reg_waits.push_back('{cycle: u + 3, tag: cmd.tag, write: cmd.write, addr: cmd.addr});
  if (cmd.write)
    reg_applies.push_back('{cycle: u + 1, addr: cmd.addr, data: cmd.data});
  reg_read_cycle[cmd.tag] = u + 1;
endfunction

function automatic logic [11:0] background_address();
  int pick;
  pick = rand_range(0, 9);
  case (pick)
    0: return 12'(rand_range(0, 10));
    1: return A_QUEUE_LIMIT + 12'(rand_range(0, 15));
    2: return A_LLID + 12'(rand_range(0, 15));
    3: return A_QUEUE_CELLS + 12'(rand_range(0, 15));
    4: return A_QUEUE_BYTES + 12'(rand_range(0, 15));
    5: return A_ING_FRAMES + 12'(rand_range(0, 5));
    6: return A_GNT + 12'(rand_range(0, 9));
    7: return A_GNT + 12'd16 + 12'(rand_range(0, 9));
    8: return 12'(rand_range(0, 4095));
    default: return A_FREE_CELLS;
  endcase
endfunction

// monitor side, cycle t: values of reads are taken as in force in cycle t (request in t - 1)
function automatic void reg_snapshot(int t);
  foreach (reg_waits[i]) begin
    if (reg_waits[i].cycle == t + 2 && !reg_waits[i].write) begin
      reg_expected[reg_waits[i].tag] = read_expectation(reg_waits[i].addr);
      if (occupancy_tags.exists(reg_waits[i].tag))
        occupancy_record(reg_waits[i].tag, t);
    end
  end
endfunction

function automatic longint read_expectation(logic [11:0] addr);
  longint value;
  value = static_value(addr);
  if (value >= 0)
    return value;
  value = quiet_value(addr);
  if (value >= 0)
    return value;
  if (is_counter(addr))
    return -2;
  return -1;
endfunction

function automatic void reg_apply(int t);
  while (reg_applies.size() > 0 && reg_applies[0].cycle <= t) begin
    if (!in_window(reg_applies[0].cycle, 3, 2))
      shadow_write(reg_applies[0].addr, reg_applies[0].data);
    void'(reg_applies.pop_front());
  end
endfunction

function automatic void reg_monitor(int t);
  reg_wait_t w;
  bit expected;
  longint want;
  expected = 0;
  while (reg_waits.size() > 0 && reg_waits[0].cycle < t) begin
    fail($sformatf("register access to 0x%03h was not acknowledged", reg_waits[0].addr));
    void'(reg_waits.pop_front());
  end
  if (reg_waits.size() > 0 && reg_waits[0].cycle == t) begin
    w = reg_waits[0];
    void'(reg_waits.pop_front());
    if (ports_quiet(t)) begin
      if (w.tag != 0) begin
        reg_results[w.tag] = 32'hDEAD_BEEF;
        reg_acked[w.tag] = 0;
      end
    end else begin
      expected = 1;
      if (s_reg_ack !== 1'b1)
        fail($sformatf("reg_ack missing 3 cycles after the request to 0x%03h", w.addr));
      if (w.write && s_reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata is 0x%08h in the acknowledge of a write", s_reg_rdata));
      if (!w.write) begin
        want = reg_expected.exists(w.tag) ? reg_expected[w.tag] : -1;
        if (w.tag == 0)
          background_check(w.addr, s_reg_rdata, want);
      end
      if (w.tag != 0) begin
        reg_results[w.tag] = s_reg_rdata;
        reg_acked[w.tag] = 1;
        if (occupancy_by_tag.exists(w.tag)) begin
          occupancy_by_tag[w.tag].bytes = s_reg_rdata;
          occupancy_by_tag.delete(w.tag);
        end
      end
      reg_expected.delete(w.tag);
    end
  end
  if (!live)
    return;
  if (!expected && s_reg_ack !== 1'b0)
    fail("reg_ack without a request 3 cycles before");
  if (!expected && s_reg_rdata !== 32'h0)
    fail($sformatf("reg_rdata is 0x%08h outside an acknowledge", s_reg_rdata));
endfunction

// background reads during traffic
function automatic void background_check(logic [11:0] addr, logic [31:0] got, longint want);
  longint last;
  checks++;
  if (want >= 0) begin
    expect_value($sformatf("register 0x%03h read during traffic", addr), got, want);
    return;
  end
  if (want == -2) begin
    last = counter_last.exists(addr) ? counter_last[addr] : 0;
    if (got > 32'hFFFF)
      fail($sformatf("counter 0x%03h reads 0x%0h, wider than 16 bits", addr, got));
    if (longint'(got) < last)
      fail($sformatf("counter 0x%03h went back from %0d to %0d", addr, last, got));
    counter_last[addr] = got;
    return;
  end
  if (addr == A_FREE_CELLS && got > 1024)
    fail($sformatf("FREE_CELLS reads %0d", got));
  if (addr >= A_QUEUE_CELLS && addr < A_QUEUE_CELLS + 16 && got > 1024)
    fail($sformatf("QUEUE_CELLS[%0d] reads %0d", addr[3:0], got));
  if (addr >= A_QUEUE_BYTES && addr < A_QUEUE_BYTES + 16 && got > 65536)
    fail($sformatf("QUEUE_BYTES[%0d] reads %0d", addr[3:0], got));
endfunction

function automatic void counter_clear(logic [11:0] addr);
  counter_base[addr] = counter_raw(addr);
  counter_last[addr] = 0;
endfunction

// events counted by the bench since reset
function automatic longint counter_raw(logic [11:0] addr);
  int n;
  int offset;
  case (addr)
    A_ING_FRAMES: return ing_taken + ing_unsure_taken;
    A_ING_DROP_LIMIT: return ing_drop_sure + ing_unsure_dropped;
    A_ING_RUNT: return ing_runt;
    A_ING_TRUNC: return ing_trunc;
    A_ING_FRAMING: return ing_framing;
    A_ING_CREDIT_ERR: return ing_credit;
    default: ;
  endcase
  n = addr >= A_GNT + 16 ? 1 : 0;
  offset = int'(addr) - int'(A_GNT) - 16 * n;
  case (offset)
    G_ACCEPTED: return chs[n].accepted;
    G_RANGE: return chs[n].range_err;
    G_ORDER: return chs[n].order_err;
    G_LATE: return chs[n].late_err;
    G_EXPIRED: return chs[n].expired;
    G_CREDIT: return chs[n].credit_err;
    G_BURSTS: return chs[n].bursts;
    G_ENVELOPES: return chs[n].envelopes;
    default: return 0;
  endcase
endfunction

function automatic longint counter_expected(logic [11:0] addr);
  longint value;
  value = counter_raw(addr) - (counter_base.exists(addr) ? counter_base[addr] : 0);
  return value > 65535 ? 65535 : value;
endfunction

function automatic int events_expected();
  int value = 0;
  for (int b = 0; b < 6; b++)
    if (event_seen[b])
      value |= 1 << b;
  return value;
endfunction
