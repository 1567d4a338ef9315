-- Map cache fill and writeback messages

const
  ENTRY_COUNT: 3;
  LBA_COUNT: 2;
  WRITEBACK_SLOTS: 2;
  REQUEST_LIMIT: 5;
  READ_FAULT_LIMIT: 1;
  WRITE_FAULT_LIMIT: 4;
  ATTEMPT_LIMIT: 4;

type
  Entry: 0..ENTRY_COUNT - 1;
  Lba: 0..LBA_COUNT - 1;
  Slot: 0..WRITEBACK_SLOTS - 1;
  Count: 0..REQUEST_LIMIT;
  Value: 0..REQUEST_LIMIT;
  Attempt: 0..ATTEMPT_LIMIT;

  Kind: enum { LOOKUP, COMMIT };
  EntryState: enum { FREE, READY, WAIT_LBA, PARK_MISS, PARK_SET, PARK_WRITEBACK };
  SlotState: enum { SLOT_FREE, SLOT_SENT, SLOT_OKAY, SLOT_ERROR, SLOT_FAILED };
  FlushState: enum { FLUSH_IDLE, FLUSH_DRAIN, FLUSH_WALK, FLUSH_WRITES, FLUSH_DONE };

  EntryRecord: record
    state: EntryState;
    kind: Kind;
    lba: Lba;
    ticket: Count;
    mask: array [Entry] of boolean;
  end;

  -- Both LBAs share set 0, so the tag is the LBA itself
  SetRecord: record
    valid: boolean;
    dirty: boolean;
    tag: Lba;
    data: Value;
    busy: boolean;
    owner: Entry;
  end;

  SlotRecord: record
    state: SlotState;
    lba: Lba;
    data: Value;
    attempts: Attempt;
  end;

  ReadRecord: record
    pending: boolean;
    lba: Lba;
  end;

var
  entries: array [Entry] of EntryRecord;
  cache: SetRecord;
  writeback: array [Slot] of SlotRecord;
  reads: array [Entry] of ReadRecord;
  dram: array [Lba] of Value;
  sticky: boolean;
  flush: FlushState;

  accepted: Count;
  read_faults: 0..READ_FAULT_LIMIT;
  write_faults: 0..WRITE_FAULT_LIMIT;

  -- Reference map in acceptance order
  reference: array [Lba] of Value;
  next_ticket: array [Lba] of Count;
  serving: array [Lba] of Count;

-- Shared procedures

procedure FreeEntry(e: Entry);
begin
  undefine entries[e];
  entries[e].state := FREE;
  for f: Entry do
    if entries[f].state != FREE then
      entries[f].mask[e] := false;
      if entries[f].state = WAIT_LBA &
         !(exists g: Entry do entries[f].mask[g] endexists) then
        entries[f].state := READY;
      end;
    end;
  end;
end;

-- Check that the request takes effect in acceptance order, then retire it
procedure Complete(e: Entry);
begin
  alias r: entries[e] do
    assert r.ticket = serving[r.lba] "request of one LBA took effect out of order";
    serving[r.lba] := serving[r.lba] + 1;
  end;
  FreeEntry(e);
end;

procedure WakeSet();
begin
  for f: Entry do
    if entries[f].state = PARK_SET then
      entries[f].state := READY;
    end;
  end;
end;

procedure WakeWriteback();
begin
  for f: Entry do
    if entries[f].state = PARK_WRITEBACK then
      entries[f].state := READY;
    end;
  end;
end;

function SlotHolding(l: Lba): boolean;
begin
  return exists s: Slot do writeback[s].state != SLOT_FREE & writeback[s].lba = l endexists;
end;

function SlotFailed(l: Lba): boolean;
begin
  return exists s: Slot do writeback[s].state = SLOT_FAILED & writeback[s].lba = l endexists;
end;

function SlotFree(): boolean;
begin
  return exists s: Slot do writeback[s].state = SLOT_FREE endexists;
end;

function WritesOutstanding(): boolean;
begin
  return exists s: Slot do
    writeback[s].state = SLOT_SENT | writeback[s].state = SLOT_OKAY | writeback[s].state = SLOT_ERROR
  endexists;
end;

function CommitInTable(): boolean;
begin
  return exists e: Entry do entries[e].state != FREE & entries[e].kind = COMMIT endexists;
end;

-- Move the segment of set 0 into a free writeback slot
procedure TakeSegment();
var s: Slot;
begin
  for t: Slot do
    if writeback[t].state = SLOT_FREE then
      s := t;
    end;
  end;
  writeback[s].state := SLOT_SENT;
  writeback[s].lba := cache.tag;
  writeback[s].data := cache.data;
  writeback[s].attempts := 1;
end;

-- Serve a request that hits
procedure Hit(e: Entry);
begin
  alias r: entries[e] do
    assert cache.data = reference[r.lba] "request read a stale map entry";
    if r.kind = COMMIT & !sticky then
      cache.data := r.ticket + 1;
      cache.dirty := true;
      reference[r.lba] := r.ticket + 1;
    end;
  end;
  Complete(e);
end;

-- Start state

startstate
begin
  for e: Entry do
    undefine entries[e];
    entries[e].state := FREE;
    undefine reads[e];
    reads[e].pending := false;
  end;
  undefine cache;
  cache.valid := false;
  cache.dirty := false;
  cache.busy := false;
  for s: Slot do
    undefine writeback[s];
    writeback[s].state := SLOT_FREE;
  end;
  for l: Lba do
    dram[l] := 0;
    reference[l] := 0;
    next_ticket[l] := 0;
    serving[l] := 0;
  end;
  sticky := false;
  flush := FLUSH_IDLE;
  accepted := 0;
  read_faults := 0;
  write_faults := 0;
end;

-- Accept a request into the in-flight table

ruleset e: Entry; l: Lba; k: Kind do
  rule "accept"
    entries[e].state = FREE & accepted < REQUEST_LIMIT &
    (k = LOOKUP | flush = FLUSH_IDLE | flush = FLUSH_DONE)
  ==>
  begin
    accepted := accepted + 1;
    entries[e].kind := k;
    entries[e].lba := l;
    entries[e].ticket := next_ticket[l];
    next_ticket[l] := next_ticket[l] + 1;

    -- Wait for every older request of the same LBA
    for f: Entry do
      entries[e].mask[f] := entries[f].state != FREE & entries[f].lba = l;
    end;
    if exists f: Entry do entries[e].mask[f] endexists then
      entries[e].state := WAIT_LBA;
    else
      entries[e].state := READY;
    end;
  end;
end;

-- Pass the map cache once

ruleset e: Entry do
  rule "access"
    entries[e].state = READY
  ==>
  var hit: boolean;
      victim_dirty: boolean;
  begin
    alias r: entries[e] do
      hit := cache.valid & cache.tag = r.lba;
      victim_dirty := cache.valid & cache.dirty & cache.tag != r.lba;

      if cache.busy then
        assert cache.owner != e "owner passed the cache while its fill was outstanding";
        r.state := PARK_SET;

      elsif hit then
        Hit(e);

      elsif r.kind = COMMIT & sticky then
        Complete(e);
      elsif SlotFailed(r.lba) | (sticky & victim_dirty) then
        Complete(e);
      elsif SlotHolding(r.lba) then
        r.state := PARK_WRITEBACK;
      elsif victim_dirty & SlotHolding(cache.tag) then
        r.state := PARK_WRITEBACK;
      elsif victim_dirty & !SlotFree() then
        r.state := PARK_WRITEBACK;

      else
        -- Become owner, issue the fill and take the victim
        cache.owner := e;
        cache.busy := true;
        reads[e].pending := true;
        reads[e].lba := r.lba;
        if victim_dirty then
          TakeSegment();
        end;
        cache.valid := false;
        cache.dirty := false;
        r.state := PARK_MISS;
      end;
    end;
  end;
end;

-- DRAM answers a read

-- The fill write and the owner's pass are one step, because the owner meets the
-- fill in M2 through the bypass. With place false the owner has lost its slot
-- for want of a response credit and replays like any other request.
ruleset e: Entry; okay: boolean; place: boolean do
  rule "read response"
    reads[e].pending & (okay | (read_faults < READ_FAULT_LIMIT & place))
  ==>
  begin
    if entries[e].state != PARK_MISS | !cache.busy | cache.owner != e then
      error "read response that no entry expects";
    end;

    undefine cache.owner;
    cache.busy := false;
    WakeSet();
    if okay then
      cache.valid := true;
      cache.dirty := false;
      cache.tag := reads[e].lba;
      cache.data := dram[reads[e].lba];
      if place then
        Hit(e);
      else
        entries[e].state := READY;
      end;
    else
      read_faults := read_faults + 1;
      Complete(e);
    end;
    undefine reads[e];
    reads[e].pending := false;
  end;
end;

-- DRAM takes a write in any order against reads and other IDs

ruleset s: Slot; okay: boolean do
  rule "write taken"
    writeback[s].state = SLOT_SENT & (okay | write_faults < WRITE_FAULT_LIMIT)
  ==>
  begin
    if okay then
      dram[writeback[s].lba] := writeback[s].data;
      writeback[s].state := SLOT_OKAY;
    else
      write_faults := write_faults + 1;
      writeback[s].state := SLOT_ERROR;
    end;
  end;
end;

ruleset s: Slot do
  rule "write response"
    writeback[s].state = SLOT_OKAY | writeback[s].state = SLOT_ERROR
  ==>
  begin
    if writeback[s].state = SLOT_OKAY then
      undefine writeback[s];
      writeback[s].state := SLOT_FREE;
      WakeWriteback();
    elsif writeback[s].attempts < ATTEMPT_LIMIT then
      writeback[s].attempts := writeback[s].attempts + 1;
      writeback[s].state := SLOT_SENT;
    else
      -- Keep the address so that a later miss on it ends with an error
      writeback[s].state := SLOT_FAILED;
      undefine writeback[s].data;
      undefine writeback[s].attempts;
      sticky := true;
      WakeWriteback();
    end;
  end;
end;

-- Flush, once per run

rule "flush start"
  flush = FLUSH_IDLE
==>
begin
  flush := FLUSH_DRAIN;
end;

rule "flush drained"
  flush = FLUSH_DRAIN & !CommitInTable()
==>
begin
  flush := FLUSH_WALK;
end;

-- A valid dirty set needs a free slot, and the walker waits for one.
rule "flush walk"
  flush = FLUSH_WALK & (!(cache.valid & cache.dirty) | SlotFree())
==>
begin
  if cache.valid & cache.dirty then
    assert !cache.busy "flush found a dirty set with a fill outstanding";
    TakeSegment();
    cache.dirty := false;
  end;
  flush := FLUSH_WRITES;
end;

rule "flush done"
  flush = FLUSH_WRITES & !WritesOutstanding()
==>
begin
  assert sticky | forall l: Lba do dram[l] = reference[l] endforall
    "map in DRAM differs from the reference after a flush";
  flush := FLUSH_DONE;
end;

-- Hold the final state so that only a real deadlock is stuck

rule "idle"
  accepted = REQUEST_LIMIT & flush = FLUSH_DONE &
  forall e: Entry do entries[e].state = FREE endforall
==>
begin
end;

-- Properties

invariant "one owner per set"
  cache.busy = !isundefined(cache.owner);

invariant "owner is parked on its fill"
  !cache.busy |
  (entries[cache.owner].state = PARK_MISS & reads[cache.owner].pending &
   forall e: Entry do reads[e].pending -> e = cache.owner endforall);

invariant "no read of a segment being written"
  forall e: Entry do
    !reads[e].pending |
    !exists s: Slot do
       (writeback[s].state = SLOT_SENT | writeback[s].state = SLOT_OKAY | writeback[s].state = SLOT_ERROR) &
       writeback[s].lba = reads[e].lba
     endexists
  endforall;

invariant "one write of a segment at a time"
  forall s: Slot do forall t: Slot do
    s = t | writeback[s].state = SLOT_FREE | writeback[t].state = SLOT_FREE |
    writeback[s].lba != writeback[t].lba
  endforall endforall;

invariant "clean segment equals DRAM"
  !cache.valid | cache.dirty | SlotHolding(cache.tag) |
  cache.data = dram[cache.tag];

liveness "every request completes"
  flush = FLUSH_DONE & forall e: Entry do entries[e].state = FREE endforall;
