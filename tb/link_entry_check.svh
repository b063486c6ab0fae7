// Link macro reads only of entries written since their cell was handed out

module link_entry_check (
  input  logic clk,
  input  logic reset,
  input  logic alloc_valid,
  input  logic [1:0] alloc_group,
  input  logic [3:0][9:0] free_cell,
  input  logic [1:0] release_valid,
  input  logic [1:0] release_ready,
  input  logic [1:0][9:0] release_cell,
  input  logic [3:0] read_grant,
  input  logic [3:0][9:0] read_cell,
  input  logic [3:0] chip_enable,
  input  logic [3:0] write_enable,
  input  logic [3:0][7:0] address
);

  // Cell c's entry is row c[9:2] of macro c[1:0] ^ c[3:2], so row a of macro m holds cell
  // {a, m ^ a[1:0]}. A bit is set by a write at the macro port and cleared when the cell is
  // handed out or freed. Frees are applied one cycle late, so that a read issued in the cycle
  // of the free is judged as it stood then.
  bit linked [1024];
  bit [1:0] spilled;
  bit [1:0] freed;
  logic [1:0][9:0] freed_cell;
  logic [3:0] granted;
  logic [3:0][9:0] granted_cell;
  int reset_cycles = 0;
  bit armed = 1'b0;

  function automatic logic [1:0] cell_macro(logic [9:0] index);
    return index[1:0] ^ index[3:2];
  endfunction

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

  always @(posedge clk) begin
    // Reads at the port
    if (armed) begin
      for (int m = 0; m < 4; m++) begin
        if (chip_enable[m] && !write_enable[m] && !linked[port_cell(m, address[m])])
          $error("link macro read of cell 0x%03h for %s, but its entry is not written since the cell was handed out",
                 port_cell(m, address[m]), reader(port_cell(m, address[m])));
      end
    end

    // Frees of the cycle before
    for (int k = 0; k < 2; k++) begin
      if (freed[k])
        linked[freed_cell[k]] = 1'b0;
    end

    // Writes at the port
    for (int m = 0; m < 4; m++) begin
      if (chip_enable[m] && write_enable[m])
        linked[port_cell(m, address[m])] = 1'b1;
    end

    // Allocation
    if (alloc_valid)
      linked[free_cell[alloc_group]] = 1'b0;

    // After reset the fresh-cell counter starts again, and every entry counts as unwritten
    if (reset)
      linked = '{default: 1'b0};

    // A spill writes the released cell's entry (its free-list link) in the cycle of the
    // release, and that write counts as made after the free, so the bit stays set.
    for (int k = 0; k < 2; k++) begin
      spilled[k] = chip_enable[cell_macro(release_cell[k])] && write_enable[cell_macro(release_cell[k])]
                   && address[cell_macro(release_cell[k])] == release_cell[k][9:2];
    end

    freed <= reset ? 2'b00 : release_valid & release_ready & ~spilled;
    freed_cell <= release_cell;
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
  .release_valid(release_valid),
  .release_ready(release_ready),
  .release_cell(release_cell),
  .read_grant(read_grant),
  .read_cell(read_cell),
  .chip_enable(macro_enable),
  .write_enable(macro_write),
  .address(macro_address)
);
