const
  WARPS: 2;
  LOGICAL: 2;
  BATCHES: 3;
  COLLECTORS: 2;
  WRITES: 1;
  RELEASES: 1;
  MAX_THREADS: 2;
  REGS: 1;

  -- set to true to let a freed batch join the free list on the step that frees it
  DIRECT_JOIN: false;

type
  warp_t: scalarset(WARPS);
  logical_t: 0..LOGICAL - 1;
  batch_t: 0..BATCHES - 1;
  batches_t: 1..LOGICAL;
  threads_t: 1..MAX_THREADS;
  bits_t: 0..REGS;
  count_t: 0..MAX_THREADS * REGS;
  collector_t: 0..COLLECTORS - 1;
  write_t: 0..WRITES - 1;
  release_t: 0..RELEASES - 1;

  batch_state_t: enum { Free, Mapped, Draining };

  rename_t: record
    valid: boolean;
    batch: batch_t;
  end;

  batch_rec_t: record
    state: batch_state_t;
    owner: warp_t;
    logical: logical_t;
    counter: count_t;
  end;

  read_t: record
    valid: boolean;
    warp: warp_t;
    batch: batch_t;
  end;

  write_rec_t: record
    valid: boolean;
    warp: warp_t;
    batch: batch_t;
  end;

  release_rec_t: record
    warp: warp_t;
    exit: boolean;
    threads: threads_t;
    bits: array [logical_t] of bits_t;
    older: array [collector_t] of boolean;
  end;

  allocator_state_t: enum { Idle, Ordering, Waiting, Granting };

  allocator_t: record
    state: allocator_state_t;
    warp: warp_t;
    batches: batches_t;
    threads: threads_t;
    bad: boolean;
    after_exit: boolean;
    refused: boolean;
  end;

var
  rename: array [warp_t] of array [logical_t] of rename_t;
  batch: array [batch_t] of batch_rec_t;
  reads: array [collector_t] of read_t;
  writes: array [write_t] of write_rec_t;
  release_queue: array [release_t] of release_rec_t;
  release_count: 0..RELEASES;
  allocator: allocator_t;

-- reference checks

function read_names(p: batch_t): boolean;
begin
  return exists c: collector_t do reads[c].valid & reads[c].batch = p end;
end;

function write_names(p: batch_t): boolean;
begin
  return exists q: write_t do writes[q].valid & writes[q].batch = p end;
end;

function free_batches(): 0..BATCHES;
var n: 0..BATCHES;
begin
  n := 0;
  for p: batch_t do
    if batch[p].state = Free then
      n := n + 1;
    end;
  end;
  return n;
end;

function holds_entry(w: warp_t): boolean;
begin
  return exists l: logical_t do rename[w][l].valid end;
end;

function queued_command(w: warp_t): boolean;
begin
  return exists r: release_t do r < release_count & release_queue[r].warp = w end;
end;

function queued_exit(w: warp_t): boolean;
begin
  return exists r: release_t do r < release_count & release_queue[r].exit & release_queue[r].warp = w end;
end;

procedure clear_batch(p: batch_t);
begin
  batch[p].state := Free;
  undefine batch[p].owner;
  undefine batch[p].logical;
  undefine batch[p].counter;
end;

-- free a batch and clear its rename entry in the same step

procedure free_batch(w: warp_t; l: logical_t);
var p: batch_t;
begin
  assert rename[w][l].valid "free through a cleared rename entry";
  p := rename[w][l].batch;

  switch batch[p].state
  case Mapped:
    assert batch[p].owner = w & batch[p].logical = l "free of a batch mapped to another entry";
    batch[p].state := Draining;
    undefine batch[p].logical;
    undefine batch[p].counter;
  case Free:
    error "free of a batch on the free list";
  case Draining:
    error "free of a batch already freed";
  end;

  rename[w][l].valid := false;
  undefine rename[w][l].batch;

  if DIRECT_JOIN & !read_names(p) & !write_names(p) then
    clear_batch(p);
  end;
end;

procedure pop_release();
begin
  for r: release_t do
    if r + 1 < release_count then
      release_queue[r] := release_queue[r + 1];
    end;
  end;
  release_count := release_count - 1;
  undefine release_queue[release_count];
end;

procedure check_request();
begin
  if allocator.bad | holds_entry(allocator.warp) then
    assert allocator.bad | !allocator.after_exit "allocation after an exit refused for valid entries";
    allocator.state := Granting;
    allocator.refused := true;
    undefine allocator.batches;
    undefine allocator.threads;
  else
    allocator.state := Waiting;
  end;
  undefine allocator.bad;
  undefine allocator.after_exit;
end;

procedure apply_release();
var head: release_rec_t;
var named: boolean;
var decrease: 0..MAX_THREADS * REGS;
var p: batch_t;
begin
  head := release_queue[0];

  if head.exit then
    for l: logical_t do
      if rename[head.warp][l].valid then
        free_batch(head.warp, l);
      end;
    end;
  else
    named := true;
    for l: logical_t do
      if head.bits[l] > 0 & !rename[head.warp][l].valid then
        named := false;
      end;
    end;

    -- an unmapped name leaves the whole command without effect
    if named then
      for l: logical_t do
        if head.bits[l] > 0 then
          p := rename[head.warp][l].batch;
          assert batch[p].state = Mapped & batch[p].owner = head.warp "release counted on a batch the warp does not own";
          decrease := head.threads * head.bits[l];
          if decrease >= batch[p].counter then
            free_batch(head.warp, l);
          else
            batch[p].counter := batch[p].counter - decrease;
          end;
        end;
      end;
    end;
  end;

  pop_release();

  -- a waiting request is checked as soon as the last command of its warp is applied
  if allocator.state = Ordering & !queued_command(allocator.warp) then
    check_request();
  end;
end;

-- lookups at control

procedure issue_lookup(w: warp_t; l: logical_t);
var p: batch_t;
var placed: boolean;
begin
  if rename[w][l].valid then
    p := rename[w][l].batch;
    assert batch[p].state = Mapped & batch[p].owner = w "issue mapped to a batch the warp does not own";
    placed := false;
    for c: collector_t do
      if !placed & !reads[c].valid then
        reads[c].valid := true;
        reads[c].warp := w;
        reads[c].batch := p;
        placed := true;
      end;
    end;
    assert placed "issue accepted without a free collector";
  end;
end;

procedure write_lookup(w: warp_t; l: logical_t);
var p: batch_t;
var placed: boolean;
begin
  if rename[w][l].valid then
    p := rename[w][l].batch;
    assert batch[p].state = Mapped & batch[p].owner = w "write-back mapped to a batch the warp does not own";
    placed := false;
    for q: write_t do
      if !placed & !writes[q].valid then
        writes[q].valid := true;
        writes[q].warp := w;
        writes[q].batch := p;
        placed := true;
      end;
    end;
    assert placed "write-back accepted without a free write queue entry";
  end;
end;

function collector_room(): boolean;
begin
  return exists c: collector_t do !reads[c].valid end;
end;

function write_room(): boolean;
begin
  return exists q: write_t do !writes[q].valid end;
end;

function release_ready(): boolean;
begin
  return release_count > 0 & !(exists c: collector_t do release_queue[0].older[c] end);
end;

-- allocation

-- a release or exit accepted on the request's edge reaches control in an earlier step
ruleset w: warp_t; n: batches_t; t: threads_t; bad: boolean do
  rule "allocation request"
    allocator.state = Idle
  ==>
  begin
    allocator.state := Ordering;
    allocator.warp := w;
    allocator.bad := bad;
    if !bad then
      allocator.batches := n;
      allocator.threads := t;
      allocator.after_exit := queued_exit(w);
    end;
    if !queued_command(w) then
      check_request();
    end;
  end;
end;

rule "allocate"
  allocator.state = Waiting & free_batches() >= allocator.batches
==>
var taken: 0..LOGICAL;
var w: warp_t;
begin
  w := allocator.warp;
  taken := 0;
  for p: batch_t do
    if taken < allocator.batches & batch[p].state = Free then
      assert !rename[w][taken].valid "allocation over a valid rename entry";
      rename[w][taken].valid := true;
      rename[w][taken].batch := p;
      batch[p].state := Mapped;
      batch[p].owner := w;
      batch[p].logical := taken;
      batch[p].counter := allocator.threads * REGS;
      taken := taken + 1;
    end;
  end;

  allocator.state := Granting;
  allocator.refused := false;
  undefine allocator.batches;
  undefine allocator.threads;
end;

rule "grant taken"
  allocator.state = Granting
==>
begin
  undefine allocator;
  allocator.state := Idle;
end;

-- issue and write-back arrival

ruleset w: warp_t; l: logical_t do
  rule "issue"
    collector_room()
  ==>
  begin
    issue_lookup(w, l);
  end;

  rule "write-back"
    write_room()
  ==>
  begin
    write_lookup(w, l);
  end;
end;

-- bank accesses

ruleset c: collector_t do
  rule "operand read"
    reads[c].valid
  ==>
  var p: batch_t;
  begin
    p := reads[c].batch;
    switch batch[p].state
    case Mapped, Draining:
      assert batch[p].owner = reads[c].warp "read of a batch owned by another warp";
    case Free:
      error "read of a batch on the free list";
    end;

    undefine reads[c];
    reads[c].valid := false;
    for r: release_t do
      if r < release_count then
        release_queue[r].older[c] := false;
      end;
    end;
  end;
end;

ruleset q: write_t do
  rule "bank write"
    writes[q].valid
  ==>
  var p: batch_t;
  begin
    p := writes[q].batch;
    switch batch[p].state
    case Mapped, Draining:
      assert batch[p].owner = writes[q].warp "write into a batch owned by another warp";
    case Free:
      error "write into a batch on the free list";
    end;

    undefine writes[q];
    writes[q].valid := false;
  end;
end;

-- release port

ruleset w: warp_t; t: threads_t; b0: bits_t; b1: bits_t do
  rule "release"
    release_count < RELEASES & (b0 > 0 | b1 > 0)
  ==>
  begin
    release_queue[release_count].warp := w;
    release_queue[release_count].exit := false;
    release_queue[release_count].threads := t;
    release_queue[release_count].bits[0] := b0;
    release_queue[release_count].bits[1] := b1;
    for c: collector_t do
      release_queue[release_count].older[c] := reads[c].valid & reads[c].warp = w;
    end;
    release_count := release_count + 1;
  end;
end;

ruleset w: warp_t do
  rule "exit"
    release_count < RELEASES
  ==>
  begin
    release_queue[release_count].warp := w;
    release_queue[release_count].exit := true;
    for c: collector_t do
      release_queue[release_count].older[c] := reads[c].valid & reads[c].warp = w;
    end;
    release_count := release_count + 1;
  end;
end;

rule "apply release"
  release_ready()
==>
begin
  apply_release();
end;

-- a lookup on the edge that applies a release reads the table as it was before
-- that edge, as the RTL does when both are registered on one edge
ruleset w: warp_t; l: logical_t; is_issue: boolean do
  rule "apply release with a lookup on the same edge"
    release_ready() & (is_issue -> collector_room()) & (!is_issue -> write_room())
  ==>
  var before: array [warp_t] of array [logical_t] of rename_t;
  begin
    before := rename;
    apply_release();

    -- the lookup result names the batch it saw, whatever the release did
    if before[w][l].valid then
      if is_issue then
        for c: collector_t do
          if !reads[c].valid & !(exists d: collector_t do d < c & !reads[d].valid end) then
            reads[c].valid := true;
            reads[c].warp := w;
            reads[c].batch := before[w][l].batch;
          end;
        end;
      else
        for q: write_t do
          if !writes[q].valid & !(exists e: write_t do e < q & !writes[e].valid end) then
            writes[q].valid := true;
            writes[q].warp := w;
            writes[q].batch := before[w][l].batch;
          end;
        end;
      end;
    end;
  end;
end;

-- free list

ruleset p: batch_t do
  rule "join free list"
    batch[p].state = Draining & !read_names(p) & !write_names(p)
  ==>
  begin
    clear_batch(p);
  end;
end;

startstate
begin
  for w: warp_t do
    for l: logical_t do
      rename[w][l].valid := false;
    end;
  end;
  for p: batch_t do
    clear_batch(p);
  end;
  for c: collector_t do
    reads[c].valid := false;
  end;
  for q: write_t do
    writes[q].valid := false;
  end;
  release_count := 0;
  allocator.state := Idle;
end;

-- properties

invariant "rename entry and batch agree"
  forall w: warp_t do forall l: logical_t do
    rename[w][l].valid ->
      (batch[rename[w][l].batch].state = Mapped
       & batch[rename[w][l].batch].owner = w
       & batch[rename[w][l].batch].logical = l)
  end end;

invariant "mapped batch has its entry"
  forall p: batch_t do
    batch[p].state = Mapped ->
      (rename[batch[p].owner][batch[p].logical].valid
       & rename[batch[p].owner][batch[p].logical].batch = p)
  end;

invariant "pending read names an owned batch"
  forall c: collector_t do
    reads[c].valid ->
      (batch[reads[c].batch].state != Free & batch[reads[c].batch].owner = reads[c].warp)
  end;

invariant "queued write names an owned batch"
  forall q: write_t do
    writes[q].valid ->
      (batch[writes[q].batch].state != Free & batch[writes[q].batch].owner = writes[q].warp)
  end;

liveness "control drains"
  release_count = 0 & allocator.state = Idle
  & (forall p: batch_t do batch[p].state != Draining end)
  & (forall c: collector_t do !reads[c].valid end)
  & (forall q: write_t do !writes[q].valid end);
