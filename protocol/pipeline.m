-- CONSTANTS

const
  TAGS: 3;                -- scoreboard entries
  TILES: 2;               -- the clock rule below names one bank offer per tile
  COLUMNS: 2;             -- tile b sits in column b % COLUMNS
  LANES: 2;
  QUEUE: 2;               -- R1 entries
  RELEASE_SKEW: true;     -- the synchronizers may release one cycle apart
  FLAWED_RESET: false;    -- R2 and R3 clock gates stay closed in reset
  DROP_CHECK: true;       -- a dropped row is an error on legal traffic
  FAULTS: 0;              -- rows that break the bank rules, in one run
  FRESH_GUARD: true;      -- a lane write to the entry allocated at the last edge is ignored
  STALL_LIMIT: 3;         -- drain cycles in a row without progress

  LEGAL_CODES: TAGS * 2;
  NEW_CODE: LEGAL_CODES + 1;
  FAULT_CODES: FAULTS * TAGS * 3;

type
  tag_t: 0..TAGS-1;
  count_t: 0..TAGS;
  tile_t: 0..TILES-1;
  column_t: 0..COLUMNS-1;
  lane_t: 0..LANES-1;
  slot_t: 0..QUEUE-1;
  fill_t: 0..QUEUE;
  owner_t: 0..TILES;      -- TILES marks a lane the load does not expect
  domain_t: 0..TILES;     -- TILES is the top, the others are the tiles
  lanes_t: array[lane_t] of boolean;
  grant_t: enum { IDLE, MERGE, DROP };
  load_t: 0..6;           -- 0 no load, else an ordered pair of lane owners

  -- 0 is no offer, then two legal codes per tag (every owed lane, or the
  -- lowest one alone), one for the lanes of the load allocated at the same
  -- edge, and three fault codes per tag (lane 0, lane 1, both)
  code_t: 0..NEW_CODE + FAULT_CODES;
  offer_t: array[tile_t] of code_t;
  codes_t: 0..(1 << (NEW_CODE + FAULT_CODES + 1)) - 1;

  row_t: record
    valid: boolean;
    tag: tag_t;
    mask: lanes_t;
    stale: boolean;       -- its load retired or was reset while it was in flight
  end;

  tile_s: record
    queue: array[slot_t] of row_t;   -- R1, head at 0
    ready: boolean;                  -- bank_ready flop
    r2: row_t;
    r3: row_t;
  end;

  merge_t: record         -- R4 of one column
    valid: boolean;
    tag: tag_t;
    mask: lanes_t;
    source: array[lane_t] of owner_t;
    clash: boolean;
    stale: boolean;
    stale_at_grant: boolean;
  end;

  entry_t: record
    allocated: boolean;
    owner: array[lane_t] of owner_t;
    sent: lanes_t;
    done: lanes_t;
  end;

var
  tile: array[tile_t] of tile_s;
  grant: array[tile_t] of grant_t;
  grant_tag: array[tile_t] of tag_t;
  grant_stale: array[tile_t] of boolean;
  r4: array[column_t] of merge_t;
  entry: array[tag_t] of entry_t;
  head: tag_t;
  count: count_t;
  fresh: boolean;         -- an entry was allocated at the last edge
  reset_phase: 0..3;      -- 1 and 2: every domain in reset, 3: late domains only
  late: array[domain_t] of boolean;
  faults_left: 0..FAULTS;
  draining: boolean;      -- no new loads, no reset, no faults, banks send what they owe
  stalled: 0..STALL_LIMIT;
  offers: array[tile_t] of codes_t;  -- offer codes allowed next cycle, kept to speed up the guards
  load_ok: boolean;                  -- ld_ready next cycle, outside a drain

-- HELPERS

function tail(): tag_t;
begin
  return (head + count) % TAGS;
end;

function age(t: tag_t): count_t;
begin
  return (t + TAGS - head) % TAGS;
end;

function complete(t: tag_t): boolean;
begin
  return forall l: lane_t do entry[t].owner[l] = TILES | entry[t].done[l] end;
end;

function error_sent(): boolean;
begin
  return faults_left < FAULTS;
end;

function owed(b: tile_t; t: tag_t; l: lane_t): boolean;
begin
  return entry[t].allocated & entry[t].owner[l] = b & !entry[t].sent[l];
end;

function in_reset(phase: 0..3; d: domain_t): boolean;
begin
  return phase = 1 | phase = 2 | (phase = 3 & late[d]);
end;

function vec_ready(b: tile_t): boolean;
begin
  return grant[b] != IDLE;
end;

function take(b: tile_t): boolean;
begin
  return !tile[b].r3.valid | vec_ready(b);
end;

function fill(b: tile_t): fill_t;
var n: fill_t;
begin
  n := 0;
  for s: slot_t do
    if tile[b].queue[s].valid then n := n + 1; end;
  end;
  return n;
end;

-- Rows that outlived their load belong to no load and are not counted.
function row_in_flight(t: tag_t): boolean;
begin
  return (exists b: tile_t do
            (exists s: slot_t do
               tile[b].queue[s].valid & tile[b].queue[s].tag = t & !tile[b].queue[s].stale
             end)
          | (tile[b].r2.valid & tile[b].r2.tag = t & !tile[b].r2.stale)
          | (tile[b].r3.valid & tile[b].r3.tag = t & !tile[b].r3.stale)
          end)
       | (exists c: column_t do r4[c].valid & r4[c].tag = t & !r4[c].stale end);
end;

-- Work left in a drain, weighted by distance from retire. A drain lowers it
-- in every cycle but a few, when only grant or ready flops change.
function work(): 0..255;
var n: 0..255;
begin
  n := count;
  for b: tile_t do
    for t: tag_t do
      for l: lane_t do
        if owed(b, t, l) then n := n + 6; end;
      end;
    end;
    for s: slot_t do
      if tile[b].queue[s].valid then n := n + 5; end;
    end;
    if tile[b].r2.valid then n := n + 4; end;
    if tile[b].r3.valid then n := n + 3; end;
  end;
  for c: column_t do
    if r4[c].valid then n := n + 2; end;
  end;
  return n;
end;

function quiescent(): boolean;
begin
  return count = 0
       & reset_phase = 0
       & (forall c: column_t do !r4[c].valid end)
       & (forall b: tile_t do
            fill(b) = 0 & !tile[b].r2.valid & !tile[b].r3.valid & grant[b] = IDLE
          end);
end;

procedure clear_row(var row: row_t);
begin
  undefine row;
  row.valid := false;
end;

procedure clear_merge(var merge: merge_t);
begin
  undefine merge;
  merge.valid := false;
end;

procedure clear_entry(t: tag_t);
begin
  undefine entry[t];
  entry[t].allocated := false;
end;

procedure mark_stale(t: tag_t);
begin
  for b: tile_t do
    for s: slot_t do
      if tile[b].queue[s].valid & tile[b].queue[s].tag = t then tile[b].queue[s].stale := true; end;
    end;
    if tile[b].r2.valid & tile[b].r2.tag = t then tile[b].r2.stale := true; end;
    if tile[b].r3.valid & tile[b].r3.tag = t then tile[b].r3.stale := true; end;
  end;
  for c: column_t do
    if r4[c].valid & r4[c].tag = t then r4[c].stale := true; end;
  end;
end;

-- BANK OFFERS

-- A bank sends every lane it still owes a load in one row, or splits off the
-- lowest of them, as after a bank conflict. Splitting a single lane would
-- repeat the whole offer, so it is left out.
function offer_tag(code: code_t): tag_t;
begin
  if code > NEW_CODE then
    return (code - NEW_CODE - 1) / 3;
  end;
  return (code - 1) / 2;
end;

function offer_lane(b: tile_t; code: code_t; l: lane_t): boolean;
var t: tag_t;
begin
  t := offer_tag(code);
  if code > NEW_CODE then
    return (code - NEW_CODE - 1) % 3 != 1 - l;
  end;
  return owed(b, t, l)
       & ((code - 1) % 2 = 0 | !(exists k: lane_t do k < l & owed(b, t, k) end));
end;

-- A fault row is any row that the legal codes do not give. The tiles are
-- alike, so only the last one sends fault rows.
function fault_ok(b: tile_t; code: code_t): boolean;
var t: tag_t;
begin
  t := offer_tag(code);
  return b = TILES - 1
       & !(forall l: lane_t do offer_lane(b, code, l) -> owed(b, t, l) end);
end;

-- Offers allowed next cycle. In a drain a bank that owes lanes and sees
-- bank_ready must offer a row, so that the drain stands for willing banks.
procedure update_offers();
var lanes: 0..LANES;
    owing: boolean;
begin
  load_ok := !draining & count < TAGS & !in_reset(reset_phase, TILES);
  for b: tile_t do
    offers[b] := 0;
    owing := false;
    if tile[b].ready then
      for t: tag_t do
        lanes := 0;
        for l: lane_t do
          if owed(b, t, l) then lanes := lanes + 1; end;
        end;
        if lanes > 0 then
          owing := true;
          offers[b] := offers[b] + (1 << (1 + 2 * t));
        end;
        if lanes > 1 then
          offers[b] := offers[b] + (1 << (2 + 2 * t));
        end;
      end;
      if FAULTS > 0 & faults_left > 0 & !draining then
        for code: code_t do
          if code > NEW_CODE & fault_ok(b, code) then
            offers[b] := offers[b] + (1 << code);
          end;
        end;
      end;
    end;
    if !draining | !owing then
      offers[b] := offers[b] + 1;
    end;
  end;
end;

-- A bank may send a row of a load at the very edge that allocates it, with
-- the tag that ld_tag shows.
function offer_allowed(b: tile_t; code: code_t; owner0: owner_t; owner1: owner_t): boolean;
begin
  if code = NEW_CODE then
    return tile[b].ready & (owner0 = b | owner1 = b);
  end;
  return (offers[b] / (1 << code)) % 2 = 1;
end;

-- ONE CLOCK CYCLE

-- The inputs of a cycle are a core reset assertion with the set of late
-- synchronizers, a load issue with the owner of each lane, and one row offer
-- per tile.
procedure cycle(assert_reset: boolean; late_set: 0..7;
                issue: boolean; owner0: owner_t; owner1: owner_t;
                offer: offer_t);
var
  phase: 0..3;
  top_reset: boolean;
  tile_reset: array[tile_t] of boolean;
  before: 0..255;

  next_row: array[tile_t] of row_t;
  best: count_t;
  winner: tag_t;
  grant_next: array[tile_t] of grant_t;
  grant_tag_next: array[tile_t] of tag_t;
  grant_stale_next: array[tile_t] of boolean;

  r4_next: array[column_t] of merge_t;
  write_tag: tag_t;
  writing: boolean;
  live: boolean;
  writers: 0..TILES;
  writer: tile_t;

  take_now: array[tile_t] of boolean;
  r2_next: array[tile_t] of row_t;
  r3_next: array[tile_t] of row_t;
  queue_next: array[tile_t] of array[slot_t] of row_t;
  new_row: array[tile_t] of boolean;
  n: fill_t;

  retire: boolean;
  allocate: boolean;
  t: tag_t;
begin
  if draining then
    before := work();
  end;

  -- RESET INPUTS
  phase := reset_phase;
  if assert_reset then
    phase := 1;
    for d: domain_t do
      late[d] := (late_set / (1 << d)) % 2 = 1;
    end;
  end;
  top_reset := in_reset(phase, TILES);
  for b: tile_t do
    tile_reset[b] := in_reset(phase, b);
  end;

  -- SELECT, ONE CYCLE AHEAD
  -- Next cycle's R3 is R2 when R3 is empty or granted now, else R3 itself.
  best := TAGS;
  for b: tile_t do
    if take(b) then
      next_row[b] := tile[b].r2;
    else
      next_row[b] := tile[b].r3;
    end;
    if next_row[b].valid & entry[next_row[b].tag].allocated then
      if age(next_row[b].tag) < best then
        best := age(next_row[b].tag);
        winner := next_row[b].tag;
      end;
    end;
  end;

  for b: tile_t do
    grant_next[b] := IDLE;
    undefine grant_tag_next[b];
    undefine grant_stale_next[b];
    if next_row[b].valid then
      if !entry[next_row[b].tag].allocated then
        grant_next[b] := DROP;
      elsif next_row[b].tag = winner then
        grant_next[b] := MERGE;
      end;
      if grant_next[b] != IDLE then
        grant_tag_next[b] := next_row[b].tag;
        grant_stale_next[b] := next_row[b].stale;
      end;
    end;
  end;

  cover exists b: tile_t do exists c: tile_t do
          next_row[b].valid & next_row[c].valid & next_row[b].tag != next_row[c].tag
          & entry[next_row[b].tag].allocated & entry[next_row[c].tag].allocated
        end end "rows of two loads meet at the select";
  cover best < TAGS & winner < head "oldest tag found across the wrap";
  cover exists b: tile_t do grant[b] = MERGE & grant_next[b] = MERGE end
    "tile granted in two cycles in a row";
  cover forall b: tile_t do grant_next[b] = MERGE end "rows of every tile granted together";

  -- R4 MERGE
  -- Each column ORs the rows of its granted tiles under their masks.
  for c: column_t do
    clear_merge(r4_next[c]);
  end;
  for b: tile_t do
    if grant[b] != IDLE then
      assert tile[b].r3.valid "grant for an empty R3";
      assert tile[b].r3.tag = grant_tag[b] "grant for another row";
    end;
    if grant[b] = DROP & DROP_CHECK & !error_sent() then
      assert false "row dropped on legal traffic";
    end;
    if grant[b] = MERGE then
      alias merge: r4_next[b % COLUMNS] do
        if merge.valid then
          assert merge.tag = tile[b].r3.tag "two loads merged in one column";
        else
          merge.valid := true;
          merge.tag := tile[b].r3.tag;
          merge.clash := false;
          merge.stale := false;
          merge.stale_at_grant := false;
          for l: lane_t do
            merge.mask[l] := false;
            merge.source[l] := TILES;
          end;
        end;
        for l: lane_t do
          if tile[b].r3.mask[l] then
            if merge.mask[l] then merge.clash := true; end;
            merge.mask[l] := true;
            merge.source[l] := b;
          end;
        end;
        merge.stale := merge.stale | tile[b].r3.stale;
        merge.stale_at_grant := merge.stale_at_grant | grant_stale[b];
      end;
    end;
  end;

  -- LANE WRITE FROM R4
  -- The done masks take the merged vector at the edge that loads R5. The
  -- entry allocated at the last edge may carry the tag of a load that retired
  -- after its row was granted, so with the guard on it takes no lanes.
  writing := false;
  for c: column_t do
    if r4[c].valid then
      if writing then
        assert r4[c].tag = write_tag "two loads merged in one cycle";
      end;
      writing := true;
      write_tag := r4[c].tag;
    end;
  end;

  if writing then
    live := entry[write_tag].allocated
          & !(FRESH_GUARD & fresh & write_tag = (tail() + TAGS - 1) % TAGS);
    assert live | error_sent() "lane write for a tag that is not allocated";
    cover FAULTS = 0 | (!live & entry[write_tag].allocated) "lane write stopped by the guard";

    for c: column_t do
      if r4[c].valid & live then
        assert !(r4[c].stale & !r4[c].stale_at_grant) "row granted to one load written into a later one";
      end;
    end;

    for l: lane_t do
      writers := 0;
      for c: column_t do
        if r4[c].valid & r4[c].mask[l] then
          writers := writers + 1;
          writer := r4[c].source[l];
          if !error_sent() then
            assert !r4[c].clash "lane claimed by two rows";
            assert !r4[c].stale "lane written with data of another load";
          end;
        end;
      end;
      if writers > 0 & !error_sent() then
        assert writers = 1 "lane claimed by two rows";
        assert entry[write_tag].owner[l] != TILES "lane outside the expected mask";
        assert !entry[write_tag].done[l] "lane written twice";
        assert entry[write_tag].owner[l] = writer "lane written by a tile that does not own it";
      end;
    end;
  end;

  -- RETIRE
  retire := count > 0 & complete(head);
  if retire & !error_sent() then
    assert !row_in_flight(head) "load retired with a row still in flight";
    assert forall l: lane_t do entry[head].owner[l] = TILES | entry[head].sent[l] end
      "load retired before its banks sent every lane";
  end;
  cover retire & exists u: tag_t do u != head & row_in_flight(u) end
    "load retires while a younger load has rows in flight";
  cover phase = 1 & exists b: tile_t do tile[b].r2.valid & tile[b].r3.valid & !vec_ready(b) end
    "reset asserted during a stall";
  cover exists b: tile_t do offer[b] = NEW_CODE end "row taken at the edge that allocates its load";

  -- TILE PIPELINE
  -- R3 loads when it is empty or granted, and R2 loads when it is empty or
  -- R3 loads. In reset their clock gates are forced open, unless the flawed
  -- switch is set.
  for b: tile_t do
    take_now[b] := take(b);

    r3_next[b] := tile[b].r3;
    if take_now[b] then
      r3_next[b] := tile[b].r2;
    end;

    r2_next[b] := tile[b].r2;
    n := fill(b);
    for s: slot_t do
      queue_next[b][s] := tile[b].queue[s];
    end;
    if !tile[b].r2.valid | take_now[b] then
      if n > 0 then
        r2_next[b] := tile[b].queue[0];
        for s: slot_t do
          if s < QUEUE - 1 then
            queue_next[b][s] := tile[b].queue[s + 1];
          else
            clear_row(queue_next[b][s]);
          end;
        end;
        n := n - 1;
      else
        clear_row(r2_next[b]);
      end;
    end;

    new_row[b] := false;
    if offer[b] != 0 & tile[b].ready & !tile_reset[b] then
      queue_next[b][n].valid := true;
      queue_next[b][n].stale := false;
      if offer[b] = NEW_CODE then
        new_row[b] := true;
        queue_next[b][n].tag := tail();
        queue_next[b][n].mask[0] := owner0 = b;
        queue_next[b][n].mask[1] := owner1 = b;
      else
        t := offer_tag(offer[b]);
        queue_next[b][n].tag := t;
        for l: lane_t do
          queue_next[b][n].mask[l] := offer_lane(b, offer[b], l);
        end;
        if offer[b] <= LEGAL_CODES then
          for l: lane_t do
            if queue_next[b][n].mask[l] then entry[t].sent[l] := true; end;
          end;
        else
          faults_left := faults_left - 1;
        end;
      end;
      n := n + 1;
    end;

    if tile_reset[b] then
      for s: slot_t do
        clear_row(queue_next[b][s]);
      end;
      if FLAWED_RESET then
        if !(tile[b].r2.valid & !take_now[b]) then clear_row(r2_next[b]); end;
        if !(tile[b].r3.valid & !vec_ready(b)) then clear_row(r3_next[b]); end;
      else
        clear_row(r2_next[b]);
        clear_row(r3_next[b]);
      end;
      tile[b].ready := false;
    else
      tile[b].ready := n < QUEUE;
    end;

    tile[b].queue := queue_next[b];
    tile[b].r2 := r2_next[b];
    tile[b].r3 := r3_next[b];
  end;

  -- SCOREBOARD
  allocate := issue & !top_reset & count < TAGS;
  if top_reset then
    for u: tag_t do
      clear_entry(u);
    end;
    head := 0;
    count := 0;
    fresh := false;
    for b: tile_t do
      grant[b] := IDLE;
      undefine grant_tag[b];
      undefine grant_stale[b];
    end;
    for c: column_t do
      clear_merge(r4[c]);
    end;
  else
    if writing & live then
      for l: lane_t do
        for c: column_t do
          if r4[c].valid & r4[c].mask[l] then
            entry[write_tag].done[l] := true;
          end;
        end;
      end;
    end;

    grant := grant_next;
    grant_tag := grant_tag_next;
    grant_stale := grant_stale_next;
    r4 := r4_next;

    if retire then
      mark_stale(head);
      clear_entry(head);
      head := (head + 1) % TAGS;
      count := count - 1;
    end;

    if allocate then
      t := tail();
      entry[t].allocated := true;
      entry[t].owner[0] := owner0;
      entry[t].owner[1] := owner1;
      for l: lane_t do
        entry[t].sent[l] := false;
        entry[t].done[l] := false;
      end;
      for b: tile_t do
        if new_row[b] then
          for l: lane_t do
            if entry[t].owner[l] = b then entry[t].sent[l] := true; end;
          end;
        end;
      end;
      count := count + 1;
    end;
    fresh := allocate;
  end;

  -- Rows that outlive a reset belong to loads the core has forgotten.
  if phase = 1 then
    for b: tile_t do
      for s: slot_t do
        if tile[b].queue[s].valid then tile[b].queue[s].stale := true; end;
      end;
      if tile[b].r2.valid then tile[b].r2.stale := true; end;
      if tile[b].r3.valid then tile[b].r3.stale := true; end;
    end;
  end;

  -- RESET SEQUENCE
  if phase = 1 then
    reset_phase := 2;
  elsif phase = 2 then
    reset_phase := (exists d: domain_t do late[d] end) ? 3 : 0;
  else
    reset_phase := 0;
  end;
  if reset_phase = 0 then
    undefine late;
  end;

  -- DRAIN PROGRESS
  if draining then
    if work() < before then
      stalled := 0;
    else
      assert stalled < STALL_LIMIT "drain makes no progress";
      stalled := stalled + 1;
    end;
    if quiescent() then
      draining := false;
      stalled := 0;
    end;
  end;

  update_offers();
end;

-- CLOCK

-- Lanes of one load meet no lane of another, so a load and its mirror image
-- behave alike, and the issuer only sends loads whose lane 0 owner is not
-- above the lane 1 owner. Load codes 1 to 6 are the owner pairs (0,0) (0,1)
-- (0,2) (1,1) (1,2) (2,2), where 2 is a lane the load does not expect.
function load_owner(load: load_t; l: lane_t): owner_t;
var first: owner_t;
begin
  if load = 0 then
    return TILES;
  end;
  first := (load <= 3) ? 0 : ((load <= 5) ? 1 : 2);
  if l = 0 then
    return first;
  end;
  return first + load - ((first = 0) ? 1 : ((first = 1) ? 4 : 6));
end;

ruleset load: load_t; offer0: 0..NEW_CODE; offer1: code_t do
  rule "clock"
    (load = 0 | load_ok)
    & offer_allowed(0, offer0, load_owner(load, 0), load_owner(load, 1))
    & offer_allowed(1, offer1, load_owner(load, 0), load_owner(load, 1))
  ==>
    var offer: offer_t;
        owner0: owner_t;
        owner1: owner_t;
  begin
    offer[0] := offer0;
    offer[1] := offer1;
    owner0 := load_owner(load, 0);
    owner1 := load_owner(load, 1);
    cycle(false, 0, load != 0, owner0, owner1, offer);
  end;
end;

-- Reset blocks every transfer in the cycle in which it is asserted.
ruleset late_set: 0..7 do
  rule "clock, core reset asserted"
    !draining & reset_phase = 0 & (RELEASE_SKEW | late_set = 0)
  ==>
    var offer: offer_t;
  begin
    for b: tile_t do
      offer[b] := 0;
    end;
    cycle(true, late_set, false, 0, 0, offer);
  end;
end;

-- DRAIN

rule "stop issuing"
  !draining & reset_phase = 0
==>
begin
  draining := true;
  stalled := 0;
  update_offers();
end;

-- START

startstate
begin
  for b: tile_t do
    for s: slot_t do
      clear_row(tile[b].queue[s]);
    end;
    tile[b].ready := false;
    clear_row(tile[b].r2);
    clear_row(tile[b].r3);
    grant[b] := IDLE;
    undefine grant_tag[b];
    undefine grant_stale[b];
  end;
  for c: column_t do
    clear_merge(r4[c]);
  end;
  for t: tag_t do
    clear_entry(t);
  end;
  head := 0;
  count := 0;
  fresh := false;
  reset_phase := 0;
  undefine late;
  faults_left := FAULTS;
  draining := false;
  stalled := 0;
  update_offers();
end;

-- PROPERTIES

invariant "grant matches R3"
  forall b: tile_t do
    grant[b] != IDLE -> (tile[b].r3.valid & tile[b].r3.tag = grant_tag[b])
  end;

invariant "occupancy"
  forall t: tag_t do entry[t].allocated = (age(t) < count) end;
