-- Inshore-LSQ message model: the LSQ as one agent between the execute unit,
-- the ROB, the L1 and a second core whose writes arrive as snoops.

const
  OPS: 3;                 -- core 0 program length, ROB IDs 0..OPS-1
  REMOTE_OPS: 2;          -- second core program length
  LQ_SIZE: 2;
  SQ_SIZE: 2;
  TAGS: 2;
  BARRIERS: 4;
  TESTS: 13;
  SQUASHES: 1;            -- wrong-path squashes the ROB may add per run
  INIT: OPS + REMOTE_OPS; -- source of a value read before any write

  -- Rule switches. Each is true for the rule as the model recommends it;
  -- setting one false brings back the counterexample that motivated it.
  ATOMIC_WAITS_FOR_DATA: true;
  RECORD_BEFORE_OWN_OP: true;

type
  OpId: 0..OPS-1;
  Ptr: 0..OPS;
  RemoteId: 0..REMOTE_OPS-1;
  RemotePc: 0..REMOTE_OPS;
  Addr: 0..1;
  TestId: 0..TESTS-1;
  LqIndex: 0..LQ_SIZE-1;
  SqIndex: 0..SQ_SIZE-1;
  Tag: 0..TAGS-1;
  BarrierIndex: 0..BARRIERS-1;
  BarrierCount: 0..BARRIERS;
  TagCount: 0..TAGS;
  Seq: 0..OPS;

  -- store identities: core 0 op i is i, remote op j is OPS + j
  Source: 0..OPS+REMOTE_OPS;
  CoPosition: 0..OPS+REMOTE_OPS;

  OpKind: enum { K_NONE, K_LD, K_ST, K_AMO, K_LR, K_SC, K_FENCE };
  OpState: enum { O_IDLE, O_SENT, O_DONE };
  LoadState: enum { L_IN_FLIGHT, L_PERFORMED };

  Op: record
    kind: OpKind;
    addr: Addr;
    aq: boolean;
    rl: boolean;
    pr: boolean; pw: boolean; sr: boolean; sw: boolean;
  end;

  RemoteOp: record
    kind: OpKind;
    addr: Addr;
  end;

  LqEntry: record
    valid: boolean;
    op: OpId;
    addr: Addr;
    state: LoadState;
    snooped: boolean;
    replay: boolean;
    hit: boolean;
    value: Source;
  end;

  SqEntry: record
    valid: boolean;
    op: OpId;
    addr: Addr;
    atomic: boolean;
    data: boolean;
    committed: boolean;
    pushed: boolean;
    issued: boolean;
    acked: boolean;
    lost: boolean;
    tag: Tag;
  end;

  Barrier: record
    op: OpId;
    before: boolean;
    pw: boolean;
    sr: boolean;
    pushed: boolean;
    b: Seq;
  end;

  Drain: record
    valid: boolean;
    op: OpId;
    addr: Addr;
    atomic: boolean;
    performed: boolean;
  end;

var
  test: TestId;
  program: array [OpId] of Op;
  remote: array [RemoteId] of RemoteOp;

  -- execute unit and ROB
  state: array [OpId] of OpState;
  addr_sent: array [OpId] of boolean;
  data_sent: array [OpId] of boolean;
  record_sent: array [OpId] of boolean;
  full_flushed: array [OpId] of boolean;
  read_value: array [OpId] of Source;
  retired: array [OpId] of boolean;
  ptr: Ptr;
  flush_pending: boolean;
  flush_rob: OpId;
  squashes_left: 0..SQUASHES;

  -- LSQ tables
  lq: array [LqIndex] of LqEntry;
  sq: array [SqIndex] of SqEntry;
  coq: array [Seq] of SqIndex;
  coq_head: Seq;
  coq_tail: Seq;
  barrier: array [BarrierIndex] of Barrier;
  barriers: BarrierCount;
  tag_used: array [Tag] of boolean;
  tag_entry: array [Tag] of SqIndex;

  -- L1 and memory
  drain: array [Tag] of Drain;
  memory: array [Addr] of Source;
  co_position: array [Source] of CoPosition;
  co_count: array [Addr] of CoPosition;
  last_drained: array [Addr] of Source;
  last_performed: array [Addr] of Source;

  -- second core
  remote_pc: RemotePc;
  remote_value: array [RemoteId] of Source;

  -- CTRL drain_single on the ring, its core-side copy, and the tags that were
  -- busy when the copy was last set (for the check only)
  single_ring: boolean;
  single_core: boolean;
  earlier_drain: array [Tag] of boolean;

-- helpers

function is_read(k: OpKind): boolean;
begin
  return k = K_LD | k = K_LR | k = K_AMO;
end;

function is_write(k: OpKind): boolean;
begin
  return k = K_ST | k = K_SC | k = K_AMO;
end;

function is_load(k: OpKind): boolean;
begin
  return k = K_LD | k = K_LR;
end;

function is_atomic(k: OpKind): boolean;
begin
  return k = K_SC | k = K_AMO;
end;

function has_record(i: OpId): boolean;
begin
  return program[i].kind = K_FENCE | program[i].aq | program[i].rl;
end;

function records_done_before(i: OpId): boolean;
begin
  return forall j: OpId do j < i -> (!has_record(j) | record_sent[j]) end;
end;

function own_record_done(i: OpId): boolean;
begin
  return !RECORD_BEFORE_OWN_OP | !has_record(i) | record_sent[i];
end;

function lq_free(): 0..LQ_SIZE;
var n: 0..LQ_SIZE;
begin
  n := 0;
  for e: LqIndex do if !lq[e].valid then n := n + 1; end; end;
  return n;
end;

function sq_free(): 0..SQ_SIZE;
var n: 0..SQ_SIZE;
begin
  n := 0;
  for e: SqIndex do if !sq[e].valid then n := n + 1; end; end;
  return n;
end;

function tags_busy(): boolean;
begin
  return exists t: Tag do tag_used[t] end;
end;

function tags_in_use(): TagCount;
var n: TagCount;
begin
  n := 0;
  for t: Tag do if tag_used[t] then n := n + 1; end; end;
  return n;
end;

-- a load with ROB ID i waits behind an unfinished barrier whose successor set holds R
function load_held(i: OpId): boolean;
begin
  for k: BarrierIndex do
    if k < barriers & barrier[k].sr then
      if barrier[k].pushed then return true; end;
      if barrier[k].before & i >= barrier[k].op then return true; end;
      if !barrier[k].before & i > barrier[k].op then return true; end;
    end;
  end;
  return false;
end;

procedure clear_lq(e: LqIndex);
begin
  lq[e].valid := false;
  undefine lq[e].op; undefine lq[e].addr; undefine lq[e].state;
  undefine lq[e].snooped; undefine lq[e].replay; undefine lq[e].hit;
  undefine lq[e].value;
end;

procedure clear_sq(e: SqIndex);
begin
  sq[e].valid := false;
  undefine sq[e].op; undefine sq[e].addr; undefine sq[e].atomic;
  undefine sq[e].data; undefine sq[e].committed; undefine sq[e].pushed;
  undefine sq[e].issued; undefine sq[e].acked; undefine sq[e].lost;
  undefine sq[e].tag;
end;

procedure pop_barrier();
begin
  for k: BarrierIndex do
    if k + 1 < barriers then barrier[k] := barrier[k + 1]; end;
  end;
  barriers := barriers - 1;
  undefine barrier[barriers];
end;

procedure add_barrier(r: OpId; before: boolean; pw: boolean; sr: boolean);
begin
  if barriers = BARRIERS then error "barrier FIFO overflow"; end;
  barrier[barriers].op := r;
  barrier[barriers].before := before;
  barrier[barriers].pw := pw;
  barrier[barriers].sr := sr;
  barrier[barriers].pushed := false;
  undefine barrier[barriers].b;
  barriers := barriers + 1;
end;

procedure push_coq(e: SqIndex);
begin
  if coq_tail = OPS then error "commit-order queue overflow"; end;
  coq[coq_tail] := e;
  coq_tail := coq_tail + 1;
end;

-- barriers are pushed in FIFO order when the pointer reaches (before r)
-- or passes (after r) their operation
procedure push_barriers();
var stop: boolean;
begin
  stop := false;
  for k: BarrierIndex do
    if !stop & k < barriers & !barrier[k].pushed then
      if (barrier[k].before & barrier[k].op <= ptr)
         | (!barrier[k].before & barrier[k].op < ptr) then
        barrier[k].pushed := true;
        barrier[k].b := coq_tail;
      else
        stop := true;
      end;
    end;
  end;
end;

procedure flush_request(r: OpId);
begin
  if flush_pending then
    if r < flush_rob then flush_rob := r; end;
  else
    flush_pending := true;
    flush_rob := r;
  end;
end;

-- ROB side: a flush is accepted only for an operation not yet retired
procedure rob_receive_flush(r: OpId);
begin
  if retired[r] then error "flush of a retired operation"; end;
  flush_request(r);
end;

-- execute unit side: load results
procedure eu_receive_result(i: OpId; replay: boolean; value: Source);
begin
  if state[i] != O_SENT | !is_load(program[i].kind) then
    error "result for an operation that is not waiting for one";
  end;
  if replay then
    state[i] := O_IDLE;
    addr_sent[i] := false;
    undefine read_value[i];
  else
    state[i] := O_DONE;
    read_value[i] := value;
  end;
end;

-- L1 side: a drain arrives with a tag
procedure l1_receive_drain(t: Tag; e: SqIndex);
var a: Addr;
begin
  if drain[t].valid then error "drain on a tag already in use at the L1"; end;
  if !sq[e].data then error "drain of a store without its data"; end;
  a := sq[e].addr;
  if !isundefined(last_drained[a]) then
    if sq[e].op <= last_drained[a] then error "drain out of program order"; end;
  end;
  last_drained[a] := sq[e].op;
  drain[t].valid := true;
  drain[t].op := sq[e].op;
  drain[t].addr := a;
  drain[t].atomic := sq[e].atomic;
  drain[t].performed := false;
end;

-- LSQ message handlers

procedure lsq_load(i: OpId);
var a: Addr;
    youngest: SqIndex;
    found: boolean;
    replay: boolean;
    hit: boolean;
    value: Source;
    victim: OpId;
    victim_found: boolean;
    slot: LqIndex;
begin
  a := program[i].addr;
  if exists e: LqIndex do lq[e].valid & lq[e].op = i end then
    error "load transfer for a load that holds a queue entry";
  end;
  replay := load_held(i);

  -- forwarding search
  found := false;
  for e: SqIndex do
    if sq[e].valid & sq[e].addr = a & (sq[e].committed | sq[e].pushed | sq[e].op < i) then
      if !found then
        youngest := e; found := true;
      elsif sq[e].op > sq[youngest].op then
        youngest := e;
      end;
    end;
  end;
  hit := false;
  if found then
    if sq[youngest].data & !sq[youngest].atomic & !sq[youngest].lost then
      hit := true;
      value := sq[youngest].op;
    else
      replay := true;
    end;
  else
    value := memory[a];
  end;

  -- load-load check
  victim_found := false;
  for e: LqIndex do
    if lq[e].valid & lq[e].op > i & lq[e].addr = a
       & lq[e].state = L_PERFORMED & lq[e].snooped then
      if !victim_found | lq[e].op < victim then
        victim := lq[e].op; victim_found := true;
      end;
    end;
  end;
  if victim_found then rob_receive_flush(victim); end;

  -- allocation, one entry kept for the ROB head
  if lq_free() = 0 | (lq_free() = 1 & i != ptr) then replay := true; end;

  if replay then
    eu_receive_result(i, true, 0);
  else
    slot := 0;
    for e: LqIndex do if !lq[e].valid then slot := e; end; end;
    lq[slot].valid := true;
    lq[slot].op := i;
    lq[slot].addr := a;
    lq[slot].state := L_IN_FLIGHT;
    lq[slot].snooped := false;
    lq[slot].replay := false;
    lq[slot].hit := hit;
    lq[slot].value := value;
  end;
end;

procedure lsq_store(i: OpId);
var a: Addr;
    victim: OpId;
    victim_found: boolean;
    slot: SqIndex;
begin
  a := program[i].addr;
  if exists e: SqIndex do sq[e].valid & sq[e].op = i & !sq[e].committed end then
    error "store transfer for a store that holds a queue entry";
  end;

  -- store search
  victim_found := false;
  for e: LqIndex do
    if lq[e].valid & lq[e].op > i & lq[e].addr = a then
      if lq[e].state = L_IN_FLIGHT then
        lq[e].replay := true;
      elsif !victim_found | lq[e].op < victim then
        victim := lq[e].op; victim_found := true;
      end;
    end;
  end;

  if sq_free() = 0 | (sq_free() = 1 & i != ptr) then
    full_flushed[i] := true;
    rob_receive_flush(i);
  else
    if victim_found then rob_receive_flush(victim); end;
    slot := 0;
    for e: SqIndex do if !sq[e].valid then slot := e; end; end;
    sq[slot].valid := true;
    sq[slot].op := i;
    sq[slot].addr := a;
    sq[slot].atomic := is_atomic(program[i].kind);
    sq[slot].data := false;
    sq[slot].committed := false;
    sq[slot].pushed := false;
    sq[slot].issued := false;
    sq[slot].acked := false;
    sq[slot].lost := false;
  end;
end;

procedure lsq_store_data(i: OpId);
var matched: boolean;
begin
  matched := false;
  for e: SqIndex do
    if sq[e].valid & sq[e].op = i & !sq[e].committed then
      if sq[e].data then error "second data transfer for a store"; end;
      sq[e].data := true;
      matched := true;
    end;
  end;
  if !matched & !full_flushed[i] then
    error "data transfer for a store that was neither allocated nor flushed";
  end;
end;

procedure lsq_record(r: OpId);
begin
  if BARRIERS - barriers < 2 then error "record while the fence port is not ready"; end;
  if program[r].kind = K_FENCE then
    add_barrier(r, false, program[r].pw, program[r].sr);
  elsif program[r].rl then
    -- release, alone or with acquire: RW/RW before r, then W/R or RW/RW after r.
    -- Only P has W and S has R matter here, so both after-barriers look alike.
    add_barrier(r, true, true, true);
    add_barrier(r, false, true, true);
  else
    add_barrier(r, false, true, true);
  end;
  push_barriers();
end;

procedure lsq_snoop(a: Addr);
begin
  for e: LqIndex do
    if lq[e].valid & lq[e].addr = a then
      if lq[e].state = L_PERFORMED then
        lq[e].snooped := true;
      else
        lq[e].replay := true;
      end;
    end;
  end;
  for e: SqIndex do
    if sq[e].valid & sq[e].issued & sq[e].addr = a then
      sq[e].lost := true;
    end;
  end;
end;

procedure lsq_retire(r: OpId);
begin
  for e: SqIndex do
    if sq[e].valid & sq[e].op = r & !sq[e].committed then
      sq[e].committed := true;
      if !sq[e].pushed then
        if sq[e].atomic then error "atomic retired before it was pushed"; end;
        push_coq(e);
        sq[e].pushed := true;
      end;
    end;
  end;
  for e: LqIndex do
    if lq[e].valid & lq[e].op = r then
      if lq[e].state != L_PERFORMED then error "load retired while in flight"; end;
      clear_lq(e);
    end;
  end;
  push_barriers();
end;

procedure lsq_ack(t: Tag);
var e: SqIndex;
begin
  if !tag_used[t] then error "acknowledgement for a free tag"; end;
  e := tag_entry[t];
  if !sq[e].valid | !sq[e].issued | sq[e].acked then
    error "acknowledgement for an entry that is not draining";
  end;
  sq[e].acked := true;
  tag_used[t] := false;
  undefine tag_entry[t];
  earlier_drain[t] := false;
end;

procedure lsq_squash(q: OpId);
var k: BarrierIndex;
begin
  for e: LqIndex do
    if lq[e].valid & lq[e].op >= q then clear_lq(e); end;
  end;
  for e: SqIndex do
    if sq[e].valid & !sq[e].committed & !sq[e].pushed & sq[e].op >= q then clear_sq(e); end;
  end;
  k := 0;
  while k < barriers do
    if !barrier[k].pushed & barrier[k].op >= q then
      -- records are in program order, so the rest are covered too
      while barriers > k do
        barriers := barriers - 1;
        undefine barrier[barriers];
      end;
    else
      k := k + 1;
    end;
  end;
end;

-- checks at the end of a run

function co_of(s: Source): CoPosition;
begin
  if s = OPS + REMOTE_OPS then return 0; end;
  return co_position[s];
end;

function coherent(): boolean;
var a: Addr;
    v: Source;
    youngest_write: OpId;
    found: boolean;
begin
  for i: OpId do
    if is_read(program[i].kind) then
      a := program[i].addr;
      v := read_value[i];
      if v < OPS then
        if v >= i then return false; end;
        if program[v].addr != a then return false; end;
      end;
      found := false;
      for j: OpId do
        if j < i & is_write(program[j].kind) & program[j].addr = a then
          youngest_write := j; found := true;
        end;
      end;
      if found then
        if v != youngest_write & co_of(v) <= co_of(youngest_write) then return false; end;
      end;
      for j: OpId do
        if j < i & is_read(program[j].kind) & program[j].addr = a then
          if co_of(v) < co_of(read_value[j]) then return false; end;
        end;
        if j > i & is_write(program[j].kind) & program[j].addr = a then
          if co_of(v) >= co_of(j) then return false; end;
        end;
      end;
    end;
  end;
  return true;
end;

function forbidden(): boolean;
begin
  switch test
  case 0: return read_value[2] = INIT & remote_value[1] = INIT;
  case 1: return read_value[0] = OPS + 1 & read_value[2] = INIT;
  case 2: return remote_value[0] = 2 & remote_value[1] = INIT;
  case 3: return read_value[0] = OPS & read_value[1] = INIT;
  case 4: return false;
  case 5: return read_value[0] = OPS + 1 & read_value[1] = INIT;
  case 6: return remote_value[0] = 1 & remote_value[1] = INIT;
  case 7: return read_value[0] = OPS + 1 & read_value[2] = INIT;
  case 8: return read_value[1] = INIT & remote_value[1] = INIT;
  case 9: return read_value[2] = INIT & remote_value[1] = INIT;
  case 10: return read_value[1] = INIT & remote_value[1] = INIT;
  case 11: return read_value[2] = INIT & remote_value[1] = INIT;
  case 12: return false;
  else return false;
  end;
end;

function finished(): boolean;
begin
  return ptr = OPS & remote_pc = REMOTE_OPS & coq_head = coq_tail & !tags_busy()
    & (forall e: SqIndex do !sq[e].valid end) & barriers = 0;
end;

-- programs

procedure set_op(i: OpId; k: OpKind; a: Addr);
begin
  program[i].kind := k;
  program[i].addr := a;
  program[i].aq := false; program[i].rl := false;
  program[i].pr := false; program[i].pw := false;
  program[i].sr := false; program[i].sw := false;
end;

procedure set_fence(i: OpId; pr: boolean; pw: boolean; sr: boolean; sw: boolean);
begin
  set_op(i, K_FENCE, 0);
  program[i].pr := pr; program[i].pw := pw;
  program[i].sr := sr; program[i].sw := sw;
end;

procedure set_remote(j: RemoteId; k: OpKind; a: Addr);
begin
  remote[j].kind := k;
  remote[j].addr := a;
end;

procedure load_test(t: TestId);
begin
  for i: OpId do set_op(i, K_NONE, 0); end;
  switch t
  case 0:
    -- store buffering: st x; fence rw,rw; ld y || st y; ld x
    set_op(0, K_ST, 0); set_fence(1, true, true, true, true); set_op(2, K_LD, 1);
    set_remote(0, K_ST, 1); set_remote(1, K_LD, 0);
  case 1:
    -- message passing, reader: ld y; fence r,r; ld x || st x; st y
    set_op(0, K_LD, 1); set_fence(1, true, false, true, false); set_op(2, K_LD, 0);
    set_remote(0, K_ST, 0); set_remote(1, K_ST, 1);
  case 2:
    -- message passing, writer: st x; fence w,w; st y || ld y; ld x
    set_op(0, K_ST, 0); set_fence(1, false, true, false, true); set_op(2, K_ST, 1);
    set_remote(0, K_LD, 1); set_remote(1, K_LD, 0);
  case 3:
    -- same-address loads: ld x; ld x || st x
    set_op(0, K_LD, 0); set_op(1, K_LD, 0);
    set_remote(0, K_ST, 0); set_remote(1, K_LD, 1);
  case 4:
    -- C1: st x; ld x; ld x || st x
    set_op(0, K_ST, 0); set_op(1, K_LD, 0); set_op(2, K_LD, 0);
    set_remote(0, K_ST, 0); set_remote(1, K_LD, 1);
  case 5:
    -- R5: amoswap.aq y; ld x || st x; st y
    set_op(0, K_AMO, 1); program[0].aq := true; set_op(1, K_LD, 0);
    set_remote(0, K_ST, 0); set_remote(1, K_ST, 1);
  case 6:
    -- release: st x; amoswap.rl y || ld y; ld x
    set_op(0, K_ST, 0); set_op(1, K_AMO, 1); program[1].rl := true;
    set_remote(0, K_LD, 1); set_remote(1, K_LD, 0);
  case 7:
    -- R4: amoswap x; fence r,rw; ld y || st y; st x
    set_op(0, K_AMO, 0); set_fence(1, true, false, true, true); set_op(2, K_LD, 1);
    set_remote(0, K_ST, 1); set_remote(1, K_ST, 0);
  case 8:
    -- C4: st x; lr.rl y || st y; ld x
    set_op(0, K_ST, 0); set_op(1, K_LR, 1); program[1].rl := true;
    set_remote(0, K_ST, 1); set_remote(1, K_LD, 0);
  case 9:
    -- C3: st x; fence w,r; amoswap y || st y; ld x
    set_op(0, K_ST, 0); set_fence(1, false, true, true, false); set_op(2, K_AMO, 1);
    set_remote(0, K_ST, 1); set_remote(1, K_LD, 0);
  case 10:
    -- R5: sc.rl x; lr.aq y || st y; ld x
    set_op(0, K_SC, 0); program[0].rl := true; set_op(1, K_LR, 1); program[1].aq := true;
    set_remote(0, K_ST, 1); set_remote(1, K_LD, 0);
  case 11:
    -- R3: st x; fence w,r; ld y || st y; ld x
    set_op(0, K_ST, 0); set_fence(1, false, true, true, false); set_op(2, K_LD, 1);
    set_remote(0, K_ST, 1); set_remote(1, K_LD, 0);
  case 12:
    -- two drains in flight: st x; st y; ld x || ld y; ld x
    set_op(0, K_ST, 0); set_op(1, K_ST, 1); set_op(2, K_LD, 0);
    set_remote(0, K_LD, 1); set_remote(1, K_LD, 0);
  end;
end;

ruleset t: TestId do
  startstate "litmus"
    test := t;
    load_test(t);
    for i: OpId do
      state[i] := O_IDLE;
      addr_sent[i] := false;
      data_sent[i] := false;
      record_sent[i] := false;
      full_flushed[i] := false;
      retired[i] := false;
      undefine read_value[i];
    end;
    ptr := 0;
    flush_pending := false;
    undefine flush_rob;
    squashes_left := SQUASHES;
    for e: LqIndex do clear_lq(e); end;
    for e: SqIndex do clear_sq(e); end;
    undefine coq;
    coq_head := 0;
    coq_tail := 0;
    undefine barrier;
    barriers := 0;
    for k: Tag do tag_used[k] := false; undefine tag_entry[k]; drain[k].valid := false;
      undefine drain[k].op; undefine drain[k].addr; undefine drain[k].atomic;
      undefine drain[k].performed; end;
    for a: Addr do memory[a] := INIT; co_count[a] := 0;
      undefine last_drained[a]; undefine last_performed[a]; end;
    undefine co_position;
    remote_pc := 0;
    undefine remote_value;
    single_ring := false;
    single_core := false;
    for k: Tag do earlier_drain[k] := false; end;
  end;
end;

-- execute unit: presents operations out of order, within the interface contract

ruleset i: OpId do
  rule "ld_ transfer"
    is_load(program[i].kind) & state[i] = O_IDLE & !retired[i]
    & records_done_before(i) & own_record_done(i)
  ==>
  begin
    state[i] := O_SENT;
    addr_sent[i] := true;
    lsq_load(i);
  end;

  rule "st_ transfer"
    (program[i].kind = K_ST | is_atomic(program[i].kind)) & !addr_sent[i] & !retired[i]
    & records_done_before(i) & own_record_done(i)
  ==>
  begin
    addr_sent[i] := true;
    state[i] := O_SENT;
    lsq_store(i);
  end;

  rule "sd_ transfer"
    (program[i].kind = K_ST | is_atomic(program[i].kind)) & addr_sent[i] & !data_sent[i]
  ==>
  begin
    data_sent[i] := true;
    lsq_store_data(i);
  end;

  rule "fence_ transfer"
    has_record(i) & !record_sent[i] & !retired[i] & records_done_before(i)
    & BARRIERS - barriers >= 2
  ==>
  begin
    record_sent[i] := true;
    lsq_record(i);
  end;
end;

-- LSQ internal steps

ruleset e: LqIndex do
  rule "load result"
    lq[e].valid & lq[e].state = L_IN_FLIGHT
  ==>
  var i: OpId;
  begin
    i := lq[e].op;
    if lq[e].replay then
      clear_lq(e);
      eu_receive_result(i, true, 0);
    else
      lq[e].state := L_PERFORMED;
      eu_receive_result(i, false, lq[e].value);
    end;
  end;
end;

ruleset e: SqIndex do
  rule "atomic push"
    sq[e].valid & sq[e].atomic & sq[e].op = ptr & !sq[e].pushed
    & (!ATOMIC_WAITS_FOR_DATA | sq[e].data)
  ==>
  begin
    push_barriers();
    push_coq(e);
    sq[e].pushed := true;
  end;

  rule "entry free after ack"
    sq[e].valid & sq[e].acked
  ==>
  begin
    clear_sq(e);
  end;
end;

rule "barrier completes"
  barriers > 0 & barrier[0].pushed & coq_head = barrier[0].b
  & (!barrier[0].pw | !tags_busy())
==>
begin
  pop_barrier();
end;

ruleset t: Tag do
  rule "drain issue"
    coq_head < coq_tail & !tag_used[t]
    & (forall u: Tag do u < t -> tag_used[u] end)
    & !(barriers > 0 & barrier[0].pushed & barrier[0].b <= coq_head)
    & !(exists u: Tag do tag_used[u] & sq[tag_entry[u]].addr = sq[coq[coq_head]].addr end)
    & !(single_core & tags_busy())
  ==>
  var e: SqIndex;
  begin
    e := coq[coq_head];
    if sq[e].issued then error "drain issued twice"; end;
    sq[e].issued := true;
    sq[e].tag := t;
    tag_used[t] := true;
    tag_entry[t] := e;
    undefine coq[coq_head];
    coq_head := coq_head + 1;
    l1_receive_drain(t, e);
  end;

  -- L1: the write becomes visible at some point before the ack
  rule "L1 performs drain"
    drain[t].valid & !drain[t].performed
  ==>
  var a: Addr;
      i: OpId;
  begin
    a := drain[t].addr;
    i := drain[t].op;
    if !isundefined(last_performed[a]) then
      if i <= last_performed[a] then error "stores to one address performed out of order"; end;
    end;
    last_performed[a] := i;
    if program[i].kind = K_AMO then read_value[i] := memory[a]; end;
    memory[a] := i;
    co_count[a] := co_count[a] + 1;
    co_position[i] := co_count[a];
    drain[t].performed := true;
  end;

  rule "L1 acknowledges"
    drain[t].valid & drain[t].performed
  ==>
  var i: OpId;
  begin
    i := drain[t].op;
    drain[t].valid := false;
    undefine drain[t].op; undefine drain[t].addr; undefine drain[t].atomic;
    undefine drain[t].performed;
    if is_atomic(program[i].kind) then
      if state[i] != O_SENT then error "atomic answer for an operation not waiting"; end;
      state[i] := O_DONE;
    end;
    lsq_ack(t);
  end;
end;

-- ROB: retire in order, squash on a flush or on a wrong path

rule "retire"
  ptr < OPS & !flush_pending
  & (program[ptr].kind = K_NONE
     | (program[ptr].kind = K_FENCE & record_sent[ptr])
     | (is_load(program[ptr].kind) & state[ptr] = O_DONE & own_record_done(ptr))
     | (program[ptr].kind = K_ST & addr_sent[ptr] & data_sent[ptr] & !full_flushed[ptr])
     | (is_atomic(program[ptr].kind) & state[ptr] = O_DONE))
  & (!has_record(ptr) | record_sent[ptr])
==>
var r: OpId;
begin
  r := ptr;
  retired[r] := true;
  ptr := ptr + 1;
  lsq_retire(r);
end;

procedure squash(q: OpId);
begin
  lsq_squash(q);
  for i: OpId do
    if i >= q then
      state[i] := O_IDLE;
      addr_sent[i] := false;
      data_sent[i] := false;
      record_sent[i] := false;
      full_flushed[i] := false;
      if is_load(program[i].kind) then undefine read_value[i]; end;
    end;
  end;
end;

rule "squash on flush"
  flush_pending
==>
begin
  if flush_rob < ptr then error "flush names a retired operation"; end;
  squash(flush_rob);
  flush_pending := false;
  undefine flush_rob;
end;

ruleset q: OpId do
  rule "wrong-path squash"
    squashes_left > 0 & q >= ptr & !flush_pending
    -- an atomic the pointer has reached is not squashed until the L1 answers
    & !(q = ptr & is_atomic(program[q].kind) & addr_sent[q])
  ==>
  begin
    squashes_left := squashes_left - 1;
    squash(q);
  end;
end;

-- second core: in order, one operation at a time; its writes reach the LSQ as snoops

rule "remote operation"
  remote_pc < REMOTE_OPS
==>
var a: Addr;
begin
  a := remote[remote_pc].addr;
  if remote[remote_pc].kind = K_ST then
    memory[a] := OPS + remote_pc;
    co_count[a] := co_count[a] + 1;
    co_position[OPS + remote_pc] := co_count[a];
    lsq_snoop(a);
  else
    remote_value[remote_pc] := memory[a];
  end;
  remote_pc := remote_pc + 1;
end;

-- ring: CTRL drain_single written at any time, seen by the core side a crossing later

rule "ring writes drain_single"
  true
==>
begin
  single_ring := !single_ring;
end;

rule "crossing delivers CTRL"
  single_core != single_ring
==>
begin
  single_core := single_ring;
  for t: Tag do earlier_drain[t] := single_core & tag_used[t]; end;
end;

rule "finished"
  finished()
==>
begin
end;

-- properties

invariant "one queue entry per load"
  forall e: LqIndex do forall f: LqIndex do
    (e != f & lq[e].valid & lq[f].valid) -> lq[e].op != lq[f].op end end;

invariant "one queue entry per store"
  forall e: SqIndex do forall f: SqIndex do
    (e != f & sq[e].valid & sq[f].valid) -> sq[e].op != sq[f].op end end;

invariant "tag owned by one draining entry"
  forall t: Tag do tag_used[t] ->
    (sq[tag_entry[t]].valid & sq[tag_entry[t]].issued & !sq[tag_entry[t]].acked
     & sq[tag_entry[t]].tag = t) end;

invariant "draining entry holds its tag"
  forall e: SqIndex do (sq[e].valid & sq[e].issued & !sq[e].acked) ->
    (tag_used[sq[e].tag] & tag_entry[sq[e].tag] = e) end;

invariant "commit-order queue holds pushed, unissued entries"
  forall s: Seq do (s >= coq_head & s < coq_tail) ->
    (sq[coq[s]].valid & sq[coq[s]].pushed & !sq[coq[s]].issued) end;

invariant "one drain unacknowledged in single drain mode"
  (single_core & !(exists t: Tag do earlier_drain[t] end)) -> tags_in_use() <= 1;

invariant "coherence per address"
  finished() -> coherent();

invariant "litmus outcome allowed"
  finished() -> !forbidden();

liveness "every operation completes"
  finished();
