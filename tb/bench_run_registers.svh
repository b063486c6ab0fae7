// Register port

task automatic check_reset_values(string where);
  int tags [$];
  logic [11:0] addresses [$];
  logic [31:0] value;
  longint want;
  for (logic [11:0] a = A_ID; a < A_QUEUE_LIMIT; a++)
    addresses.push_back(a);
  for (int q = 0; q < 16; q++) begin
    addresses.push_back(A_QUEUE_LIMIT + 12'(q));
    addresses.push_back(A_LLID + 12'(q));
    addresses.push_back(A_QUEUE_CELLS + 12'(q));
    addresses.push_back(A_QUEUE_BYTES + 12'(q));
  end
  for (logic [11:0] a = A_ING_FRAMES; a <= A_ING_CREDIT_ERR; a++)
    addresses.push_back(a);
  for (int k = 0; k < 10; k++) begin
    addresses.push_back(A_GNT + 12'(k));
    addresses.push_back(A_GNT + 12'(16 + k));
  end
  addresses.push_back(A_EVENTS);

  // back to back, one request every fourth cycle
  foreach (addresses[i])
    tags.push_back(reg_issue(0, addresses[i], 0));
  foreach (addresses[i]) begin
    reg_wait(tags[i], value);
    want = static_value(addresses[i]);
    if (addresses[i] == A_FREE_CELLS)
      want = 1024;
    if (addresses[i] >= A_QUEUE_CELLS && addresses[i] < A_QUEUE_BYTES + 16 || is_counter(addresses[i]) || addresses[i] == A_EVENTS)
      want = 0;
    if (addresses[i] == A_METAL_REV)
      expect_value($sformatf("%s: METAL_REV", where), value, want);
    else
      expect_value($sformatf("%s: register 0x%03h", where, addresses[i]), value, want);
  end
endtask

// an event of known timing: an ingress word without a credit while ING_EN is 0
task automatic credit_error_at(int c);
  ing_words.push_back('{data: rand64(), queue: 4'd0, sof: 1'b1, eof: 1'b1, bytes: 3'd0, mode: 2'd2, at: c});
endtask

// the read, clear and write-1-to-clear of a counter and its EVENTS bit, each meeting the event
task automatic meet_sweeps();
  logic [31:0] value;
  int base;
  int step_read;
  int step_events;
  int result [int];
  int step;
  int tag;

  reg_write_wait(A_CTRL, 32'hE);
  wait_cycles(8);

  // read: where does the event first show
  step_read = 99;
  step_events = 99;
  for (int o = -3; o <= 8; o++) begin
    reg_write_wait(A_ING_CREDIT_ERR, 0);
    reg_write_wait(A_EVENTS, 32'h3F);
    wait_cycles(6);
    base = cyc + 10;
    credit_error_at(base);
    tag = reg_issue(0, A_ING_CREDIT_ERR, 0, base + o);
    reg_wait(tag, value);
    if (value == 1 && step_read == 99)
      step_read = o;
    if (value != (o >= step_read ? 1 : 0))
      fail($sformatf("ING_CREDIT_ERR read %0d cycles after the event gives %0d, not a single step", o, value));
    wait_cycles(12);
  end
  for (int o = -3; o <= 8; o++) begin
    reg_write_wait(A_EVENTS, 32'h3F);
    wait_cycles(6);
    base = cyc + 10;
    credit_error_at(base);
    tag = reg_issue(0, A_EVENTS, 0, base + o);
    reg_wait(tag, value);
    if (value[EV_CREDIT] && step_events == 99)
      step_events = o;
    wait_cycles(12);
  end
  $display("BENCH a credit error shows in reads issued %0d cycles after the word (EVENTS: %0d)", step_read, step_events);
  if (step_read > 8)
    fail("the credit error never showed in ING_CREDIT_ERR");
  if (step_events != step_read)
    fail($sformatf("EVENTS.CREDIT moves %0d cycles from ING_CREDIT_ERR", step_events - step_read));

  // clearing write: the counter reads 1 when the write is in force no later than the event
  for (int o = step_read - 3; o <= step_read + 2; o++) begin
    reg_write_wait(A_ING_CREDIT_ERR, 0);
    credit_error_at(cyc + 6);
    wait_cycles(20);
    base = cyc + 10;
    credit_error_at(base);
    tag = reg_issue(1, A_ING_CREDIT_ERR, rand32(), base + o);
    reg_wait(tag, value);
    wait_cycles(10);
    reg_read_wait(A_ING_CREDIT_ERR, value);
    expect_value($sformatf("ING_CREDIT_ERR after a clear %0d cycles from the event", o), value, o <= step_read - 1 ? 1 : 0);
  end

  // write 1 to clear: the bit stays set when the write meets the event
  for (int o = step_events - 3; o <= step_events + 2; o++) begin
    credit_error_at(cyc + 6);
    wait_cycles(20);
    base = cyc + 10;
    credit_error_at(base);
    tag = reg_issue(1, A_EVENTS, 1 << EV_CREDIT, base + o);
    reg_wait(tag, value);
    wait_cycles(10);
    reg_read_wait(A_EVENTS, value);
    expect_value($sformatf("EVENTS.CREDIT after a write of 1 %0d cycles from the event", o), value[EV_CREDIT], o <= step_events - 1 ? 1 : 0);
  end

  // the bench's own count follows the events from here
  reg_write_wait(A_CTRL, 32'hF);
  wait_cycles(10);
  reg_write_wait(A_ING_CREDIT_ERR, 0);
  reg_write_wait(A_EVENTS, 32'h3F);
  wait_cycles(4);
  counter_clear(A_ING_CREDIT_ERR);
  for (int b = 0; b < 6; b++)
    event_seen[b] = 0;
endtask

// the limit in force in the cycle of a frame's first word decides it
task automatic limit_sweep();
  logic [31:0] value;
  logic [31:0] cells;
  int base;
  int tag;
  int id;
  int status;
  string verdicts;
  verdicts = "";
  reg_read_wait(A_QUEUE_CELLS + 12'd5, cells);

  // a one-word frame o cycles after a write that lowers the limit below one frame
  for (int o = -2; o <= 9; o++) begin
    reg_write_wait(A_QUEUE_LIMIT + 12'd5, 64);
    wait_cycles(6);
    base = cyc + 12;
    id = ing_next_id;
    ing_next_id++;
    ing_words.push_back('{data: {32'h0, 32'(id)}, queue: 4'd5, sof: 1'b1, eof: 1'b1, bytes: 3'd0, mode: 2'd2, at: base + o});
    tag = reg_issue(1, A_QUEUE_LIMIT + 12'd5, 31, base);
    reg_wait(tag, value);
    wait_cycles(20);
    status = held_status(5, id);
    reg_read_wait(A_QUEUE_CELLS + 12'd5, value);
    checks++;
    if (value != cells && value != cells + 1) begin
      fail($sformatf("QUEUE_CELLS[5] went from %0d to %0d for a frame of one cell", cells, value));
    end else if (status == F_UNSURE) begin
      unsure_settle(5, id, value == cells + 1);
    end else if (value == cells + 1 && status != F_TAKEN) begin
      fail($sformatf("a frame %0d cycles after a QUEUE_LIMIT write, %0d after its acknowledge, was taken, though the new limit (31) drops it",
                     o, o - 3));
    end else if (value == cells && status == F_TAKEN) begin
      fail($sformatf("a frame %0d cycles after a QUEUE_LIMIT write, %0d after its acknowledge, was dropped, though the old limit (64) takes it",
                     o, o - 3));
    end
    verdicts = {verdicts, value == cells + 1 ? "T" : "D"};
    cells = value;
  end
  $display("BENCH frames 2 cycles before to 9 after a QUEUE_LIMIT write: %s (T taken by the old limit, D dropped by the new)", verdicts);

  reg_write_wait(A_QUEUE_LIMIT + 12'd5, 64);
  wait_cycles(30);
  reg_check(A_ING_DROP_LIMIT, counter_expected(A_ING_DROP_LIMIT), "ING_DROP_LIMIT after the limit sweep");
  reg_check(A_ING_FRAMES, counter_expected(A_ING_FRAMES), "ING_FRAMES after the limit sweep");
  reg_check(A_QUEUE_CELLS + 12'd5, queue_cells_model(5), "QUEUE_CELLS[5] after the limit sweep");
endtask

task automatic run_registers();
  logic [31:0] value;
  logic [11:0] a;
  int tag;
  int tags [$];
  logic [31:0] data;
  logic [11:0] unnamed [] = '{12'h00B, 12'h00C, 12'h00D, 12'h00E, 12'h00F, 12'h056, 12'h05F, 12'h06A,
                              12'h07F, 12'h081, 12'h0FF, 12'hFFF};

  bench_start();
  check_reset_values("after reset");

  // unnamed addresses read 0 and ignore writes
  for (int i = 0; i < 40; i++) begin
    a = 12'(rand_range(0, 4095));
    if (mapped(a))
      continue;
    reg_write_wait(a, rand32());
    reg_check(a, 0, "unnamed address");
  end
  foreach (unnamed[i]) begin
    reg_write_wait(unnamed[i], 32'hFFFF_FFFF);
    reg_check(unnamed[i], 0, "unnamed address");
  end

  // read-write registers keep their own bits only
  for (logic [11:0] r = A_LASER_LEAD; r <= A_ENV_MARGIN; r++) begin
    data = rand32() | 32'hFFFF_0000;
    reg_write_wait(r, data);
    reg_check(r, data[15:0], "read-write register");
  end
  data = rand32();
  reg_write_wait(A_LLID + 12'd7, data);
  reg_check(A_LLID + 12'd7, data[15:0], "LLID[7]");
  reg_write_wait(A_CTRL, 32'hFFFF_FFF0 | 32'h5);
  reg_check(A_CTRL, 5, "CTRL");
  reg_write_wait(A_CTRL, 32'hF);
  reg_write_wait(A_LASER_LEAD, 64);
  reg_write_wait(A_FETCH_LEAD, 32);
  reg_write_wait(A_SYNC_WORDS, 16);
  reg_write_wait(A_GRANT_SCALE, 10159);
  reg_write_wait(A_RPT_INTERVAL, 0);
  reg_write_wait(A_ENV_MARGIN, 16);
  reg_write_wait(A_LLID + 12'd7, 7);

  // read-only registers ignore writes
  for (int i = 0; i < 5; i++) begin
    a = i == 0 ? A_ID : i == 1 ? A_FREE_CELLS : i == 2 ? A_LIMIT_SUM : i == 3 ? A_QUEUE_CELLS + 12'd3 : A_QUEUE_BYTES + 12'd9;
    reg_write_wait(a, rand32());
    reg_check(a, i == 0 ? 32'hCA15_0000 + stripe : i == 1 ? 1024 : i == 2 ? 1024 : 0, "read-only register");
  end
  reg_write_wait(A_METAL_REV, 32'hFFFF_FFFF);
  reg_check(A_METAL_REV, 0, "METAL_REV after a write of all ones");
  reg_write_wait(A_METAL_REV, 32'h0000_0005);
  reg_check(A_METAL_REV, 0, "METAL_REV after a write of 5");

  // the sum of the limits stays within the buffer
  reg_write_wait(A_QUEUE_LIMIT, 65);
  reg_check(A_QUEUE_LIMIT, 64, "QUEUE_LIMIT[0] after a refused write");
  reg_check(A_LIMIT_SUM, 1024, "LIMIT_SUM after a refused write");
  reg_check(A_EVENTS, 1 << EV_LIMIT_REFUSED, "EVENTS after a refused limit");
  reg_write_wait(A_QUEUE_LIMIT + 12'd1, 0);
  reg_write_wait(A_QUEUE_LIMIT, 128);
  reg_check(A_QUEUE_LIMIT, 128, "QUEUE_LIMIT[0] raised into the room of queue 1");
  reg_write_wait(A_QUEUE_LIMIT + 12'd1, 1);
  reg_check(A_QUEUE_LIMIT + 12'd1, 0, "QUEUE_LIMIT[1] refused above the sum");
  reg_check(A_LIMIT_SUM, 1024, "LIMIT_SUM");
  reg_write_wait(A_QUEUE_LIMIT, 64);
  reg_write_wait(A_QUEUE_LIMIT + 12'd1, 64);
  reg_check(A_LIMIT_SUM, 1024, "LIMIT_SUM restored");

  // requests while one is outstanding are ignored
  tag = reg_issue(0, A_LASER_LEAD, 0);
  tags.delete();
  for (int k = 1; k <= 3; k++)
    tags.push_back(reg_issue(1, A_LASER_LEAD, 32'(100 + k), -1, 1));
  reg_wait(tag, value);
  foreach (tags[i])
    reg_wait(tags[i], value);
  wait_cycles(4);
  reg_check(A_LASER_LEAD, 64, "LASER_LEAD after ignored writes");
  reg_check(A_EVENTS, (1 << EV_LIMIT_REFUSED) | (1 << EV_REG_PROTOCOL), "EVENTS after ignored requests");

  // write 1 to clear, once
  reg_write_wait(A_EVENTS, 1 << EV_REG_PROTOCOL);
  reg_check(A_EVENTS, 1 << EV_LIMIT_REFUSED, "EVENTS after clearing REG_PROTOCOL");
  reg_write_wait(A_EVENTS, 32'hFFFF_FFC0);
  reg_check(A_EVENTS, 1 << EV_LIMIT_REFUSED, "EVENTS after writing 0 to its bits");
  reg_write_wait(A_EVENTS, 1 << EV_LIMIT_REFUSED);
  reg_check(A_EVENTS, 0, "EVENTS after clearing LIMIT_REFUSED");

  // a counter clears on any write
  reg_write_wait(A_CTRL, 32'hE);
  wait_cycles(8);
  for (int i = 0; i < 5; i++)
    credit_error_at(cyc + 4 + 3 * i);
  wait_cycles(30);
  reg_check(A_ING_CREDIT_ERR, 5, "ING_CREDIT_ERR after 5 words without a credit");
  reg_write_wait(A_ING_CREDIT_ERR, 32'h1234_5678);
  reg_check(A_ING_CREDIT_ERR, 0, "ING_CREDIT_ERR after a write");
  reg_write_wait(A_CTRL, 32'hF);
  wait_cycles(8);
  meet_sweeps();
  limit_sweep();

  // a counter stops at 0xFFFF
  reg_write_wait(A_CTRL, 32'hE);
  wait_cycles(8);
  for (int i = 0; i < 65540; i++)
    ing_words.push_back('{data: 64'h0, queue: 4'd0, sof: 1'b0, eof: 1'b0, bytes: 3'd0, mode: 2'd1, at: -1});
  wait_ingress_done();
  reg_check(A_ING_CREDIT_ERR, 16'hFFFF, "ING_CREDIT_ERR after 65540 words without a credit");
  reg_write_wait(A_CTRL, 32'hF);
  reg_write_wait(A_ING_CREDIT_ERR, 0);
  wait_cycles(8);
  counter_clear(A_ING_CREDIT_ERR);
  reg_write_wait(A_EVENTS, 32'h3F);
  wait_cycles(4);

  // accesses that meet traffic
  traffic_defaults();
  ing_gen_on = 1;
  ing_frames_left = 120;
  channel_generator(0, 40, 400, 40);
  channel_generator(1, 40, 400, 40);
  background_reads = 1;
  background_pct = 30;
  for (int i = 0; i < 60; i++) begin
    reg_write_wait(A_RPT_INTERVAL, rand_range(0, 6));
    reg_write_wait(A_LLID + 12'(rand_range(8, 15)), rand32());
    wait_cycles(rand_range(20, 200));
  end
  background_reads = 0;
  drain();
  final_check("registers");
endtask
