-- Scoreboard pipeline

const
  WINDOW: 2;
  GROUPS: 4;
  SLICES: 2;

  -- A tile lands at least LAND_DELAY cycles after its start, and starts are
  -- TILE_CYCLES apart. Both stand for the 64 cycles of a tile.
  LAND_DELAY: 2;
  TILE_CYCLES: 2;
  IN_FLIGHT: 2;

  -- Sequencer compares against its own registered copy of head. Known to fail.
  HEAD_COPY: false;

type
  Group: 0..GROUPS-1;
  Slice: 0..SLICES-1;
  Slot: 0..WINDOW-1;
  HeadRange: 0..GROUPS;
  Age: 0..LAND_DELAY;
  Timer: 0..TILE_CYCLES-1;
  FlightIndex: 0..IN_FLIGHT-1;
  FlightCount: 0..IN_FLIGHT;

  Tile: record
    group: Group;
    slice: Slice;
    age: Age;
  end;

  -- The start choice GROUPS*SLICES stands for no start in the cycle.
  StartChoice: 0..GROUPS*SLICES;

var
  head: HeadRange;
  admitted: array [Slot] of array [Slice] of boolean;
  landed: array [Slot] of array [Slice] of boolean;
  handed: boolean;
  reduce_start: boolean;
  reduce_group: Group;

  sequencer_head: HeadRange;
  start_timer: Timer;
  flight: array [FlightIndex] of Tile;
  flight_count: FlightCount;

  reducer_busy: boolean;
  reducer_group: Group;
  reducer_slice: Slice;
  retire: boolean;
  retire_group: Group;

  -- Group whose partial sits in each merge buffer entry, for checking only.
  merge: array [Slot] of array [Slice] of Group;
  next_handoff: HeadRange;

function slice_set_complete(row: array [Slice] of boolean): boolean;
begin
  return forall s: Slice do row[s] end;
end;

startstate
begin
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

  if HEAD_COPY then
    sequencer_head := 0;
  else
    undefine sequencer_head;
  end;
  start_timer := 0;
  undefine flight;
  flight_count := 0;

  reducer_busy := false;
  undefine reducer_group;
  undefine reducer_slice;
  retire := false;
  undefine retire_group;

  next_handoff := 0;
end;

-- One clock cycle. The rule parameters are the inputs that the tile stream,
-- the merge buffer write side and the output buffer choose freely.
ruleset start: StartChoice; land: boolean; stall: boolean do
  rule "clock"
    head < GROUPS | reducer_busy | retire
  ==>
  var landing: boolean;
      land_group: Group;
      land_slice: Slice;
      admit: boolean;
      admit_group: Group;
      admit_slice: Slice;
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

    -- Pick this cycle's landing
    landing := land & flight_count > 0;
    if landing then
      landing := flight[0].age = LAND_DELAY;
    end;
    if landing then
      land_group := flight[0].group;
      land_slice := flight[0].slice;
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
    end;

    -- Check a tile start
    admit := false;
    if HEAD_COPY then
      view := sequencer_head;
    else
      view := head;
    end;
    if start < GROUPS * SLICES & start_timer = 0 & flight_count < IN_FLIGHT then
      g := start / SLICES;
      s := start % SLICES;
      if g >= view & g < view + WINDOW & !admitted[g % WINDOW][s] then
        admit := true;
        admit_group := g;
        admit_slice := s;
        assert !(retire & g % WINDOW = head % WINDOW)
          "admission hits the retiring slot";
      end;
    end;

    -- Update tables
    next_landed := landed;
    next_admitted := admitted;
    if landing then
      next_landed[land_group % WINDOW][land_slice] := true;
    end;
    if admit then
      next_admitted[admit_group % WINDOW][admit_slice] := true;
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

    -- Register state
    if HEAD_COPY then
      sequencer_head := head;
    end;
    head := next_head;
    handed := next_handed;
    landed := next_landed;
    admitted := next_admitted;

    -- Advance tiles in flight
    if landing then
      for i: FlightIndex do
        if i + 1 < flight_count then
          flight[i] := flight[i + 1];
        end;
      end;
      undefine flight[flight_count - 1];
      flight_count := flight_count - 1;
    end;
    for i: FlightIndex do
      if i < flight_count then
        if flight[i].age < LAND_DELAY then
          flight[i].age := flight[i].age + 1;
        end;
      end;
    end;
    if admit then
      flight[flight_count].group := admit_group;
      flight[flight_count].slice := admit_slice;
      flight[flight_count].age := 1;
      flight_count := flight_count + 1;
      start_timer := TILE_CYCLES - 1;
    elsif start_timer > 0 then
      start_timer := start_timer - 1;
    end;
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
