-- =============================================================================
-- slots.m   Descriptor slots shared by head stage and walker
-- =============================================================================

const
  PACKETS : 3;
  BLOCKS  : 4;
  CHAIN   : 2;        -- blocks a packet's chain passes through
  SLOTS   : 3;
  SPARE   : 2;        -- the last slot, kept for walker misses

  -- broken variants for make model
  BUG_TAKE_QUIET : false;
  BUG_NO_SPARE   : false;

type
  packet_t   : 0..PACKETS-1;
  position_t : 0..PACKETS;
  block_t    : 0..BLOCKS-1;
  link_t     : 0..BLOCKS;     -- BLOCKS ends the chain
  step_t     : 0..CHAIN-1;
  slot_t     : 0..SLOTS-1;

var
  chain      : array [packet_t] of array [step_t] of link_t;
  slots      : array [slot_t] of record
                 state  : enum { SLOT_EMPTY, SLOT_FILLING, SLOT_VALID, SLOT_DROPPED };
                 block  : block_t;
                 walker : boolean;     -- read on a walker miss, no head-stage hit since
                 reader : packet_t;
               end;
  prefetched : array [packet_t] of record valid : boolean; slot : slot_t; end;
  head_pos   : position_t;
  walk_pos   : position_t;
  walk_step  : step_t;

-- =============================================================================
-- Functions
-- =============================================================================

function holds(s : slot_t; b : link_t) : boolean; begin
  return (slots[s].state = SLOT_FILLING | slots[s].state = SLOT_VALID) & slots[s].block = b;
end;

function cached(b : link_t) : boolean; begin
  return exists s : slot_t do holds(s, b) endexists;
end;

-- A slot is pinned from the head-stage lookup of a packet until the walker
-- has finished that packet.
function pinned(s : slot_t) : boolean; begin
  return exists p : packet_t do
    p >= walk_pos & p < head_pos & prefetched[p].valid & prefetched[p].slot = s
  endexists;
end;

-- The walker's own slots stay out of the head stage's reach until the packet
-- that read them is finished, as the run's epoch keeps them in the RTL. A pin
-- on an empty slot holds nothing.
function head_may_take(s : slot_t) : boolean; begin
  return s != SPARE & (slots[s].state = SLOT_EMPTY | slots[s].state = SLOT_VALID)
       & (slots[s].state = SLOT_EMPTY | !pinned(s))
       & !(slots[s].state != SLOT_EMPTY & slots[s].walker & slots[s].reader = walk_pos);
end;

function walker_may_take(s : slot_t) : boolean; begin
  return (slots[s].state = SLOT_EMPTY | slots[s].state = SLOT_VALID)
       & (BUG_TAKE_QUIET
          | s = SPARE & !BUG_NO_SPARE
          | s != SPARE & (slots[s].state = SLOT_EMPTY | !pinned(s) | slots[s].walker));
end;

function current_block() : link_t; begin
  return chain[walk_pos][walk_step];
end;

-- =============================================================================
-- Head stage
-- =============================================================================

-- A hit on the spare slot pins nothing, so that the walker can always take it.
ruleset s : slot_t do
  rule "head stage hits a slot" head_pos < PACKETS & holds(s, chain[head_pos][0]) ==> begin
    if s != SPARE then
      prefetched[head_pos].valid := true;
      prefetched[head_pos].slot := s;
      slots[s].walker := false;
      slots[s].reader := 0;
    endif;
    head_pos := head_pos + 1;
  end;

  rule "head stage reads into a free slot" head_pos < PACKETS & !cached(chain[head_pos][0])
    & head_may_take(s) ==> begin
    slots[s].state := SLOT_FILLING;
    slots[s].block := chain[head_pos][0];
    slots[s].walker := false;
    slots[s].reader := 0;
    prefetched[head_pos].valid := true;
    prefetched[head_pos].slot := s;
    head_pos := head_pos + 1;
  end;
end;

-- A lookup outside the window of a filling slot reads the block into a free
-- slot and drops the one that it hit. The window is not modelled, so any hit
-- on a filling slot may do so.
ruleset s : slot_t; r : slot_t do
  rule "head stage moves a filling block" head_pos < PACKETS
    & slots[s].state = SLOT_FILLING & slots[s].block = chain[head_pos][0]
    & head_may_take(r) ==> begin
    slots[s].state := SLOT_DROPPED;
    slots[s].walker := false;
    slots[s].reader := 0;
    slots[r].state := SLOT_FILLING;
    slots[r].block := chain[head_pos][0];
    slots[r].walker := false;
    slots[r].reader := 0;
    prefetched[head_pos].valid := true;
    prefetched[head_pos].slot := r;
    head_pos := head_pos + 1;
  end;
end;

rule "head stage finds no free slot" head_pos < PACKETS & !cached(chain[head_pos][0])
  & !(exists s : slot_t do head_may_take(s) endexists) ==> begin
  head_pos := head_pos + 1;
end;

ruleset s : slot_t do
  rule "host fills a slot" slots[s].state = SLOT_FILLING ==> begin
    slots[s].state := SLOT_VALID;
  end;

  rule "host ends a dropped read" slots[s].state = SLOT_DROPPED ==> begin
    clear slots[s];
  end;
end;

-- =============================================================================
-- Walker
-- =============================================================================

rule "walker takes a descriptor" walk_pos < head_pos
  & exists s : slot_t do slots[s].state = SLOT_VALID & slots[s].block = current_block() endexists ==> begin
  if walk_step = CHAIN - 1 then
    walk_step := 0;
    walk_pos := walk_pos + 1;
  elsif chain[walk_pos][walk_step + 1] = BLOCKS then
    walk_step := 0;
    walk_pos := walk_pos + 1;
  else
    walk_step := walk_step + 1;
  endif;
end;

ruleset s : slot_t do
  rule "walker reads a missing block" walk_pos < head_pos & !cached(current_block())
    & walker_may_take(s) ==> begin
    assert walk_step != 0 | !prefetched[walk_pos].valid "prefetched block read again";
    slots[s].state := SLOT_FILLING;
    slots[s].block := current_block();
    slots[s].walker := true;
    slots[s].reader := walk_pos;
  end;
end;

rule "finished" walk_pos = PACKETS ==> begin
end;

-- =============================================================================
-- Start states
-- =============================================================================

-- Every packet starts in one block and may pass into a second.
ruleset h0 : block_t; n0 : link_t; h1 : block_t; n1 : link_t; h2 : block_t; n2 : link_t do
  startstate "chains chosen" begin
    chain[0][0] := h0;
    chain[0][1] := n0;
    chain[1][0] := h1;
    chain[1][1] := n1;
    chain[2][0] := h2;
    chain[2][1] := n2;
    clear slots;
    clear prefetched;
    head_pos := 0;
    walk_pos := 0;
    walk_step := 0;
  end;
end;
