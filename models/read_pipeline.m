-- Buffer arbiter and stripe pipeline, one rule a clock cycle

const
  GROUPS: 2;
  BANKS: 2;
  ACCESSES: 2;
  STAGES: 4;
  STAGING: 2;
  DRAIN_GAP: 4;
  WAIT_LIMIT: 8;

type
  group_t: 0..GROUPS-1;
  bank_t: 0..BANKS-1;
  channel_t: 0..1;
  stage_t: 1..STAGES;
  access_t: 0..ACCESSES;
  staging_t: 0..STAGING;
  gap_t: 0..DRAIN_GAP-1;
  wait_t: 0..WAIT_LIMIT;

  -- 0 is no request, otherwise group and bank of the stripe
  request_t: 0..GROUPS*BANKS;
  -- 0 is no load, 1 to 4 a cell for group 0 (bank and data bit), 5 and 6 one
  -- for group 1 (bank)
  load_t: 0..6;

  read_rec_t: record
    valid: boolean;
    channel: channel_t;
    group: group_t;
    bank: bank_t;
    expected: boolean;
  end;

  write_rec_t: record
    valid: boolean;
    group: group_t;
    bank: bank_t;
    value: boolean;
  end;

  holding_rec_t: record
    left: access_t;
    bank: bank_t;
    value: boolean;
    free: boolean;
  end;

var
  phase: channel_t;

  -- in flight, indexed by cycles since the grant
  read_pipe: array [stage_t] of read_rec_t;
  write_pipe: array [1..2] of write_rec_t;

  -- Data is followed in bank 0 of group 0 and starvation in group 0. The
  -- other bank and group are the same by symmetry.
  macro_value: boolean;
  written_value: boolean;

  holding: array [group_t] of holding_rec_t;
  last_write: group_t;
  waited: wait_t;

  -- staging and PCS drain
  staged: array [channel_t] of staging_t;
  drain_wait: array [channel_t] of gap_t;

function request_group(r: request_t): group_t;
begin
  return (r - 1) / BANKS;
end;

function request_bank(r: request_t): bank_t;
begin
  return (r - 1) % BANKS;
end;

function load_group(l: load_t): group_t;
begin
  if l >= 5 then
    return 1;
  end;
  return 0;
end;

function tracked(g: group_t; b: bank_t): boolean;
begin
  return g = 0 & b = 0;
end;

function in_flight(n: channel_t): staging_t;
var
  count: staging_t;
begin
  count := 0;
  for k: stage_t do
    if read_pipe[k].valid & read_pipe[k].channel = n then
      count := count + 1;
    end;
  end;
  return count;
end;

-- resources held in the coming cycle by what is in flight

function command_held(g: group_t): boolean;
begin
  return (read_pipe[1].valid & read_pipe[1].group = g) | (write_pipe[1].valid & write_pipe[1].group = g);
end;

function write_pending(g: group_t): boolean;
begin
  return (write_pipe[1].valid & write_pipe[1].group = g) | (write_pipe[2].valid & write_pipe[2].group = g);
end;

-- Arbiter calendar. An access granted j cycles ago holds its resource in
-- cycle t+k when the resource's offset is j+k.

const
  COMMAND_OFFSET: 1;
  BANK_OFFSET: 2;
  CAPTURE_OFFSET: 3;
  SIDE_OFFSET: 4;

function command_busy(g: group_t; k: stage_t): boolean;
begin
  for j: stage_t do
    if j + k = COMMAND_OFFSET & read_pipe[j].valid & read_pipe[j].group = g then
      return true;
    end;
  end;
  for j: 1..2 do
    if j + k = COMMAND_OFFSET & write_pipe[j].valid & write_pipe[j].group = g then
      return true;
    end;
  end;
  return false;
end;

function bank_busy(g: group_t; b: bank_t; k: stage_t): boolean;
begin
  for j: stage_t do
    if j + k = BANK_OFFSET & read_pipe[j].valid & read_pipe[j].group = g & read_pipe[j].bank = b then
      return true;
    end;
  end;
  for j: 1..2 do
    if j + k = BANK_OFFSET & write_pipe[j].valid & write_pipe[j].group = g & write_pipe[j].bank = b then
      return true;
    end;
  end;
  return false;
end;

function capture_busy(g: group_t; k: stage_t): boolean;
begin
  for j: stage_t do
    if j + k = CAPTURE_OFFSET & read_pipe[j].valid & read_pipe[j].group = g then
      return true;
    end;
  end;
  return false;
end;

function side_busy(k: stage_t): boolean;
begin
  for j: stage_t do
    if j + k = SIDE_OFFSET & read_pipe[j].valid then
      return true;
    end;
  end;
  return false;
end;

startstate
begin
  phase := 0;
  for k: stage_t do
    undefine read_pipe[k];
    read_pipe[k].valid := false;
  end;
  for k: 1..2 do
    undefine write_pipe[k];
    write_pipe[k].valid := false;
  end;
  macro_value := false;
  written_value := false;
  for g: group_t do
    undefine holding[g];
    holding[g].left := 0;
    holding[g].free := true;
  end;
  last_write := 1;
  waited := 0;
  for n: channel_t do
    staged[n] := 0;
    drain_wait[n] := 0;
  end;
end;

ruleset request: request_t; load: load_t; drain0: boolean; drain1: boolean do
  rule "clock cycle"
    (request = 0 | staged[phase] + in_flight(phase) < STAGING)
    & (load = 0 | holding[load_group(load)].free)
    & (!drain0 | (staged[0] > 0 & drain_wait[0] = 0))
    & (!drain1 | (staged[1] > 0 & drain_wait[1] = 0))
  ==>
  var
    read_grant: read_rec_t;
    write_grant: write_rec_t;
    chosen: group_t;
    found: boolean;
    lands: boolean;
    landing_channel: channel_t;
    g: group_t;
    b: bank_t;
  begin
    -- arbiter, cycle 0
    undefine read_grant;
    read_grant.valid := false;
    if request != 0 then
      g := request_group(request);
      b := request_bank(request);
      assert !command_busy(g, COMMAND_OFFSET) "read would wait for a command register";
      assert !bank_busy(g, b, BANK_OFFSET) "read would wait for a bank";
      assert !capture_busy(g, CAPTURE_OFFSET) "read would wait for a capture register";
      assert !side_busy(SIDE_OFFSET) "read would wait for the side bus";
      read_grant.valid := true;
      read_grant.channel := phase;
      read_grant.group := g;
      read_grant.bank := b;
      if tracked(g, b) then
        read_grant.expected := written_value;
      end;
    end;

    -- The write goes to a group that this cycle's read leaves alone, round
    -- robin between the two holding registers.
    undefine write_grant;
    write_grant.valid := false;
    found := false;
    for h: group_t do
      if holding[h].left > 0 & !(read_grant.valid & read_grant.group = h) then
        if !found | h != last_write then
          chosen := h;
          found := true;
        end;
      end;
    end;
    if found then
      assert !command_busy(chosen, COMMAND_OFFSET) "write granted onto a busy command register";
      assert !bank_busy(chosen, holding[chosen].bank, BANK_OFFSET) "write granted onto a busy bank";
      write_grant.valid := true;
      write_grant.group := chosen;
      write_grant.bank := holding[chosen].bank;
      if chosen = 0 then
        write_grant.value := holding[chosen].value;
      end;
      if tracked(chosen, holding[chosen].bank) then
        written_value := holding[chosen].value;
      end;
      last_write := chosen;
    end;

    -- one use of each resource in this cycle
    assert !(read_pipe[1].valid & write_pipe[1].valid & read_pipe[1].group = write_pipe[1].group)
      "command register used twice";
    assert !(read_pipe[2].valid & write_pipe[2].valid
             & read_pipe[2].group = write_pipe[2].group & read_pipe[2].bank = write_pipe[2].bank)
      "bank used twice";

    -- group, cycle 2: the macro is clocked at the end of the cycle
    if write_pipe[2].valid & write_pipe[2].group = 0 then
      assert write_pipe[2].value = holding[0].value "write holding register changed before its write";
      if tracked(0, write_pipe[2].bank) then
        macro_value := holding[0].value;
      end;
    end;
    -- The stripe is checked where the macro reads it; capture register and
    -- side bus only move it, so its data is not kept past this cycle.
    if read_pipe[2].valid & tracked(read_pipe[2].group, read_pipe[2].bank) then
      assert macro_value = read_pipe[2].expected "stripe does not hold the data written before it";
      undefine read_pipe[2].expected;
    end;

    -- read bus, cycle 4: the stripe lands in its staging register
    lands := read_pipe[STAGES].valid;
    if lands then
      landing_channel := read_pipe[STAGES].channel;
      assert staged[landing_channel] < STAGING "staging overflows";
      staged[landing_channel] := staged[landing_channel] + 1;
    end;

    -- PCS drain, one stripe at most every DRAIN_GAP cycles a channel
    if drain0 then
      staged[0] := staged[0] - 1;
      drain_wait[0] := DRAIN_GAP - 1;
    elsif drain_wait[0] > 0 then
      drain_wait[0] := drain_wait[0] - 1;
    end;
    if drain1 then
      staged[1] := staged[1] - 1;
      drain_wait[1] := DRAIN_GAP - 1;
    elsif drain_wait[1] > 0 then
      drain_wait[1] := drain_wait[1] - 1;
    end;

    -- write starvation
    if holding[0].left > 0 & !(found & chosen = 0) then
      assert waited < WAIT_LIMIT "write waits too long";
      waited := waited + 1;
    else
      waited := 0;
    end;

    -- registers at the end of the cycle
    for k := STAGES to 2 by -1 do
      read_pipe[k] := read_pipe[k - 1];
    end;
    read_pipe[1] := read_grant;
    write_pipe[2] := write_pipe[1];
    write_pipe[1] := write_grant;

    if found then
      holding[chosen].left := holding[chosen].left - 1;
    end;
    if load != 0 then
      g := load_group(load);
      holding[g].left := ACCESSES;
      if g = 0 then
        holding[g].bank := (load - 1) / 2;
        holding[g].value := (load - 1) % 2 = 1;
      else
        holding[g].bank := load - 5;
      end;
    end;
    -- The holding register takes a new cell only once the last write of the
    -- old one has passed its macro, not when that write is granted.
    for h: group_t do
      holding[h].free := holding[h].left = 0 & !write_pending(h);
      if holding[h].left = 0 & !write_pending(h) then
        undefine holding[h].bank;
        undefine holding[h].value;
      end;
    end;

    phase := 1 - phase;
  end;
end;

invariant "reads in flight keep the channel phase"
  forall k: stage_t do
    read_pipe[k].valid -> read_pipe[k].channel = (phase + k) % 2
  end;

invariant "staging holds what was requested"
  forall n: channel_t do
    staged[n] + in_flight(n) <= STAGING
  end;

cover "both channels read one bank in adjacent cycles"
  read_pipe[1].valid & read_pipe[2].valid
  & read_pipe[1].group = read_pipe[2].group & read_pipe[1].bank = read_pipe[2].bank;

cover "a write meets a read of the same bank"
  write_pipe[1].valid & read_pipe[2].valid
  & write_pipe[1].group = read_pipe[2].group & write_pipe[1].bank = read_pipe[2].bank;

cover "both holding registers wait"
  holding[0].left > 0 & holding[1].left > 0;
