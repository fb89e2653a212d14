-- =============================================================================
-- messages.m   Split-ring messages between driver, host and engine
-- =============================================================================

const
  SIZE        : 2;
  TOTAL       : 3;
  START       : 65534;    -- first position, so the run crosses the 16-bit wrap
  RUN_LIMIT   : 2;
  FETCH_TAGS  : 2;
  SLOTS       : 2;
  CQ_ENTRIES  : 2;
  WRITE_DEPTH : 3;
  DB_DEPTH    : 2;

  -- broken variants for make model
  BUG_NO_SIZE_RULE    : false;
  BUG_NO_READBACK     : false;
  BUG_NO_SLOT_INDEX   : false;
  BUG_NO_INVALIDATE   : false;
  BUG_UNACKED_INDEX   : false;
  BUG_READ_PAST_KNOWN : false;

type
  index_t  : 0..65535;
  head_t   : 0..SIZE-1;
  buffer_t : 0..TOTAL;            -- 0 marks power-up contents
  count_t  : 0..TOTAL;
  tag_t    : 0..FETCH_TAGS-1;
  slot_t   : 0..SLOTS-1;
  cq_t     : 0..CQ_ENTRIES-1;
  write_t  : enum { WRITE_ELEMENTS, WRITE_USED_IDX, WRITE_AVAIL_EVENT };
  note_t   : record valid : boolean; value : index_t; end;

var
  -- host memory
  desc        : array [head_t] of buffer_t;
  avail_ring  : array [head_t] of head_t;
  used_ring   : array [head_t] of head_t;
  avail_idx, used_idx, used_event, avail_event : index_t;

  -- driver
  driver      : enum { DRIVER_RUN, DRIVER_KICK, DRIVER_ARM, DRIVER_SLEEP };
  published   : count_t;
  last_used   : index_t;
  busy        : array [head_t] of boolean;
  head_at     : array [head_t] of head_t;
  interrupts  : count_t;

  -- doorbell unit and scheduler
  known, next, used, tested : index_t;
  pending, held : boolean;
  doorbells   : array [0..DB_DEPTH-1] of index_t;
  db_count    : 0..DB_DEPTH;
  readback, idle : note_t;

  -- fetch and walker
  head_pos, walk_pos : index_t;
  entries     : array [head_t] of record
                  state : enum { ENTRY_EMPTY, ENTRY_READING, ENTRY_VALID };
                  pos : index_t; head : head_t;
                end;
  slots       : array [slot_t] of record
                  state : enum { SLOT_EMPTY, SLOT_FILLING, SLOT_VALID, SLOT_DROPPED };
                  known : index_t; data : array [head_t] of buffer_t;
                end;
  slot_of     : array [head_t] of slot_t;
  tags        : array [tag_t] of record
                  state : enum { TAG_FREE, TAG_ISSUED, TAG_SERVED };
                  avail : boolean; pos : index_t; len : 0..SIZE; slot : slot_t;
                  data : array [head_t] of buffer_t;
                end;
  sent        : count_t;

  -- completion unit
  cq          : array [cq_t] of record
                  state : enum { CQ_FREE, CQ_SENT, CQ_DONE }; head : head_t;
                end;
  cq_first    : cq_t;
  cq_count    : 0..CQ_ENTRIES;
  writes      : array [0..WRITE_DEPTH-1] of record
                  kind : write_t; done : boolean; value : index_t;
                  count : 0..SIZE; heads : array [head_t] of head_t;
                end;
  write_count, acks : 0..WRITE_DEPTH;
  test_pending, readback_pending, avail_read : boolean;
  event_read  : note_t;           -- value is the used index the test will use

-- =============================================================================
-- Functions
-- =============================================================================

function add16(a : index_t; b : index_t) : index_t; begin
  return (a + b) % 65536;
end;

function sub16(a : index_t; b : index_t) : index_t; begin
  return (a - b + 65536) % 65536;
end;

function need_event(event : index_t; new : index_t; old : index_t) : boolean; begin
  return sub16(sub16(new, event), 1) < sub16(new, old);
end;

function slot_hits(s : slot_t; pos : index_t) : boolean; begin
  return (slots[s].state = SLOT_FILLING | slots[s].state = SLOT_VALID)
       & (BUG_NO_SLOT_INDEX | sub16(sub16(slots[s].known, 1), pos) < SIZE);
end;

function slot_in_use(s : slot_t) : boolean; begin
  return exists i : head_t do
    i < sub16(head_pos, walk_pos) & slot_of[add16(walk_pos, i) % SIZE] = s
  endexists;
end;

function used_idx_queued() : boolean; begin
  return exists i : 0..WRITE_DEPTH-1 do
    i < write_count & writes[i].kind = WRITE_USED_IDX
  endexists;
end;

function quiescent() : boolean; begin
  return db_count = 0 & !readback.valid & !idle.valid & !pending & !held
       & walk_pos = next & head_pos = next & cq_count = 0 & write_count = 0
       & !test_pending & !readback_pending & !avail_read & !event_read.valid
       & driver = DRIVER_SLEEP & interrupts = 0;
end;

procedure push_write(kind : write_t; value : index_t; count : count_t); begin
  writes[write_count].kind := kind;
  writes[write_count].done := false;
  writes[write_count].value := value;
  writes[write_count].count := count;
  write_count := write_count + 1;
end;

-- A read-back that moves K holds the queue. Any doorbell releases it.
procedure update_known(value : index_t; from_readback : boolean);
var moved : boolean;
begin
  moved := BUG_NO_SIZE_RULE & value != known
         | sub16(value, known) >= 1 & sub16(value, known) <= SIZE;
  if !from_readback then
    held := false;
  endif;
  if moved then
    known := value;
    pending := true;
    held := held | from_readback;
  endif;
end;

-- =============================================================================
-- Driver
-- =============================================================================

ruleset h : head_t do
  rule "driver publishes an entry" driver = DRIVER_RUN & published < TOTAL & !busy[h] ==> begin
    desc[h] := published + 1;
    avail_ring[avail_idx % SIZE] := h;
    head_at[avail_idx % SIZE] := h;
    busy[h] := true;
    avail_idx := add16(avail_idx, 1);
    published := published + 1;
    driver := DRIVER_KICK;
  end;
end;

rule "driver reads avail_event and rings" driver = DRIVER_KICK
  & (!need_event(avail_event, avail_idx, sub16(avail_idx, 1)) | db_count < DB_DEPTH) ==> begin
  if need_event(avail_event, avail_idx, sub16(avail_idx, 1)) then
    doorbells[db_count] := avail_idx;
    db_count := db_count + 1;
  endif;
  driver := DRIVER_RUN;
end;

rule "driver takes a used entry" driver = DRIVER_RUN & used_idx != last_used ==> begin
  assert used_ring[last_used % SIZE] = head_at[last_used % SIZE] "used entry out of order";
  busy[used_ring[last_used % SIZE]] := false;
  last_used := add16(last_used, 1);
end;

rule "driver arms used_event" driver = DRIVER_RUN & used_idx = last_used
  & (published = TOTAL | forall h : head_t do busy[h] endforall) ==> begin
  used_event := last_used;
  driver := DRIVER_ARM;
end;

rule "driver rereads used idx" driver = DRIVER_ARM ==> begin
  driver := (used_idx != last_used) ? DRIVER_RUN : DRIVER_SLEEP;
end;

rule "driver takes an MSI-X" interrupts > 0 ==> begin
  interrupts := interrupts - 1;
  if driver = DRIVER_SLEEP then
    driver := DRIVER_RUN;
  endif;
end;

-- =============================================================================
-- Doorbell unit and scheduler
-- =============================================================================

rule "doorbell unit applies a doorbell" db_count > 0 ==> begin
  update_known(doorbells[0], false);
  if db_count = 2 then
    doorbells[0] := doorbells[1];
  endif;
  db_count := db_count - 1;
  clear doorbells[db_count];
end;

rule "doorbell unit applies a read-back" readback.valid ==> begin
  update_known(readback.value, true);
  clear readback;
end;

rule "hold times out" held ==> begin
  held := false;
end;

rule "scheduler claims a run" pending & !idle.valid ==>
var n : index_t;
begin
  n := sub16(known, next);
  if n > RUN_LIMIT then
    n := RUN_LIMIT;
  endif;
  if add16(next, n) = known then
    pending := false;
    idle.valid := true;
    idle.value := known;
  endif;
  next := add16(next, n);
end;

-- =============================================================================
-- Fetch and walker
-- =============================================================================

-- Reads ahead of the claims stop at K, the newest index the engine knows.
ruleset t : tag_t do
  rule "fetch issues an avail read" tags[t].state = TAG_FREE
    & exists i : head_t do
        (BUG_READ_PAST_KNOWN | i < sub16(known, head_pos))
        & entries[add16(head_pos, i) % SIZE].state = ENTRY_EMPTY
      endexists ==>
  var pos : index_t; len : 0..SIZE;
  begin
    pos := head_pos;
    while entries[pos % SIZE].state != ENTRY_EMPTY do
      pos := add16(pos, 1);
    endwhile;
    len := 0;
    while len < SIZE - pos % SIZE & (BUG_READ_PAST_KNOWN | len < sub16(known, pos))
        & entries[add16(pos, len) % SIZE].state = ENTRY_EMPTY do
      entries[add16(pos, len) % SIZE].state := ENTRY_READING;
      entries[add16(pos, len) % SIZE].pos := add16(pos, len);
      len := len + 1;
    endwhile;
    assert len > 0 "avail read of no entries";
    tags[t].state := TAG_ISSUED;
    tags[t].avail := true;
    tags[t].pos := pos;
    tags[t].len := len;
  end;

  rule "host serves a fetch read" tags[t].state = TAG_ISSUED
    & (tags[t].avail | slots[tags[t].slot].state != SLOT_DROPPED) ==> begin
    for i : head_t do
      if !tags[t].avail then
        tags[t].data[i] := desc[i];
      elsif i < tags[t].len then
        tags[t].data[i] := avail_ring[add16(tags[t].pos, i) % SIZE];
      endif;
    endfor;
    tags[t].state := TAG_SERVED;
  end;

  -- The data of a dropped slot's read are discarded whenever they come.
  rule "fetch takes read data" tags[t].state = TAG_SERVED
    | tags[t].state = TAG_ISSUED & !tags[t].avail & slots[tags[t].slot].state = SLOT_DROPPED ==>
  var e : head_t;
  begin
    for i : head_t do
      if tags[t].avail & i < tags[t].len then
        e := add16(tags[t].pos, i) % SIZE;
        if entries[e].state != ENTRY_READING | entries[e].pos != add16(tags[t].pos, i) then
          error "avail data for an entry that is not being read";
        endif;
        entries[e].state := ENTRY_VALID;
        entries[e].head := tags[t].data[i];
      endif;
    endfor;
    if !tags[t].avail then
      if slots[tags[t].slot].state = SLOT_DROPPED then
        clear slots[tags[t].slot];
      elsif slots[tags[t].slot].state != SLOT_FILLING then
        error "descriptor data for a slot that is not being filled";
      else
        slots[tags[t].slot].state := SLOT_VALID;
        slots[tags[t].slot].data := tags[t].data;
      endif;
    endif;
    clear tags[t];
  end;

  -- Avail data that finds no free segment is dropped and read again later.
  rule "fetch drops avail data" tags[t].state = TAG_SERVED & tags[t].avail ==> begin
    for i : head_t do
      if i < tags[t].len then
        clear entries[add16(tags[t].pos, i) % SIZE];
      endif;
    endfor;
    clear tags[t];
  end;
end;

-- Two slots of one tag can be valid at once. The hit rule keeps both correct.
-- A slot still filling outside the window is dropped, and the packets that
-- resolved to it move to the new read.
ruleset s : slot_t; t : tag_t do
  rule "head stage finds or fills the slot" head_pos != next
    & entries[head_pos % SIZE].state = ENTRY_VALID
    & (slot_hits(s, head_pos) | tags[t].state = TAG_FREE & !slot_in_use(s)
       & (slots[s].state = SLOT_EMPTY | slots[s].state = SLOT_VALID)
       & !(exists r : slot_t do slot_hits(r, head_pos) endexists)) ==> begin
    if !slot_hits(s, head_pos) then
      for r : slot_t do
        if slots[r].state = SLOT_FILLING then
          clear slots[r];
          slots[r].state := SLOT_DROPPED;
          for u : tag_t do
            if tags[u].state = TAG_SERVED & !tags[u].avail & tags[u].slot = r then
              clear tags[u].data;
            endif;
          endfor;
          for i : head_t do
            if i < sub16(head_pos, walk_pos) & slot_of[add16(walk_pos, i) % SIZE] = r then
              slot_of[add16(walk_pos, i) % SIZE] := s;
            endif;
          endfor;
        endif;
      endfor;
      clear slots[s];
      slots[s].state := SLOT_FILLING;
      slots[s].known := known;
      tags[t].state := TAG_ISSUED;
      tags[t].avail := false;
      tags[t].slot := s;
    endif;
    slot_of[head_pos % SIZE] := s;
    head_pos := add16(head_pos, 1);
  end;
end;

rule "walker issues a packet" walk_pos != head_pos & !held & cq_count < CQ_ENTRIES
  & slots[slot_of[walk_pos % SIZE]].state = SLOT_VALID ==>
var h : head_t;
begin
  h := entries[walk_pos % SIZE].head;
  assert sent < published "packet sent that the driver has not published";
  assert h = head_at[walk_pos % SIZE] "stale avail entry";
  assert slots[slot_of[walk_pos % SIZE]].data[h] = sent + 1 "stale descriptor or packet out of order";
  sent := sent + 1;
  cq[(cq_first + cq_count) % CQ_ENTRIES].state := CQ_SENT;
  cq[(cq_first + cq_count) % CQ_ENTRIES].head := h;
  cq_count := cq_count + 1;

  for r : slot_t do
    if slots[r].state = SLOT_VALID & sub16(slots[r].known, 1) = walk_pos
       & !BUG_NO_INVALIDATE & !BUG_NO_SLOT_INDEX then
      clear slots[r];
    endif;
  endfor;
  clear entries[walk_pos % SIZE];
  clear slot_of[walk_pos % SIZE];
  walk_pos := add16(walk_pos, 1);
end;

-- =============================================================================
-- East side, completion unit and host writes
-- =============================================================================

ruleset c : cq_t do
  rule "east completes a packet" cq[c].state = CQ_SENT ==> begin
    cq[c].state := CQ_DONE;
  end;
end;

-- A batch ends at the ring's last position, so one batch is one line write.
ruleset batch : 1..SIZE do
  rule "completion retires a batch" write_count + 2 <= WRITE_DEPTH
    & forall i : head_t do
        i >= batch | i < cq_count & cq[(cq_first + i) % CQ_ENTRIES].state = CQ_DONE
        & (i = batch - 1 | add16(used, i) % SIZE != SIZE - 1)
      endforall ==> begin
    for i : head_t do
      if i < batch then
        writes[write_count].heads[i] := cq[(cq_first + i) % CQ_ENTRIES].head;
        clear cq[(cq_first + i) % CQ_ENTRIES];
      endif;
    endfor;
    push_write(WRITE_ELEMENTS, used, batch);
    used := add16(used, batch);
    push_write(WRITE_USED_IDX, used, 0);
    cq_first := (cq_first + batch) % CQ_ENTRIES;
    cq_count := cq_count - batch;
  end;
end;

rule "completion writes avail_event" idle.valid & write_count < WRITE_DEPTH ==> begin
  push_write(WRITE_AVAIL_EVENT, idle.value, 0);
  clear idle;
end;

rule "host performs a write" acks < write_count ==> begin
  alias w : writes[acks] do
    switch w.kind
    case WRITE_ELEMENTS:
      for i : head_t do
        if i < w.count then
          used_ring[add16(w.value, i) % SIZE] := w.heads[i];
        endif;
      endfor;
    case WRITE_USED_IDX:
      used_idx := w.value;
    case WRITE_AVAIL_EVENT:
      avail_event := w.value;
    endswitch;
    w.done := true;
  endalias;
  acks := acks + 1;
end;

rule "completion takes an acknowledge" acks > 0 ==> begin
  if !writes[0].done then
    error "acknowledge for a write that was not performed";
  endif;
  test_pending := test_pending | writes[0].kind = WRITE_USED_IDX;
  readback_pending := readback_pending | writes[0].kind = WRITE_AVAIL_EVENT & !BUG_NO_READBACK;
  for i : 0..WRITE_DEPTH-2 do
    if i + 1 < write_count then
      writes[i] := writes[i + 1];
    endif;
  endfor;
  write_count := write_count - 1;
  clear writes[write_count];
  acks := acks - 1;
end;

-- =============================================================================
-- Event test and avail-index read-back
-- =============================================================================

rule "completion issues a used_event read" test_pending & !event_read.valid
  & (BUG_UNACKED_INDEX | !used_idx_queued()) ==> begin
  event_read.valid := true;
  event_read.value := used;
  test_pending := false;
end;

-- The host returns used_event and the test runs in one step. A later test
-- only delays the MSI-X, which the driver can take at any time anyway.
rule "completion tests the event index" event_read.valid ==> begin
  if need_event(used_event, event_read.value, tested) then
    interrupts := interrupts + 1;
  endif;
  tested := event_read.value;
  clear event_read;
end;

rule "completion issues an avail idx read" readback_pending & !avail_read ==> begin
  avail_read := true;
  readback_pending := false;
end;

rule "completion hands on the read-back" avail_read & !readback.valid ==> begin
  readback.valid := true;
  readback.value := avail_idx;
  avail_read := false;
end;

rule "finished" quiescent() & published = TOTAL & used_idx = last_used ==> begin
end;

-- =============================================================================
-- Start state and properties
-- =============================================================================

startstate "queue enabled, 65534 packets done" begin
  clear desc;
  clear avail_ring;
  clear used_ring;
  clear busy;
  clear head_at;
  clear doorbells;
  clear entries;
  clear slots;
  clear slot_of;
  clear tags;
  clear cq;
  clear writes;
  avail_idx := START;
  used_idx := START;
  used_event := START;
  avail_event := START;
  last_used := START;
  known := START;
  next := START;
  used := START;
  tested := START;
  head_pos := START;
  walk_pos := START;
  driver := DRIVER_RUN;
  published := 0;
  interrupts := 0;
  sent := 0;
  pending := false;
  held := false;
  db_count := 0;
  clear readback;
  clear idle;
  clear event_read;
  cq_first := 0;
  cq_count := 0;
  write_count := 0;
  acks := 0;
  test_pending := false;
  readback_pending := false;
  avail_read := false;
end;

invariant "no lost doorbell" quiescent() -> sent = published;

invariant "no lost interrupt" quiescent() -> used_idx = last_used;

-- A slot left valid past its last position would hit again 65536 positions later.
invariant "slot invalidated after its window" BUG_NO_SLOT_INDEX
  | forall s : slot_t do
      (slots[s].state = SLOT_FILLING | slots[s].state = SLOT_VALID)
      -> sub16(sub16(slots[s].known, 1), walk_pos) < SIZE
    endforall;

invariant "known index never passes the driver"
  sub16(avail_idx, known) <= SIZE & sub16(known, next) <= SIZE;
