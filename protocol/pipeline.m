-- =============================================================================
-- pipeline.m   Completion and run-state pipeline, cycle by cycle
-- =============================================================================

const
  QUEUES      : 2;
  PACKETS     : 3;        -- packets of each queue
  START       : 65535;    -- used index at start, so the run crosses the wrap
  CQ_ENTRIES  : 3;
  BATCH_MAX   : 2;        -- stands for the 16 elements of a line
  WRITE_DEPTH : 4;
  EVENT_TAGS  : 1;

  -- broken variants for make model
  BUG_ONE_FORWARD   : false;
  BUG_CAM_ONLY      : false;
  BUG_TEST_UNACKED  : false;
  BUG_NO_RETEST     : false;
  BUG_S_ON_MSIX     : false;

type
  index_t  : 0..65535;
  queue_t  : 0..QUEUES-1;
  count_t  : 0..PACKETS;
  cq_t     : 0..CQ_ENTRIES-1;
  tag_t    : 0..EVENT_TAGS-1;
  stage_t  : 0..1;
  op_t     : enum { OP_NONE, OP_USED_ADD, OP_READ };
  result_t : record valid : boolean; queue : queue_t; value : index_t; end;

var
  -- completion queue, oldest entry first
  cq          : array [cq_t] of record queue : queue_t; done : boolean; end;
  cq_count    : 0..CQ_ENTRIES;
  allocated   : array [queue_t] of count_t;

  -- run-state port, data two cycles after the read is issued
  run_state   : array [queue_t] of index_t;
  stages      : array [stage_t] of record
                  op : op_t; queue : queue_t; count : 0..BATCH_MAX;
                  sampled : index_t; expected : index_t;
                end;
  forward     : array [0..1] of result_t;   -- results of the last two cycles
  retired     : array [queue_t] of index_t;

  -- host writes, sent ones first
  writes      : array [0..WRITE_DEPTH-1] of record
                  sent : boolean; used_idx : boolean; queue : queue_t; value : index_t;
                end;
  write_count : 0..WRITE_DEPTH;
  acked       : array [queue_t] of index_t;

  -- event test
  test_pending : array [queue_t] of boolean;
  tags        : array [tag_t] of record busy : boolean; issued : boolean; queue : queue_t; recorded : index_t; end;
  tested      : array [queue_t] of index_t;
  interrupts  : array [queue_t] of count_t;

-- =============================================================================
-- Functions
-- =============================================================================

function sub16(a : index_t; b : index_t) : index_t; begin
  return (a - b + 65536) % 65536;
end;

function need_event(event : index_t; new : index_t; old : index_t) : boolean; begin
  return sub16(sub16(new, event), 1) < sub16(new, old);
end;

function write_waits(q : queue_t) : boolean; begin
  return exists w : 0..WRITE_DEPTH-1 do
    w < write_count & writes[w].used_idx & writes[w].queue = q
  endexists;
end;

function op_waits(q : queue_t) : boolean; begin
  return exists s : stage_t do stages[s].op != OP_NONE & stages[s].queue = q endexists;
end;

function tag_waits(q : queue_t) : boolean; begin
  return exists t : tag_t do tags[t].busy & tags[t].queue = q endexists;
end;

function writes_reserved() : 0..WRITE_DEPTH+4; begin
  return write_count + 2 * ((stages[0].op = OP_USED_ADD ? 1 : 0)
                          + (stages[1].op = OP_USED_ADD ? 1 : 0));
end;

function finished() : boolean; begin
  return cq_count = 0 & write_count = 0
       & (forall q : queue_t do allocated[q] = PACKETS & !test_pending[q] endforall)
       & (forall s : stage_t do stages[s].op = OP_NONE endforall)
       & (forall t : tag_t do !tags[t].busy endforall);
end;

-- =============================================================================
-- One clk cycle
-- =============================================================================

-- Inputs of the cycle: a walker allocation, a transmit completion, the host
-- write port, a write acknowledge and the return of one used_event read.
ruleset alloc : 0..QUEUES; done : 0..CQ_ENTRIES; host : 0..3; ret : 0..2; answer : tag_t do
rule "cycle"
  (alloc = 0 | allocated[alloc - 1] < PACKETS & cq_count < CQ_ENTRIES)
  & (done = CQ_ENTRIES | done < cq_count & !cq[done].done)
  & (ret = 0 | tags[answer].issued)
==>
var n : 0..BATCH_MAX; w : 0..WRITE_DEPTH; q : queue_t; base : index_t; free_tag : boolean;
    row : array [queue_t] of index_t;
begin
  -- A read issued in the cycle of a write to its row returns the old row.
  row := run_state;

  -- used_event read returns
  if ret != 0 then
    alias tag : tags[answer] do
      q := tag.queue;
      -- ret 1: the driver has armed used_event at the old index
      if need_event((ret = 1) ? tested[q] : tag.recorded, tag.recorded, tested[q]) then
        assert sub16(acked[q], tag.recorded) < 32768 "MSI-X ahead of its used index";
        interrupts[q] := interrupts[q] + 1;
        tested[q] := tag.recorded;
      elsif !BUG_S_ON_MSIX then
        tested[q] := tag.recorded;
      endif;
      if BUG_NO_RETEST then
        test_pending[q] := false;
      endif;
      clear tag;
    endalias;
  endif;

  -- host write port and acknowledges
  if host >= 2 & write_count > 0 & writes[0].sent then
    if writes[0].used_idx then
      test_pending[writes[0].queue] := true;
      acked[writes[0].queue] := writes[0].value;
    endif;
    for w : 0..WRITE_DEPTH-2 do
      writes[w] := writes[w + 1];
    endfor;
    write_count := write_count - 1;
    clear writes[write_count];
  endif;
  if host % 2 = 1 then
    w := 0;
    while w < write_count & writes[w].sent do
      w := w + 1;
    endwhile;
    if w < write_count then
      writes[w].sent := true;
    endif;
  endif;

  -- read data: increment after the forwarding mux
  alias op : stages[1] do
    if op.op != OP_NONE then
      base := op.sampled;
      if forward[1].valid & forward[1].queue = op.queue & !BUG_ONE_FORWARD then
        base := forward[1].value;
      endif;
      if forward[0].valid & forward[0].queue = op.queue then
        base := forward[0].value;
      endif;
      forward[1] := forward[0];
      if op.op = OP_USED_ADD then
        base := (base + op.count) % 65536;
        assert base = op.expected "used index is not the count of retired elements";
        run_state[op.queue] := base;
        forward[0].valid := true;
        forward[0].queue := op.queue;
        forward[0].value := base;
        writes[write_count].queue := op.queue;
        writes[write_count].value := base;
        writes[write_count].sent := false;
        writes[write_count].used_idx := false;
        writes[write_count + 1] := writes[write_count];
        writes[write_count + 1].used_idx := true;
        write_count := write_count + 2;
      else
        clear forward[0];
        for t : tag_t do
          if tags[t].busy & !tags[t].issued & tags[t].queue = op.queue then
            tags[t].issued := true;
            tags[t].recorded := base;
          endif;
        endfor;
      endif;
    else
      forward[1] := forward[0];
      clear forward[0];
    endif;
  endalias;
  stages[1] := stages[0];
  clear stages[0];

  -- retire a batch, else start an event test
  n := 0;
  while n < BATCH_MAX & n < cq_count & cq[n].done & cq[n].queue = cq[0].queue do
    n := n + 1;
  endwhile;
  if writes_reserved() + 2 > WRITE_DEPTH then
    n := 0;
  endif;
  if n > 0 then
    q := cq[0].queue;
    stages[0].op := OP_USED_ADD;
    stages[0].queue := q;
    stages[0].count := n;
    stages[0].sampled := row[q];
    retired[q] := (retired[q] + n) % 65536;
    stages[0].expected := retired[q];
    for c : cq_t do
      if c + n < cq_count then
        cq[c] := cq[c + n];
      endif;
    endfor;
    cq_count := cq_count - n;
    for c : cq_t do
      if c >= cq_count then
        clear cq[c];
      endif;
    endfor;
  else
    free_tag := exists t : tag_t do !tags[t].busy endexists;
    for r : queue_t do
      if free_tag & test_pending[r] & !tag_waits(r)
         & (BUG_TEST_UNACKED | !write_waits(r) & (BUG_CAM_ONLY | !op_waits(r))) then
        stages[0].op := OP_READ;
        stages[0].queue := r;
        stages[0].sampled := row[r];
        test_pending[r] := false;
        for t : tag_t do
          if free_tag & !tags[t].busy then
            tags[t].busy := true;
            tags[t].issued := false;
            tags[t].queue := r;
            free_tag := false;
          endif;
        endfor;
      endif;
    endfor;
  endif;

  -- completions and allocations arrive last, so they retire next cycle
  if done < CQ_ENTRIES then
    cq[done - n].done := true;
  endif;
  if alloc > 0 then
    cq[cq_count].queue := alloc - 1;
    cq[cq_count].done := false;
    cq_count := cq_count + 1;
    allocated[alloc - 1] := allocated[alloc - 1] + 1;
  endif;
end;
end;

-- =============================================================================
-- Start state and properties
-- =============================================================================

startstate "queues enabled" begin
  clear cq;
  cq_count := 0;
  clear stages;
  clear forward;
  clear writes;
  write_count := 0;
  clear test_pending;
  clear tags;
  clear allocated;
  clear interrupts;
  for q : queue_t do
    run_state[q] := START;
    retired[q] := START;
    acked[q] := START;
    tested[q] := START;
  endfor;
end;

invariant "every acknowledged index is tested"
  finished() -> forall q : queue_t do tested[q] = acked[q] & acked[q] = retired[q] endforall;

liveness "no deadlock" finished();
