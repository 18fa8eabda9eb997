-- Pending bank requests and channel commands, one message at a time

const
  ENTRIES : 2;
  ADDRESSES : 2;
  IDS : 2;
  REFILL_SLOTS : 2;

  -- Plan rules that can be switched off to show their counterexample
  HALF_WRITE_HOLD : true;       -- fab_tu_ready and fab_rd_ready low between write beats
  DRAIN_HOLDS_MISS : true;      -- drain holds an entry matching an unaccepted read miss
  REFILL_KEEPS_POISON : true;   -- poisoned RMW data refills as POISON with tags zero
  READ_KEEPS_RMW_TAGS : true;   -- a read waiting on an RMW entry keeps the tags it matched

type
  Entry : 0..ENTRIES-1;
  Count : 0..ENTRIES;
  Address : 0..ADDRESSES-1;
  Id : 0..IDS-1;
  Bit : 0..1;
  Slots : 0..REFILL_SLOTS;

  Poison : enum { Clean, WordError, PoisonLine };

  Line : record
    data : Bit;
    tags : Bit;       -- all four tags alike
    poison : Poison;
  end;

  EntryState : enum { Free, Filling, Complete, Draining, Drained, RmwWait, Copying };

  EntryRecord : record
    state : EntryState;
    address : Address;
    line : Line;
    issued : boolean;     -- RMW read accepted
    returned : boolean;   -- RMW data in the refill buffer
    source : Entry;       -- copy source
  end;

  ReadState : enum { Idle, Missed, Waiting };

  ReadRecord : record
    state : ReadState;
    address : Address;
    entry : Entry;
    tags : Bit;
    expected : Line;
  end;

var
  bank : array [Entry] of EntryRecord;
  head : Entry;
  count : Count;
  half : boolean;             -- write line half accepted
  halfEntry : Entry;
  reads : array [Id] of ReadRecord;
  reserved : Slots;
  dram : array [Address] of Line;
  reference : array [Address] of Line;

-- HELPERS

function Index(age : Count) : Entry;
begin
  return (head + age) % ENTRIES;
end;

function AgeOf(e : Entry) : Count;
begin
  return (e + ENTRIES - head) % ENTRIES;
end;

function Youngest(a : Address) : Count;
var found : Count;
begin
  found := ENTRIES;
  for age : 0..ENTRIES-1 do
    if age < count & bank[Index(age)].address = a then
      found := age;
    end;
  end;
  return found;
end;

function Holds(e : Entry) : boolean;
begin
  for i : Id do
    if reads[i].state = Waiting & reads[i].entry = e then return true; end;
    if DRAIN_HOLDS_MISS & reads[i].state = Missed & reads[i].address = bank[e].address then
      return true;
    end;
  end;
  return false;
end;

function OlderWritePending(e : Entry) : boolean;
begin
  for age : 0..ENTRIES-1 do
    if age < AgeOf(e) & bank[Index(age)].address = bank[e].address
       & bank[Index(age)].state != RmwWait & bank[Index(age)].state != Drained then
      return true;
    end;
  end;
  return false;
end;

function AddressBusy(a : Address) : boolean;
begin
  if Youngest(a) != ENTRIES then return true; end;
  for i : Id do
    if reads[i].state != Idle & reads[i].address = a then return true; end;
  end;
  return false;
end;

function IssuedReads() : Slots;
var n : Slots;
begin
  n := 0;
  for e : Entry do
    if bank[e].state = RmwWait & bank[e].issued then n := n + 1; end;
  end;
  return n;
end;

function Canonical(l : Line) : Line;
var c : Line;
begin
  c := l;
  if c.poison = PoisonLine then
    c.tags := 0;
  end;
  return c;
end;

procedure Check(expected : Line; seen : Line);
var want : Line;
    got : Line;
begin
  want := Canonical(expected);
  got := Canonical(seen);
  assert want.data = got.data "read returned stale data";
  assert (want.poison = Clean) = (got.poison = Clean) "read lost or invented poison";
  assert want.tags = got.tags "read returned stale tags";
end;

function WithTags(l : Line; tags : Bit) : Line;
var r : Line;
begin
  r := l;
  r.tags := tags;
  return r;
end;

procedure FreeHead();
begin
  undefine bank[head];
  bank[head].state := Free;
  head := (head + 1) % ENTRIES;
  count := count - 1;
end;

procedure Allocate(var e : Entry);
begin
  e := Index(count);
  undefine bank[e];
  count := count + 1;
end;

-- FABRIC WRITE

ruleset a : Address; d : Bit; t : Bit do
  rule "write beat 0"
    !half & count < ENTRIES
  ==>
  var e : Entry;
  begin
    Allocate(e);
    bank[e].state := Filling;
    bank[e].address := a;
    bank[e].line.data := d;
    bank[e].line.tags := t;
    bank[e].line.poison := Clean;
    half := true;
    halfEntry := e;
  end;
end;

rule "write beat 1"
  half
==>
begin
  assert bank[halfEntry].state = Filling "second beat without a filling entry";
  bank[halfEntry].state := Complete;
  reference[bank[halfEntry].address] := bank[halfEntry].line;
  half := false;
  undefine halfEntry;
end;

-- FABRIC TAG UPDATE

ruleset a : Address; t : Bit do
  rule "tag update"
    !(HALF_WRITE_HOLD & half)
    & (count < ENTRIES
       | (Youngest(a) != ENTRIES
          & bank[Index(Youngest(a))].state != Draining))
  ==>
  var age : Count;
      e : Entry;
      n : Entry;
  begin
    age := Youngest(a);
    if age = ENTRIES then
      Allocate(n);
      bank[n].state := RmwWait;
      bank[n].address := a;
      bank[n].line.tags := t;
      bank[n].issued := false;
      bank[n].returned := false;
    else
      e := Index(age);
      switch bank[e].state
      case Complete, Copying:
        if bank[e].line.poison = Clean then
          bank[e].line.tags := t;
        end;
      case RmwWait:
        bank[e].line.tags := t;
      case Draining:
        Allocate(n);
        bank[n].state := Copying;
        bank[n].address := a;
        bank[n].source := e;
        bank[n].line.poison := bank[e].line.poison;
        bank[n].line.tags := t;
        bank[n].line := Canonical(bank[n].line);
      else
        error "tag update met an entry in an unexpected state";
      endswitch;
    end;

    if reference[a].poison = Clean then
      reference[a].tags := t;
    else
      reference[a].poison := PoisonLine;
      reference[a] := Canonical(reference[a]);
    end;
  end;
end;

-- FABRIC READ

ruleset i : Id; a : Address do
  rule "read"
    !(HALF_WRITE_HOLD & half) & reads[i].state = Idle
  ==>
  var age : Count;
      e : Entry;
  begin
    age := Youngest(a);
    if age = ENTRIES then
      reads[i].state := Missed;
      reads[i].address := a;
      reads[i].expected := reference[a];
    else
      e := Index(age);
      switch bank[e].state
      case Complete, Draining:
        Check(reference[a], bank[e].line);
      case Copying:
        Check(reference[a], WithTags(bank[bank[e].source].line, bank[e].line.tags));
      case RmwWait:
        reads[i].state := Waiting;
        reads[i].address := a;
        reads[i].entry := e;
        reads[i].tags := bank[e].line.tags;
        reads[i].expected := reference[a];
      else
        error "read met an entry in an unexpected state";
      endswitch;
    end;
  end;
end;

ruleset i : Id do
  rule "answer read after refill"
    reads[i].state = Waiting & bank[reads[i].entry].state != RmwWait
  ==>
  var e : Entry;
  begin
    e := reads[i].entry;
    assert bank[e].state = Complete & bank[e].address = reads[i].address
      "waiting read lost its entry";
    if READ_KEEPS_RMW_TAGS then
      Check(reads[i].expected, WithTags(bank[e].line, reads[i].tags));
    else
      Check(reads[i].expected, bank[e].line);
    end;
    undefine reads[i];
    reads[i].state := Idle;
  end;
end;

-- CHANNEL READ COMMANDS

-- The scheduler keeps the order of accepted commands to one address, so a read
-- is modelled as taking its data when it is accepted.
ruleset i : Id do
  rule "channel accepts read miss"
    reads[i].state = Missed
  ==>
  begin
    Check(reads[i].expected, dram[reads[i].address]);
    undefine reads[i];
    reads[i].state := Idle;
  end;
end;

ruleset e : Entry do
  rule "channel accepts RMW read"
    bank[e].state = RmwWait & !bank[e].issued & reserved < REFILL_SLOTS
    & !OlderWritePending(e)
  ==>
  begin
    bank[e].issued := true;
    bank[e].line.data := dram[bank[e].address].data;
    bank[e].line.poison := dram[bank[e].address].poison;
    reserved := reserved + 1;
  end;
end;

ruleset e : Entry do
  rule "RMW data returns"
    bank[e].state = RmwWait & bank[e].issued & !bank[e].returned
  ==>
  begin
    bank[e].returned := true;
  end;
end;

-- DRAIN

rule "drain pick"
  count > 0 & bank[head].state = Complete & !Holds(head)
==>
begin
  bank[head].state := Draining;
end;

rule "channel accepts drain"
  count > 0 & bank[head].state = Draining
==>
var copied : boolean;
begin
  for i : Id do
    assert !(reads[i].state = Missed & reads[i].address = bank[head].address)
      "write overtook an older read miss";
  end;

  dram[bank[head].address] := bank[head].line;

  copied := false;
  for age : 1..ENTRIES-1 do
    if age < count & bank[Index(age)].state = Copying & bank[Index(age)].source = head then
      copied := true;
    end;
  end;
  if copied then
    bank[head].state := Drained;
  else
    FreeHead();
  end;
end;

-- COPY INSIDE THE BANK

ruleset e : Entry do
  rule "copy done"
    bank[e].state = Copying
  ==>
  var s : Entry;
  begin
    s := bank[e].source;
    assert bank[s].state = Draining | bank[s].state = Drained "copy source was freed";
    bank[e].line.data := bank[s].line.data;
    bank[e].state := Complete;
    undefine bank[e].source;
    if bank[s].state = Drained then
      assert s = head "copy source is not the head";
      FreeHead();
    end;
  end;
end;

-- REFILL

ruleset e : Entry do
  rule "refill written"
    bank[e].state = RmwWait & bank[e].returned
  ==>
  begin
    assert bank[e].issued "refill for an entry not waiting for it";
    if bank[e].line.poison != Clean & REFILL_KEEPS_POISON then
      bank[e].line.poison := PoisonLine;
    else
      bank[e].line.poison := Clean;
    end;
    bank[e].line := Canonical(bank[e].line);
    bank[e].state := Complete;
    undefine bank[e].issued;
    undefine bank[e].returned;
    reserved := reserved - 1;
  end;
end;

-- DRAM ERRORS

ruleset a : Address; kind : Poison do
  rule "line goes bad in DRAM"
    kind != Clean & dram[a].poison = Clean & !AddressBusy(a)
  ==>
  begin
    dram[a].poison := kind;
    dram[a] := Canonical(dram[a]);
    reference[a] := dram[a];
  end;
end;

-- RESET STATE

startstate
begin
  for e : Entry do
    undefine bank[e];
    bank[e].state := Free;
  end;
  head := 0;
  count := 0;
  half := false;
  undefine halfEntry;
  for i : Id do
    undefine reads[i];
    reads[i].state := Idle;
  end;
  reserved := 0;
  for a : Address do
    dram[a].data := 0;
    dram[a].tags := 0;
    dram[a].poison := Clean;
  end;
  reference := dram;
end;

-- PROPERTIES

invariant "DRAM holds the ordered value once an address is idle"
  forall a : Address do
    !AddressBusy(a) -> dram[a] = reference[a]
  endforall;

invariant "one RMW entry per address"
  forall e : Entry do forall f : Entry do
    (e != f & bank[e].state = RmwWait & bank[f].state = RmwWait)
      -> bank[e].address != bank[f].address
  endforall endforall;

invariant "refill slots match RMW reads"
  reserved = IssuedReads();

liveness "buffer and channel can empty"
  count = 0 & !half
  & forall i : Id do reads[i].state = Idle endforall;
