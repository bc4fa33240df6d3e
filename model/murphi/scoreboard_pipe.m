-- Scoreboard pipeline

const
  WINDOW: 2;
  GROUPS: 3;
  SLICES: 2;
  BANKS: 2;
  TILES: GROUPS * SLICES;

  -- A tile is read in TILE_CYCLES cycles, and a bank can be full FILL_CYCLES
  -- cycles after its tag changes. Both stand for the 64 cycles of a tile.
  -- Three read cycles are the fewest that allow back-to-back tiles.
  TILE_CYCLES: 3;
  FILL_CYCLES: 3;

  -- Sequencer compares against its own registered copy of head. Known to fail.
  HEAD_COPY: false;

  -- A decision does not discard the pair. Known to fail.
  KEEP_PAIR: false;

  -- The admitted bit is written one cycle later. Known to fail.
  LATE_ADMIT: false;

  -- A bank can be full one cycle sooner after its tag changes. Known to fail.
  SHORT_FILL: false;

type
  Group: 0..GROUPS-1;
  Slice: 0..SLICES-1;
  Slot: 0..WINDOW-1;
  Bank: 0..BANKS-1;
  HeadRange: 0..GROUPS;
  ReadCount: 1..TILE_CYCLES;
  FillAge: 1..FILL_CYCLES;

  -- The send choice TILES stands for no new tile in the cycle.
  SendChoice: 0..TILES;

  BankState: enum { Empty, Filling, Full };

  -- The tag stays in the register after the bank empties, as in the RTL.
  BankRecord: record
    state: BankState;
    group: Group;
    slice: Slice;
    decided: boolean;
  end;

  Tile: record
    valid: boolean;
    group: Group;
    slice: Slice;
  end;

var
  sent: array [Group] of array [Slice] of boolean;

  bank: array [Bank] of BankRecord;
  fill_age: FillAge;
  bank_order: Bank;
  drop_release: boolean;
  drop_bank: Bank;

  candidate: Bank;
  query_fresh: boolean;
  query_bank: Bank;
  query_group: Group;
  query_slice: Slice;
  snap_valid: boolean;
  snap_bank: Bank;
  snap_stale: boolean;
  snap_wait: boolean;
  snap_repeat: boolean;
  sequencer_head: HeadRange;

  read_busy: boolean;
  read_bank: Bank;
  read_left: ReadCount;
  read_tile: Tile;
  admit_hold: Tile;
  admit: Tile;
  pipe: Tile;

  head: HeadRange;
  admitted: array [Slot] of array [Slice] of boolean;
  landed: array [Slot] of array [Slice] of boolean;
  handed: boolean;
  reduce_start: boolean;
  reduce_group: Group;

  reducer_busy: boolean;
  reducer_group: Group;
  reducer_slice: Slice;
  retire: boolean;
  retire_group: Group;

  -- Group whose partial sits in each merge buffer entry, for checking only.
  merge: array [Slot] of array [Slice] of Group;
  next_handoff: HeadRange;

  -- Cycles since head advanced while fewer than two, for a cover point only.
  head_age: 0..1;

function slice_set_complete(row: array [Slice] of boolean): boolean;
begin
  return forall s: Slice do row[s] end;
end;

-- Cumulative sender contract
function may_send(g: Group): boolean;
begin
  if g < WINDOW then
    return true;
  end;
  return forall lower: Group do
           lower > g - WINDOW | forall s: Slice do sent[lower][s] end
         end;
end;

function fill_cycles(): FillAge;
begin
  if SHORT_FILL then
    return FILL_CYCLES - 1;
  end;
  return FILL_CYCLES;
end;

function reading_last(): boolean;
begin
  if read_busy then
    return read_left = 1;
  end;
  return false;
end;

function bank_released(b: Bank): boolean;
begin
  if drop_release then
    if drop_bank = b then
      return true;
    end;
  end;
  if reading_last() then
    return read_bank = b;
  end;
  return false;
end;

function bank_free_at(b: Bank): boolean;
begin
  return bank[b].state = Empty | (bank[b].state = Full & bank_released(b));
end;

-- Offer only inputs that change the cycle, so that no two transitions match
function fill_may_end(): boolean;
begin
  if exists b: Bank do bank[b].state = Filling end then
    return fill_age >= fill_cycles();
  end;
  return false;
end;

function ingress_takes(choice: SendChoice; complete: boolean): boolean;
var g: Group;
    s: Slice;
begin
  if exists b: Bank do bank[b].state = Filling end & !complete then
    return false;
  end;
  if !exists b: Bank do bank_free_at(b) end then
    return false;
  end;
  g := choice / SLICES;
  s := choice % SLICES;
  return sent[g][s] | may_send(g);
end;

-- A started tile is read, waits to land, sits in the merge buffer or has
-- retired with its group.
function tile_started(g: Group; s: Slice): boolean;
begin
  if g < head then
    return true;
  end;
  if read_tile.valid then
    if read_tile.group = g & read_tile.slice = s then
      return true;
    end;
  end;
  if pipe.valid then
    if pipe.group = g & pipe.slice = s then
      return true;
    end;
  end;
  if !isundefined(merge[g % WINDOW][s]) then
    return merge[g % WINDOW][s] = g;
  end;
  return false;
end;

procedure clear_tile(var tile: Tile);
begin
  tile.valid := false;
  undefine tile.group;
  undefine tile.slice;
end;

startstate
begin
  for g: Group do
    for s: Slice do
      sent[g][s] := false;
    end;
  end;

  for b: Bank do
    bank[b].state := Empty;
    bank[b].group := 0;
    bank[b].slice := 0;
    undefine bank[b].decided;
  end;
  undefine fill_age;
  bank_order := 0;
  drop_release := false;
  undefine drop_bank;

  candidate := 0;
  query_fresh := false;
  undefine query_bank;
  undefine query_group;
  undefine query_slice;
  snap_valid := false;
  undefine snap_bank;
  undefine snap_stale;
  undefine snap_wait;
  undefine snap_repeat;
  if HEAD_COPY then
    sequencer_head := 0;
  else
    undefine sequencer_head;
  end;

  read_busy := false;
  undefine read_bank;
  undefine read_left;
  clear_tile(read_tile);
  clear_tile(admit_hold);
  clear_tile(admit);
  clear_tile(pipe);

  head := 0;
  for slot: Slot do
    for s: Slice do
      admitted[slot][s] := false;
      landed[slot][s] := false;
      undefine merge[slot][s];
    end;
  end;
  handed := false;
  reduce_start := false;
  undefine reduce_group;

  reducer_busy := false;
  undefine reducer_group;
  undefine reducer_slice;
  retire := false;
  undefine retire_group;

  next_handoff := 0;
  undefine head_age;
end;

-- One clock cycle. The rule parameters are the inputs that the weight stream,
-- the lane pipeline, the merge buffer write side and the output buffer choose
-- freely.
ruleset send: SendChoice; complete: boolean; land: boolean; stall: boolean do
  rule "clock"
    (head < GROUPS | reducer_busy | retire)
    & (!complete | fill_may_end())
    & (send = TILES | ingress_takes(send, complete))
    & (!land | pipe.valid & !reading_last())
    & (!stall | reducer_busy | reduce_start)
  ==>
  var fill_done: array [Bank] of boolean;
      full_view: array [Bank] of boolean;
      release: array [Bank] of boolean;
      bank_free: array [Bank] of boolean;
      filling: boolean;
      fill_bank: Bank;
      read_last: boolean;
      landing: boolean;
      land_group: Group;
      land_slice: Slice;
      decide_point: boolean;
      candidate_ready: boolean;
      drop_stale: boolean;
      drop_repeat: boolean;
      start: boolean;
      decision: boolean;
      new_admit: Tile;
      read_busy_next: boolean;
      read_bank_next: Bank;
      candidate_next: Bank;
      new_snap_valid: boolean;
      view: HeadRange;
      next_landed: array [Slot] of array [Slice] of boolean;
      next_admitted: array [Slot] of array [Slice] of boolean;
      next_head: HeadRange;
      next_handed: boolean;
      next_slot: Slot;
      g: Group;
      s: Slice;
  begin
    -- Take last cycle's hand-off
    if reduce_start then
      assert !reducer_busy & !retire "hand-off while the reducer is busy";
      assert reduce_group = head "hand-off of a group other than head";
      assert reduce_group = next_handoff "group handed off twice or skipped";
      for i: Slice do
        assert landed[reduce_group % WINDOW][i]
          & merge[reduce_group % WINDOW][i] = reduce_group
          "group handed off incomplete";
      end;
      next_handoff := next_handoff + 1;
      reducer_busy := true;
      reducer_group := reduce_group;
      reducer_slice := 0;
    end;

    -- Find full banks
    for b: Bank do
      fill_done[b] := false;
      if bank[b].state = Filling & complete then
        fill_done[b] := fill_age >= fill_cycles();
      end;
      full_view[b] := bank[b].state = Full | fill_done[b];
    end;

    -- Pick this cycle's landing
    -- A tile lands before the next one finishes reading, so its landing is
    -- forced at the next last read.
    read_last := reading_last();
    landing := pipe.valid & (land | read_last);
    if landing then
      land_group := pipe.group;
      land_slice := pipe.slice;
      assert land_group >= head & land_group < head + WINDOW
        "landing in a slot owned by another group";
      assert !(retire & land_group % WINDOW = head % WINDOW)
        "landing hits the retiring slot";
      assert admitted[land_group % WINDOW][land_slice]
        "landing of a tile never admitted";
      assert !landed[land_group % WINDOW][land_slice]
        "second landing of one slice";
    end;

    -- Check retirement
    if retire then
      assert retire_group = head "retirement of a group other than head";
      cover exists b: Bank do
              bank[b].state = Full & bank[b].group = head + WINDOW
            end
        "retirement while the slot's next group waits in a bank";
    end;

    -- Check the admission
    if admit.valid then
      g := admit.group;
      s := admit.slice;
      assert g >= head & g < head + WINDOW
        "admission into a slot owned by another group";
      assert !(retire & g % WINDOW = head % WINDOW)
        "admission hits the retiring slot";
      assert !admitted[g % WINDOW][s] "second admission of one slice";
    end;

    -- Decide on the candidate bank
    decide_point := !read_busy | read_last;
    candidate_ready := false;
    if decide_point & full_view[candidate] & snap_valid then
      candidate_ready := snap_bank = candidate;
    end;
    drop_stale := false;
    drop_repeat := false;
    start := false;
    if candidate_ready then
      if snap_stale then
        drop_stale := true;
      elsif !snap_wait then
        if snap_repeat then
          drop_repeat := true;
        else
          start := true;
        end;
      end;
    end;
    decision := drop_stale | drop_repeat | start;

    -- Check the decision
    if decision then
      g := bank[candidate].group;
      s := bank[candidate].slice;
      if !isundefined(head_age) then
        cover start & g = head + WINDOW - 1 & head_age = 1
          "slot reused by a start two cycles after its retirement";
      end;
      cover drop_repeat & g < head "repeat of a retired group dropped as a repeat";
      assert full_view[candidate] "decision on a bank that is not full";
      assert !bank[candidate].decided "second decision on one tile";
      bank[candidate].decided := true;
      if drop_stale then
        assert g < head "stale drop of a group that has not retired";
      end;
      if drop_repeat then
        assert tile_started(g, s) "repeat drop of a tile that was never started";
      end;
    end;

    -- Step the read side
    read_busy_next := start | (read_busy & !read_last);
    if start then
      read_bank_next := candidate;
    elsif read_busy_next then
      read_bank_next := read_bank;
    end;
    clear_tile(new_admit);
    if start then
      new_admit.valid := true;
      new_admit.group := bank[candidate].group;
      new_admit.slice := bank[candidate].slice;
    end;

    -- Pick the bank to ask about
    if read_busy_next then
      candidate_next := BANKS - 1 - read_bank_next;
    elsif full_view[0] & full_view[1] then
      candidate_next := candidate;
      if snap_valid then
        if snap_bank = candidate then
          if candidate != bank_order | snap_wait then
            candidate_next := BANKS - 1 - candidate;
          end;
        end;
      end;
    elsif full_view[0] | full_view[1] then
      if full_view[1] then
        candidate_next := 1;
      else
        candidate_next := 0;
      end;
    else
      candidate_next := candidate;
    end;

    -- Snapshot the query answer with head of the same cycle
    new_snap_valid := false;
    if query_fresh & (!decision | KEEP_PAIR) then
      new_snap_valid := query_bank = candidate;
    end;
    if new_snap_valid then
      if HEAD_COPY then
        view := sequencer_head;
      else
        view := head;
      end;
      snap_bank := query_bank;
      snap_stale := query_group < view;
      snap_wait := query_group >= view + WINDOW;
      if !snap_stale & !snap_wait then
        snap_repeat := admitted[query_group % WINDOW][query_slice];
      else
        undefine snap_repeat;
      end;
    else
      undefine snap_bank;
      undefine snap_stale;
      undefine snap_wait;
      undefine snap_repeat;
    end;
    snap_valid := new_snap_valid;

    -- Query the scoreboard with the candidate's tag
    query_fresh := !decision | KEEP_PAIR;
    if query_fresh then
      query_bank := candidate;
      query_group := bank[candidate].group;
      query_slice := bank[candidate].slice;
    else
      undefine query_bank;
      undefine query_group;
      undefine query_slice;
    end;
    if HEAD_COPY then
      sequencer_head := head;
    end;

    -- Release banks
    for b: Bank do
      release[b] := bank_released(b);
      bank_free[b] := bank_free_at(b);
    end;
    drop_release := drop_stale | drop_repeat;
    if drop_release then
      drop_bank := candidate;
    else
      undefine drop_bank;
    end;

    -- Keep the order in which the banks were filled
    if fill_done[0] then
      if bank[1].state = Full & !release[1] then
        bank_order := 1;
      else
        bank_order := 0;
      end;
    end;
    if fill_done[1] then
      if bank[0].state = Full & !release[0] then
        bank_order := 0;
      else
        bank_order := 1;
      end;
    end;

    -- Update bank states
    filling := false;
    for b: Bank do
      if bank[b].state = Full & release[b] then
        bank[b].state := Empty;
        undefine bank[b].decided;
      end;
      if fill_done[b] then
        bank[b].state := Full;
        bank[b].decided := false;
        undefine fill_age;
      end;
      if bank[b].state = Filling then
        filling := true;
      end;
    end;
    if filling then
      if fill_age < FILL_CYCLES then
        fill_age := fill_age + 1;
      end;
    end;

    -- Take the first beat of a new tile into a free bank
    if send < TILES & !filling & (bank_free[0] | bank_free[1]) then
      g := send / SLICES;
      s := send % SLICES;
      if sent[g][s] | may_send(g) then
        sent[g][s] := true;
        if bank_free[0] then
          fill_bank := 0;
        else
          fill_bank := 1;
        end;
        bank[fill_bank].state := Filling;
        bank[fill_bank].group := g;
        bank[fill_bank].slice := s;
        bank[fill_bank].decided := false;
        fill_age := 1;
      end;
    end;

    -- Update tables
    next_landed := landed;
    next_admitted := admitted;
    if landing then
      next_landed[land_group % WINDOW][land_slice] := true;
    end;
    if admit.valid then
      next_admitted[admit.group % WINDOW][admit.slice] := true;
    end;
    next_head := head;
    next_handed := handed;
    if retire then
      for i: Slice do
        next_landed[head % WINDOW][i] := false;
        next_admitted[head % WINDOW][i] := false;
      end;
      next_head := head + 1;
      next_handed := false;
    end;

    -- Test new head with landing bypass
    reduce_start := false;
    undefine reduce_group;
    if next_head < GROUPS & !next_handed then
      next_slot := next_head % WINDOW;
      if slice_set_complete(next_landed[next_slot]) then
        reduce_start := true;
        reduce_group := next_head;
        next_handed := true;
      end;
    end;

    -- Write merge buffer
    if landing then
      merge[land_group % WINDOW][land_slice] := land_group;
    end;
    if retire then
      for i: Slice do
        undefine merge[head % WINDOW][i];
      end;
    end;

    -- Count cycles since head advanced
    if retire then
      head_age := 0;
    elsif !isundefined(head_age) then
      if head_age = 0 then
        head_age := 1;
      else
        undefine head_age;
      end;
    end;

    -- Issue a reducer read unless a write or the output buffer stalls it
    retire := false;
    undefine retire_group;
    if reducer_busy & !stall then
      assert merge[reducer_group % WINDOW][reducer_slice] = reducer_group
        "reducer read another group's partial";
      if reducer_slice = SLICES - 1 then
        retire := true;
        retire_group := reducer_group;
        reducer_busy := false;
        undefine reducer_group;
        undefine reducer_slice;
      else
        reducer_slice := reducer_slice + 1;
      end;
    end;

    -- Register scoreboard state
    head := next_head;
    handed := next_handed;
    landed := next_landed;
    admitted := next_admitted;

    -- Pass the start to the scoreboard
    if LATE_ADMIT then
      admit := admit_hold;
      admit_hold := new_admit;
    else
      admit := new_admit;
    end;

    -- Move tiles through the read side and the lanes
    if landing then
      clear_tile(pipe);
    end;
    if read_last then
      pipe := read_tile;
    end;
    if start then
      read_tile := new_admit;
      read_left := TILE_CYCLES;
    elsif read_busy_next then
      read_left := read_left - 1;
    else
      clear_tile(read_tile);
      undefine read_left;
    end;
    read_busy := read_busy_next;
    if read_busy then
      read_bank := read_bank_next;
    else
      undefine read_bank;
    end;
    candidate := candidate_next;
  end;
end;

rule "job idle"
  !(head < GROUPS | reducer_busy | retire)
==>
begin
end;

invariant "head never skips"
  head <= next_handoff & next_handoff <= head + 1;

liveness "every group handed off"
  next_handoff = GROUPS & head = GROUPS;
