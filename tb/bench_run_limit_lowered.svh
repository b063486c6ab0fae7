// A limit lowered below its queue's cells, and a raise that would give those cells away

// Cells only grow while no grant runs, so the sum of reads made one after another is at most the sum at the last.
task automatic cell_sums_check(string where);
  logic [31:0] free;
  logic [31:0] cells;
  int sum;
  reg_read_wait(A_FREE_CELLS, free);
  checks++;
  if (free > 1024)
    fail($sformatf("%s: FREE_CELLS reads %0d", where, free));
  sum = 0;
  for (int q = 0; q < 16; q++) begin
    reg_read_wait(A_QUEUE_CELLS + 12'(q), cells);
    sum += int'(cells);
  end
  checks++;
  if (sum > 1024)
    fail($sformatf("%s: the queues hold %0d cells together", where, sum));
endtask

// offered frames, with the cell sums read meanwhile; 0 when ingress is still held after the time given
task automatic ingress_watch(string where, int cycles, output bit done);
  int start;
  start = cyc;
  while ((ing_words.size() > 0 || ing_in_frame) && cyc - start < cycles)
    cell_sums_check(where);
  done = ing_words.size() == 0 && !ing_in_frame;
  if (!done)
    fail($sformatf("%s: ingress holds %0d words of the offered frames %0d cycles after they were queued",
                   where, ing_words.size(), cyc - start));
  wait_cycles(120);
  cell_sums_check(where);
endtask

task automatic run_limit_lowered();
  int limits [16];
  logic [31:0] value;
  bit done;
  bench_start();
  traffic_defaults();
  ing_ready_low_allowed = 8;
  for (int q = 0; q < 16; q++)
    limits[q] = q < 2 ? 512 : 0;
  set_limits(limits);

  // queue 0 fills its 512 cells, no grants
  for (int i = 0; i < 16; i++)
    queue_frame(0, 2048);
  ingress_watch("queue 0 filling", 20000, done);
  reg_check(A_QUEUE_CELLS, 512, "QUEUE_CELLS[0] with 16 frames of 2048 bytes");
  reg_check(A_FREE_CELLS, 512, "FREE_CELLS with queue 0 at 512 cells");

  // lowered below the count: accepted, because queue 0 keeps its 512 cells in the sum
  reg_write_wait(A_QUEUE_LIMIT, 32);
  reg_read_wait(A_QUEUE_LIMIT, value);
  expect_value("QUEUE_LIMIT[0] lowered to 32 with 512 cells held", value, 32);
  reg_read_wait(A_EVENTS, value);
  expect_value("EVENTS after the accepted write", value, 0);

  // 992 for queue 1 would give away cells that queue 0 still holds
  reg_write_wait(A_QUEUE_LIMIT + 12'd1, 992);
  reg_read_wait(A_QUEUE_LIMIT + 12'd1, value);
  expect_value("QUEUE_LIMIT[1] after a write of 992 beside 512 cells of queue 0", value, 512);
  reg_read_wait(A_EVENTS, value);
  expect_value("EVENTS after the write of 992", value, 1 << EV_LIMIT_REFUSED);
  reg_check(A_LIMIT_SUM, 544, "LIMIT_SUM after the lowered limit");
  reg_check(A_QUEUE_CELLS, 512, "QUEUE_CELLS[0] after its limit was lowered");

  // queue 1 takes 16 frames and drops 15, and ingress never waits for a cell
  for (int i = 0; i < 31; i++)
    queue_frame(1, 2048);
  ingress_watch("queue 1 filling", 20000, done);
  if (!done) begin
    reg_read_wait(A_FREE_CELLS, value);
    $display("BENCH ingress held: FREE_CELLS %0d", value);
    reg_read_wait(A_QUEUE_CELLS, value);
    $display("BENCH ingress held: QUEUE_CELLS[0] %0d", value);
    reg_read_wait(A_QUEUE_CELLS + 12'd1, value);
    $display("BENCH ingress held: QUEUE_CELLS[1] %0d", value);
    reg_read_wait(A_ING_FRAMES, value);
    $display("BENCH ingress held: ING_FRAMES %0d", value);
    return;
  end
  reg_check(A_ING_FRAMES, 32, "ING_FRAMES after queue 1 filled");
  reg_check(A_ING_DROP_LIMIT, 15, "ING_DROP_LIMIT after 31 frames into queue 1");
  reg_check(A_QUEUE_CELLS, 512, "QUEUE_CELLS[0] of the full buffer");
  reg_check(A_QUEUE_CELLS + 12'd1, 512, "QUEUE_CELLS[1] of the full buffer");
  reg_check(A_FREE_CELLS, 0, "FREE_CELLS of the full buffer");

  // every frame taken comes out whole
  drain();
  final_check("lowered limit");
  reg_check(A_FREE_CELLS, 1024, "FREE_CELLS after the drain");
endtask
