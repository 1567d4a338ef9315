-- Map cache pipeline, cycle by cycle

const
  ENTRY_COUNT: 3;
  LBA_COUNT: 3;
  SET_COUNT: 2;
  REQUEST_LIMIT: 4;

type
  Entry: 0..ENTRY_COUNT - 1;
  Lba: 0..LBA_COUNT - 1;
  Set: 0..SET_COUNT - 1;
  Tag: 0..1;
  Count: 0..REQUEST_LIMIT;
  Value: 0..REQUEST_LIMIT;

  -- Port arrival: 0 is none, otherwise the LBA plus one
  Arrival: 0..LBA_COUNT;
  -- Read response choice: ENTRY_COUNT is none
  ReadChoice: 0..ENTRY_COUNT;

  Kind: enum { LOOKUP, COMMIT };
  EntryState: enum { FREE, PIPE, WAIT_LBA, PARK_MISS, PARK_SET, PARK_WRITEBACK, AWAKE,
                     FILLED, OWNER_PIPE };
  OpKind: enum { REQUEST, FILL };
  ReadState: enum { READ_NONE, READ_OUT, READ_BACK };

  EntryRecord: record
    state: EntryState;
    kind: Kind;
    lba: Lba;
    ticket: Count;
    age: Count;
    mask: array [Entry] of boolean;
  end;

  PortRecord: record
    valid: boolean;
    lba: Lba;
    ticket: Count;
  end;

  -- Valid and dirty flip-flops, tag word and segment, as carried down the pipe
  Line: record
    valid: boolean;
    dirty: boolean;
    tag: Tag;
    data: Value;
  end;

  Op: record
    valid: boolean;
    kind: OpKind;
    write: boolean;
    entry: Entry;
    lba: Lba;
    line: Line;
  end;

  FlagRecord: record
    valid: boolean;
    dirty: boolean;
  end;

  -- Tag RAM word and map bank row of one set
  RamRecord: record
    tag: Tag;
    data: Value;
  end;

  SetRecord: record
    busy: boolean;
    owner: Entry;
  end;

  ReadRecord: record
    state: ReadState;
    lba: Lba;
    data: Value;
  end;

  WritebackRecord: record
    busy: boolean;
    set: Set;
    tag: Tag;
    data: Value;
  end;

var
  entries: array [Entry] of EntryRecord;
  ports: array [Kind] of PortRecord;
  i1: Op;
  m0: Op;
  m1: Op;
  m2: Op;
  w: Op;
  flags: array [Set] of FlagRecord;
  ram: array [Set] of RamRecord;
  sets: array [Set] of SetRecord;
  reads: array [Entry] of ReadRecord;
  writeback: WritebackRecord;
  dram: array [Set] of array [Tag] of Value;

  accepted: Count;
  issued: Count;
  commit_last: boolean;

  -- Reference map in acceptance order
  reference: array [Lba] of Value;
  next_ticket: array [Lba] of Count;
  serving: array [Lba] of Count;

-- LBA layout

function SetOf(l: Lba): Set;
begin
  return l / 2;
end;

function TagOf(l: Lba): Tag;
begin
  return l % 2;
end;

function BankOf(s: Set): Set;
begin
  return s % 4;
end;

-- Shared procedures

procedure ClearOp(var op: Op);
begin
  undefine op;
  op.valid := false;
end;

procedure FreeEntry(e: Entry);
begin
  undefine entries[e];
  entries[e].state := FREE;
  for f: Entry do
    if entries[f].state != FREE then
      entries[f].mask[e] := false;
      if entries[f].state = WAIT_LBA &
         !(exists g: Entry do entries[f].mask[g] endexists) then
        entries[f].state := AWAKE;
      end;
    end;
  end;
end;

-- Check that the request takes effect in acceptance order
procedure TakeEffect(e: Entry);
begin
  alias r: entries[e] do
    assert r.ticket = serving[r.lba] "request of one LBA took effect out of order";
    serving[r.lba] := serving[r.lba] + 1;
  end;
end;

function InPipe(f: Entry): boolean;
begin
  return entries[f].state = PIPE | entries[f].state = OWNER_PIPE;
end;

function Waiting(f: Entry): boolean;
begin
  return entries[f].state != FREE & !InPipe(f);
end;

function IsRequest(var op: Op): boolean;
begin
  return op.valid & op.kind = REQUEST;
end;

-- Move a request op out of the pipe into the wait state behind the parked entry
procedure ParkBehind(var op: Op; lba: Lba; parked: Entry);
begin
  if IsRequest(op) & op.lba = lba then
    assert entries[op.entry].mask[parked] "request parked behind one that it does not wait for";
    entries[op.entry].state := WAIT_LBA;
    ClearOp(op);
  end;
end;

procedure Forward(var op: Op; s: Set; line: Line);
begin
  if IsRequest(op) & SetOf(op.lba) = s then
    op.line := line;
  end;
end;

procedure Wake(from: EntryState);
begin
  for f: Entry do
    if entries[f].state = from then
      entries[f].state := AWAKE;
    end;
  end;
end;

procedure StartOp(e: Entry; k: OpKind);
begin
  i1.valid := true;
  i1.kind := k;
  i1.write := k = FILL;
  i1.entry := e;
end;

-- Start state

startstate
begin
  for e: Entry do
    undefine entries[e];
    entries[e].state := FREE;
    undefine reads[e];
    reads[e].state := READ_NONE;
  end;
  for k: Kind do
    undefine ports[k];
    ports[k].valid := false;
  end;
  ClearOp(i1);
  ClearOp(m0);
  ClearOp(m1);
  ClearOp(m2);
  ClearOp(w);
  for s: Set do
    flags[s].valid := false;
    flags[s].dirty := false;
    ram[s].tag := 0;
    ram[s].data := 0;
    undefine sets[s];
    sets[s].busy := false;
    for t: Tag do
      dram[s][t] := 0;
    end;
  end;
  undefine writeback;
  writeback.busy := false;
  for l: Lba do
    reference[l] := 0;
    next_ticket[l] := 0;
    serving[l] := 0;
  end;
  accepted := 0;
  issued := 0;
  commit_last := false;
end;

-- One core clock cycle

ruleset lookup_arrival: Arrival; commit_arrival: Arrival; answer: ReadChoice;
        write_done: boolean; pick: Kind do
  rule "clock"
    (lookup_arrival = 0 | (!ports[LOOKUP].valid & accepted < REQUEST_LIMIT)) &
    (commit_arrival = 0 | (!ports[COMMIT].valid & accepted < REQUEST_LIMIT)) &
    (lookup_arrival = 0 | commit_arrival = 0 | accepted + 1 < REQUEST_LIMIT) &
    (answer = ENTRY_COUNT | reads[answer].state = READ_OUT) &
    (!write_done | writeback.busy)
  ==>
  var held: boolean;
      will_write: boolean;
      fill_in_m2: boolean;
      park: boolean;
      hit: boolean;
      busy: boolean;
      victim_dirty: boolean;
      writeback_start: boolean;
      sets_start: array [Set] of SetRecord;
      new_entry: Entry;
      found: boolean;
      oldest: Entry;
      eligible: array [Kind] of boolean;
      source: Kind;
      other: Kind;
      l: Lba;
  begin
    writeback_start := writeback.busy;
    sets_start := sets;

    -- Take a read response into the R register
    if answer != ENTRY_COUNT then
      alias rd: reads[answer] do
        if entries[answer].state != PARK_MISS then
          error "read response that no entry expects";
        end;
        rd.state := READ_BACK;
        rd.data := dram[SetOf(rd.lba)][TagOf(rd.lba)];
      end;
    end;

    -- Write in W and forward to M1 and M2
    if w.valid & w.write then
      alias s: SetOf(w.lba) do
        ram[s].data := w.line.data;
        if w.kind = FILL then
          if !sets[s].busy | sets[s].owner != w.entry | entries[w.entry].state != OWNER_PIPE then
            error "fill write that the set does not expect";
          end;
          ram[s].tag := w.line.tag;
          flags[s].valid := true;
          flags[s].dirty := false;
          sets[s].busy := false;
          undefine sets[s].owner;
          Wake(PARK_SET);
        else
          assert flags[s].valid "commit wrote a set that is not valid";
          flags[s].dirty := true;
          FreeEntry(w.entry);
        end;
        Forward(m1, s, w.line);
        Forward(m2, s, w.line);
      end;
    end;

    -- Read the flags, the tag RAM and the banks in M0
    -- The flags are read here and not in I1, because a request in I1 misses the
    -- flag write of the op in W, and no W write can meet M0 on the same set.
    if IsRequest(m0) then
      if w.valid & w.write & BankOf(SetOf(w.lba)) = BankOf(SetOf(m0.lba)) then
        error "bank read and write in one cycle";
      end;
      if w.valid & w.write & w.kind = FILL then
        error "tag RAM read and write in one cycle";
      end;
      m0.line.valid := flags[SetOf(m0.lba)].valid;
      m0.line.dirty := flags[SetOf(m0.lba)].dirty;
      m0.line.tag := ram[SetOf(m0.lba)].tag;
      m0.line.data := ram[SetOf(m0.lba)].data;
    end;

    -- Decide in M2 on the busy bits and the writeback buffer as they stood at
    -- the start of the cycle
    will_write := false;
    fill_in_m2 := m2.valid & m2.kind = FILL;
    if IsRequest(m2) then
      alias r: entries[m2.entry] do
      alias s: sets[SetOf(m2.lba)] do
        hit := m2.line.valid & m2.line.tag = TagOf(m2.lba);
        busy := sets_start[SetOf(m2.lba)].busy & sets_start[SetOf(m2.lba)].owner != m2.entry;
        victim_dirty := m2.line.valid & m2.line.dirty & !hit;
        park := true;

        if busy then
          r.state := PARK_SET;

        elsif hit then
          park := false;
          TakeEffect(m2.entry);
          assert m2.line.data = reference[m2.lba] "request read a stale map entry";
          if r.kind = COMMIT then
            m2.line.data := r.ticket + 1;
            m2.line.dirty := true;
            reference[m2.lba] := r.ticket + 1;
            m2.write := true;
            will_write := true;
            r.state := PIPE;
          else
            FreeEntry(m2.entry);
          end;

        else
          if r.state = OWNER_PIPE then
            error "owner missed after its fill was written";
          end;

          if writeback_start & writeback.set = SetOf(m2.lba) &
             (writeback.tag = TagOf(m2.lba) | (victim_dirty & writeback.tag = m2.line.tag)) then
            r.state := PARK_WRITEBACK;
          elsif victim_dirty & writeback_start then
            r.state := PARK_WRITEBACK;
          else
            -- Become owner, issue the fill and take the victim
            assert m2.line.valid = flags[SetOf(m2.lba)].valid &
                   m2.line.dirty = flags[SetOf(m2.lba)].dirty
              "miss took its victim on stale valid or dirty bits";
            s.owner := m2.entry;
            s.busy := true;
            reads[m2.entry].state := READ_OUT;
            reads[m2.entry].lba := m2.lba;
            if victim_dirty then
              writeback.busy := true;
              writeback.set := SetOf(m2.lba);
              writeback.tag := m2.line.tag;
              writeback.data := m2.line.data;
            end;
            flags[SetOf(m2.lba)].valid := false;
            flags[SetOf(m2.lba)].dirty := false;
            r.state := PARK_MISS;
          end;
        end;

        -- Park younger requests of the same LBA behind it
        if park then
          ParkBehind(i1, m2.lba, m2.entry);
          ParkBehind(m0, m2.lba, m2.entry);
          ParkBehind(m1, m2.lba, m2.entry);
        end;
      end;
      end;
    end;

    -- Take a write response
    -- The wake also reaches a request that parked on the buffer in this cycle.
    if write_done then
      dram[writeback.set][writeback.tag] := writeback.data;
      undefine writeback;
      writeback.busy := false;
      Wake(PARK_WRITEBACK);
    end;

    -- Hold a request in I1 while the op in M2 writes its bank or the tag RAM next
    held := IsRequest(i1) &
            (fill_in_m2 | (will_write & BankOf(SetOf(m2.lba)) = BankOf(SetOf(i1.lba))));

    -- Advance the pipe
    if m2.valid & m2.write then
      w := m2;
    else
      ClearOp(w);
    end;
    m2 := m1;
    m1 := m0;
    if held then
      ClearOp(m0);
    else
      m0 := i1;
      ClearOp(i1);
    end;

    -- Select the next I1 op: filled owner, fill, oldest replay, then a port
    found := i1.valid;
    for e: Entry do
      if !found & entries[e].state = FILLED then
        found := true;
        entries[e].state := OWNER_PIPE;
        StartOp(e, REQUEST);
        i1.lba := entries[e].lba;
      end;
    end;

    for e: Entry do
      if !found & reads[e].state = READ_BACK then
        found := true;
        StartOp(e, FILL);
        i1.lba := reads[e].lba;
        i1.line.valid := true;
        i1.line.dirty := false;
        i1.line.tag := TagOf(reads[e].lba);
        i1.line.data := reads[e].data;
        undefine reads[e];
        reads[e].state := READ_NONE;
        entries[e].state := FILLED;
      end;
    end;

    if !found & exists e: Entry do entries[e].state = AWAKE endexists then
      found := true;
      for e: Entry do
        if entries[e].state = AWAKE &
           forall f: Entry do entries[f].state != AWAKE | entries[f].age >= entries[e].age endforall then
          oldest := e;
        end;
      end;
      entries[oldest].state := PIPE;
      StartOp(oldest, REQUEST);
      i1.lba := entries[oldest].lba;
    end;

    -- A port register issues only when no older request of its LBA waits in the other one
    for k: Kind do
      other := (k = LOOKUP) ? COMMIT : LOOKUP;
      eligible[k] := ports[k].valid &
                     !(ports[other].valid & ports[other].lba = ports[k].lba &
                       ports[other].ticket < ports[k].ticket) &
                     !(k = COMMIT & commit_last);
    end;
    commit_last := false;
    if !found & (eligible[LOOKUP] | eligible[COMMIT]) &
       exists e: Entry do entries[e].state = FREE endexists then
      if eligible[pick] then
        source := pick;
      elsif pick = LOOKUP then
        source := COMMIT;
      else
        source := LOOKUP;
      end;
      for e: Entry do
        if entries[e].state = FREE then
          new_entry := e;
        end;
      end;
      commit_last := source = COMMIT;
      alias r: entries[new_entry] do
        r.kind := source;
        r.lba := ports[source].lba;
        r.ticket := ports[source].ticket;
        r.age := issued;
        issued := issued + 1;

        -- Search the table for older requests of the same LBA
        for f: Entry do
          r.mask[f] := f != new_entry & entries[f].state != FREE & entries[f].lba = r.lba;
        end;
        if exists f: Entry do r.mask[f] & Waiting(f) endexists then
          r.state := WAIT_LBA;
        else
          r.state := PIPE;
          StartOp(new_entry, REQUEST);
          i1.lba := r.lba;
        end;
      end;
      undefine ports[source];
      ports[source].valid := false;
    end;

    -- Accept at the ports; the arbiter orders two requests of one cycle
    for n: 0..1 do
      if n = 0 then
        source := pick;
      elsif pick = LOOKUP then
        source := COMMIT;
      else
        source := LOOKUP;
      end;
      if ((source = LOOKUP & lookup_arrival != 0) | (source = COMMIT & commit_arrival != 0)) then
        if source = LOOKUP then
          l := lookup_arrival - 1;
        else
          l := commit_arrival - 1;
        end;
        accepted := accepted + 1;
        ports[source].valid := true;
        ports[source].lba := l;
        ports[source].ticket := next_ticket[l];
        next_ticket[l] := next_ticket[l] + 1;
      end;
    end;
  end;
end;

-- Properties

invariant "one owner per set"
  forall s: Set do
    sets[s].busy = !isundefined(sets[s].owner)
  endforall;

invariant "one fill outstanding per set"
  forall e: Entry do
    reads[e].state = READ_NONE |
    (sets[SetOf(reads[e].lba)].busy & sets[SetOf(reads[e].lba)].owner = e)
  endforall &
  forall s: Set do
    (!(m0.valid & m0.kind = FILL & SetOf(m0.lba) = s) | (sets[s].busy & sets[s].owner = m0.entry)) &
    (!(m1.valid & m1.kind = FILL & SetOf(m1.lba) = s) | (sets[s].busy & sets[s].owner = m1.entry)) &
    (!(m2.valid & m2.kind = FILL & SetOf(m2.lba) = s) | (sets[s].busy & sets[s].owner = m2.entry)) &
    (!(i1.valid & i1.kind = FILL & SetOf(i1.lba) = s) | (sets[s].busy & sets[s].owner = i1.entry))
  endforall;

invariant "owner is parked on its fill or replaying"
  forall s: Set do
    !sets[s].busy |
    (entries[sets[s].owner].state = PARK_MISS & reads[sets[s].owner].state != READ_NONE) |
    entries[sets[s].owner].state = FILLED | entries[sets[s].owner].state = OWNER_PIPE
  endforall;

invariant "no read of a segment being written"
  forall e: Entry do
    reads[e].state != READ_OUT | !writeback.busy |
    writeback.set != SetOf(reads[e].lba) | writeback.tag != TagOf(reads[e].lba)
  endforall;

invariant "every entry in the pipe is in exactly one stage"
  forall e: Entry do
    !InPipe(e) |
    (IsRequest(i1) & i1.entry = e) | (IsRequest(m0) & m0.entry = e) |
    (IsRequest(m1) & m1.entry = e) | (IsRequest(m2) & m2.entry = e) |
    (IsRequest(w) & w.entry = e)
  endforall;

liveness "every request completes"
  forall e: Entry do entries[e].state = FREE endforall &
  forall k: Kind do !ports[k].valid endforall;
