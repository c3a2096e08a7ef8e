-- Inshore-LSQ pipeline model: one bank and the top's commit, drain and
-- barrier logic, one rule firing per core_clk cycle.

const
  OPS: 3;                 -- core 0 program length, ROB IDs 0..OPS-1
  REMOTE_OPS: 2;
  LQ_SIZE: 2;
  SQ_SIZE: 2;
  TAGS: 2;
  BARRIERS: 4;
  TESTS: 8;
  MAX_STEP: 2;            -- retire pointer step per cycle
  DRAIN_WAIT: 4;          -- cycles a drain read waits for the read port
  SQUASHES: 1;
  INIT: OPS + REMOTE_OPS;
  NONE: OPS;

  -- The ring writes drain_single only in the one program that can hold two tags, to
  -- keep the run under five minutes. The others never hold two (checked below), so the
  -- mode cannot change them.
  SINGLE_TEST: 0;

  ATOMIC_WAITS_FOR_DATA: true;

type
  OpId: 0..OPS-1;
  OpChoice: 0..OPS;       -- OPS means no transfer
  Ptr: 0..OPS;
  Step: 0..MAX_STEP;
  RemotePc: 0..REMOTE_OPS;
  RemoteId: 0..REMOTE_OPS-1;
  Addr: 0..1;
  TestId: 0..TESTS-1;
  LqIndex: 0..LQ_SIZE-1;
  SqIndex: 0..SQ_SIZE-1;
  Tag: 0..TAGS-1;
  TagCount: 0..TAGS;
  BarrierIndex: 0..BARRIERS-1;
  BarrierCount: 0..BARRIERS;
  Seq: 0..OPS;
  Source: 0..OPS+REMOTE_OPS;
  CoPosition: 0..OPS+REMOTE_OPS;
  Wait: 0..DRAIN_WAIT;
  L1Action: 0..2*TAGS;    -- 0 idle, 1+t performs tag t, 1+TAGS+t acknowledges tag t
  Event: 0..OPS+2;        -- squash of ROB ID 0..OPS-1, a fence_ record, a remote operation, or none

  OpKind: enum { K_NONE, K_LD, K_ST, K_AMO, K_LR, K_SC, K_FENCE };
  OpState: enum { O_IDLE, O_SENT, O_DONE };
  LoadState: enum { L_IN_FLIGHT, L_PERFORMED };

  Op: record
    kind: OpKind;
    addr: Addr;
    aq: boolean;
    rl: boolean;
    pw: boolean;
    sr: boolean;
  end;

  RemoteOp: record
    kind: OpKind;
    addr: Addr;
  end;

  -- bank input register: everything presented in one cycle
  Input: record
    ld: OpChoice;
    ld_value: Source;       -- L1 data, sampled when the load is presented
    ld_held: boolean;       -- barrier check at the top, same cycle
    st: OpChoice;
    sd: OpChoice;
    snoop: boolean;
    snoop_addr: Addr;
    squash: boolean;
    squash_id: OpId;
    ptr: Ptr;
  end;

  -- a load in stage 4 or 5
  Stage: record
    valid: boolean;
    op: OpId;
    replay: boolean;
    has_entry: boolean;
    entry: LqIndex;
    hit: boolean;
    source_entry: SqIndex;
    source_op: OpId;
    value: Source;
  end;

  FlushRequest: record
    valid: boolean;
    rob: OpId;
  end;

  LqEntry: record
    valid: boolean;
    op: OpId;
    addr: Addr;
    state: LoadState;
    snooped: boolean;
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
    lost: boolean;
  end;

  Barrier: record
    op: OpId;
    before: boolean;
    pw: boolean;
    sr: boolean;
    pushed: boolean;
    b: Seq;
  end;

  Response: record
    tag: Tag;
    entry: SqIndex;
    op: OpId;
    addr: Addr;
  end;

  Drain: record
    valid: boolean;
    entry: SqIndex;
    op: OpId;
    addr: Addr;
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
  read_value: array [OpId] of Source;
  rob_ptr: Ptr;
  flush_pending: boolean;
  flush_rob: OpId;
  squashes_left: 0..SQUASHES;

  -- bank
  input: Input;
  prev: Ptr;
  s4: Stage;
  s5: Stage;
  fl4: FlushRequest;
  fl5: FlushRequest;
  lq: array [LqIndex] of LqEntry;
  sq: array [SqIndex] of SqEntry;
  sq_older: array [SqIndex] of array [SqIndex] of boolean;   -- row e: e is older than f
  store_data: array [SqIndex] of Source;                     -- store-data macro word
  drain_queue: array [TagCount] of Tag;
  drain_count: TagCount;
  drain_wait: Wait;
  free_valid: boolean;
  free_entry: SqIndex;

  -- top
  cmt: array [Step] of boolean;          -- registered commit report, slot k = prev + k
  cmt_atomic: boolean;                   -- atomic reported at slot step
  top_prev: Ptr;
  top_ptr: Ptr;
  coq: array [Seq] of boolean;           -- one bank: an entry only marks a store
  coq_head: Seq;
  coq_tail: Seq;
  barrier: array [BarrierIndex] of Barrier;
  barriers: BarrierCount;
  tag_used: array [Tag] of boolean;
  reorder: array [TagCount] of Response;
  reorder_count: TagCount;
  ack_valid: boolean;
  ack_tag: Tag;

  -- L1, memory and the second core
  drain: array [Tag] of Drain;
  memory: array [Addr] of Source;
  co_position: array [Source] of CoPosition;
  co_count: array [Addr] of CoPosition;
  last_drained: array [Addr] of Source;
  remote_pc: RemotePc;
  remote_value: array [RemoteId] of Source;
  snoop_pending: boolean;

  -- CTRL drain_single on the ring, its core-side copy, and the tags that were
  -- busy when the copy was last set (for the check only)
  single_ring: boolean;
  single_core: boolean;
  earlier_drain: array [Tag] of boolean;

-- helpers

function is_read(k: OpKind): boolean;
begin return k = K_LD | k = K_LR | k = K_AMO; end;

function is_write(k: OpKind): boolean;
begin return k = K_ST | k = K_SC | k = K_AMO; end;

function is_load(k: OpKind): boolean;
begin return k = K_LD | k = K_LR; end;

function is_atomic(k: OpKind): boolean;
begin return k = K_SC | k = K_AMO; end;

function is_store(k: OpKind): boolean;
begin return k = K_ST | k = K_SC | k = K_AMO; end;

function has_record(i: OpId): boolean;
begin return program[i].kind = K_FENCE | program[i].aq | program[i].rl; end;

function records_done_through(i: OpId): boolean;
begin
  return forall j: OpId do (j <= i & has_record(j)) -> record_sent[j] end;
end;

function tags_busy(): boolean;
begin return exists t: Tag do tag_used[t] end; end;

function tags_in_use(): TagCount;
var n: TagCount;
begin
  n := 0;
  for t: Tag do if tag_used[t] then n := n + 1; end; end;
  return n;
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

procedure clear_stage(var s: Stage);
begin
  s.valid := false;
  undefine s.op; undefine s.replay; undefine s.has_entry; undefine s.entry;
  undefine s.hit; undefine s.source_entry; undefine s.source_op; undefine s.value;
end;

procedure clear_lq(e: LqIndex);
begin
  lq[e].valid := false;
  undefine lq[e].op; undefine lq[e].addr; undefine lq[e].state; undefine lq[e].snooped;
end;

procedure clear_sq(e: SqIndex);
begin
  sq[e].valid := false;
  undefine sq[e].op; undefine sq[e].addr; undefine sq[e].atomic; undefine sq[e].data;
  undefine sq[e].committed; undefine sq[e].pushed; undefine sq[e].issued; undefine sq[e].lost;
  for f: SqIndex do undefine sq_older[e][f]; undefine sq_older[f][e]; end;
end;

procedure clear_input();
begin
  input.ld := NONE; undefine input.ld_value; undefine input.ld_held;
  input.st := NONE; input.sd := NONE;
  input.snoop := false; undefine input.snoop_addr;
  input.squash := false; undefine input.squash_id;
end;

-- a load waits behind an unfinished barrier whose successor set holds R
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

procedure pop_barrier();
begin
  for k: BarrierIndex do
    if k + 1 < barriers then barrier[k] := barrier[k + 1]; end;
  end;
  barriers := barriers - 1;
  undefine barrier[barriers];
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

procedure eu_result(i: OpId; replay: boolean; value: Source);
begin
  if state[i] != O_SENT | !is_load(program[i].kind) then
    error "result for an operation that is not waiting for one";
  end;
  if replay then
    state[i] := O_IDLE;
    undefine read_value[i];
  else
    state[i] := O_DONE;
    read_value[i] := value;
  end;
end;

-- top: commit-order queue pushes and barrier pushes, in slot order
procedure top_commit();
var step: 0..OPS;
    r: Ptr;
begin
  step := top_ptr - top_prev;
  for k: 0..OPS do
    if k <= step then
      r := top_prev + k;
      -- before-barriers of the operation at slot k
      for j: BarrierIndex do
        if j < barriers & !barrier[j].pushed & barrier[j].before & barrier[j].op = r then
          barrier[j].pushed := true;
          barrier[j].b := coq_tail;
        end;
      end;
      if (k < step & k <= MAX_STEP & cmt[k]) | (k = step & cmt_atomic) then
        if coq_tail = OPS then error "commit-order queue overflow"; end;
        coq[coq_tail] := true;
        coq_tail := coq_tail + 1;
      end;
      if k < step then
        for j: BarrierIndex do
          if j < barriers & !barrier[j].pushed & !barrier[j].before & barrier[j].op = r then
            barrier[j].pushed := true;
            barrier[j].b := coq_tail;
          end;
        end;
      end;
    end;
  end;
  -- barriers are pushed in order, so a later one never overtakes an unpushed one
  for j: BarrierIndex do
    if j > 0 & j < barriers then
      if barrier[j].pushed & !barrier[j - 1].pushed then error "barrier pushed out of order"; end;
    end;
  end;
end;

-- one core_clk cycle
procedure cycle(ld: OpChoice; mem: OpChoice; rec: boolean; step: Step; remote_go: boolean;
                squash_choice: OpChoice; l1: L1Action);
var ptr: Ptr;
    i: OpId;
    a: Addr;
    st_valid: boolean;
    st_op: OpId;
    st_alloc: boolean;
    ld_valid: boolean;
    ld_replay: boolean;
    hit: boolean;
    found: boolean;
    youngest: SqIndex;
    value: Source;
    victim: OpId;
    victim_found: boolean;
    slot: SqIndex;
    lslot: LqIndex;
    next4: Stage;
    next5: Stage;
    next_fl4: FlushRequest;
    port_busy: boolean;
    drain_read: boolean;
    e: SqIndex;
    oldest_found: boolean;
    new_ptr: Ptr;
    bank_step: 0..OPS;
    next_cmt: array [Step] of boolean;
    next_cmt_atomic: boolean;
    next_free_valid: boolean;
    next_free_entry: SqIndex;
    q: OpId;
    t: Tag;
    new_tag: Tag;
    tag_found: boolean;
    resp: Response;
    snooped_now: boolean;
begin
  ptr := input.ptr;
  clear_stage(next4);
  clear_stage(next5);
  next_fl4.valid := false; undefine next_fl4.rob;
  victim_found := false;

  -- squash in stage 3: kills requests, entries, in-flight loads and flush requests
  if input.squash then
    q := input.squash_id;
    if input.ld != NONE then if input.ld >= q then input.ld := NONE; end; end;
    if input.st != NONE then if input.st >= q then input.st := NONE; end; end;
    if input.sd != NONE then if input.sd >= q then input.sd := NONE; end; end;
    for x: LqIndex do if lq[x].valid then if lq[x].op >= q then clear_lq(x); end; end; end;
    for x: SqIndex do
      if sq[x].valid then
        if !sq[x].committed & !sq[x].pushed & sq[x].op >= q then clear_sq(x); end;
      end;
    end;
    if s4.valid then if s4.op >= q then clear_stage(s4); end; end;
    if s5.valid then if s5.op >= q then clear_stage(s5); end; end;
    if fl4.valid then if fl4.rob >= q then fl4.valid := false; undefine fl4.rob; end; end;
    if fl5.valid then if fl5.rob >= q then fl5.valid := false; undefine fl5.rob; end; end;
  end;

  -- snoop in stage 3: the line leaves the L1 in this cycle
  snooped_now := input.snoop;
  if input.snoop then
    a := input.snoop_addr;
    snoop_pending := false;
    for x: LqIndex do
      if lq[x].valid then
        if lq[x].addr = a then
          if lq[x].state = L_PERFORMED then lq[x].snooped := true; end;
        end;
      end;
    end;
    if s4.valid then if program[s4.op].addr = a then s4.replay := true; end; end;
    if s5.valid then if program[s5.op].addr = a then s5.replay := true; end; end;
    for x: SqIndex do
      if sq[x].valid then if sq[x].issued & sq[x].addr = a then sq[x].lost := true; end; end;
    end;
  end;

  -- store search and allocation in stage 3
  st_valid := input.st != NONE;
  st_alloc := false;
  if st_valid then
    st_op := input.st;
    a := program[st_op].addr;
    if exists x: SqIndex do sq[x].valid & sq[x].op = st_op & !sq[x].committed end then
      error "store transfer for a store that holds a queue entry";
    end;
    for x: LqIndex do
      if lq[x].valid then
        if lq[x].op > st_op & lq[x].addr = a & lq[x].state = L_PERFORMED then
          if !victim_found | lq[x].op < victim then victim := lq[x].op; victim_found := true; end;
        end;
      end;
    end;
    if s4.valid then if s4.op > st_op & program[s4.op].addr = a then s4.replay := true; end; end;
    if s5.valid then if s5.op > st_op & program[s5.op].addr = a then s5.replay := true; end; end;
    if sq_free() = 0 | (sq_free() = 1 & st_op != ptr) then
      -- not allocated: flushed with its own ROB ID, no violation reported
      victim_found := true;
      victim := st_op;
    else
      st_alloc := true;
    end;
  end;

  -- load in stage 3
  ld_valid := input.ld != NONE;
  if ld_valid then
    i := input.ld;
    a := program[i].addr;
    ld_replay := input.ld_held;
    if snooped_now then if input.snoop_addr = a then ld_replay := true; end; end;
    if st_valid then if st_op < i & program[st_op].addr = a then ld_replay := true; end; end;

    -- forwarding search
    found := false;
    for x: SqIndex do
      if sq[x].valid then
        if sq[x].addr = a & (sq[x].committed | sq[x].op < i) then
          if !found then youngest := x; found := true;
          elsif sq_older[youngest][x] then youngest := x;
          end;
        end;
      end;
    end;
    hit := false;
    if found then
      if sq[youngest].data & !sq[youngest].atomic & !sq[youngest].lost then
        hit := true;
      else
        ld_replay := true;
      end;
    else
      value := input.ld_value;
    end;

    -- load-load check, counting the snoop in this cycle
    for x: LqIndex do
      if lq[x].valid then
        if lq[x].op > i & lq[x].addr = a & lq[x].state = L_PERFORMED
           & (lq[x].snooped | (snooped_now & input.snoop_addr = a)) then
          if !victim_found | lq[x].op < victim then victim := lq[x].op; victim_found := true; end;
        end;
      end;
    end;

    if lq_free() = 0 | (lq_free() = 1 & i != ptr) then ld_replay := true; end;

    next4.valid := true;
    next4.op := i;
    next4.replay := ld_replay;
    next4.has_entry := false;
    next4.hit := false;
    if !ld_replay then
      lslot := 0;
      for x: LqIndex do if !lq[x].valid then lslot := x; end; end;
      lq[lslot].valid := true;
      lq[lslot].op := i;
      lq[lslot].addr := a;
      lq[lslot].state := L_IN_FLIGHT;
      lq[lslot].snooped := false;
      next4.has_entry := true;
      next4.entry := lslot;
      next4.hit := hit;
      if hit then
        next4.source_entry := youngest;
        next4.source_op := sq[youngest].op;
      else
        next4.value := value;
      end;
    end;
  end;

  if victim_found then next_fl4.valid := true; next_fl4.rob := victim; end;

  -- store allocation after the load's search: the load saw no entry for it
  if st_alloc then
    slot := 0;
    for x: SqIndex do if !sq[x].valid then slot := x; end; end;
    for f: SqIndex do
      if sq[f].valid then
        sq_older[slot][f] := !sq[f].committed & !sq[f].pushed & f != slot & sq[f].op > st_op;
        sq_older[f][slot] := !sq_older[slot][f];
      end;
    end;
    sq_older[slot][slot] := false;
    sq[slot].valid := true;
    sq[slot].op := st_op;
    sq[slot].addr := program[st_op].addr;
    sq[slot].atomic := is_atomic(program[st_op].kind);
    sq[slot].data := false;
    sq[slot].committed := false;
    sq[slot].pushed := false;
    sq[slot].issued := false;
    sq[slot].lost := false;
  end;

  -- store data in stage 3: written at the end of the cycle
  if input.sd != NONE then
    found := false;
    for x: SqIndex do
      if sq[x].valid then
        if sq[x].op = input.sd & !sq[x].committed & !(st_alloc & x = slot) then
          if sq[x].data then error "second data transfer for a store"; end;
          sq[x].data := true;
          store_data[x] := input.sd;
          found := true;
        end;
      end;
    end;
  end;

  -- stage 4: forwarding read, drain read, flush PC read
  port_busy := false;
  if s4.valid then
    next5 := s4;
    if s4.hit & !s4.replay then
      if drain_count > 0 & drain_wait = DRAIN_WAIT then
        next5.replay := true;
      else
        port_busy := true;
        -- the entry may have been freed in the load's stage 3 cycle; its word
        -- stays intact because a new store's data arrives two cycles later at the earliest
        next5.value := store_data[s4.source_entry];
      end;
    end;
  end;
  drain_read := false;
  if drain_count > 0 then
    if !port_busy then
      oldest_found := false;
      for x: SqIndex do
        if sq[x].valid then
          if (sq[x].committed | sq[x].pushed) & !sq[x].issued then
            if !oldest_found then e := x; oldest_found := true;
            elsif sq_older[x][e] then e := x;
            end;
          end;
        end;
      end;
      if !oldest_found then error "drain request finds no committed store"; end;
      if !sq[e].data then error "drain of a store without its data"; end;
      sq[e].issued := true;
      drain_read := true;
      resp.tag := drain_queue[0];
      resp.entry := e;
      resp.op := sq[e].op;
      resp.addr := sq[e].addr;
      for k: TagCount do
        if k + 1 < drain_count then drain_queue[k] := drain_queue[k + 1]; end;
      end;
      drain_count := drain_count - 1;
      undefine drain_queue[drain_count];
      drain_wait := 0;
    elsif drain_wait < DRAIN_WAIT then
      drain_wait := drain_wait + 1;
    end;
  end;

  -- stage 5: result leaves the bank
  if s5.valid then
    i := s5.op;
    if s5.replay then
      if s5.has_entry then clear_lq(s5.entry); end;
      eu_result(i, true, 0);
    else
      if !lq[s5.entry].valid | lq[s5.entry].op != i then error "load result without its entry"; end;
      lq[s5.entry].state := L_PERFORMED;
      if s5.hit then
        if s5.value != s5.source_op then error "forwarded value is not the selected store's"; end;
      end;
      eu_result(i, false, s5.value);
    end;
  end;

  if fl5.valid then flush_request(fl5.rob); end;

  -- commit in the bank with the registered pointer
  bank_step := ptr - prev;
  for k: Step do next_cmt[k] := false; end;
  next_cmt_atomic := false;
  for x: SqIndex do
    if sq[x].valid then
      if !sq[x].committed & sq[x].op >= prev & sq[x].op < ptr then
        if sq[x].atomic & !sq[x].pushed then error "atomic committed before it was pushed"; end;
        sq[x].committed := true;
        if !sq[x].pushed then next_cmt[sq[x].op - prev] := true; sq[x].pushed := true; end;
      elsif sq[x].atomic & sq[x].op = ptr & !sq[x].pushed
            & (!ATOMIC_WAITS_FOR_DATA | sq[x].data) then
        next_cmt_atomic := true;
        sq[x].pushed := true;
      end;
    end;
  end;
  for x: LqIndex do
    if lq[x].valid then
      if lq[x].op >= prev & lq[x].op < ptr then
        if lq[x].state != L_PERFORMED then error "load retired while in flight"; end;
        clear_lq(x);
      end;
    end;
  end;

  -- free after ack, from the top's register
  if free_valid then
    if !sq[free_entry].valid | !sq[free_entry].issued then error "free of an entry that is not draining"; end;
    clear_sq(free_entry);
  end;

  -- top: pushes from last cycle's report, barrier completion, drain issue
  top_commit();
  top_prev := prev;
  top_ptr := ptr;
  for k: Step do cmt[k] := next_cmt[k]; end;
  cmt_atomic := next_cmt_atomic;

  if barriers > 0 then
    if barrier[0].pushed then
      if coq_head = barrier[0].b & (!barrier[0].pw | !tags_busy()) then pop_barrier(); end;
    end;
  end;

  tag_found := false;
  for k: Tag do if !tag_used[k] & !tag_found then new_tag := k; tag_found := true; end; end;
  if coq_head < coq_tail & tag_found & !(single_core & tags_busy()) then
    if !(barriers > 0 & barrier[0].pushed & barrier[0].b <= coq_head) then
      tag_used[new_tag] := true;
      undefine coq[coq_head];
      coq_head := coq_head + 1;
      drain_queue[drain_count] := new_tag;
      drain_count := drain_count + 1;
    end;
  end;

  -- top: reorder slots to drn_, with the line hold; drn_ready is held high
  if reorder_count > 0 then
    if !(exists u: Tag do drain[u].valid & drain[u].addr = reorder[0].addr end) then
      t := reorder[0].tag;
      if drain[t].valid then error "drain on a tag already in use at the L1"; end;
      if !isundefined(last_drained[reorder[0].addr]) then
        if reorder[0].op <= last_drained[reorder[0].addr] then error "drain out of program order"; end;
      end;
      last_drained[reorder[0].addr] := reorder[0].op;
      drain[t].valid := true;
      drain[t].entry := reorder[0].entry;
      drain[t].op := reorder[0].op;
      drain[t].addr := reorder[0].addr;
      drain[t].performed := false;
      for k: TagCount do
        if k + 1 < reorder_count then reorder[k] := reorder[k + 1]; end;
      end;
      reorder_count := reorder_count - 1;
      undefine reorder[reorder_count];
    end;
  end;
  if drain_read then
    reorder[reorder_count] := resp;
    reorder_count := reorder_count + 1;
  end;

  -- top: ack register frees the tag and sends the free to the bank
  next_free_valid := false;
  if ack_valid then
    if !tag_used[ack_tag] then error "acknowledgement for a free tag"; end;
    tag_used[ack_tag] := false;
    earlier_drain[ack_tag] := false;
    next_free_valid := true;
    next_free_entry := drain[ack_tag].entry;
    drain[ack_tag].valid := false;
    undefine drain[ack_tag].entry; undefine drain[ack_tag].op;
    undefine drain[ack_tag].addr; undefine drain[ack_tag].performed;
  end;
  ack_valid := false;
  undefine ack_tag;
  free_valid := next_free_valid;
  if next_free_valid then free_entry := next_free_entry; else undefine free_entry; end;

  -- L1: performs a drain or acknowledges a performed one
  if l1 > 0 & l1 <= TAGS then
    t := l1 - 1;
    i := drain[t].op;
    a := drain[t].addr;
    if program[i].kind = K_AMO then read_value[i] := memory[a]; end;
    memory[a] := i;
    co_count[a] := co_count[a] + 1;
    co_position[i] := co_count[a];
    drain[t].performed := true;
  elsif l1 > TAGS then
    t := l1 - TAGS - 1;
    ack_valid := true;
    ack_tag := t;
    i := drain[t].op;
    if is_atomic(program[i].kind) then
      if state[i] != O_SENT then error "atomic answer for an operation not waiting"; end;
      state[i] := O_DONE;
    end;
  end;

  -- pipeline registers
  s5 := next5;
  s4 := next4;
  fl5 := fl4;
  fl4 := next_fl4;
  prev := ptr;

  -- ROB and execute unit present the next cycle's inputs
  clear_input();
  new_ptr := rob_ptr + step;
  rob_ptr := new_ptr;
  input.ptr := rob_ptr;
  if ld != NONE then
    input.ld := ld;
    input.ld_value := memory[program[ld].addr];
    input.ld_held := load_held(ld);
    state[ld] := O_SENT;
  end;
  if mem != NONE then
    if !addr_sent[mem] then
      input.st := mem;
      addr_sent[mem] := true;
      if is_atomic(program[mem].kind) then state[mem] := O_SENT; end;
    else
      input.sd := mem;
      data_sent[mem] := true;
    end;
  end;
  if squash_choice != NONE then
    q := squash_choice;
    input.squash := true;
    input.squash_id := q;
    if flush_pending then
      if flush_rob >= q then flush_pending := false; undefine flush_rob; end;
    end;
    for r: OpId do
      if r >= q then
        state[r] := O_IDLE;
        addr_sent[r] := false;
        data_sent[r] := false;
        record_sent[r] := false;
        if is_load(program[r].kind) then undefine read_value[r]; end;
      end;
    end;
    -- unpushed barriers of squashed operations leave with them
    for k: BarrierIndex do
      if k < barriers then
        if !barrier[k].pushed & barrier[k].op >= q then
          while barriers > k do barriers := barriers - 1; undefine barrier[barriers]; end;
        end;
      end;
    end;
  end;
  if rec then
    found := false;
    for r: OpId do
      if !found & has_record(r) & !record_sent[r] then
        found := true;
        record_sent[r] := true;
        if program[r].kind = K_FENCE then
          add_barrier(r, false, program[r].pw, program[r].sr);
        elsif program[r].rl then
          add_barrier(r, true, true, true);
          add_barrier(r, false, true, true);
        else
          add_barrier(r, false, true, true);
        end;
      end;
    end;
  end;
  if remote_go then
    if remote[remote_pc].kind = K_ST then
      a := remote[remote_pc].addr;
      memory[a] := OPS + remote_pc;
      co_count[a] := co_count[a] + 1;
      co_position[OPS + remote_pc] := co_count[a];
      remote_pc := remote_pc + 1;
      input.snoop := true;
      input.snoop_addr := a;
      snoop_pending := true;
    else
      remote_value[remote_pc] := memory[remote[remote_pc].addr];
      remote_pc := remote_pc + 1;
    end;
  end;
end;

-- checks at the end of a run

function co_of(s: Source): CoPosition;
begin
  if s = INIT then return 0; end;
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
  case 2: return read_value[2] = INIT & remote_value[1] = INIT;
  case 4: return read_value[2] = INIT & remote_value[1] = INIT;
  case 5: return read_value[1] = INIT & remote_value[1] = INIT;
  case 6: return read_value[0] = OPS + 1 & read_value[2] = INIT;
  case 7: return remote_value[0] = 2 & remote_value[1] = INIT;
  else return false;
  end;
end;

function quiet(): boolean;
begin
  return !s4.valid & !s5.valid & !fl4.valid & !fl5.valid & !free_valid & !ack_valid
    & input.ld = NONE & input.st = NONE & input.sd = NONE & !input.snoop & !input.squash
    & drain_count = 0 & reorder_count = 0 & input.ptr = prev & prev = top_ptr & top_ptr = top_prev
    & !cmt_atomic & (forall k: Step do !cmt[k] end);
end;

function finished(): boolean;
begin
  return rob_ptr = OPS & remote_pc = REMOTE_OPS & coq_head = coq_tail & !tags_busy()
    & (forall x: SqIndex do !sq[x].valid end) & barriers = 0 & quiet();
end;

-- programs

procedure set_op(i: OpId; k: OpKind; a: Addr);
begin
  program[i].kind := k;
  program[i].addr := a;
  program[i].aq := false; program[i].rl := false;
  program[i].pw := false; program[i].sr := false;
end;

procedure set_fence(i: OpId; pw: boolean; sr: boolean);
begin
  set_op(i, K_FENCE, 0);
  program[i].pw := pw; program[i].sr := sr;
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
    -- forwarding from the youngest of two stores: st x; st x; ld x || ld y; ld y
    set_op(0, K_ST, 0); set_op(1, K_ST, 0); set_op(2, K_LD, 0);
    set_remote(0, K_LD, 1); set_remote(1, K_LD, 1);
  case 1:
    -- R2: ld x; ld x || st x
    set_op(0, K_LD, 0); set_op(1, K_LD, 0);
    set_remote(0, K_ST, 0); set_remote(1, K_LD, 1);
  case 2:
    -- R3: st x; fence rw,rw; ld y || st y; ld x
    set_op(0, K_ST, 0); set_fence(1, true, true); set_op(2, K_LD, 1);
    set_remote(0, K_ST, 1); set_remote(1, K_LD, 0);
  case 3:
    -- C1: st x; ld x; ld x || st x
    set_op(0, K_ST, 0); set_op(1, K_LD, 0); set_op(2, K_LD, 0);
    set_remote(0, K_ST, 0); set_remote(1, K_LD, 1);
  case 4:
    -- C3: st x; fence w,r; amoswap y || st y; ld x
    set_op(0, K_ST, 0); set_fence(1, true, true); set_op(2, K_AMO, 1);
    set_remote(0, K_ST, 1); set_remote(1, K_LD, 0);
  case 5:
    -- C4: st x; lr.rl y || st y; ld x
    set_op(0, K_ST, 0); set_op(1, K_LR, 1); program[1].rl := true;
    set_remote(0, K_ST, 1); set_remote(1, K_LD, 0);
  case 6:
    -- R4: amoswap x; fence r,rw; ld y || st y; st x
    set_op(0, K_AMO, 0); set_fence(1, false, true); set_op(2, K_LD, 1);
    set_remote(0, K_ST, 1); set_remote(1, K_ST, 0);
  case 7:
    -- message passing, writer: st x; fence w,w; st y || ld y; ld x
    set_op(0, K_ST, 0); set_fence(1, true, false); set_op(2, K_ST, 1);
    set_remote(0, K_LD, 1); set_remote(1, K_LD, 0);
  end;
end;

ruleset t: TestId do
  startstate "program"
    test := t;
    load_test(t);
    for i: OpId do
      state[i] := O_IDLE; addr_sent[i] := false; data_sent[i] := false;
      record_sent[i] := false; undefine read_value[i];
    end;
    rob_ptr := 0;
    flush_pending := false; undefine flush_rob;
    squashes_left := SQUASHES;
    clear_input();
    input.ptr := 0;
    prev := 0;
    clear_stage(s4); clear_stage(s5);
    fl4.valid := false; undefine fl4.rob;
    fl5.valid := false; undefine fl5.rob;
    for x: LqIndex do clear_lq(x); end;
    for x: SqIndex do clear_sq(x); end;
    undefine drain_queue; drain_count := 0; drain_wait := 0;
    free_valid := false; undefine free_entry;
    for k: Step do cmt[k] := false; end;
    cmt_atomic := false;
    top_prev := 0; top_ptr := 0;
    undefine coq; coq_head := 0; coq_tail := 0;
    undefine barrier; barriers := 0;
    for k: Tag do tag_used[k] := false; drain[k].valid := false;
      undefine drain[k].entry; undefine drain[k].op; undefine drain[k].addr;
      undefine drain[k].performed; end;
    undefine reorder; reorder_count := 0;
    ack_valid := false; undefine ack_tag;
    for a: Addr do memory[a] := INIT; co_count[a] := 0; undefine last_drained[a]; end;
    undefine co_position;
    remote_pc := 0; undefine remote_value;
    snoop_pending := false;
    single_ring := false;
    single_core := false;
    for k: Tag do earlier_drain[k] := false; end;
  end;
end;

-- environment guards

function can_load(i: OpChoice): boolean;
begin
  if i = NONE then return true; end;
  return is_load(program[i].kind) & state[i] = O_IDLE & i >= rob_ptr & records_done_through(i);
end;

function can_mem(i: OpChoice): boolean;
begin
  if i = NONE then return true; end;
  if !is_store(program[i].kind) | i < rob_ptr | !records_done_through(i) then return false; end;
  if !addr_sent[i] then return true; end;
  -- data follows its address by at least one cycle
  return !data_sent[i] & input.st != i;
end;

function can_record(): boolean;
begin
  return (exists r: OpId do has_record(r) & !record_sent[r] end) & BARRIERS - barriers >= 2;
end;

-- a stage 5 result or the address and data transfers are done, and for a store
-- the store search and its flush request have left the pipeline
function complete(r: OpId): boolean;
begin
  switch program[r].kind
  case K_NONE: return true;
  case K_FENCE: return record_sent[r];
  case K_LD, K_LR: return state[r] = O_DONE & records_done_through(r);
  case K_ST:
    return addr_sent[r] & data_sent[r] & input.st != r & input.sd != r
      & !fl4.valid & !fl5.valid;
  else
    return state[r] = O_DONE;
  end;
end;

function can_retire(step: Step): boolean;
begin
  if rob_ptr + step > OPS then return false; end;
  if flush_pending & step > 0 then
    if flush_rob < rob_ptr + step then return false; end;
  end;
  return forall r: OpId do (r >= rob_ptr & r < rob_ptr + step) -> complete(r) end;
end;

function can_squash(q: OpId): boolean;
begin
  if q < rob_ptr then return false; end;
  if flush_pending then if flush_rob = q then return true; end; end;
  -- C2: an atomic the pointer has reached is not squashed until the L1 answers
  if q = rob_ptr & is_atomic(program[q].kind) & addr_sent[q] then return false; end;
  return squashes_left > 0;
end;

function can_l1(l1: L1Action): boolean;
var t: Tag;
begin
  if l1 = 0 then return true; end;
  if l1 <= TAGS then t := l1 - 1; return drain[t].valid & !drain[t].performed; end;
  t := l1 - TAGS - 1;
  return drain[t].valid & drain[t].performed & !(ack_valid & ack_tag = t);
end;

ruleset ld: OpChoice; mem: OpChoice; step: Step; event: Event; l1: L1Action do
  rule "cycle"
    (ld = NONE | mem != ld) & can_load(ld) & can_mem(mem) & can_l1(l1)
    & ((event < OPS & step = 0 & can_squash(event))
       | (event = OPS & can_record())
       | (event = OPS + 1 & remote_pc < REMOTE_OPS & !snoop_pending)
       | event = OPS + 2)
    & can_retire(step) & !finished()
  ==>
  var squash_choice: OpChoice;
  begin
    if event < OPS then squash_choice := event; else squash_choice := NONE; end;
    if squash_choice != NONE & !(flush_pending & flush_rob = squash_choice) then
      squashes_left := squashes_left - 1;
    end;
    cycle(ld, mem, event = OPS, step, event = OPS + 1, squash_choice, l1);
  end;
end;

-- ring: CTRL drain_single written at any time, seen by the core side a crossing
-- later, between two core_clk cycles like any flop

rule "ring writes drain_single"
  test = SINGLE_TEST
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
  forall x: LqIndex do forall y: LqIndex do
    (x != y & lq[x].valid & lq[y].valid) -> lq[x].op != lq[y].op end end;

invariant "one queue entry per store"
  forall x: SqIndex do forall y: SqIndex do
    (x != y & sq[x].valid & sq[y].valid) -> sq[x].op != sq[y].op end end;

invariant "age matrix is a total order"
  forall x: SqIndex do forall y: SqIndex do
    (x != y & sq[x].valid & sq[y].valid) -> (sq_older[x][y] != sq_older[y][x]) end end;

invariant "age matrix follows program order"
  forall x: SqIndex do forall y: SqIndex do
    (x != y & sq[x].valid & sq[y].valid) -> (sq_older[x][y] = (sq[x].op < sq[y].op)) end end;

invariant "tags match outstanding drains"
  forall t: Tag do (tag_used[t] ->
    ((exists k: TagCount do k < drain_count & drain_queue[k] = t end)
     | (exists k: TagCount do k < reorder_count & reorder[k].tag = t end)
     | drain[t].valid | (ack_valid & ack_tag = t))) end;

invariant "one drain unacknowledged in single drain mode"
  (single_core & !(exists t: Tag do earlier_drain[t] end)) -> tags_in_use() <= 1;

invariant "one tag outside the single drain program"
  test != SINGLE_TEST -> tags_in_use() <= 1;

invariant "coherence per address"
  finished() -> coherent();

invariant "litmus outcome allowed"
  finished() -> !forbidden();

liveness "every operation completes"
  finished();
