-- one firing of rule "edge" is one rising edge of clk

const
  WARPS: 2;
  BANKS: 1;
  SOURCES: 2;
  COLLECTORS: 2;
  WRITES: 2;
  VERSIONS: 4;

  -- least distance in edges from a merge read grant to its write grant
  MERGE_GAP: 2;

  -- edges in a row with an access waiting and none granted before the model calls it a deadlock
  STALL_LIMIT: 3;

type
  warp_t: 0..WARPS - 1;
  bank_t: 0..BANKS - 1;
  half_t: 0..1;
  source_t: 0..SOURCES - 1;
  collector_t: 0..COLLECTORS - 1;
  write_t: 0..WRITES - 1;
  version_t: 0..VERSIONS - 1;
  age_t: 0..COLLECTORS + WRITES + 1;
  choice_t: 0..BANKS;

  -- wait until granted, then one step an edge: the bank is read in T1 and the data lands after T2
  read_phase_t: enum { Wait, T0, T1, T2, Landed };
  merge_phase_t: enum { Plain, Unread, R0, R1, R2, Done };
  write_phase_t: enum { Queued, W0, W1 };
  slot_t: enum { Empty, Filled, Merged };

  source_rec_t: record
    used: boolean;
    bank: bank_t;
    phase: array [half_t] of read_phase_t;
    expect: array [half_t] of version_t;
  end;

  collector_rec_t: record
    valid: boolean;
    warp: warp_t;
    age: age_t;
    progress: 0..2;
    source: array [source_t] of source_rec_t;
  end;

  entry_t: record
    valid: boolean;
    age: age_t;
    bank: bank_t;
    half: half_t;
    version: version_t;
    slot: slot_t;
    merge: merge_phase_t;
    write: write_phase_t;
  end;

  issue_stage_t: record
    valid: boolean;
    warp: warp_t;
    bank: array [source_t] of choice_t;
  end;

  wb_stage_t: record
    valid: boolean;
    bank: bank_t;
    half: half_t;
    merge: boolean;
  end;

  select_t: record
    valid: boolean;
    collector: collector_t;
    half: half_t;
  end;

  -- half 1 in control's operand command has left its collector, so it keeps its own sources
  command_t: record
    valid: boolean;
    collector: collector_t;
    half: half_t;
    used: array [source_t] of boolean;
    overwritten: boolean;
  end;

  state_t: record
    iss_stage: issue_stage_t;
    wb_stage: wb_stage_t;
    iss_credit: boolean;
    wb_credit: boolean;
    collector: array [collector_t] of collector_rec_t;
    entry: array [write_t] of entry_t;
    disp: select_t;
    opd: command_t;
    between_halves: boolean;
    captured: collector_t;
    row: array [bank_t] of array [half_t] of version_t;
    last: array [bank_t] of array [half_t] of version_t;
    stall: 0..STALL_LIMIT;
  end;

var
  s: state_t;

function previous(v: version_t): version_t;
begin
  if v = 0 then
    return VERSIONS - 1;
  end;
  return v - 1;
end;

function following(v: version_t): version_t;
begin
  if v = VERSIONS - 1 then
    return 0;
  end;
  return v + 1;
end;

-- row lock and age rules

function locked(var t: state_t; b: bank_t; h: half_t): boolean;
begin
  return exists q: write_t do
    t.entry[q].valid & t.entry[q].bank = b & t.entry[q].half = h
    & t.entry[q].merge != Plain & t.entry[q].merge != Unread & t.entry[q].write = Queued
  end;
end;

function older_write(var t: state_t; b: bank_t; h: half_t; a: age_t): boolean;
begin
  return exists q: write_t do
    t.entry[q].valid & t.entry[q].bank = b & t.entry[q].half = h
    & t.entry[q].age < a & t.entry[q].write = Queued
  end;
end;

function older_read(var t: state_t; b: bank_t; h: half_t; a: age_t): boolean;
begin
  return exists c: collector_t do exists x: source_t do
    t.collector[c].valid & t.collector[c].age < a
    & t.collector[c].source[x].used & t.collector[c].source[x].bank = b
    & t.collector[c].source[x].phase[h] = Wait
  end end;
end;

function behind_half1(var t: state_t; c: collector_t): boolean;
begin
  return t.opd.valid & t.opd.half = 1 & t.opd.collector = c;
end;

function gap_met(m: merge_phase_t): boolean;
begin
  switch m
  case R0: return MERGE_GAP <= 1;
  case R1: return MERGE_GAP <= 2;
  case R2: return MERGE_GAP <= 3;
  case Done: return true;
  else return false;
  end;
end;

function granted_early(p: read_phase_t): boolean;
begin
  return p = T1 | p = T2 | p = Landed;
end;

function waiting(var t: state_t): boolean;
begin
  return (exists c: collector_t do exists x: source_t do exists h: half_t do
            t.collector[c].valid & t.collector[c].source[x].used & t.collector[c].source[x].phase[h] = Wait
          end end end)
       | (exists q: write_t do t.entry[q].valid & t.entry[q].write = Queued end);
end;

-- a read held behind an old half 1 waits for the top, which may hold it for any number of edges
function held_by_top(var t: state_t): boolean;
begin
  return t.opd.valid & t.opd.half = 1 & t.collector[t.opd.collector].valid
         & (exists x: source_t do exists h: half_t do
              t.collector[t.opd.collector].source[x].used & t.collector[t.opd.collector].source[x].phase[h] = Wait
            end end);
end;

function free_collectors(var t: state_t): 0..COLLECTORS;
var n: 0..COLLECTORS;
begin
  n := 0;
  for c: collector_t do
    if !t.collector[c].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_entries(var t: state_t): 0..WRITES;
var n: 0..WRITES;
begin
  n := 0;
  for q: write_t do
    if !t.entry[q].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function clear_collector(): collector_rec_t;
var c: collector_rec_t;
begin
  undefine c;
  c.valid := false;
  return c;
end;

function clear_entry(): entry_t;
var e: entry_t;
begin
  undefine e;
  e.valid := false;
  return e;
end;

function clear_select(): select_t;
var d: select_t;
begin
  undefine d;
  d.valid := false;
  return d;
end;

function clear_command(): command_t;
var d: command_t;
begin
  undefine d;
  d.valid := false;
  return d;
end;

-- one clk edge: every update reads s and writes n

procedure edge(iss_on: boolean; iss_warp: warp_t; iss_bank: array [source_t] of choice_t;
               wb_on: boolean; wb_bank: bank_t; wb_half: half_t; wb_merge: boolean;
               stage_ready: boolean);
var n: state_t;
var accesses: array [bank_t] of 0..COLLECTORS * SOURCES * 2 + WRITES;
var best_age: age_t;
var found: boolean;
var kind: 0..2;
var pick_collector: collector_t;
var pick_source: source_t;
var pick_half: half_t;
var pick_entry: write_t;
var placed: boolean;
var next_age: age_t;
var rank: age_t;
var offset: version_t;
var collector_rank: array [collector_t] of age_t;
var entry_rank: array [write_t] of age_t;
var b: bank_t;
var h: half_t;
var c: collector_t;
var hh: half_t;
var ready: boolean;
var granted: boolean;
begin
  n := s;
  for bb: bank_t do
    accesses[bb] := 0;
  end;

  -- bank pipelines of reads
  for cc: collector_t do
    if s.collector[cc].valid then
      for x: source_t do
        if s.collector[cc].source[x].used then
          for hx: half_t do
            b := s.collector[cc].source[x].bank;
            switch s.collector[cc].source[x].phase[hx]
            case T0:
              n.collector[cc].source[x].phase[hx] := T1;
            case T1:
              accesses[b] := accesses[b] + 1;
              assert s.row[b][hx] = s.collector[cc].source[x].expect[hx] "read returns the wrong version of its row";
              n.collector[cc].source[x].phase[hx] := T2;
              undefine n.collector[cc].source[x].expect[hx];
            case T2:
              n.collector[cc].source[x].phase[hx] := Landed;
              if s.opd.valid & s.opd.collector = cc & s.opd.half = hx & s.opd.half = 1
                 & s.opd.used[x] & !stage_ready then
                n.opd.overwritten := true;
              end;
            else
            end;
          end;
        end;
      end;
    end;
  end;

  -- bank pipelines of the write queue
  for q: write_t do
    if s.entry[q].valid then
      b := s.entry[q].bank;
      h := s.entry[q].half;

      if s.entry[q].slot = Empty then
        n.entry[q].slot := Filled;
      end;

      switch s.entry[q].merge
      case R0:
        n.entry[q].merge := R1;
      case R1:
        accesses[b] := accesses[b] + 1;
        assert s.row[b][h] = previous(s.entry[q].version) "merge read returns the wrong version of its row";
        n.entry[q].merge := R2;
      case R2:
        assert s.entry[q].slot = Filled "merge lands in a slot that holds no write data";
        n.entry[q].slot := Merged;
        n.entry[q].merge := Done;
      else
      end;

      switch s.entry[q].write
      case W0:
        n.entry[q].write := W1;
      case W1:
        accesses[b] := accesses[b] + 1;
        if s.entry[q].merge = Plain then
          assert s.entry[q].slot = Filled "plain write of a slot that is not filled";
        else
          assert s.entry[q].slot = Merged "merge writes back a slot that is not merged";
        end;
        assert s.row[b][h] = previous(s.entry[q].version) "writes to a row out of order";
        n.row[b][h] := s.entry[q].version;
        n.entry[q] := clear_entry();
      else
      end;
    end;
  end;

  for bb: bank_t do
    assert accesses[bb] <= 1 "two accesses to one bank on one edge";
  end;

  -- bank arbiter, oldest eligible access of each bank
  granted := false;
  for bb: bank_t do
    found := false;
    best_age := COLLECTORS + WRITES + 1;

    for cc: collector_t do
      if s.collector[cc].valid & s.collector[cc].age < best_age then
        for x: source_t do
          for hx: half_t do
            if !(found & s.collector[cc].age >= best_age)
               & s.collector[cc].source[x].used & s.collector[cc].source[x].bank = bb
               & s.collector[cc].source[x].phase[hx] = Wait
               & !behind_half1(s, cc)
               & !locked(s, bb, hx)
               & !older_write(s, bb, hx, s.collector[cc].age) then
              found := true;
              best_age := s.collector[cc].age;
              kind := 0;
              pick_collector := cc;
              pick_source := x;
              pick_half := hx;
            end;
          end;
        end;
      end;
    end;

    for q: write_t do
      if s.entry[q].valid & s.entry[q].bank = bb & s.entry[q].age < best_age & s.entry[q].write = Queued then
        h := s.entry[q].half;
        if s.entry[q].merge = Plain | s.entry[q].merge = Unread then
          if !locked(s, bb, h) & !older_read(s, bb, h, s.entry[q].age)
             & !older_write(s, bb, h, s.entry[q].age) then
            found := true;
            best_age := s.entry[q].age;
            kind := (s.entry[q].merge = Plain) ? 2 : 1;
            pick_entry := q;
          end;
        elsif gap_met(s.entry[q].merge) then
          found := true;
          best_age := s.entry[q].age;
          kind := 2;
          pick_entry := q;
        end;
      end;
    end;

    if found then
      granted := true;
      switch kind
      case 0:
        n.collector[pick_collector].source[pick_source].phase[pick_half] := T0;
      case 1:
        n.entry[pick_entry].merge := R0;
      case 2:
        n.entry[pick_entry].write := W0;
      end;
    end;
  end;

  -- operand stage capture
  if stage_ready & s.opd.valid then
    c := s.opd.collector;
    hh := s.opd.half;
    if hh = 0 then
      for x: source_t do
        if s.collector[c].source[x].used then
          assert s.collector[c].source[x].phase[0] = Landed "operand stage captures a collector before its data lands";
        end;
      end;
      assert !(exists d: collector_t do
                 s.collector[d].valid & d != c & s.collector[d].warp = s.collector[c].warp
                 & s.collector[d].age < s.collector[c].age end)
        "instructions of one warp delivered out of issue order";
      assert !s.between_halves "operand stage captures another half between the two halves of one instruction";
      n.between_halves := true;
      n.captured := c;
    else
      assert !s.opd.overwritten "operand stage captures a half overwritten by a newer occupant";
      assert s.between_halves & s.captured = c "operand stage captures a half 1 that does not follow its half 0";
      n.between_halves := false;
      undefine n.captured;
    end;
  end;

  -- dispatch stage into control's operand command, which frees a collector on its half 1
  if stage_ready then
    n.opd := clear_command();
    if s.disp.valid then
      c := s.disp.collector;
      n.opd.valid := true;
      n.opd.collector := c;
      n.opd.half := s.disp.half;
      if s.disp.half = 1 then
        for x: source_t do
          n.opd.used[x] := s.collector[c].source[x].used;
          if s.collector[c].source[x].used then
            assert s.collector[c].source[x].phase[1] = T2 | s.collector[c].source[x].phase[1] = Landed
              "collector freed before its half 1 has landed";
          end;
        end;
        n.opd.overwritten := false;
        assert !(exists d: collector_t do
                   s.collector[d].valid & d != c & s.collector[d].warp = s.collector[c].warp
                   & s.collector[d].age < s.collector[c].age end)
          "instructions of one warp delivered out of issue order";
        n.collector[c] := clear_collector();
      end;
    end;
  end;

  -- dispatch select, half 1 of a started collector first
  if stage_ready then
    n.disp := clear_select();
    found := false;
    for cc: collector_t do
      if s.collector[cc].valid & s.collector[cc].progress = 1 then
        assert !found "two collectors with half 0 gone and half 1 waiting";
        for x: source_t do
          if s.collector[cc].source[x].used then
            assert granted_early(s.collector[cc].source[x].phase[1]) "half 1 is not ready when its turn comes";
          end;
        end;
        found := true;
        pick_collector := cc;
      end;
    end;

    best_age := COLLECTORS + WRITES + 1;
    for cc: collector_t do
      if !found & s.collector[cc].valid & s.collector[cc].progress = 0 & s.collector[cc].age < best_age then
        ready := true;
        for x: source_t do
          if s.collector[cc].source[x].used
             & (!granted_early(s.collector[cc].source[x].phase[0]) | s.collector[cc].source[x].phase[1] = Wait) then
            ready := false;
          end;
        end;
        if exists d: collector_t do
             s.collector[d].valid & s.collector[d].warp = s.collector[cc].warp
             & s.collector[d].age < s.collector[cc].age & s.collector[d].progress < 2 end then
          ready := false;
        end;
        if ready then
          best_age := s.collector[cc].age;
          pick_collector := cc;
        end;
      end;
    end;
    if !found & best_age < COLLECTORS + WRITES + 1 then
      found := true;
    end;

    if found then
      n.disp.valid := true;
      n.disp.collector := pick_collector;
      n.disp.half := s.collector[pick_collector].progress;
      n.collector[pick_collector].progress := s.collector[pick_collector].progress + 1;
    end;
  end;

  -- arrivals at control, write-back older than issue
  next_age := COLLECTORS + WRITES;

  if s.wb_stage.valid then
    b := s.wb_stage.bank;
    h := s.wb_stage.half;
    placed := false;
    for q: write_t do
      if !placed & !s.entry[q].valid then
        placed := true;
        n.entry[q].valid := true;
        n.entry[q].age := next_age;
        n.entry[q].bank := b;
        n.entry[q].half := h;
        n.entry[q].version := following(s.last[b][h]);
        n.entry[q].slot := Empty;
        n.entry[q].merge := s.wb_stage.merge ? Unread : Plain;
        n.entry[q].write := Queued;
      end;
    end;
    assert placed "write-back reaches control with no free write queue entry";
    n.last[b][h] := following(s.last[b][h]);
  end;

  if s.iss_stage.valid then
    placed := false;
    for cc: collector_t do
      if !placed & !n.collector[cc].valid then
        placed := true;
        n.collector[cc].valid := true;
        n.collector[cc].warp := s.iss_stage.warp;
        n.collector[cc].age := next_age + 1;
        n.collector[cc].progress := 0;
        for x: source_t do
          if s.iss_stage.bank[x] = 0 then
            n.collector[cc].source[x].used := false;
          else
            b := s.iss_stage.bank[x] - 1;
            n.collector[cc].source[x].used := true;
            n.collector[cc].source[x].bank := b;
            for hx: half_t do
              n.collector[cc].source[x].phase[hx] := Wait;
              n.collector[cc].source[x].expect[hx] := n.last[b][hx];
            end;
          end;
        end;
      end;
    end;
    assert placed "issue reaches control with no free collector";
  end;

  -- ages renumbered to ranks so that equal orders give equal states
  for cc: collector_t do
    if n.collector[cc].valid then
      rank := 0;
      for d: collector_t do
        if n.collector[d].valid & n.collector[d].age < n.collector[cc].age then
          rank := rank + 1;
        end;
      end;
      for q: write_t do
        if n.entry[q].valid & n.entry[q].age < n.collector[cc].age then
          rank := rank + 1;
        end;
      end;
      collector_rank[cc] := rank;
    end;
  end;
  for q: write_t do
    if n.entry[q].valid then
      rank := 0;
      for d: collector_t do
        if n.collector[d].valid & n.collector[d].age < n.entry[q].age then
          rank := rank + 1;
        end;
      end;
      for e: write_t do
        if n.entry[e].valid & n.entry[e].age < n.entry[q].age then
          rank := rank + 1;
        end;
      end;
      entry_rank[q] := rank;
    end;
  end;
  for cc: collector_t do
    if n.collector[cc].valid then
      n.collector[cc].age := collector_rank[cc];
    end;
  end;
  for q: write_t do
    if n.entry[q].valid then
      n.entry[q].age := entry_rank[q];
    end;
  end;

  -- versions kept relative to the row contents, which then always read 0
  for bb: bank_t do
    for hx: half_t do
      offset := n.row[bb][hx];
      n.row[bb][hx] := 0;
      n.last[bb][hx] := (n.last[bb][hx] + VERSIONS - offset) % VERSIONS;
      for q: write_t do
        if n.entry[q].valid & n.entry[q].bank = bb & n.entry[q].half = hx then
          n.entry[q].version := (n.entry[q].version + VERSIONS - offset) % VERSIONS;
        end;
      end;
      for cc: collector_t do
        for x: source_t do
          if n.collector[cc].valid & n.collector[cc].source[x].used & n.collector[cc].source[x].bank = bb
             & !isundefined(n.collector[cc].source[x].expect[hx]) then
            n.collector[cc].source[x].expect[hx] := (n.collector[cc].source[x].expect[hx] + VERSIONS - offset) % VERSIONS;
          end;
        end;
      end;
    end;
  end;

  -- deadlock watchdog
  if granted | !waiting(s) | held_by_top(s) then
    n.stall := 0;
  else
    assert s.stall + 1 < STALL_LIMIT "accesses wait and none is granted";
    n.stall := s.stall + 1;
  end;

  -- top port stages and credits
  n.iss_stage.valid := iss_on & s.iss_credit;
  if n.iss_stage.valid then
    n.iss_stage.warp := iss_warp;
    n.iss_stage.bank := iss_bank;
  else
    undefine n.iss_stage;
    n.iss_stage.valid := false;
  end;

  n.wb_stage.valid := wb_on & s.wb_credit;
  if n.wb_stage.valid then
    n.wb_stage.bank := wb_bank;
    n.wb_stage.half := wb_half;
    n.wb_stage.merge := wb_merge;
  else
    undefine n.wb_stage;
    n.wb_stage.valid := false;
  end;

  n.iss_credit := free_collectors(n) > (n.iss_stage.valid ? 1 : 0);
  n.wb_credit := free_entries(n) > (n.wb_stage.valid ? 1 : 0);

  s := n;
end;

ruleset iss_on: boolean; iss_warp: warp_t; a: choice_t; b: choice_t;
        wb_on: boolean; wb_bank: bank_t; wb_half: half_t; wb_merge: boolean;
        stage_ready: boolean do
  rule "edge"
    (iss_on -> s.iss_credit) & (!iss_on -> (iss_warp = 0 & a = 0 & b = 0))
    & (SOURCES = 1 -> b = 0)
    & (wb_on -> s.wb_credit) & (!wb_on -> (wb_bank = 0 & wb_half = 0 & !wb_merge))
  ==>
  var banks: array [source_t] of choice_t;
  begin
    banks[0] := a;
    if SOURCES > 1 then
      banks[SOURCES - 1] := b;
    end;
    edge(iss_on, iss_warp, banks, wb_on, wb_bank, wb_half, wb_merge, stage_ready);
  end;
end;

startstate
begin
  undefine s;
  s.iss_stage.valid := false;
  s.wb_stage.valid := false;
  s.iss_credit := true;
  s.wb_credit := true;
  for c: collector_t do
    s.collector[c].valid := false;
  end;
  for q: write_t do
    s.entry[q].valid := false;
  end;
  s.disp.valid := false;
  s.stall := 0;
  s.opd.valid := false;
  s.between_halves := false;
  for b: bank_t do
    for h: half_t do
      s.row[b][h] := 0;
      s.last[b][h] := 0;
    end;
  end;
end;
