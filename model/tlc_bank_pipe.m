-- Bank 0 data port and the response port, one rule firing per clock cycle

const
  ENTRIES : 2;
  ROUND_TRIP : 3;          -- channel read command to beat 0 at ch_rx, scaled
  STARVE_LIMIT : 4;        -- lost-port cycles before the read hold, scaled from 16
  WAIT_BOUND : 16;         -- cycles in a row the drain may lose the bank port
  READ_MISSES : true;      -- reads of a line never written

  -- Plan rules that can be switched off to show their counterexample
  HOLD_ONLY_IN_FLIGHT : true;   -- hold after a channel beat 0 only with a hit or late response
  STARVE_HOLD : true;           -- fab_rd_ready low after the drain or refill lost the port
  STARVE_COVERS_WRITES : true;  -- the same hold for a held write beat
  MERGE_AT_MATCH : true;        -- hit takes merge tags at its match, not at T+4
  TU_WAITS_FOR_MERGE : true;    -- fab_tu_ready low while the merge register is busy
  HIT_FORWARDS_BEATS : true;    -- hit takes a word still waiting in the write-beat registers
  FREE_AFTER_HITS : true;       -- a drained entry frees only when no hit still reads it

type
  Entry : 0..ENTRIES-1;
  EntryOrNone : 0..ENTRIES;
  Count : 0..ENTRIES;
  Address : 0..1;
  Bit : 0..1;
  Age : 0..15;
  Slot : scalarset(2);
  BeatSlot : 0..1;
  Wait : 0..WAIT_BOUND;

  EntryState : enum { Free, Filling, Complete, Draining, Drained };

  EntryRecord : record
    state : EntryState;
    address : Address;
    tags : Bit;
    version : Bit;                    -- toggles on every allocation
    word : array [Bit] of Bit;        -- version of the data held in each SRAM word
    written : array [Bit] of boolean;
  end;

  ReadKind : enum { Empty, Accepted, Hit, Miss, Line };

  ReadRecord : record
    kind : ReadKind;
    age : Age;              -- cycles since acceptance, or since beat 0 for a line
    address : Address;
    entry : Entry;
    version : Bit;
    expected : Bit;
    tags : Bit;
    forwarded : boolean;    -- tags taken from a merge in flight
    data : boolean;         -- both words read from the right version
  end;

  Beat : record
    entry : Entry;
    half : Bit;
    version : Bit;
  end;

  DrainState : enum { Idle, Word0, Word1 };

var
  bank : array [Entry] of EntryRecord;
  head : Entry;
  count : Count;
  fresh : EntryOrNone;          -- allocated by a beat 0 in the previous cycle
  half : boolean;
  halfEntry : EntryOrNone;      -- ENTRIES for a line of the other bank
  beatZeroLast : boolean;       -- beat 0 accepted in the previous cycle
  beats : array [BeatSlot] of Beat;
  beatCount : 0..2;
  reads : array [Slot] of ReadRecord;
  acceptedLast : boolean;
  lineBeatZeroLast : boolean;
  portBeatOne : boolean;        -- response beat 1 goes out this cycle
  tuValid : boolean;            -- tag update registered, matched this cycle
  tuAddress : Address;
  tuTags : Bit;
  mergeValid : boolean;
  mergeEntry : Entry;
  mergeTags : Bit;
  mergeAge : Age;
  drain : DrainState;
  drainEntry : Entry;
  drainTags : Bit;
  refillWords : 0..2;           -- refill words waiting for the port
  refillCredit : 0..2;          -- RMW lines that can still return before the next drain
  starve : 0..STARVE_LIMIT;
  drainWait : Wait;
  blockedLast : boolean;        -- fab_rd_ready low in the previous cycle for no stated reason
  reference : array [Address] of Bit;
  dram : array [Address] of Bit;
  inScope : boolean;

-- HELPERS

function Index(age : Count) : Entry;
begin
  return (head + age) % ENTRIES;
end;

function Youngest(a : Address) : EntryOrNone;
var found : EntryOrNone;
begin
  found := ENTRIES;
  for age : 0..ENTRIES-1 do
    if age < count & bank[Index(age)].address = a & Index(age) != fresh
       & bank[Index(age)].state != Drained then
      found := Index(age);
    end;
  end;
  return found;
end;

function HitInFlight() : boolean;
begin
  return exists s : Slot do reads[s].kind = Accepted | reads[s].kind = Hit endexists;
end;

function LineInFlight() : boolean;
begin
  return exists s : Slot do reads[s].kind = Line endexists;
end;

function Late() : boolean;
begin
  return exists s : Slot do
    (reads[s].kind = Hit & reads[s].age > 5) | (reads[s].kind = Line & reads[s].age > 5)
  endexists;
end;

function HitReads(e : Entry) : boolean;
begin
  return exists s : Slot do
    reads[s].kind = Hit & reads[s].entry = e & reads[s].age <= 3
  endexists;
end;

function AddressBusy(a : Address) : boolean;
begin
  if exists e : Entry do bank[e].state != Free & bank[e].address = a endexists then
    return true;
  end;
  if tuValid & tuAddress = a then return true; end;
  return false;
end;

procedure Release(s : Slot);
begin
  undefine reads[s];
  reads[s].kind := Empty;
end;

-- CLOCK

ruleset readIn : 0..2; updateIn : 0..2; writeIn : 0..3; refillIn : boolean do
  rule "cycle"
    inScope
    & writeIn != 2 & updateIn != 2 & (readIn = 2 -> READ_MISSES)
    & (half -> writeIn <= 1)
    & (refillIn -> refillWords = 0 & refillCredit > 0)
    & (readIn != 0 -> exists s : Slot do reads[s].kind = Empty endexists)
  ==>
  var rdReady, tuReady, wrReady : boolean;
      rdAccept, tuAccept : boolean;
      a : Address;
      e : EntryOrNone;
      s : Slot;
      free : Slot;
      hitPort : boolean;
      winner : 0..4;                -- 0 none, 1 hit, 2 refill, 3 write beat, 4 drain
      best : Slot;
      bestSlack : 0..7;
      found : boolean;
      picked : EntryOrNone;
      lineArrives : boolean;
      stated : boolean;
      wrote : boolean;
      v : Bit;
      newMerge : boolean;
      newEntry : Entry;
      drainWanted, refillWanted, beatWanted : boolean;
  begin
    -- READIES FROM THE REGISTERS
    rdReady := !acceptedLast & !half & !Late()
               & !(HitInFlight() & LineInFlight())
               & !(lineBeatZeroLast & (!HOLD_ONLY_IN_FLIGHT | HitInFlight() | Late()))
               & starve != STARVE_LIMIT;
    tuReady := !half & !tuValid & !(TU_WAITS_FOR_MERGE & mergeValid);
    wrReady := beatCount < 2 & (half | count < ENTRIES | writeIn = 3);

    -- ANY STATED REASON FOR A LOW fab_rd_ready
    stated := acceptedLast | HitInFlight() | Late() | starve = STARVE_LIMIT
              | (half & !beatZeroLast) | (half & beatCount = 2);
    if !rdReady & !stated then
      assert !blockedLast "fab_rd_ready low in two cycles in a row with no hit in flight";
    end;
    blockedLast := !rdReady & !stated;

    -- BANK PORT: HITS, REFILL, WRITE BEATS, DRAIN
    hitPort := false;
    for r : Slot do
      if reads[r].kind = Hit & (reads[r].age = 2 | reads[r].age = 3) then
        assert !hitPort "two read hits on the data port";
        hitPort := true;
        v := reads[r].age - 2;
        e := reads[r].entry;
        if bank[e].written[v] & bank[e].word[v] = reads[r].version then
        elsif HIT_FORWARDS_BEATS
              & exists b : BeatSlot do
                  b < beatCount & beats[b].entry = e & beats[b].half = v
                  & beats[b].version = reads[r].version
                endexists then
        else
          reads[r].data := false;
        end;
      end;
    end;
    winner := 0;
    if hitPort then winner := 1;
    elsif refillWords > 0 then winner := 2;
    elsif beatCount > 0 then winner := 3;
    elsif drain != Idle then winner := 4;
    end;
    drainWanted := drain != Idle;
    refillWanted := refillWords > 0;
    beatWanted := beatCount > 0;

    wrote := false;
    switch winner
    case 2:
      refillWords := refillWords - 1;
    case 3:
      bank[beats[0].entry].word[beats[0].half] := beats[0].version;
      bank[beats[0].entry].written[beats[0].half] := true;
      beats[0] := beats[1];
      undefine beats[1];
      beatCount := beatCount - 1;
      wrote := true;
    case 4:
      assert bank[drainEntry].written[(drain = Word0 ? 0 : 1)] "drain read an unwritten word";
      if drain = Word0 then
        drain := Word1;
      else
        dram[bank[drainEntry].address] := drainTags;
        refillCredit := 2;
        drain := Idle;
        bank[drainEntry].state := Drained;
      end;
    else
    endswitch;

    -- DRAIN PROGRESS
    if drainWanted & winner != 4 then
      if drainWait < WAIT_BOUND then drainWait := drainWait + 1; end;
    else
      drainWait := 0;
    end;
    assert drainWait < WAIT_BOUND "drain lost the bank port too long";

    -- STARVATION HOLD
    -- The hold lasts until the waiting drain, refill or beat has been served, so a
    -- grant to a higher user below the hits does not end it.
    if !(drainWanted | refillWanted | (STARVE_COVERS_WRITES & beatWanted)) then
      starve := 0;
    elsif STARVE_HOLD
          & ((drainWanted & winner != 4)
             | (refillWanted & winner != 2)
             | (STARVE_COVERS_WRITES & beatWanted & winner != 3))
          & starve < STARVE_LIMIT then
      starve := starve + 1;
    end;

    -- RESPONSE PORT, EARLIEST DEADLINE FIRST
    for r : Slot do
      if reads[r].kind = Hit then assert reads[r].age <= 6 "hit beat 0 later than T+6"; end;
      if reads[r].kind = Line then assert reads[r].age <= 7 "channel beat 0 later than R+7"; end;
    end;
    if portBeatOne then
      portBeatOne := false;
    else
      found := false;
      bestSlack := 7;
      for r : Slot do
        if reads[r].kind = Hit & reads[r].age >= 5 & 6 - reads[r].age < bestSlack then
          found := true; best := r; bestSlack := 6 - reads[r].age;
        end;
        if reads[r].kind = Line & reads[r].age >= 5 & 7 - reads[r].age < bestSlack then
          found := true; best := r; bestSlack := 7 - reads[r].age;
        end;
      end;
      if found then
        assert reads[best].data "read hit returned data of another line";
        assert reads[best].tags = reads[best].expected "read returned stale tags";
        Release(best);
        portBeatOne := true;
      end;
    end;

    -- DRAIN PICK AND TAG-UPDATE MATCH FROM ONE STATE
    picked := ENTRIES;
    if drain = Idle & count > 0 & bank[head].state = Complete & head != fresh
       & !(mergeValid & mergeEntry = head)
       & bank[head].written[0] & bank[head].written[1] then
      picked := head;
    end;
    newMerge := false;
    if tuValid then
      e := Youngest(tuAddress);
      if e = ENTRIES | e = picked then
        inScope := false;      -- copy and RMW are left to the message model
      elsif bank[e].state != Complete then
        inScope := false;
      else
        assert !mergeValid "second merge while the merge register is busy";
        newMerge := true;
        newEntry := e;
      end;
      tuValid := false;
      undefine tuAddress;
    end;
    if picked != ENTRIES then
      drain := Word0;
      drainEntry := picked;
      drainTags := bank[picked].tags;
      bank[picked].state := Draining;
    end;

    -- READ PIPELINE
    lineArrives := false;
    for r : Slot do
      switch reads[r].kind
      case Accepted:
        e := Youngest(reads[r].address);
        if e = ENTRIES then
          reads[r].kind := Miss;
          reads[r].tags := dram[reads[r].address];
          reads[r].data := true;
          reads[r].forwarded := false;
        elsif bank[e].state = Filling then
          error "read met a filling entry";
        else
          reads[r].kind := Hit;
          reads[r].entry := e;
          reads[r].version := bank[e].version;
          reads[r].data := true;
          reads[r].forwarded := false;
          if MERGE_AT_MATCH then
            if newMerge & newEntry = e then
              reads[r].tags := tuTags;
              reads[r].forwarded := true;
            elsif mergeValid & mergeEntry = e then
              reads[r].tags := mergeTags;
              reads[r].forwarded := true;
            end;
          end;
        end;
      case Hit:
        if reads[r].age = 2 & !reads[r].forwarded then
          reads[r].tags := bank[reads[r].entry].tags;
        end;
        if !MERGE_AT_MATCH & reads[r].age = 4 & mergeValid & mergeEntry = reads[r].entry then
          reads[r].tags := mergeTags;
        end;
      case Miss:
        if reads[r].age = 1 + ROUND_TRIP then
          reads[r].kind := Line;
          reads[r].age := 0;
          undefine reads[r].address;
          lineArrives := true;
        end;
      else
      endswitch;
      if reads[r].kind != Empty & reads[r].age < 15 then
        reads[r].age := reads[r].age + 1;
      end;
    end;
    lineBeatZeroLast := lineArrives;

    -- MERGE WRITE AT U+4, AFTER THE SAME-CYCLE TAG READ
    if mergeValid then
      if mergeAge = 4 then
        bank[mergeEntry].tags := mergeTags;
        mergeValid := false;
        undefine mergeEntry;
        undefine mergeTags;
        undefine mergeAge;
      else
        mergeAge := mergeAge + 1;
      end;
    end;
    if newMerge then
      mergeValid := true;
      mergeEntry := newEntry;
      mergeTags := tuTags;
      mergeAge := 2;
    end;
    undefine tuTags;

    -- FREE DRAINED HEAD
    if count > 0 & bank[head].state = Drained & !(FREE_AFTER_HITS & HitReads(head)) then
      bank[head].state := Free;
      undefine bank[head].address;
      undefine bank[head].tags;
      head := (head + 1) % ENTRIES;
      count := count - 1;
    end;
    if drain = Idle then undefine drainEntry; undefine drainTags; end;



    -- REFILL LINE FROM THE CHANNEL
    if refillIn & !lineArrives then
      refillWords := 2;
      refillCredit := refillCredit - 1;
    end;

    -- FABRIC WRITE
    beatZeroLast := false;
    fresh := ENTRIES;
    if writeIn != 0 & wrReady then
      if half then
        if halfEntry != ENTRIES then
          beats[beatCount].entry := halfEntry;
          beats[beatCount].half := 1;
          beats[beatCount].version := bank[halfEntry].version;
          beatCount := beatCount + 1;
          bank[halfEntry].state := Complete;
          reference[bank[halfEntry].address] := bank[halfEntry].tags;
        end;
        half := false;
        halfEntry := ENTRIES;
      else
        half := true;
        beatZeroLast := true;
        if writeIn = 3 then
          halfEntry := ENTRIES;
        else
          a := writeIn - 1;
          e := Index(count);
          count := count + 1;
          bank[e].state := Filling;
          bank[e].address := a;
          bank[e].tags := 1 - reference[a];
          bank[e].version := 1 - bank[e].version;
          bank[e].written[0] := false;
          bank[e].written[1] := false;
          beats[beatCount].entry := e;
          beats[beatCount].half := 0;
          beats[beatCount].version := bank[e].version;
          beatCount := beatCount + 1;
          halfEntry := e;
          fresh := e;
        end;
      end;
    end;

    -- FABRIC TAG UPDATE, THEN READ
    if updateIn != 0 & tuReady then
      a := updateIn - 1;
      tuValid := true;
      tuAddress := a;
      tuTags := 1 - reference[a];
      reference[a] := tuTags;
    end;
    rdAccept := readIn != 0 & rdReady;
    if rdAccept then
      for f : Slot do
        if reads[f].kind = Empty then free := f; end;
      end;
      reads[free].kind := Accepted;
      reads[free].age := 1;
      reads[free].address := readIn - 1;
      reads[free].expected := reference[readIn - 1];
    end;
    acceptedLast := rdAccept;
  end;
end;

-- RESET STATE

startstate
begin
  for e : Entry do
    undefine bank[e];
    bank[e].state := Free;
    bank[e].version := 0;
    bank[e].word[0] := 0;
    bank[e].word[1] := 0;
    bank[e].written[0] := false;
    bank[e].written[1] := false;
  end;
  head := 0;
  count := 0;
  fresh := ENTRIES;
  half := false;
  halfEntry := ENTRIES;
  beatZeroLast := false;
  undefine beats;
  beatCount := 0;
  for s : Slot do
    undefine reads[s];
    reads[s].kind := Empty;
  end;
  acceptedLast := false;
  lineBeatZeroLast := false;
  portBeatOne := false;
  tuValid := false;
  undefine tuAddress;
  undefine tuTags;
  mergeValid := false;
  undefine mergeEntry;
  undefine mergeTags;
  undefine mergeAge;
  drain := Idle;
  undefine drainEntry;
  undefine drainTags;
  refillWords := 0;
  refillCredit := 2;
  starve := 0;
  drainWait := 0;
  blockedLast := false;
  for a : Address do
    reference[a] := 0;
    dram[a] := 0;
  end;
  inScope := true;
end;

-- PROPERTIES

assume "in scope" inScope;

invariant "DRAM holds the ordered tags once an address is idle"
  forall a : Address do
    !AddressBusy(a) -> dram[a] = reference[a]
  endforall;
