// Cells that channel 0 alone has read, while channel 1's range of the same queue waits for its PCS

// Cells of a queue with a byte that no PCS has taken (which the block may not have freed), and with a
// byte beyond every envelope sent or begun (which it still holds), and the envelopes of channel 0 that
// start inside a cell that no envelope of channel 1 covers. Offsets count from the queue's first byte
// after reset.
function automatic void cell_bounds(int queue, output int unsent, output int unreserved, output int own_starts);
  envelope seen [int];
  bit sent [];
  bit other [];
  int starts [$];
  int total;
  int offset;
  int reserved;
  int frame_start;
  int length;
  int cell_end;
  bit open_cell;
  bit shared;
  unsent = 0;
  unreserved = 0;
  own_starts = 0;
  if (qs[queue].consumed != 0) begin
    fail($sformatf("queue %0d: %0d envelopes were consumed before the cells were counted", queue, qs[queue].consumed));
    return;
  end
  foreach (reorder[key])
    if (key / 256 == queue)
      seen[key % 256] = reorder[key];
  for (int n = 0; n < 2; n++)
    if (chs[n].env != null && chs[n].env.queue == queue)
      seen[chs[n].env.seq] = chs[n].env;
  total = 0;
  foreach (qs[queue].frames[i])
    total += qs[queue].frames[i].length;
  sent = new[total];
  other = new[total];

  // envelopes in sequence order, each taking the bytes after the one before
  offset = 0;
  for (int s = 0; s < seen.num(); s++) begin
    if (!seen.exists(s)) begin
      fail($sformatf("queue %0d: envelope %0d is missing among the %0d envelopes seen", queue, s, seen.num()));
      return;
    end
    for (int b = 0; b < seen[s].data.size() && offset + b < total; b++)
      sent[offset + b] = 1;
    for (int b = 0; b < seen[s].length && offset + b < total; b++)
      other[offset + b] = seen[s].channel == 1;
    if (seen[s].channel == 0)
      starts.push_back(offset);
    offset += seen[s].length;
  end
  reserved = offset;

  frame_start = 0;
  foreach (qs[queue].frames[i]) begin
    length = qs[queue].frames[i].length;
    for (int c = 0; c < (length + 63) / 64; c++) begin
      open_cell = 0;
      for (int b = 64 * c; b < 64 * (c + 1) && b < length; b++)
        if (!sent[frame_start + b])
          open_cell = 1;
      if (open_cell)
        unsent++;
      cell_end = frame_start + (64 * (c + 1) < length ? 64 * (c + 1) : length);
      if (cell_end > reserved)
        unreserved++;
      shared = 0;
      for (int b = frame_start + 64 * c; b < cell_end; b++)
        if (other[b])
          shared = 1;
      foreach (starts[i])
        if (starts[i] > frame_start + 64 * c && starts[i] < cell_end && !shared)
          own_starts++;
    end
    frame_start += length;
  end
endfunction

task automatic run_shared_cell_free();
  int limits [16];
  int frames [16] = '{1979, 983, 1882, 1327, 1120, 1640, 1149, 384, 1312, 1112, 1771, 1557, 776, 1101, 1230, 1449};
  int queues [$];
  int lengths [$];
  int headers [$];
  int unsent;
  int unreserved;
  int id;
  int stall_end;
  int own_starts;
  string sizes;
  logic [31:0] start;
  logic [31:0] cells;
  logic [31:0] drops;
  logic [31:0] value;
  tick_div = 7;
  bench_start();
  traffic_defaults();
  shared_queue_settings();
  for (int q = 0; q < 16; q++)
    limits[q] = q == 13 ? 1024 : 0;
  set_limits(limits);

  // channel 1 takes the first 17248 bytes, which end on a cell boundary of the 14th frame
  foreach (frames[i])
    queue_frame(13, frames[i]);
  wait_ingress_done();
  wait_cycles(120);
  start = mpcp_now + 32'd40;
  grant_push(1, '{start: start, length: 16'd2161, llid: 8'd13, mode: 2'd0, at: -1, want: V_ACCEPT});

  // channel 0 reads on from there while channel 1's range is in flight
  queues = {13, 13, 13, 13, 13, 13};
  lengths = {35, 40, 49, 26, 53, 22};
  grant_series(0, start + 32'd100, queues, lengths);
  header_logging = 1;
  burst_envelopes(0, queues.size(), headers);
  header_logging = 0;
  sizes = "";
  for (int i = 0; i < header_log[0].size(); i++)
    sizes = {sizes, $sformatf(" %0d", header_log[0][i][15:0])};
  $display("BENCH channel 0: %0d envelopes in its %0d grants, of%s bytes", header_log[0].size(), headers.size(), sizes);

  // channel 1's PCS holds its ready low, so its range stays in flight
  chs[1].pattern = 7'b0000000;
  stall_end = cyc + 6000;
  wait_cycles(300);
  if (!chs[1].in_burst || chs[1].env == null || chs[1].env.seq != 0)
    fail("channel 1 is not inside its first envelope of queue 13 while its PCS is held");
  cell_bounds(13, unsent, unreserved, own_starts);
  reg_read_wait(A_QUEUE_CELLS + 12'd13, cells);
  $display("BENCH QUEUE_CELLS[13] reads %0d; %0d cells hold bytes not yet sent, %0d hold bytes beyond every envelope",
           cells, unsent, unreserved);
  $display("BENCH %0d envelopes of channel 0 start inside a cell that no envelope of channel 1 covers", own_starts);
  checks++;
  if (own_starts == 0)
    fail("no envelope of channel 0 starts inside a cell of its own, so the case does not cover the shared release");
  checks++;
  if (int'(cells) > unsent)
    fail($sformatf("QUEUE_CELLS[13] is %0d, though only %0d cells hold bytes that no PCS has taken", cells, unsent));
  checks++;
  if (int'(cells) < unreserved)
    fail($sformatf("QUEUE_CELLS[13] is %0d, though %0d cells hold bytes of no envelope", cells, unreserved));

  // room for exactly one more frame beside the cells that hold unsent bytes
  reg_write_wait(A_QUEUE_LIMIT + 12'd13, 32'(unsent + 32));
  reg_check(A_QUEUE_LIMIT + 12'd13, unsent + 32, "QUEUE_LIMIT[13] set beside the unsent cells");
  wait_cycles(REG_SETTLE + 4);
  id = ing_next_id;
  queue_frame(13, 2048);
  wait_ingress_done();
  wait_cycles(120);
  if (cyc >= stall_end)
    fail("the frame of 2048 bytes came after channel 1's PCS was released");
  reg_read_wait(A_ING_DROP_LIMIT, drops);
  expect_value("ING_DROP_LIMIT for a frame beside the unsent cells", drops, 0);
  unsure_settle(13, id, drops == 0);
  reg_check(A_ING_FRAMES, 17, "ING_FRAMES after the frame beside the unsent cells");
  if (drops == 0) begin
    reg_read_wait(A_QUEUE_CELLS + 12'd13, value);
    expect_value("QUEUE_CELLS[13] after the frame beside the unsent cells", value, cells + 32);
  end

  // channel 1 goes on, and every frame comes out whole
  wait_cycle(stall_end);
  chs[1].pattern = 7'b0001001;
  wait_channels_idle();
  drain();
  final_check("cells read by channel 0");
endtask
