// Link entries, release chains and the free list, judged at the link macro pins

module link_entry_check (
  input  logic clk,
  input  logic reset,
  input  logic alloc_valid,
  input  logic [1:0] alloc_group,
  input  logic [3:0][9:0] free_cell,
  input  logic [1:0][9:0] release_cell,
  input  logic [1:0] release_follows,
  input  logic release_done,
  input  logic release_pick,
  input  logic release_to_cache,
  input  logic flush_go,
  input  logic flush_pick,
  input  logic [9:0] flush_cell,
  input  logic [3:0] flush_macro,
  input  logic [3:0] fill_macro,
  input  logic [3:0] read_grant,
  input  logic [3:0][9:0] read_cell,
  input  logic [3:0] chip_enable,
  input  logic [3:0] write_enable,
  input  logic [3:0][7:0] address,
  input  logic [3:0][31:0] write_data
);

  // Cell c's entry is row c[9:2] of macro c[1:0] ^ c[3:2], so row a of macro m holds cell
  // {a, m ^ a[1:0]}. A cell's entry counts as written once a write at the pins has reached it
  // since the cell was handed out. The free list and the two chains are kept here as the cells
  // go in, each with the link that it must have, and every entry write at the pins is recorded.
  typedef enum logic [2:0] {UNUSED, HELD, CACHED, CHAINED, LISTED} place_t;

  place_t place [1024];
  bit chain_of [1024];
  bit linked [1024];
  logic [9:0] recorded [1024];
  logic [9:0] model_next [1024];

  int chain_length [2];
  logic [9:0] chain_first [2];
  logic [9:0] chain_last [2];
  bit previous_valid [2];
  logic [9:0] previous [2];
  int list_length;
  logic [9:0] list_head;
  bit list_used;

  bit released;
  logic [9:0] released_cell;
  logic [3:0] granted;
  logic [3:0][9:0] granted_cell;
  int reset_cycles = 0;
  bit armed = 1'b0;

  // Counts, printed at the end of a run
  int chained_releases = 0;
  int cached_in_chain = 0;
  int flushes = 0;
  int full_flushes = 0;
  int empty_flushes = 0;
  int ran_empty_flushes = 0;
  int fill_reads = 0;

  function automatic logic [9:0] port_cell(int m, logic [7:0] row);
    return {row, 2'(m) ^ row[1:0]};
  endfunction

  function automatic string reader(logic [9:0] index);
    string names;
    names = "";
    for (int i = 0; i < 4; i++) begin
      if (granted[i] && granted_cell[i] == index)
        names = {names, names == "" ? "" : " and ", $sformatf("channel %0d %s", i / 2, i % 2 ? "scan" : "walk")};
    end
    return names == "" ? "no client" : names;
  endfunction

  function automatic string where(logic [9:0] index);
    case (place[index])
      UNUSED: return "not handed out since the reset";
      HELD: return "handed out";
      CACHED: return "in a free cell cache";
      CHAINED: return $sformatf("in channel %0d's chain", chain_of[index]);
      default: return "on the free list";
    endcase
  endfunction

  function automatic void model_clear();
    for (int c = 0; c < 1024; c++) begin
      place[c] = UNUSED;
      linked[c] = 1'b0;
    end
    chain_length = '{0, 0};
    previous_valid = '{1'b0, 1'b0};
    list_length = 0;
    list_used = 1'b0;
  endfunction

  // Fill read of the list head, whose entry gives the next head
  function automatic void fill_read(logic [9:0] index);
    fill_reads++;
    if (list_length == 0) begin
      $error("fill read of cell 0x%03h, but the free list is empty", index);
      return;
    end
    if (index != list_head)
      $error("fill read of cell 0x%03h, but the free list starts at 0x%03h", index, list_head);
    else if (list_length > 1 && !linked[index])
      $error("fill read of list head 0x%03h, whose entry is not written since the cell was handed out", index);
    else if (list_length > 1 && recorded[index] != model_next[index])
      $error("fill read of list head 0x%03h, whose entry points at 0x%03h, but the list goes on at 0x%03h",
             index, recorded[index], model_next[index]);
    place[list_head] = CACHED;
    list_head = model_next[list_head];
    list_length--;
  endfunction

  function automatic void client_read(logic [9:0] index);
    if (!linked[index])
      $error("link macro read of cell 0x%03h for %s, but its entry is not written since the cell was handed out",
             index, reader(index));
    else if (place[index] != HELD && !(released && released_cell == index))
      $error("link macro read of cell 0x%03h for %s, but the cell is %s", index, reader(index), where(index));
  endfunction

  // The flush writes the old list head into the entry of the chain's last cell, and the
  // chain's first cell becomes the head
  function automatic void flush_write(logic [9:0] index, logic [9:0] next);
    int n;
    logic [9:0] walk;
    n = int'(flush_pick);
    if (chain_length[n] == 0) begin
      $error("flush of cell 0x%03h for channel %0d, which holds no chain", index, n);
      return;
    end
    if (index != chain_last[n])
      $error("flush of cell 0x%03h for channel %0d, but its chain ends at 0x%03h", index, n, chain_last[n]);
    else if (list_length > 0 && next != list_head)
      $error("flush of channel %0d's chain writes 0x%03h into the entry of its last cell 0x%03h, but the free list starts at 0x%03h",
             n, next, index, list_head);

    flushes++;
    if (chain_length[n] == 32)
      full_flushes++;
    if (list_length == 0) begin
      empty_flushes++;
      if (list_used)
        ran_empty_flushes++;
    end
    model_next[chain_last[n]] = list_head;
    walk = chain_first[n];
    for (int k = 0; k < chain_length[n]; k++) begin
      place[walk] = LISTED;
      walk = model_next[walk];
    end
    list_head = chain_first[n];
    list_length += chain_length[n];
    list_used = 1'b1;
    chain_length[n] = 0;
  endfunction

  function automatic void chain_release(int n, logic [9:0] index);
    logic [9:0] last;
    chained_releases++;
    if (chain_length[n] == 0) begin
      chain_first[n] = index;
    end else begin
      last = chain_last[n];
      if (!release_follows[n])
        $error("release of cell 0x%03h into channel %0d's chain, which ends at 0x%03h, without release_follows", index, n, last);
      else if (!previous_valid[n] || previous[n] != last)
        $error("release of cell 0x%03h extends channel %0d's chain, which ends at 0x%03h, but the channel's previous release was 0x%03h",
               index, n, last, previous[n]);
      else if (!linked[last])
        $error("release of cell 0x%03h extends channel %0d's chain, but the entry of its last cell 0x%03h is not written since the cell was handed out",
               index, n, last);
      else if (recorded[last] != index)
        $error("release of cell 0x%03h extends channel %0d's chain, but the entry of its last cell 0x%03h points at 0x%03h",
               index, n, last, recorded[last]);
      else if (chain_length[n] == 32)
        $error("release of cell 0x%03h extends channel %0d's chain past 32 cells", index, n);
      model_next[last] = index;
    end
    chain_last[n] = index;
    chain_length[n]++;
    place[index] = CHAINED;
    chain_of[index] = 1'(n);
  endfunction

  // Armed in the fifth cycle of a reset, because from a random start the reset tree can show
  // up to three cycles of reset at random
  always_ff @(posedge clk) begin
    if (reset) begin
      if (reset_cycles < 4)
        reset_cycles <= reset_cycles + 1;
      else
        armed <= 1'b1;
    end else begin
      reset_cycles <= 0;
    end
  end

  // Events of a cycle in the order of the link manager: reads at the pins, writes (a flush
  // among them), the release, which opens a new chain behind a flush of its channel's chain,
  // and the allocation
  always @(posedge clk) begin
    logic [9:0] index;
    int n;
    if (reset || !armed) begin
      model_clear();
    end else begin
      // Reads at the pins
      for (int m = 0; m < 4; m++) begin
        index = port_cell(m, address[m]);
        if (chip_enable[m] && !write_enable[m]) begin
          if (fill_macro[m])
            fill_read(index);
          else
            client_read(index);
        end else if (fill_macro[m]) begin
          $error("fill read of link macro %0d, but its pins do not read", m);
        end
      end

      // Writes at the pins
      if (flush_go && ($countones(flush_macro) != 1 || (chip_enable & write_enable & flush_macro) != flush_macro))
        $error("flush of cell 0x%03h for channel %0d with no write at the link macro pins", flush_cell, flush_pick);
      for (int m = 0; m < 4; m++) begin
        index = port_cell(m, address[m]);
        if (chip_enable[m] && write_enable[m]) begin
          if (flush_go && flush_macro[m])
            flush_write(index, write_data[m][9:0]);
          else if (place[index] == LISTED)
            $error("write of the entry of cell 0x%03h, which is on the free list", index);
          else if (place[index] == CHAINED && index != chain_last[chain_of[index]])
            $error("write of the entry of cell 0x%03h inside channel %0d's chain, which ends at 0x%03h",
                   index, chain_of[index], chain_last[chain_of[index]]);
          linked[index] = 1'b1;
          recorded[index] = write_data[m][9:0];
        end
      end

      // Release
      if (release_done) begin
        n = int'(release_pick);
        index = release_cell[n];
        if (place[index] != HELD)
          $error("release of cell 0x%03h by channel %0d, but the cell is %s", index, n, where(index));
        if (release_to_cache) begin
          if (chain_length[n] > 0)
            cached_in_chain++;
          place[index] = CACHED;
        end else begin
          chain_release(n, index);
        end
        previous[n] = index;
        previous_valid[n] = 1'b1;
      end

      // Allocation
      if (alloc_valid) begin
        index = free_cell[alloc_group];
        if (place[index] != UNUSED && place[index] != CACHED)
          $error("allocation of cell 0x%03h, but the cell is %s", index, where(index));
        place[index] = HELD;
        linked[index] = 1'b0;
      end
    end

    // A read at the pins in the cycle after a release is judged as the cell stood before it
    released <= armed && !reset && release_done;
    released_cell <= release_cell[release_pick];
    granted <= read_grant;
    granted_cell <= read_cell;
  end

endmodule

bind link_manager link_entry_check link_entry_check (
  .clk(clk),
  .reset(reset),
  .alloc_valid(alloc_valid),
  .alloc_group(alloc_group),
  .free_cell(free_cell),
  .release_cell(release_cell),
  .release_follows(release_follows),
  .release_done(release_done),
  .release_pick(release_pick),
  .release_to_cache(release_to_cache),
  .flush_go(flush_go),
  .flush_pick(flush_pick),
  .flush_cell(flush_cell),
  .flush_macro(flush_macro),
  .fill_macro(fill_macro),
  .read_grant(read_grant),
  .read_cell(read_cell),
  .chip_enable(macro_enable),
  .write_enable(macro_write),
  .address(macro_address),
  .write_data(macro_data)
);
