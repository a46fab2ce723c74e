-- Tile slots of one slice and its frame-store exchange, at the level of messages

const
  TILES: 2;
  SLOTS: 3;
  LINES: 2;
  EPOCHS: 4;
  FS_DEPTH: 3;
  WRITE_DEPTH: 2;
  MAX_RESETS: 2;

  -- Core reset reaches the exchange and the slice in separate steps, with
  -- traffic between them, as a reset pulse shorter than the slice's reset
  -- pipeline does.
  RESET_SKEW: false;

  -- The forced-refresh state of a channel also advances on tiles that the
  -- ingress discards while it aligns its ports after a reset.
  FORCE_ON_DISCARD: false;

type
  TileId: 0..TILES-1;
  TileOpt: 0..TILES;
  SlotId: 0..SLOTS-1;
  SlotOpt: 0..SLOTS;
  LineCount: 0..LINES;
  LineId: 0..LINES-1;
  Epoch: 0..EPOCHS-1;
  Age: 0..EPOCHS-1;

  SlotQueue: array [SlotId] of SlotId;
  SlotState: enum { S_FREE, S_WAIT, S_FETCH, S_WRITE, S_LAND };

  Slot: record
    state: SlotState;
    tile: TileId;
    received: LineCount;
    sent: LineCount;
    stale: boolean;
  end;

  Hint: record
    tile: TileOpt;
    slot: SlotOpt;
  end;

  Current: record
    active: boolean;
    tile: TileId;
    slot: SlotId;
    evaluated: LineCount;
    forced: boolean;
  end;

  -- read line in the frame store's request/response queue
  ReadLine: record
    tile: TileId;
    line: LineId;
    epoch: Epoch;
    stale: boolean;
    age: Age;
  end;

  WriteLine: record
    tile: TileId;
    line: LineId;
  end;

  ForceState: enum { FORCE_WAIT, FORCE_PICTURE, NORMAL };

var
  -- slice
  slot: array [SlotId] of Slot;
  fetch_queue: SlotQueue;
  fetch_count: 0..SLOTS;
  read_order: SlotQueue;
  read_count: 0..SLOTS;
  write_order: SlotQueue;
  write_count: 0..SLOTS;
  current: Current;
  next1: Hint;
  next2: Hint;
  slice_reset_pending: boolean;

  -- spine: exchange and ingress force state
  epoch: Epoch;
  exchange_busy: boolean;
  exchange_tile: TileId;
  exchange_line: LineCount;
  write_queue: array [0..WRITE_DEPTH-1] of WriteLine;
  write_queue_count: 0..WRITE_DEPTH;
  landed_count: 0..SLOTS;
  force: array [TileId] of ForceState;
  force_parity: array [TileId] of boolean;
  aligning: boolean;

  -- frame store and environment
  fs_queue: array [0..FS_DEPTH-1] of ReadLine;
  fs_count: 0..FS_DEPTH;
  parity: array [TileId] of boolean;
  write_progress: array [TileId] of LineCount;
  torn: array [TileId] of boolean;
  resets_left: 0..MAX_RESETS;

-- queue helpers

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

function free_slot(): SlotOpt;
begin
  for s: SlotId do
    if slot[s].state = S_FREE then
      return s;
    end;
  end;
  return SLOTS;
end;

function holds(t: TileId): boolean;
begin
  return exists s: SlotId do
    slot[s].state != S_FREE & slot[s].state != S_WAIT & slot[s].tile = t
  end;
end;

procedure allocate(var hint: Hint);
var s: SlotOpt;
begin
  s := free_slot();
  assert s < SLOTS "allocate without a free slot";
  slot[s].state := S_WAIT;
  slot[s].tile := hint.tile;
  slot[s].received := 0;
  slot[s].sent := 0;
  slot[s].stale := false;
  hint.slot := s;
  push_slot(fetch_queue, fetch_count, s);
end;

procedure clear_hint(var hint: Hint);
begin
  hint.tile := TILES;
  hint.slot := SLOTS;
end;

procedure reset_slice();
begin
  for s: SlotId do
    slot[s].state := S_FREE;
    undefine slot[s].tile;
    undefine slot[s].received;
    undefine slot[s].sent;
    undefine slot[s].stale;
  end;
  undefine fetch_queue;
  fetch_count := 0;
  undefine read_order;
  read_count := 0;
  undefine write_order;
  write_count := 0;
  current.active := false;
  undefine current.tile;
  undefine current.slot;
  undefine current.evaluated;
  undefine current.forced;
  clear_hint(next1);
  clear_hint(next2);
end;

-- Every row that reaches the frame store's queue before a reset grows one
-- epoch older. A write burst cut by the reset leaves its tile torn.
procedure reset_spine();
begin
  for i: 0..FS_DEPTH-1 do
    if i < fs_count then
      fs_queue[i].age := fs_queue[i].age + 1;
    end;
  end;
  for t: TileId do
    if write_progress[t] > 0 then
      torn[t] := true;
      write_progress[t] := 0;
    end;
    force[t] := FORCE_WAIT;
    undefine force_parity[t];
  end;
  epoch := (epoch + 1) % EPOCHS;
  exchange_busy := false;
  undefine exchange_tile;
  undefine exchange_line;
  undefine write_queue;
  write_queue_count := 0;
  landed_count := 0;
  aligning := true;
end;

-- Forced refresh after a reset: one flag a channel, here one tile a channel.
function take_force(t: TileId): boolean;
begin
  switch force[t]
  case FORCE_WAIT:
    force[t] := FORCE_PICTURE;
    force_parity[t] := parity[t];
    return true;
  case FORCE_PICTURE:
    if parity[t] != force_parity[t] then
      force[t] := NORMAL;
      undefine force_parity[t];
      return false;
    end;
    return true;
  else
    return false;
  end;
end;

startstate "power on"
begin
  reset_slice();
  slice_reset_pending := false;
  epoch := 0;
  undefine fs_queue;
  fs_count := 0;
  for t: TileId do
    parity[t] := false;
    write_progress[t] := 0;
    torn[t] := true;
  end;
  resets_left := MAX_RESETS;
  reset_spine();
  epoch := 0;
end;

-- Ingress: tile starts at the slice

ruleset t: TileId; a: TileOpt; b: TileOpt do
rule "first tile after reset"
  !slice_reset_pending & !current.active & next1.tile = TILES & free_slot() < SLOTS
    & (a < TILES | b = TILES)
==>
var hint: Hint;
begin
  hint.tile := t;
  hint.slot := SLOTS;
  allocate(hint);
  parity[t] := !parity[t];
  current.active := true;
  current.tile := t;
  current.slot := hint.slot;
  current.evaluated := 0;
  current.forced := take_force(t);
  aligning := false;
  next1.tile := a;
  next1.slot := SLOTS;
  next2.tile := b;
  next2.slot := SLOTS;
end;
end;

ruleset b: TileOpt do
rule "next tile starts"
  !slice_reset_pending & !current.active & next1.tile < TILES
    & (next1.slot < SLOTS | free_slot() < SLOTS)
    & (next2.tile < TILES | b = TILES)
==>
begin
  if next1.slot = SLOTS then
    allocate(next1);
  end;
  parity[next1.tile] := !parity[next1.tile];
  current.active := true;
  current.tile := next1.tile;
  current.slot := next1.slot;
  current.evaluated := 0;
  current.forced := take_force(next1.tile);
  next1 := next2;
  next2.tile := b;
  next2.slot := SLOTS;
end;
end;

-- While it aligns its ports after a reset the ingress can drop whole tiles.
ruleset t: TileId do
rule "ingress discards a tile"
  aligning & !current.active & next1.tile = TILES
==>
var ignored: boolean;
begin
  parity[t] := !parity[t];
  if FORCE_ON_DISCARD then
    ignored := take_force(t);
  end;
end;
end;

-- Hints allocate slots in tile order
rule "hint next1"
  next1.tile < TILES & next1.slot = SLOTS & free_slot() < SLOTS
==>
begin
  allocate(next1);
end;

rule "hint next2"
  next2.tile < TILES & next2.slot = SLOTS & next1.slot < SLOTS
    & free_slot() < SLOTS
==>
begin
  allocate(next2);
end;

-- Fetch request: held while any slot holds the tile
rule "fetch request"
  fetch_count > 0 & !exchange_busy & !holds(slot[fetch_queue[0]].tile)
==>
var s: SlotId;
begin
  s := fetch_queue[0];
  pop_slot(fetch_queue, fetch_count);
  slot[s].state := S_FETCH;
  push_slot(read_order, read_count, s);
  exchange_busy := true;
  exchange_tile := slot[s].tile;
  exchange_line := 0;
end;

-- Exchange: one fetch becomes LINES line reads
rule "line read request"
  exchange_busy & fs_count < FS_DEPTH
==>
var t: TileId;
begin
  t := exchange_tile;
  fs_queue[fs_count].tile := t;
  fs_queue[fs_count].line := exchange_line;
  fs_queue[fs_count].epoch := epoch;
  fs_queue[fs_count].stale := torn[t] | write_progress[t] > 0;
  fs_queue[fs_count].age := 0;
  fs_count := fs_count + 1;
  exchange_line := exchange_line + 1;
  if exchange_line = LINES then
    exchange_busy := false;
    undefine exchange_tile;
    undefine exchange_line;
  end;
end;

-- Frame store returns lines in request order
rule "line returned"
  fs_count > 0
==>
var line: ReadLine;
var s: SlotId;
begin
  line := fs_queue[0];
  for i: 0..FS_DEPTH-2 do
    fs_queue[i] := fs_queue[i + 1];
  end;
  fs_count := fs_count - 1;
  undefine fs_queue[fs_count];

  if line.epoch != epoch then
    -- dropped by tag
  else
    if line.age != 0 then
      error "row requested before a core reset taken by a new fetch";
    end;
    if read_count = 0 then
      error "row with no fetch outstanding";
    end;
    s := read_order[0];
    if slot[s].tile != line.tile | slot[s].received != line.line then
      error "row taken by the wrong slot or out of order";
    end;
    slot[s].received := slot[s].received + 1;
    if line.stale then
      slot[s].stale := true;
    end;
    if slot[s].received = LINES then
      pop_slot(read_order, read_count);
    end;
  end;
end;

-- Evaluation waits for each row
rule "evaluate row"
  current.active & slot[current.slot].state = S_FETCH
    & current.evaluated < slot[current.slot].received
==>
begin
  current.evaluated := current.evaluated + 1;
end;

rule "decide"
  current.active & current.evaluated = LINES
==>
var s: SlotId;
begin
  s := current.slot;
  if !current.forced & slot[s].stale then
    error "tile evaluated against stale or torn buffer data";
  end;
  slot[s].state := S_WRITE;
  slot[s].sent := 0;
  push_slot(write_order, write_count, s);
  current.active := false;
  undefine current.tile;
  undefine current.slot;
  undefine current.evaluated;
  undefine current.forced;
end;

-- Writeback in tile order
ruleset i: SlotId do
rule "write row"
  i < write_count & slot[write_order[i]].state = S_WRITE
    & (i = 0 | slot[write_order[i - 1]].state = S_LAND)
    & write_queue_count < WRITE_DEPTH
==>
var s: SlotId;
begin
  s := write_order[i];
  write_queue[write_queue_count].tile := slot[s].tile;
  write_queue[write_queue_count].line := slot[s].sent;
  write_queue_count := write_queue_count + 1;
  slot[s].sent := slot[s].sent + 1;
  if slot[s].sent = LINES then
    slot[s].state := S_LAND;
  end;
end;
end;

-- Frame store accepts a write line; the last one lands the tile
rule "write line accepted"
  write_queue_count > 0
==>
var w: WriteLine;
begin
  w := write_queue[0];
  for i: 0..WRITE_DEPTH-2 do
    write_queue[i] := write_queue[i + 1];
  end;
  write_queue_count := write_queue_count - 1;
  undefine write_queue[write_queue_count];

  if write_progress[w.tile] != w.line then
    error "write line out of order or written twice";
  end;
  write_progress[w.tile] := write_progress[w.tile] + 1;
  if write_progress[w.tile] = LINES then
    write_progress[w.tile] := 0;
    torn[w.tile] := false;
    for i: 0..FS_DEPTH-1 do
      if i < fs_count & fs_queue[i].tile = w.tile then
        fs_queue[i].stale := true;
      end;
    end;
    if landed_count = SLOTS then
      error "landed report overflow";
    end;
    landed_count := landed_count + 1;
  end;
end;

rule "landed"
  landed_count > 0
==>
var s: SlotId;
begin
  landed_count := landed_count - 1;
  if write_count = 0 then
    error "landed report with no tile written";
  end;
  s := write_order[0];
  if slot[s].state != S_LAND then
    error "landed report before the tile's last row";
  end;
  pop_slot(write_order, write_count);
  slot[s].state := S_FREE;
  undefine slot[s].tile;
  undefine slot[s].received;
  undefine slot[s].sent;
  undefine slot[s].stale;
end;

-- Core reset. The frame store answers every line before EPOCHS - 1 further
-- resets have ended, or the epoch tag would wrap.
rule "core reset"
  resets_left > 0 & !slice_reset_pending
    & !(exists i: 0..FS_DEPTH-1 do i < fs_count & fs_queue[i].age = EPOCHS - 1 end)
==>
begin
  resets_left := resets_left - 1;
  reset_spine();
  if RESET_SKEW then
    slice_reset_pending := true;
  else
    reset_slice();
  end;
end;

-- With skew the slice still runs its old traffic until its own reset arrives.
rule "slice reset arrives"
  slice_reset_pending
==>
begin
  reset_slice();
  slice_reset_pending := false;
end;

-- The environment can stop resetting at any point, so liveness is checked
-- from every state without help from a reset.
rule "no more resets"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

invariant "slot order queues agree with slot states"
  forall s: SlotId do
    (slot[s].state = S_FREE) =
      (!(exists i: SlotId do i < fetch_count & fetch_queue[i] = s end)
       & !(exists i: SlotId do i < read_count & read_order[i] = s end)
       & !(exists i: SlotId do i < write_count & write_order[i] = s end)
       & !(current.active & current.slot = s)
       & next1.slot != s & next2.slot != s)
  end;

invariant "at most one slot holds a tile"
  forall s: SlotId do forall r: SlotId do
    (s != r & slot[s].state != S_FREE & slot[s].state != S_WAIT
       & slot[r].state != S_FREE & slot[r].state != S_WAIT)
    -> slot[s].tile != slot[r].tile
  end end;

liveness "every tile in flight completes"
  resets_left > 0
  | (!current.active & next1.tile = TILES & next2.tile = TILES & fs_count = 0
     & write_queue_count = 0 & landed_count = 0 & !exchange_busy
     & forall s: SlotId do slot[s].state = S_FREE end);
