-- Cell ownership and envelope order of one queue shared by both channels

const
  CELLS: 3;
  QUANTA: 2;
  FRAME_MAX: 3;
  FRAME_CELLS: 2;
  LIMIT: 3;
  RESERVE_MAX: 2;
  TAGS: 8;
  SEQS: 4;

type
  cell_t: 0..CELLS-1;
  count_t: 0..CELLS;
  quantum_t: 0..QUANTA-1;
  units_t: 1..QUANTA;
  frame_t: 0..FRAME_MAX;
  tag_t: 0..TAGS-1;
  seq_t: 0..SEQS-1;
  channel_t: 0..1;
  stream_t: 0..CELLS*QUANTA;
  piece_t: 0..RESERVE_MAX-1;
  length_t: 0..RESERVE_MAX;
  order_t: 0..CELLS-1;

  cell_state_t: enum { FRESH, HELD, FREE };
  link_kind_t: enum { UNWRITTEN, QUEUE_LINK, FREE_LINK };
  position_kind_t: enum { NONE, INSIDE, AT_END };

  quantum_data_t: record
    tag: tag_t;
    frame_end: boolean;
  end;

  cell_rec_t: record
    state: cell_state_t;
    written: boolean;
    data: array [quantum_t] of quantum_data_t;
  end;

  link_rec_t: record
    kind: link_kind_t;
    next: cell_t;
    last: boolean;
    units: units_t;
  end;

  read_t: record
    cell: cell_t;
    quantum: quantum_t;
    frame_end: boolean;
    frees: boolean;
  end;

  reservation_t: record
    active: boolean;
    seq: seq_t;
    start: tag_t;
    length: length_t;
    landed: length_t;
    reads: array [piece_t] of read_t;
  end;

  envelope_t: record
    valid: boolean;
    start: tag_t;
    length: length_t;
  end;

  -- cells in the order in which they were freed
  chain_t: record
    valid: boolean;
    open: boolean;
    length: count_t;
    cells: array [order_t] of cell_t;
  end;

var
  -- buffer and link entries
  cell: array [cell_t] of cell_rec_t;
  link: array [cell_t] of link_rec_t;

  -- link manager
  fresh: count_t;
  free_head: cell_t;
  free_count: count_t;
  free_order: array [order_t] of cell_t;  -- list from the head, for the checks
  cache_valid: boolean;
  cache_cell: cell_t;
  chain: array [channel_t] of chain_t;
  queue_cells: count_t;
  tail: cell_t;
  tail_valid: boolean;
  tail_units: units_t;
  tail_last: boolean;

  -- ingress
  frame_active: boolean;
  frame_left: frame_t;
  frame_length: frame_t;
  fill_valid: boolean;
  fill_cell: cell_t;
  write_tag: tag_t;

  -- envelope scheduler
  queue_quanta: stream_t;
  position: position_kind_t;
  position_cell: cell_t;
  position_quantum: quantum_t;
  read_tag: tag_t;
  next_seq: seq_t;

  -- channels
  slot: array [channel_t] of reservation_t;
  deferred: array [channel_t] of array [cell_t] of boolean;

  -- receiver at the OLT
  olt_seq: seq_t;
  olt_tag: tag_t;
  olt_held: array [seq_t] of envelope_t;

function min(a: frame_t; b: frame_t): frame_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function other(n: channel_t): channel_t;
begin
  return 1 - n;
end;

-- cell information for the fetch, from the tail registers while the cell is the tail
function cell_units(c: cell_t): units_t;
begin
  if tail_valid & tail = c then
    return tail_units;
  end;
  assert cell[c].state = HELD "link entry of a cell not held is read";
  assert link[c].kind = QUEUE_LINK "unwritten link entry is read";
  return link[c].units;
end;

function cell_last(c: cell_t): boolean;
begin
  if tail_valid & tail = c then
    return tail_last;
  end;
  assert cell[c].state = HELD "link entry of a cell not held is read";
  assert link[c].kind = QUEUE_LINK "unwritten link entry is read";
  return link[c].last;
end;

function next_cell(c: cell_t): cell_t;
begin
  assert cell[c].state = HELD "link entry of a cell not held is read";
  assert !(tail_valid & tail = c) "next cell of the tail is read";
  assert link[c].kind = QUEUE_LINK "unwritten link entry is read";
  return link[c].next;
end;

function still_to_read(m: channel_t; c: cell_t): boolean;
begin
  if !slot[m].active then
    return false;
  end;
  for i: piece_t do
    if i >= slot[m].landed & i < slot[m].length then
      if slot[m].reads[i].cell = c then
        return true;
      end;
    end;
  end;
  return false;
end;

function earlier(a: seq_t; b: seq_t): boolean;
begin
  return (b + SEQS - a) % SEQS > 0 & (b + SEQS - a) % SEQS < SEQS / 2;
end;

procedure clear_chain(n: channel_t);
begin
  undefine chain[n];
  chain[n].valid := false;
end;

-- Once a chain can't grow, its last entry is dead until the flush writes it.
procedure close_chain(n: channel_t);
begin
  if chain[n].valid then
    chain[n].open := false;
    undefine link[chain[n].cells[chain[n].length - 1]].next;
  end;
end;

-- One write puts a chain onto the free list, into the entry of its last cell.
-- The entries inside the chain are the ones the queue wrote.
procedure flush_chain(n: channel_t);
var
  last: cell_t;
begin
  assert chain[n].valid "flush without a chain";
  last := chain[n].cells[chain[n].length - 1];
  cover "a chain that ends in a queue's former tail is flushed" link[last].kind = UNWRITTEN;

  assert cell[last].state = FREE "a chain holds a cell that is not free";
  link[last].kind := FREE_LINK;
  if free_count > 0 then
    link[last].next := free_head;
  else
    undefine link[last].next;
  end;

  -- chain goes ahead of the list
  for k := CELLS - 1 to 0 by -1 do
    if k >= chain[n].length & k < free_count + chain[n].length then
      free_order[k] := free_order[k - chain[n].length];
    end;
  end;
  for k: order_t do
    if k < chain[n].length then
      free_order[k] := chain[n].cells[k];
    end;
  end;
  free_head := chain[n].cells[0];
  free_count := free_count + chain[n].length;
  clear_chain(n);
end;

-- A free follows when its cell is the next one of the reservation after the
-- cell that the channel freed just before, so that cell's entry points at it.
procedure free_cell(n: channel_t; c: cell_t; landed: boolean; follows: boolean; to_cache: boolean);
var
  last: cell_t;
begin
  assert cell[c].state = HELD "a cell not held is freed";
  cell[c].state := FREE;
  undefine cell[c].written;
  undefine cell[c].data;
  queue_cells := queue_cells - 1;

  if to_cache then
    assert !cache_valid "the cache is full";
    cover "a free to the cache closes a chain" chain[n].valid & chain[n].open;
    cache_valid := true;
    cache_cell := c;
    undefine link[c];
    link[c].kind := UNWRITTEN;
    close_chain(n);
  else
    undefine link[c].last;
    undefine link[c].units;
    if follows & chain[n].valid & chain[n].open then
      last := chain[n].cells[chain[n].length - 1];
      assert link[last].kind = QUEUE_LINK & link[last].next = c "a chain grows by a cell that its last cell does not point at";
      chain[n].cells[chain[n].length] := c;
      chain[n].length := chain[n].length + 1;
      cover "a chain of two cells" chain[n].length = 2;
    else
      if chain[n].valid then
        flush_chain(n);
      end;
      chain[n].valid := true;
      chain[n].open := true;
      chain[n].length := 1;
      chain[n].cells[0] := c;

      -- The next free after a deferred one never follows, as in the cell
      -- fetch, so the chain that a deferred free opens can't grow.
      if !landed then
        close_chain(n);
      end;
    end;
  end;

  -- Freeing the tail empties the queue's list, so that the next allocation
  -- writes no link entry into a cell that is now free.
  if tail_valid & tail = c then
    tail_valid := false;
    undefine tail;
    undefine tail_units;
    undefine tail_last;
    if position = AT_END & position_cell = c then
      position := NONE;
      undefine position_cell;
    end;
  end;
end;

procedure clear_slot(n: channel_t);
begin
  undefine slot[n];
  slot[n].active := false;
end;

procedure olt_receive(seq: seq_t; start: tag_t; length: length_t);
begin
  if seq != olt_seq then
    assert (seq + SEQS - olt_seq) % SEQS < SEQS / 2 "envelope outside the sequence window";
    assert !olt_held[seq].valid "sequence number used twice";
    olt_held[seq].valid := true;
    olt_held[seq].start := start;
    olt_held[seq].length := length;
    return;
  end;

  assert start = olt_tag "envelope out of queue order";
  olt_tag := (olt_tag + length) % TAGS;
  olt_seq := (olt_seq + 1) % SEQS;

  while olt_held[olt_seq].valid do
    assert olt_held[olt_seq].start = olt_tag "envelope out of queue order";
    olt_tag := (olt_tag + olt_held[olt_seq].length) % TAGS;
    undefine olt_held[olt_seq];
    olt_held[olt_seq].valid := false;
    olt_seq := (olt_seq + 1) % SEQS;
  end;
end;

startstate
begin
  for c: cell_t do
    undefine cell[c];
    cell[c].state := FRESH;
    undefine link[c];
    link[c].kind := UNWRITTEN;
    for n: channel_t do
      deferred[n][c] := false;
    end;
  end;

  fresh := 0;
  undefine free_head;
  free_count := 0;
  undefine free_order;
  cache_valid := false;
  undefine cache_cell;
  queue_cells := 0;
  undefine tail;
  tail_valid := false;
  undefine tail_units;
  undefine tail_last;

  frame_active := false;
  undefine frame_left;
  undefine frame_length;
  fill_valid := false;
  undefine fill_cell;
  write_tag := 0;

  queue_quanta := 0;
  position := NONE;
  undefine position_cell;
  undefine position_quantum;
  read_tag := 0;
  next_seq := 0;

  for n: channel_t do
    clear_chain(n);
    clear_slot(n);
  end;

  olt_seq := 0;
  olt_tag := 0;
  for s: seq_t do
    undefine olt_held[s];
    olt_held[s].valid := false;
  end;
end;

-- ingress

ruleset length: 1..FRAME_MAX do
  rule "frame arrives"
    !frame_active
  ==>
  begin
    -- A frame over the limit is dropped and leaves no state behind.
    if queue_cells + FRAME_CELLS <= LIMIT then
      frame_active := true;
      frame_left := length;
      frame_length := length;
    end;
  end;
end;

rule "cell allocated"
  frame_active & !fill_valid & (fresh < CELLS | cache_valid | free_count > 0)
==>
var
  c: cell_t;
begin
  if fresh < CELLS then
    c := fresh;
    fresh := fresh + 1;
  elsif cache_valid then
    c := cache_cell;
    cache_valid := false;
    undefine cache_cell;
  else
    c := free_head;
    cover "a cell is taken from a free list of two or more" free_count > 1;
    if free_count > 1 then
      assert link[c].kind != UNWRITTEN "free list entry is not written";
      assert cell[link[c].next].state = FREE & link[c].next = free_order[1] "free list entry does not point at the next free cell";
      free_head := link[c].next;
    else
      undefine free_head;
    end;
    for k: order_t do
      if k + 1 < free_count then
        free_order[k] := free_order[k + 1];
      end;
    end;
    undefine free_order[free_count - 1];
    free_count := free_count - 1;
  end;

  assert cell[c].state != HELD "a held cell is allocated";
  cell[c].state := HELD;
  cell[c].written := false;
  undefine link[c];
  link[c].kind := UNWRITTEN;
  queue_cells := queue_cells + 1;

  if tail_valid then
    assert cell[tail].state = HELD "ingress writes the link entry of a free cell";
    link[tail].kind := QUEUE_LINK;
    link[tail].next := c;
    link[tail].last := tail_last;
    link[tail].units := tail_units;
  end;

  if position = NONE | (position = AT_END & tail_valid & position_cell = tail) then
    position := INSIDE;
    position_cell := c;
    position_quantum := 0;
  end;

  tail := c;
  tail_valid := true;
  tail_units := min(frame_left, QUANTA);
  tail_last := frame_left <= QUANTA;
  fill_valid := true;
  fill_cell := c;
end;

rule "cell written"
  fill_valid
==>
var
  units: frame_t;
begin
  units := min(frame_left, QUANTA);
  for u: quantum_t do
    if u < units then
      cell[fill_cell].data[u].tag := (write_tag + u) % TAGS;
      cell[fill_cell].data[u].frame_end := frame_left <= QUANTA & u = units - 1;
    end;
  end;
  cell[fill_cell].written := true;
  write_tag := (write_tag + units) % TAGS;
  frame_left := frame_left - units;
  fill_valid := false;
  undefine fill_cell;

  -- publish the frame after its last cell is written
  if frame_left = 0 then
    queue_quanta := queue_quanta + frame_length;
    frame_active := false;
    undefine frame_left;
    undefine frame_length;
  end;
end;

-- envelope scheduler

ruleset n: channel_t; length: 1..RESERVE_MAX do
  rule "range reserved"
    !slot[n].active
    & queue_quanta >= length
    & !(slot[other(n)].active & (next_seq + SEQS - slot[other(n)].seq) % SEQS >= SEQS / 2)
  ==>
  var
    c: cell_t;
    u: quantum_t;
  begin
    assert position = INSIDE "no read position";

    c := position_cell;
    u := position_quantum;
    slot[n].active := true;
    slot[n].seq := next_seq;
    slot[n].start := read_tag;
    slot[n].length := length;
    slot[n].landed := 0;

    for i: piece_t do
      if i < length then
        slot[n].reads[i].cell := c;
        slot[n].reads[i].quantum := u;
        slot[n].reads[i].frees := u = cell_units(c) - 1;
        slot[n].reads[i].frame_end := cell_last(c) & u = cell_units(c) - 1;

        if u < cell_units(c) - 1 then
          u := u + 1;
          if i = length - 1 then
            position_cell := c;
            position_quantum := u;
          end;
        elsif i < length - 1 then
          c := next_cell(c);
          u := 0;
        elsif tail_valid & tail = c then
          position := AT_END;
          position_cell := c;
          undefine position_quantum;
        else
          -- Take the next cell now, while this reservation still holds the
          -- cell and its link entry.
          position_cell := next_cell(c);
          position_quantum := 0;
        end;
      end;
    end;

    read_tag := (read_tag + length) % TAGS;
    queue_quanta := queue_quanta - length;
    next_seq := (next_seq + 1) % SEQS;
  end;
end;

-- channel fetch

ruleset n: channel_t; to_cache: boolean do
  rule "read lands"
    slot[n].active & slot[n].landed < slot[n].length
    & (to_cache -> !cache_valid
                   & slot[n].reads[slot[n].landed].frees
                   & !still_to_read(other(n), slot[n].reads[slot[n].landed].cell))
  ==>
  var
    c: cell_t;
  begin
    alias r: slot[n].reads[slot[n].landed] do
      c := r.cell;
      assert cell[c].state = HELD "read of a cell not held";
      assert cell[c].written "read of an unwritten cell";
      assert cell[c].data[r.quantum].tag = (slot[n].start + slot[n].landed) % TAGS "quantum read is not the one written";
      assert cell[c].data[r.quantum].frame_end = r.frame_end "frame end marker is wrong";

      -- The reservation that covers the last quantum of a cell frees it, once the
      -- other channel has landed every read of it.
      if r.frees then
        if still_to_read(other(n), c) then
          assert earlier(slot[other(n)].seq, slot[n].seq) "a later reservation reads a cell before it";
          assert c = slot[n].reads[0].cell & slot[n].reads[0].quantum > 0 "a cell other than the first is shared";
          assert slot[other(n)].reads[slot[other(n)].length - 1].cell = c "the other reservation goes past the shared cell";
          deferred[n][c] := true;
          close_chain(n);
        else
          free_cell(n, c, true, c != slot[n].reads[0].cell, to_cache);
        end;
      end;
    end;

    slot[n].landed := slot[n].landed + 1;
    if slot[n].landed = slot[n].length then
      olt_receive(slot[n].seq, slot[n].start, slot[n].length);
      clear_slot(n);
    end;
  end;
end;

ruleset n: channel_t; c: cell_t; to_cache: boolean do
  rule "deferred free"
    deferred[n][c] & !still_to_read(other(n), c) & (to_cache -> !cache_valid)
  ==>
  begin
    deferred[n][c] := false;
    free_cell(n, c, false, false, to_cache);
  end;
end;

-- link manager

ruleset n: channel_t do
  rule "chain flushed"
    chain[n].valid
  ==>
  begin
    flush_chain(n);
  end;
end;

-- invariants

function chain_cells(n: channel_t): count_t;
begin
  if chain[n].valid then
    return chain[n].length;
  end;
  return 0;
end;

-- places that hold the cell: free list, cache and chains
function places(c: cell_t): count_t;
var
  found: count_t;
begin
  found := 0;
  for k: order_t do
    if k < free_count & free_order[k] = c then
      found := found + 1;
    end;
  end;
  if cache_valid & cache_cell = c then
    found := found + 1;
  end;
  for n: channel_t do
    for k: order_t do
      if chain[n].valid & k < chain[n].length & chain[n].cells[k] = c then
        found := found + 1;
      end;
    end;
  end;
  return found;
end;

invariant "cell counts"
  free_count + (cache_valid ? 1 : 0) + chain_cells(0) + chain_cells(1) + queue_cells = fresh
  & forall c: cell_t do
      (c < fresh) = (cell[c].state != FRESH)
    end
  & queue_cells = (cell[0].state = HELD ? 1 : 0)
      + (cell[1].state = HELD ? 1 : 0)
      + (cell[2].state = HELD ? 1 : 0);

invariant "every free cell is in one place"
  forall c: cell_t do
    places(c) = (cell[c].state = FREE ? 1 : 0)
  end;

invariant "the free list follows its entries"
  free_count = 0
  | (free_head = free_order[0]
     & forall k: order_t do
         k + 1 < free_count -> link[free_order[k]].kind != UNWRITTEN
                              & link[free_order[k]].next = free_order[k + 1]
       end);

invariant "a chain is linked in order"
  forall n: channel_t do
    chain[n].valid -> chain[n].length >= 1
                      & forall k: order_t do
                          k + 1 < chain[n].length -> link[chain[n].cells[k]].kind = QUEUE_LINK
                                                     & link[chain[n].cells[k]].next = chain[n].cells[k + 1]
                        end
  end;

invariant "ingress waits only for a chain"
  (frame_active & !fill_valid & fresh = CELLS & !cache_valid & free_count = 0)
  -> (chain[0].valid | chain[1].valid);

invariant "deferred frees name held cells"
  forall n: channel_t do
    forall c: cell_t do
      deferred[n][c] -> cell[c].state = HELD
    end
  end;

invariant "read position lies in a held cell"
  (position = INSIDE -> cell[position_cell].state = HELD)
  & (position = AT_END -> tail_valid & position_cell = tail);

invariant "published quanta are the stored and unreserved ones"
  (write_tag + 2 * TAGS - read_tag
   - (frame_active ? frame_length - frame_left : 0)) % TAGS = queue_quanta;

liveness "the buffer can drain"
  queue_cells = 0 & !frame_active & !slot[0].active & !slot[1].active;

liveness "every chain can reach the free list"
  !chain[0].valid & !chain[1].valid;

-- cases that must be reached

cover "both channels hold reads of one cell"
  exists c: cell_t do still_to_read(0, c) & still_to_read(1, c) end;

cover "a free waits for the other channel"
  exists n: channel_t do exists c: cell_t do deferred[n][c] end end;

cover "ingress waits for a chain to be flushed"
  frame_active & !fill_valid & fresh = CELLS & !cache_valid & free_count = 0;
