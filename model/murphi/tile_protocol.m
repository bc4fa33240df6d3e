-- Tile protocol

const
  WINDOW: 2;
  GROUPS: 4;
  SLICES: 2;
  BANKS: 2;
  TILES: GROUPS * SLICES;

  -- Repeated, stale and out-of-range tiles from the sender.
  ERRORS: false;

  -- Sender contract of group g before group g+WINDOW only. Known to deadlock.
  WEAK_CONTRACT: false;

  -- Ingress keeps w_ready low once the count has reached the job size, even
  -- after a drop lowers it again. Known to deadlock with repeated tiles.
  FULL_LATCH: false;

type
  Group: 0..GROUPS-1;
  Slice: 0..SLICES-1;
  Slot: 0..WINDOW-1;
  Bank: 0..BANKS-1;
  Count: 0..TILES;
  HeadRange: 0..GROUPS;

  -- A stray tile has a group or slice outside the job. A next tile belongs to
  -- the following job and is presented once this job's tiles have been sent.
  TileKind: enum { InRange, Stray, Next };

  Tile: record
    kind: TileKind;
    group: Group;
    slice: Slice;
  end;

  StreamState: record
    valid: boolean;
    tile: Tile;
  end;

  IngressState: enum { IngressIdle, IngressWriting, IngressDiscarding };

  BankState: record
    writing: boolean;
    full: boolean;
    group: Group;
    slice: Slice;
  end;

  SequencerState: record
    reading: boolean;
    bank: Bank;
  end;

  -- One tile between the last bank read and its landing.
  PipeState: record
    valid: boolean;
    group: Group;
    slice: Slice;
  end;

  Message: record
    valid: boolean;
    group: Group;
  end;

var
  sent: array [Group] of array [Slice] of boolean;
  stream: StreamState;

  ingress: IngressState;
  ingress_bank: Bank;
  admitted_count: Count;
  full_latched: boolean;
  bank: array [Bank] of BankState;
  first_full: Bank;

  sequencer: SequencerState;
  pipe: PipeState;

  head: HeadRange;
  admitted: array [Slot] of array [Slice] of boolean;
  landed: array [Slot] of array [Slice] of boolean;
  merge: array [Slot] of array [Slice] of Group;
  handed: boolean;

  reduce_start: Message;
  reducer: Message;
  out_buffer: Message;
  returned: HeadRange;

  error_range: boolean;
  error_repeat: boolean;
  error_stale: boolean;

-- Sender contract

function all_sent_below(limit: HeadRange): boolean;
begin
  return forall g: Group do
           g >= limit | forall s: Slice do sent[g][s] end
         end;
end;

function may_send(g: Group): boolean;
begin
  if g < WINDOW then
    return true;
  end;
  if WEAK_CONTRACT then
    return forall s: Slice do sent[g - WINDOW][s] end;
  end;
  return all_sent_below(g - WINDOW + 1);
end;

function in_window(g: Group): boolean;
begin
  return g >= head & g < head + WINDOW;
end;

function other(b: Bank): Bank;
begin
  return BANKS - 1 - b;
end;

function waits_on_window(b: Bank): boolean;
begin
  return bank[b].group >= head + WINDOW;
end;

function group_complete(g: Group): boolean;
begin
  return forall s: Slice do landed[g % WINDOW][s] end;
end;

procedure present(kind: TileKind; g: Group; s: Slice);
begin
  assert !stream.valid "sender overwrote a presented tile";
  stream.valid := true;
  stream.tile.kind := kind;
  if kind = InRange then
    stream.tile.group := g;
    stream.tile.slice := s;
  else
    undefine stream.tile.group;
    undefine stream.tile.slice;
  end;
end;

procedure release(b: Bank);
begin
  assert bank[b].full "release of a bank that is not full";
  bank[b].full := false;
  undefine bank[b].group;
  undefine bank[b].slice;
  if bank[other(b)].full then
    first_full := other(b);
  else
    undefine first_full;
  end;
end;

procedure drop(b: Bank);
begin
  assert admitted_count > 0 "drop with no tile counted";
  admitted_count := admitted_count - 1;
  release(b);
end;

startstate
begin
  for g: Group do
    for s: Slice do
      sent[g][s] := false;
    end;
  end;
  stream.valid := false;
  undefine stream.tile;

  ingress := IngressIdle;
  undefine ingress_bank;
  admitted_count := 0;
  full_latched := false;
  for b: Bank do
    bank[b].writing := false;
    bank[b].full := false;
    undefine bank[b].group;
    undefine bank[b].slice;
  end;
  undefine first_full;

  sequencer.reading := false;
  undefine sequencer.bank;
  pipe.valid := false;
  undefine pipe.group;
  undefine pipe.slice;

  head := 0;
  for slot: Slot do
    for s: Slice do
      admitted[slot][s] := false;
      landed[slot][s] := false;
      undefine merge[slot][s];
    end;
  end;
  handed := false;

  reduce_start.valid := false;
  undefine reduce_start.group;
  reducer.valid := false;
  undefine reducer.group;
  out_buffer.valid := false;
  undefine out_buffer.group;
  returned := 0;

  error_range := false;
  error_repeat := false;
  error_stale := false;
end;

-- Sender

ruleset g: Group; s: Slice do
  rule "send tile"
    !stream.valid & !sent[g][s] & may_send(g)
  ==>
  begin
    present(InRange, g, s);
    sent[g][s] := true;
  end;

  rule "send repeat"
    ERRORS & !stream.valid & sent[g][s]
  ==>
  begin
    present(InRange, g, s);
  end;
end;

rule "send stray tile"
  ERRORS & !stream.valid
==>
begin
  present(Stray, 0, 0);
end;

rule "send tile of next job"
  !stream.valid & all_sent_below(GROUPS)
==>
begin
  present(Next, 0, 0);
end;

-- Ingress

ruleset b: Bank do
  rule "ingress takes first beat"
    stream.valid & ingress = IngressIdle & admitted_count < TILES & !full_latched
    & !bank[b].full & !bank[b].writing
    & (b = 0 | bank[0].full | bank[0].writing)
  ==>
  begin
    assert stream.tile.kind != Next "tile of the next job taken";
    assert !(sequencer.reading & sequencer.bank = b) "bank written while read";
    if stream.tile.kind = Stray then
      ingress := IngressDiscarding;
    else
      ingress := IngressWriting;
      ingress_bank := b;
      admitted_count := admitted_count + 1;
      full_latched := FULL_LATCH & admitted_count = TILES;
      bank[b].writing := true;
      bank[b].group := stream.tile.group;
      bank[b].slice := stream.tile.slice;
    end;
    stream.valid := false;
    undefine stream.tile;
  end;
end;

rule "ingress writes last beat"
  ingress = IngressWriting
==>
begin
  assert bank[ingress_bank].writing & !bank[ingress_bank].full "bank lost by ingress";
  bank[ingress_bank].writing := false;
  bank[ingress_bank].full := true;
  if !bank[other(ingress_bank)].full then
    first_full := ingress_bank;
  end;
  ingress := IngressIdle;
  undefine ingress_bank;
end;

rule "ingress discards stray tile"
  ingress = IngressDiscarding
==>
begin
  error_range := true;
  ingress := IngressIdle;
end;

-- Tile sequencer

ruleset b: Bank do
  rule "sequencer starts bank"
    !sequencer.reading & bank[b].full
    & (!bank[other(b)].full | first_full = b | waits_on_window(other(b)))
    & !waits_on_window(b)
  ==>
  var g: Group;
      s: Slice;
  begin
    g := bank[b].group;
    s := bank[b].slice;
    if g < head then
      error_stale := true;
      drop(b);
    elsif admitted[g % WINDOW][s] then
      error_repeat := true;
      drop(b);
    else
      admitted[g % WINDOW][s] := true;
      sequencer.reading := true;
      sequencer.bank := b;
    end;
  end;
end;

-- Reading a tile takes 64 cycles and the lane pipeline is shorter, so the
-- previous tile has always landed when the next one finishes reading.
rule "sequencer reads last word"
  sequencer.reading & !pipe.valid
==>
var b: Bank;
begin
  b := sequencer.bank;
  pipe.valid := true;
  pipe.group := bank[b].group;
  pipe.slice := bank[b].slice;
  release(b);
  sequencer.reading := false;
  undefine sequencer.bank;
end;

-- Merge buffer landing

rule "tile lands"
  pipe.valid
==>
var slot: Slot;
begin
  slot := pipe.group % WINDOW;
  assert in_window(pipe.group) "landing in a slot owned by another group";
  assert admitted[slot][pipe.slice] "landing of a tile never admitted";
  assert !landed[slot][pipe.slice] "second landing of one slice";
  merge[slot][pipe.slice] := pipe.group;
  landed[slot][pipe.slice] := true;
  pipe.valid := false;
  undefine pipe.group;
  undefine pipe.slice;
end;

-- Scoreboard hand-off

rule "scoreboard hands off head group"
  head < GROUPS & !handed & !reduce_start.valid & group_complete(head)
==>
begin
  reduce_start.valid := true;
  reduce_start.group := head;
  handed := true;
end;

-- Reducer

rule "reducer takes group"
  reduce_start.valid & !reducer.valid
==>
begin
  assert reduce_start.group = head "hand-off of a group other than head";
  reducer := reduce_start;
  reduce_start.valid := false;
  undefine reduce_start.group;
end;

-- The reducer issues its last read only when the output buffer is free.
rule "reducer issues last read and retires"
  reducer.valid & !out_buffer.valid
==>
var g: Group;
    slot: Slot;
begin
  g := reducer.group;
  slot := g % WINDOW;
  assert g = head "retirement out of order";
  for s: Slice do
    assert landed[slot][s] "reduction of an incomplete group";
    assert merge[slot][s] = g "reduction over another group's partial";
  end;
  for s: Slice do
    admitted[slot][s] := false;
    landed[slot][s] := false;
    undefine merge[slot][s];
  end;
  head := head + 1;
  handed := false;
  out_buffer := reducer;
  reducer.valid := false;
  undefine reducer.group;
end;

rule "result leaves"
  out_buffer.valid
==>
begin
  assert out_buffer.group = returned "result returned out of order";
  returned := returned + 1;
  out_buffer.valid := false;
  undefine out_buffer.group;
end;

rule "job idle"
  returned = GROUPS
==>
begin
end;

-- Properties

invariant "count never exceeds the job"
  admitted_count <= TILES;

invariant "slot owned by one group"
  forall b: Bank do
    !(sequencer.reading & sequencer.bank = b) | in_window(bank[b].group)
  end
  & (!pipe.valid | in_window(pipe.group));

invariant "bank not both written and full"
  forall b: Bank do !(bank[b].writing & bank[b].full) end;

invariant "job ends with every tile counted"
  returned < GROUPS | (admitted_count = TILES & !bank[0].full & !bank[1].full);

liveness "job completes"
  returned = GROUPS;
