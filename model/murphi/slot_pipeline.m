-- Buffer slots, pair arbiter and level banks of one slice, one rule a clock cycle

const
  TILES: 2;
  SLOTS: 3;
  ROWS: 5;
  PAIRS: 3;
  LEVEL_SLOTS: 4;

  -- Longest run of cycles in which a stream may lose arbitration
  INGRESS_WAIT_LIMIT: 2;
  WRITEBACK_WAIT_LIMIT: 6;

type
  TileId: 0..TILES-1;
  TileOpt: 0..TILES;
  SlotId: 0..SLOTS-1;
  SlotOpt: 0..SLOTS;
  RowCount: 0..ROWS;
  Pair: 0..PAIRS-1;
  LevelId: 0..LEVEL_SLOTS-1;
  LevelOpt: 0..LEVEL_SLOTS;
  IngressWait: 0..INGRESS_WAIT_LIMIT;
  WritebackWait: 0..WRITEBACK_WAIT_LIMIT;

  SlotQueue: array [SlotId] of SlotId;
  SlotState: enum { S_FREE, S_WAIT, S_FETCH, S_WRITE, S_LAND };

  Slot: record
    state: SlotState;
    tile: TileId;
    fetched: RowCount;
  end;

  -- a tile between its beat 0 and the end of its writeback
  Tile: record
    active: boolean;
    tile: TileId;
    slot: SlotId;
    level: LevelId;
    row: RowCount;
    temporal: boolean;
  end;

var
  slot: array [SlotId] of Slot;
  fetch_queue: SlotQueue;
  fetch_count: 0..SLOTS;
  read_order: SlotQueue;
  read_tile: array [SlotId] of TileId;
  read_count: 0..SLOTS;
  land_order: SlotQueue;
  land_count: 0..SLOTS;

  hint: TileOpt;
  hint_slot: SlotOpt;
  ingress: Tile;
  decided: array [LevelId] of Tile;
  decided_count: 0..LEVEL_SLOTS;
  writeback: Tile;

  ingress_wait: IngressWait;
  writeback_wait: WritebackWait;

procedure push_slot(var queue: SlotQueue; var count: 0..SLOTS; s: SlotId);
begin
  queue[count] := s;
  count := count + 1;
end;

procedure pop_slot(var queue: SlotQueue; var count: 0..SLOTS);
begin
  for i: SlotId do
    if i < count - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  count := count - 1;
  undefine queue[count];
end;

function pair_of(s: SlotId; row: RowCount): Pair;
begin
  return (ROWS * s + row) % PAIRS;
end;

function free_slot(): SlotOpt;
begin
  for s: SlotId do
    if slot[s].state = S_FREE then
      return s;
    end;
  end;
  return SLOTS;
end;

function level_used(l: LevelId): boolean;
begin
  return (ingress.active & ingress.level = l)
    | (writeback.active & writeback.level = l)
    | (exists i: LevelId do i < decided_count & decided[i].level = l end);
end;

function free_level(): LevelOpt;
begin
  for l: LevelId do
    if !level_used(l) then
      return l;
    end;
  end;
  return LEVEL_SLOTS;
end;

function holds(t: TileId): boolean;
begin
  return exists s: SlotId do
    slot[s].state != S_FREE & slot[s].state != S_WAIT & slot[s].tile = t
  end;
end;

procedure allocate(t: TileId; s: SlotId);
begin
  assert slot[s].state = S_FREE "slot allocated twice";
  slot[s].state := S_WAIT;
  slot[s].tile := t;
  slot[s].fetched := 0;
  push_slot(fetch_queue, fetch_count, s);
end;

procedure free(s: SlotId);
begin
  slot[s].state := S_FREE;
  undefine slot[s].tile;
  undefine slot[s].fetched;
end;

procedure clear_tile(var t: Tile);
begin
  t.active := false;
  undefine t.tile;
  undefine t.slot;
  undefine t.level;
  undefine t.row;
  undefine t.temporal;
end;

startstate "reset"
begin
  for s: SlotId do
    free(s);
  end;
  undefine fetch_queue;
  fetch_count := 0;
  undefine read_order;
  undefine read_tile;
  read_count := 0;
  undefine land_order;
  land_count := 0;
  hint := TILES;
  hint_slot := SLOTS;
  clear_tile(ingress);
  undefine decided;
  decided_count := 0;
  clear_tile(writeback);
  ingress_wait := 0;
  writeback_wait := 0;
end;

-- Inputs of the cycle: beat valid, fetched row valid, output ready (level
-- and buffer streams together), landed pulse, temporal choice of the next
-- row to write back, tile of a new beat 0 when none was hinted, and the
-- next1 hint.
ruleset beat: boolean; row_in: boolean; out_ready: boolean; landed: boolean;
        temporal: boolean; first: TileId; next: TileOpt do
rule "cycle"
  (!row_in | read_count > 0)
  & (!landed | land_count > 0)
  & (!temporal | writeback.active | decided_count > 0)
  & (first = 0 | (beat & !ingress.active & hint = TILES))
  & (next = TILES | (beat & !ingress.active))
==>
var fetch_request: boolean;
var fetch_slot: SlotId;
var fetch_pair: Pair;
var eval_request: boolean;
var eval_grant: boolean;
var eval_pair: Pair;
var eval_parity: 0..1;
var write_request: boolean;
var write_grant: boolean;
var write_pair: Pair;
var access: array [Pair] of 0..3;
var s: SlotOpt;
var l: LevelOpt;
var t: TileId;
var started: boolean;
begin
  -- beat 0: slot and level slot, fetch of a tile that was not hinted
  started := false;
  if beat & !ingress.active then
    if hint < TILES then
      t := hint;
    else
      t := first;
    end;
    s := hint_slot;
    if s = SLOTS then
      s := free_slot();
    end;
    l := free_level();
    if s < SLOTS & l < LEVEL_SLOTS then
      if hint_slot = SLOTS then
        allocate(t, s);
      end;
      ingress.active := true;
      ingress.tile := t;
      ingress.slot := s;
      ingress.level := l;
      ingress.row := 0;
      hint := next;
      hint_slot := SLOTS;
      started := true;
    end;
  end;

  -- requests
  fetch_request := row_in;
  if fetch_request then
    fetch_slot := read_order[0];
    fetch_pair := pair_of(fetch_slot, slot[fetch_slot].fetched);
  end;

  eval_request := beat & ingress.active
    & slot[ingress.slot].state = S_FETCH & slot[ingress.slot].fetched > ingress.row;
  if eval_request then
    eval_pair := pair_of(ingress.slot, ingress.row);
    eval_parity := ingress.row % 2;
  end;

  write_request := writeback.active & out_ready & writeback.temporal;
  if write_request then
    write_pair := pair_of(writeback.slot, writeback.row);
  end;

  -- pair arbiter: fetch, then evaluation, then writeback
  eval_grant := eval_request & !(fetch_request & fetch_pair = eval_pair);
  write_grant := write_request
    & !(fetch_request & fetch_pair = write_pair)
    & !(eval_request & eval_pair = write_pair);

  for p: Pair do
    access[p] := 0;
  end;
  if fetch_request then
    access[fetch_pair] := access[fetch_pair] + 1;
  end;
  if eval_grant then
    access[eval_pair] := access[eval_pair] + 1;
  end;

  -- Writeback reads the level bank on the parity that evaluation does not
  -- write this cycle.
  if writeback.active & out_ready & (!writeback.temporal | write_grant)
     & !(eval_grant & eval_parity = writeback.row % 2) then
    if eval_grant & eval_parity = writeback.row % 2 then
      error "two accesses on one level SRAM in a cycle";
    end;
    if writeback.temporal then
      access[write_pair] := access[write_pair] + 1;
      if slot[writeback.slot].state != S_WRITE | slot[writeback.slot].tile != writeback.tile
         | slot[writeback.slot].fetched != ROWS then
        error "writeback read a row that its tile does not own";
      end;
    end;
    if ingress.active & writeback.level = ingress.level then
      error "writeback read a level slot that evaluation owns";
    end;
    writeback.row := writeback.row + 1;
    writeback.temporal := temporal;
    writeback_wait := 0;
    if writeback.row = ROWS then
      slot[writeback.slot].state := S_LAND;
      push_slot(land_order, land_count, writeback.slot);
      clear_tile(writeback);
    end;
  elsif writeback.active & out_ready then
    if writeback_wait = WRITEBACK_WAIT_LIMIT then
      error "writeback lost arbitration too long";
    end;
    writeback_wait := writeback_wait + 1;
  end;

  for p: Pair do
    if access[p] > 1 then
      error "two streams on one buffer pair in a cycle";
    end;
  end;

  -- evaluation
  if eval_grant then
    if slot[ingress.slot].state != S_FETCH | slot[ingress.slot].tile != ingress.tile
       | slot[ingress.slot].fetched <= ingress.row then
      error "evaluation read a row not fetched for its tile";
    end;
    if (writeback.active & writeback.level = ingress.level)
       | (exists i: LevelId do i < decided_count & decided[i].level = ingress.level end) then
      error "evaluation wrote a level slot that another tile owns";
    end;
    ingress.row := ingress.row + 1;
    ingress_wait := 0;
    if ingress.row = ROWS then
      decided[decided_count] := ingress;
      decided_count := decided_count + 1;
      clear_tile(ingress);
    end;
  elsif eval_request then
    if ingress_wait = INGRESS_WAIT_LIMIT then
      error "ingress lost its pair too long";
    end;
    ingress_wait := ingress_wait + 1;
  end;

  -- fetched row written into its slot
  if fetch_request then
    if slot[fetch_slot].state != S_FETCH | slot[fetch_slot].tile != read_tile[0] then
      error "fetched row written into a slot that another tile owns";
    end;
    slot[fetch_slot].fetched := slot[fetch_slot].fetched + 1;
    if slot[fetch_slot].fetched = ROWS then
      pop_slot(read_order, read_count);
      for i: SlotId do
        if i < read_count then
          read_tile[i] := read_tile[i + 1];
        end;
      end;
      undefine read_tile[read_count];
    end;
  end;

  -- writeback takes the oldest decided tile one cycle after its decision
  if !writeback.active & decided_count > 0 then
    writeback := decided[0];
    writeback.row := 0;
    writeback.temporal := temporal;
    for i: LevelId do
      if i < decided_count - 1 then
        decided[i] := decided[i + 1];
      end;
    end;
    decided_count := decided_count - 1;
    undefine decided[decided_count];
    slot[writeback.slot].state := S_WRITE;
    writeback_wait := 0;
  end;

  -- landed report frees the oldest written slot
  if landed then
    free(land_order[0]);
    pop_slot(land_order, land_count);
  end;

  -- hint for the next tile takes a slot if one is free
  if started & hint < TILES then
    s := free_slot();
    if s < SLOTS then
      allocate(hint, s);
      hint_slot := s;
    end;
  end;

  -- fetch request, held while any slot holds the tile
  if fetch_count > 0 then
    s := fetch_queue[0];
    if !holds(slot[s].tile) then
      pop_slot(fetch_queue, fetch_count);
      slot[s].state := S_FETCH;
      read_tile[read_count] := slot[s].tile;
      push_slot(read_order, read_count, s);
    end;
  end;

  if !eval_request then
    ingress_wait := 0;
  end;
end;
end;

invariant "a slot holds at most one tile in flight"
  forall s: SlotId do forall r: SlotId do
    (s != r & slot[s].state != S_FREE & slot[s].state != S_WAIT
       & slot[r].state != S_FREE & slot[r].state != S_WAIT)
    -> slot[s].tile != slot[r].tile
  end end;

liveness "every tile past its beat 0 completes"
  !ingress.active & !writeback.active & decided_count = 0
  & forall s: SlotId do slot[s].state = S_FREE | s = hint_slot end;
