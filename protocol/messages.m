-- CONSTANTS

const
  TAGS: 3;                -- scoreboard entries
  BANKS: 2;
  LANES: 2;
  FAULTS: 0;              -- interface errors the environment may commit in one run
  EMPTY_ROWS_LEGAL: false; -- a bank may send a row with an empty lane mask for a load in flight

type
  tag_t: 0..TAGS-1;
  count_t: 0..TAGS;
  bank_t: 0..BANKS-1;
  lane_t: 0..LANES-1;
  owner_t: 0..BANKS;      -- BANKS marks a lane the load does not expect
  lanes_t: array[lane_t] of boolean;
  grant_t: enum { IDLE, MERGE, DROP };

  row_t: record
    valid: boolean;
    tag: tag_t;
    mask: lanes_t;
    legal: boolean;       -- sent under the bank rules
    stale: boolean;       -- its load retired while it was in flight
  end;

  entry_t: record
    allocated: boolean;
    owner: array[lane_t] of owner_t;
    sent: lanes_t;
    done: lanes_t;
  end;

  tile_t: record
    r1: row_t;
    r2: row_t;
    r3: row_t;
    grant: grant_t;
    grant_tag: tag_t;
  end;

var
  entry: array[tag_t] of entry_t;
  head: tag_t;
  count: count_t;
  tile: array[bank_t] of tile_t;
  round: boolean;         -- a grant round is between select and lane write
  round_tag: tag_t;
  faults_left: 0..FAULTS;
  fault_pending: boolean; -- an interface error that no flag has reported yet
  draining: boolean;      -- no new loads and no more errors, banks willing
  flagged: boolean;       -- any ERR bit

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
  return forall l: lane_t do entry[t].owner[l] = BANKS | entry[t].done[l] end;
end;

function owes(t: tag_t): boolean;
begin
  return !isundefined(entry[t].sent[0])
       & exists l: lane_t do entry[t].owner[l] != BANKS & !entry[t].sent[l] end;
end;

function error_sent(): boolean;
begin
  return faults_left < FAULTS;
end;

procedure clear_row(var row: row_t);
begin
  undefine row;
  row.valid := false;
end;

procedure clear_entry(t: tag_t);
begin
  undefine entry[t];
  entry[t].allocated := false;
end;

function row_of_tag_in_flight(t: tag_t): boolean;
begin
  return exists b: bank_t do
           (tile[b].r1.valid & tile[b].r1.tag = t)
         | (tile[b].r2.valid & tile[b].r2.tag = t)
         | (tile[b].r3.valid & tile[b].r3.tag = t)
         end;
end;

procedure mark_stale(t: tag_t);
begin
  for b: bank_t do
    if tile[b].r1.valid & tile[b].r1.tag = t then tile[b].r1.stale := true; end;
    if tile[b].r2.valid & tile[b].r2.tag = t then tile[b].r2.stale := true; end;
    if tile[b].r3.valid & tile[b].r3.tag = t then tile[b].r3.stale := true; end;
  end;
end;

function quiescent(): boolean;
begin
  return count = 0
       & !round
       & (forall t: tag_t do !owes(t) end)
       & (forall b: bank_t do
            !tile[b].r1.valid & !tile[b].r2.valid & !tile[b].r3.valid & tile[b].grant = IDLE
          end);
end;

procedure raise_flag();
begin
  flagged := true;
  fault_pending := false;
end;

-- LOAD ISSUE

-- Destinations are not modelled. A load to a destination that is in flight
-- is an interface error of the issuer, possible whenever a load is in flight.
--
-- Lanes of one load meet no lane of another, so a load and its mirror image
-- behave alike, and the issuer only sends loads whose lane 0 owner is not
-- above the lane 1 owner.
ruleset owner0: owner_t; owner1: owner_t; busy: boolean do
  rule "allocate"
    !draining & count < TAGS & owner0 <= owner1 & !owes(tail())
    & (!busy | (count > 0 & faults_left > 0))
  ==>
    var t: tag_t;
  begin
    t := tail();
    undefine entry[t];
    entry[t].allocated := true;
    entry[t].owner[0] := owner0;
    entry[t].owner[1] := owner1;
    for l: lane_t do
      entry[t].sent[l] := false;
      entry[t].done[l] := false;
    end;
    count := count + 1;

    if busy then
      faults_left := faults_left - 1;
      raise_flag();
    end;
  end;
end;

-- BANK ROWS

-- A bank may send a nonempty part of the lanes it owes a load, one row at a
-- time, also after the load retired early because of another error.
function row_legal(b: bank_t; t: tag_t; m0: boolean; m1: boolean): boolean;
begin
  return (m0 | m1 | (EMPTY_ROWS_LEGAL & entry[t].allocated))
       & !isundefined(entry[t].sent[0])
       & (m0 -> (entry[t].owner[0] = b & !entry[t].sent[0]))
       & (m1 -> (entry[t].owner[1] = b & !entry[t].sent[1]));
end;

ruleset b: bank_t; t: tag_t; m0: boolean; m1: boolean do
  rule "bank row"
    !tile[b].r1.valid & (row_legal(b, t, m0, m1) | (!draining & faults_left > 0))
  ==>
    var legal: boolean;
        mask: lanes_t;
  begin
    mask[0] := m0;
    mask[1] := m1;
    legal := row_legal(b, t, m0, m1);
    if !legal then
      faults_left := faults_left - 1;
      -- an empty row writes nothing, so it need not be reported
      if m0 | m1 then
        fault_pending := true;
      end;
    else
      for l: lane_t do
        if mask[l] then entry[t].sent[l] := true; end;
      end;
      if !entry[t].allocated & !owes(t) then
        clear_entry(t);
      end;
    end;

    tile[b].r1.valid := true;
    tile[b].r1.tag := t;
    tile[b].r1.mask := mask;
    tile[b].r1.legal := legal;
    tile[b].r1.stale := false;
  end;
end;

-- TILE PIPELINE

ruleset b: bank_t do
  rule "queue to R2"
    tile[b].r1.valid & !tile[b].r2.valid
  ==>
  begin
    tile[b].r2 := tile[b].r1;
    clear_row(tile[b].r1);
  end;

  rule "R2 to R3"
    tile[b].r2.valid & !tile[b].r3.valid
  ==>
  begin
    tile[b].r3 := tile[b].r2;
    clear_row(tile[b].r2);
  end;
end;

-- SELECT

rule "select"
  !round
  & (forall b: bank_t do tile[b].grant = IDLE end)
  & (exists b: bank_t do tile[b].r3.valid end)
==>
  var best: count_t;
      winner: tag_t;
begin
  best := TAGS;
  for b: bank_t do
    if tile[b].r3.valid & entry[tile[b].r3.tag].allocated then
      if age(tile[b].r3.tag) < best then
        best := age(tile[b].r3.tag);
        winner := tile[b].r3.tag;
      end;
    end;
  end;

  for b: bank_t do
    if tile[b].r3.valid then
      if !entry[tile[b].r3.tag].allocated then
        tile[b].grant := DROP;
        tile[b].grant_tag := tile[b].r3.tag;
      elsif tile[b].r3.tag = winner then
        tile[b].grant := MERGE;
        tile[b].grant_tag := winner;
      end;
    end;
  end;

  if best < TAGS then
    round := true;
    round_tag := winner;
  end;

  cover exists b: bank_t do exists c: bank_t do
          tile[b].r3.valid & tile[c].r3.valid & tile[b].r3.tag != tile[c].r3.tag
          & entry[tile[b].r3.tag].allocated & entry[tile[c].r3.tag].allocated
        end end "rows of two loads meet at the select";
  cover best < TAGS & winner < head "oldest tag found across the wrap";
end;

-- MERGE

-- The granted tiles hand over their R3 rows, and the merged lanes reach the
-- scoreboard in the same step. Retire and allocation can still fall between
-- the select and this step.
rule "merge"
  exists b: bank_t do tile[b].grant != IDLE end
==>
  var t: tag_t;
      writers: 0..BANKS;
      writer: bank_t;
      extra: boolean;
      clash: boolean;
      live: boolean;
      taken: array[bank_t] of row_t;
begin
  for b: bank_t do
    clear_row(taken[b]);
    if tile[b].grant != IDLE then
      assert tile[b].r3.valid "grant for an empty R3";
      assert tile[b].r3.tag = tile[b].grant_tag "grant for another row";
      cover FAULTS = 0 | (tile[b].grant = DROP & tile[b].r3.legal) "legal row dropped after an error";
      cover FAULTS = 0 | (tile[b].grant = DROP & tile[b].r3.stale) "row of a retired load dropped";
      if tile[b].grant = MERGE then
        taken[b] := tile[b].r3;
      else
        assert !tile[b].r3.legal | error_sent() "legal row dropped";
        raise_flag();
      end;
      clear_row(tile[b].r3);
      tile[b].grant := IDLE;
      undefine tile[b].grant_tag;
    end;
  end;

  if round then
    t := round_tag;
    live := entry[t].allocated;
    assert live | error_sent() "lane write for a free tag";

    extra := false;
    clash := false;
    for l: lane_t do
      writers := 0;
      for b: bank_t do
        if taken[b].valid & taken[b].mask[l] then
          assert taken[b].tag = t "row of another load merged";
          writers := writers + 1;
          writer := b;
          if !error_sent() then
            assert taken[b].legal & !taken[b].stale "lane written with data of another load";
          end;
        end;
      end;

      if writers > 1 then
        clash := true;
      end;
      if writers > 0 then
        if !live then
          extra := true;
        elsif entry[t].owner[l] = BANKS | entry[t].done[l] then
          extra := true;
        elsif !error_sent() then
          assert entry[t].owner[l] = writer "lane written by a bank that does not own it";
        end;
      end;
    end;

    if !error_sent() then
      assert !clash & !extra "flag raised on legal traffic";
    end;

    if live then
      for l: lane_t do
        for b: bank_t do
          if taken[b].valid & taken[b].mask[l] then
            entry[t].done[l] := true;
          end;
        end;
      end;
    end;

    if clash | extra then
      raise_flag();
    end;

    cover forall b: bank_t do taken[b].valid end "rows of one load from every bank merged in one step";
    cover FAULTS = 0 | clash "lane claimed by two rows";
    cover FAULTS = 0 | (extra & live) "lane outside the expected mask or done";
    cover FAULTS = 0 | !live "lane write for a retired load";
    cover FAULTS = 0 | (live & exists b: bank_t do taken[b].valid & taken[b].stale end)
      "row of a retired load merged into a new load";

    round := false;
    undefine round_tag;
  end;
end;

-- RETIRE

rule "retire"
  count > 0 & complete(head)
==>
begin
  if !error_sent() then
    assert !owes(head) "load retired before its banks sent every lane";
    assert !row_of_tag_in_flight(head) "load retired with a row still in flight";
  end;

  cover exists u: tag_t do u != head & row_of_tag_in_flight(u) end
    "load retires while a younger load has rows in the tiles";
  cover FAULTS = 0 | owes(head) "load retired before its banks sent every lane";
  cover FAULTS = 0 | (owes(head) & fault_pending) "load retired with a foreign lane before any flag";

  mark_stale(head);

  -- lanes a bank still owes keep their record, so that the late row can be sent
  if owes(head) then
    entry[head].allocated := false;
    undefine entry[head].done;
  else
    clear_entry(head);
  end;
  head := (head + 1) % TAGS;
  count := count - 1;
end;

-- DRAIN

-- Once the issuer stops, every rule left sends a lane that a bank owes, moves
-- or grants a row, or retires a load, and none undoes another, so a drain
-- cannot cycle. A drain that stops anywhere but the idle state is reported as
-- a deadlock.
rule "stop issuing"
  !draining
==>
begin
  draining := true;
end;

rule "resume issuing"
  draining & quiescent()
==>
begin
  draining := false;
end;

-- START

startstate
begin
  for t: tag_t do
    clear_entry(t);
  end;
  head := 0;
  count := 0;
  for b: bank_t do
    clear_row(tile[b].r1);
    clear_row(tile[b].r2);
    clear_row(tile[b].r3);
    tile[b].grant := IDLE;
    undefine tile[b].grant_tag;
  end;
  round := false;
  undefine round_tag;
  faults_left := FAULTS;
  fault_pending := false;
  flagged := false;
  draining := false;
end;

-- PROPERTIES

invariant "flag only on an interface error"
  flagged -> error_sent();

invariant "interface error reported by the time the block is idle"
  quiescent() -> !fault_pending;

invariant "occupancy"
  forall t: tag_t do entry[t].allocated = (age(t) < count) end;
