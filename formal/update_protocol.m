-- Table-update protocol

const
  FAULT : 0;
  WITH_INSERTION : true;
  WITH_AGING : true;
  NO_SLOT : 2;

type
  Key : scalarset(2);
  Way : 0..1;
  Pipe : 0..1;
  Slot : 0..1;
  Owner : enum { Control, Hardware };
  Source : enum { FromControl, FromInsertion, FromAging };

  Entry : record
    valid : boolean;
    key : Key;
    sticky : boolean;
    owner : Owner;
  end;

  -- A lookup between its read and its report, then its miss buffer.
  -- The history checks are kept as flags that every later table write clears.
  LookupPhase : enum { Quiet, Reading, Missed };

  Lookup : record
    phase : LookupPhase;
    key : Key;
    hit : boolean;
    hitWay : Way;
    hitSticky : boolean;
    hitCurrent : boolean;
    free : array [Way] of boolean;
    insertable : boolean;
  end;

  Insertion : record
    valid : boolean;
    granted : boolean;
    key : Key;
    way : Way;
    current : boolean;
    defaultCurrent : boolean;
  end;

  FilterState : enum { Free, Pending, Held };

  BusCommand : record
    kind : enum { None, Write, Read };
    source : Source;
    row : Way;
    data : Entry;
    slot : Slot;
    defaultCurrent : boolean;
  end;

  CommandPhase : enum { Idle, WantRead, WaitRead, ReadBack, WantWrite, WaitWrite };
  CommandKind : enum { Plain, Conditional, ReadRow };

  Command : record
    phase : CommandPhase;
    kind : CommandKind;
    row : Way;
    data : Entry;
    allowed : boolean;
  end;

  SoftwarePhase : enum { Ready, Install, CleanupRead, CleanupDelete, Remove };

  SoftwareState : record
    phase : SoftwarePhase;
    key : Key;
    row : Way;
  end;

  Scan : record
    active : boolean;
    row : Way;
    written : boolean;
  end;

  Deletion : record
    valid : boolean;
    row : Way;
    wait : array [Pipe] of boolean;
    live : boolean;
  end;

var
  table : array [Way] of Entry;
  corrupt : array [Way] of boolean;
  lookup : array [Pipe] of Lookup;
  missMask : array [Pipe] of boolean;
  filter : array [Key] of FilterState;
  insertion : array [Slot] of Insertion;
  bus : BusCommand;
  command : Command;
  software : SoftwareState;
  stamp : array [Way] of boolean;
  activity : array [Way] of boolean;
  scan : Scan;
  deletion : Deletion;

-- Helpers

procedure ClearEntry(var e : Entry);
begin
  e.valid := false;
  undefine e.key;
  undefine e.sticky;
  undefine e.owner;
end;

function Holds(e : Entry; k : Key) : boolean;
begin
  return e.valid & e.key = k;
end;

function Reserved(w : Way) : boolean;
begin
  return exists i : Slot do insertion[i].valid & insertion[i].way = w end;
end;

function FreeSlot() : 0..NO_SLOT;
begin
  for i : Slot do
    if !insertion[i].valid then
      return i;
    end;
  end;
  return NO_SLOT;
end;

function CopiesOf(k : Key) : 0..2;
var n : 0..2;
begin
  n := 0;
  for w : Way do
    if Holds(table[w], k) then
      n := n + 1;
    end;
  end;
  return n;
end;

function SoftwareCopy(k : Key) : boolean;
begin
  return exists w : Way do Holds(table[w], k) & table[w].owner = Control end;
end;

procedure DropDeletion();
begin
  undefine deletion;
  deletion.valid := false;
end;

procedure QuietLookup(p : Pipe);
begin
  undefine lookup[p];
  lookup[p].phase := Quiet;
end;

-- Requests for the update slot

function ControlWants() : boolean;
begin
  return command.phase = WantRead | command.phase = WantWrite;
end;

function InsertionWants() : boolean;
begin
  return exists i : Slot do insertion[i].valid & !insertion[i].granted end;
end;

function AgingWants() : boolean;
begin
  return deletion.valid & forall p : Pipe do !deletion.wait[p] end;
end;

function MayGrant(s : Source) : boolean;
begin
  if FAULT = 12 then
    return true;
  end;
  switch s
  case FromControl:
    return true;
  case FromInsertion:
    return !ControlWants();
  case FromAging:
    return !ControlWants() & !InsertionWants();
  end;
end;

-- Clear the miss masks when no unmasked request remains

procedure UpdateMask();
begin
  if !exists p : Pipe do lookup[p].phase = Missed & !missMask[p] end then
    for p : Pipe do
      missMask[p] := false;
    end;
  end;
end;

-- Table write as seen by every other agent

procedure WriteTable(w : Way; e : Entry);
begin
  table[w] := e;
  corrupt[w] := false;
  if WITH_AGING then
    stamp[w] := e.valid & !e.sticky;
  end;

  for p : Pipe do
    alias l : lookup[p] do
      if l.phase != Quiet then
        if l.hit then
          if l.hitWay = w then
            l.hitCurrent := false;
          end;
        else
          l.free[w] := false;
          if Holds(e, l.key) & FAULT != 6 then
            l.insertable := false;
          end;
        end;
      end;
    end;
  end;

  for i : Slot do
    alias n : insertion[i] do
      if n.valid & !n.granted then
        if n.way = w & FAULT != 3 then
          n.current := false;
        end;
        if Holds(e, n.key) & FAULT != 6 then
          n.current := false;
        end;
      end;
    end;
  end;

  if (command.phase = ReadBack | command.phase = WantWrite) & command.row = w & FAULT != 14 then
    command.allowed := false;
  end;

  if scan.active & scan.row = w then
    scan.written := true;
  end;

  if deletion.valid & deletion.row = w then
    DropDeletion();
  end;
end;

procedure IssueCommand(kind : CommandKind; w : Way; e : Entry);
begin
  command.kind := kind;
  command.row := w;
  command.data := e;
  undefine command.allowed;
  if kind = Plain then
    command.phase := WantWrite;
  else
    command.phase := WantRead;
  end;
end;

procedure ClearCommand();
begin
  undefine command;
  command.phase := Idle;
end;

procedure SoftwareDone();
begin
  undefine software;
  software.phase := Ready;
end;

-- Software reacts to a finished command

procedure CommandDone(refused : boolean; holdsKey : boolean);
var e : Entry;
begin
  ClearCommand();
  switch software.phase
  case Install:
    -- Look for another copy of the key in its other candidate row
    if !refused & FAULT != 7 then
      ClearEntry(e);
      software.phase := CleanupRead;
      software.row := 1 - software.row;
      IssueCommand(ReadRow, software.row, e);
    else
      SoftwareDone();
    end;
  case CleanupRead:
    if holdsKey then
      ClearEntry(e);
      e.key := software.key;
      software.phase := CleanupDelete;
      IssueCommand(Conditional, software.row, e);
    else
      SoftwareDone();
    end;
  case CleanupDelete:
    -- Read again after a refusal, the row may have changed
    if refused then
      ClearEntry(e);
      software.phase := CleanupRead;
      IssueCommand(ReadRow, software.row, e);
    else
      SoftwareDone();
    end;
  case Remove:
    SoftwareDone();
  else
    error "command response with no command issued";
  end;
end;

startstate "reset"
begin
  for w : Way do
    ClearEntry(table[w]);
    corrupt[w] := false;
    stamp[w] := false;
    activity[w] := false;
  end;
  for p : Pipe do
    QuietLookup(p);
    missMask[p] := false;
  end;
  for k : Key do
    filter[k] := Free;
  end;
  for i : Slot do
    undefine insertion[i];
    insertion[i].valid := false;
  end;
  undefine bus;
  bus.kind := None;
  ClearCommand();
  SoftwareDone();
  undefine scan;
  scan.active := false;
  DropDeletion();
end;

-- Lookups

ruleset p : Pipe; k : Key do
  rule "lookup reads its replica"
    lookup[p].phase = Quiet
  ==>
  var uncorrectable : boolean;
  begin
    alias l : lookup[p] do
      l.phase := Reading;
      l.key := k;
      l.hit := false;
      l.insertable := true;

      -- Pipe 1 sees the soft error, the other replicas hold the good row
      for w : Way do
        uncorrectable := p = 1 & corrupt[w];
        if uncorrectable then
          l.free[w] := FAULT = 1;
          if FAULT != 1 & FAULT != 2 then
            l.insertable := false;
          end;
        else
          l.free[w] := !table[w].valid;
          if !l.hit & Holds(table[w], k) then
            l.hit := true;
            l.hitWay := w;
            l.hitSticky := table[w].sticky;
            l.hitCurrent := true;
          end;
        end;
      end;

      if l.hit then
        undefine l.free;
        undefine l.insertable;
        if !WITH_AGING then
          QuietLookup(p);
        end;
      else
        undefine l.hitWay;
        undefine l.hitSticky;
        undefine l.hitCurrent;
        if !WITH_INSERTION then
          QuietLookup(p);

        -- Without aging a miss needs no separate report step
        elsif !WITH_AGING then
          l.phase := Missed;
        end;
      end;
    end;
  end;
end;

ruleset p : Pipe do
  rule "lookup reports"
    lookup[p].phase = Reading
  ==>
  begin
    alias l : lookup[p] do
      if deletion.valid then
        deletion.wait[p] := false;
      end;

      -- Hit report
      if l.hit then
        if deletion.valid & deletion.row = l.hitWay & FAULT != 10 then
          DropDeletion();
        end;
        if deletion.valid & deletion.row = l.hitWay & l.hitCurrent then
          deletion.live := true;
        end;
        if l.hitCurrent & !l.hitSticky then
          activity[l.hitWay] := true;
        end;
        QuietLookup(p);

      -- Miss report held in the pipe's miss buffer
      else
        l.phase := Missed;
      end;
    end;
  end;
end;

-- Miss arbitration and insertion pick

ruleset p : Pipe do
  rule "miss wins arbitration"
    lookup[p].phase = Missed & !missMask[p]
  ==>
  var
    chosen : boolean;
    drop : boolean;
    slot : 0..NO_SLOT;
  begin
    alias m : lookup[p] do
      drop := !m.insertable | filter[m.key] != Free;

      -- Take an insertion slot, which is also the filter entry
      slot := FreeSlot();
      if slot = NO_SLOT then
        drop := true;
      end;

      if !drop then
        chosen := false;
        for w : Way do
          if !chosen & m.free[w] & !Reserved(w) then
            chosen := true;
            alias n : insertion[slot] do
              n.valid := true;
              n.granted := false;
              n.key := m.key;
              n.way := w;
              n.current := true;
              n.defaultCurrent := true;
            end;
          end;
        end;

        -- No free way: exception record, key held in the filter
        if chosen then
          filter[m.key] := Pending;
        else
          filter[m.key] := Held;
        end;
      end;
    end;

    QuietLookup(p);
    missMask[p] := true;
    UpdateMask();
  end;
end;

ruleset k : Key do
  rule "exception hold expires"
    filter[k] = Held
  ==>
  begin
    filter[k] := Free;
  end;
end;

rule "software changes the VF default"
  exists i : Slot do insertion[i].valid & !insertion[i].granted & insertion[i].defaultCurrent end
==>
begin
  for i : Slot do
    if insertion[i].valid then
      insertion[i].defaultCurrent := false;
    end;
  end;
end;

-- Conditional write data comes back some pairs after its read

rule "conditional read data returns"
  command.phase = ReadBack
==>
begin
  command.phase := WantWrite;
end;

-- Update slot arbitration

rule "update slot: control-plane command"
  bus.kind = None & ControlWants() & MayGrant(FromControl)
==>
begin
  if command.phase = WantRead then
    bus.kind := Read;
    bus.source := FromControl;
    bus.row := command.row;
    if FAULT = 15 then
      command.phase := WaitWrite;
    else
      command.phase := WaitRead;
    end;
  elsif command.kind = Conditional & !command.allowed then
    CommandDone(true, false);
  else
    bus.kind := Write;
    bus.source := FromControl;
    bus.row := command.row;
    bus.data := command.data;
    command.phase := WaitWrite;
  end;
end;

ruleset i : Slot do
  rule "update slot: insertion"
    bus.kind = None & insertion[i].valid & !insertion[i].granted & MayGrant(FromInsertion)
  ==>
  begin
    assert !ControlWants() "insertion granted ahead of the control plane";

    alias n : insertion[i] do
      if !n.current then
        if FAULT != 13 then
          filter[n.key] := Free;
        end;
        undefine n;
        n.valid := false;
      else
        n.granted := true;
        bus.kind := Write;
        bus.source := FromInsertion;
        bus.row := n.way;
        bus.slot := i;
        bus.data.valid := true;
        bus.data.key := n.key;
        bus.data.sticky := false;
        bus.data.owner := Hardware;
        bus.defaultCurrent := FAULT != 11 | n.defaultCurrent;
      end;
    end;
  end;
end;

rule "update slot: aging delete"
  bus.kind = None & AgingWants() & MayGrant(FromAging)
==>
begin
  assert !ControlWants() & !InsertionWants() "aging delete granted ahead of a higher priority";
  assert !(table[deletion.row].valid & table[deletion.row].sticky) "aging deleted a sticky entry";
  assert !deletion.live "aging deleted an entry that is being hit";

  bus.kind := Write;
  bus.source := FromAging;
  bus.row := deletion.row;
  ClearEntry(bus.data);
  DropDeletion();
end;

-- Update slot delivered to the four replicas

rule "replicas take the update slot"
  bus.kind != None
==>
var
  w : Way;
  e : Entry;
  done : boolean;
begin
  w := bus.row;
  e := bus.data;
  done := false;

  if bus.kind = Read then
    if command.phase != WaitRead then
      error "read data with no read waiting";
    end;
    if command.kind = ReadRow then
      CommandDone(false, Holds(table[w], software.key));
    else
      command.allowed := !table[w].valid | table[w].key = command.data.key;
      command.phase := ReadBack;
    end;
  else
    switch bus.source
    case FromControl:
      if command.phase != WaitWrite then
        error "write done with no control-plane write waiting";
      end;
      if command.kind = Conditional then
        assert !table[w].valid | table[w].key = e.key "conditional write overwrote another key";
      end;
      done := true;
    case FromInsertion:
      if !insertion[bus.slot].valid | !insertion[bus.slot].granted then
        error "insertion written with no grant";
      end;
      assert !(table[w].valid & table[w].owner = Control) "insertion overwrote a control-plane entry";
      assert !(table[w].valid & table[w].owner = Hardware) "insertion overwrote a hardware entry";
      assert bus.defaultCurrent "inserted pointer is not the default read at pick";
      filter[e.key] := Free;
      undefine insertion[bus.slot];
      insertion[bus.slot].valid := false;
    case FromAging:
    end;
    WriteTable(w, e);
    if done then
      CommandDone(false, false);
    end;
  end;

  undefine bus;
  bus.kind := None;
end;

-- Software

ruleset w : Way; k : Key; sticky : boolean; conditional : boolean do
  rule "software installs a key"
    software.phase = Ready & command.phase = Idle & (WITH_AGING | !sticky & conditional)
  ==>
  var e : Entry;
  begin
    e.valid := true;
    e.key := k;
    e.sticky := sticky;
    e.owner := Control;
    software.phase := Install;
    software.key := k;
    software.row := w;
    if conditional then
      IssueCommand(Conditional, w, e);
    else
      IssueCommand(Plain, w, e);
    end;
  end;
end;

ruleset w : Way do
  rule "software removes a row"
    software.phase = Ready & command.phase = Idle
    & (WITH_AGING | table[w].valid & table[w].owner = Hardware)
  ==>
  var e : Entry;
  begin
    ClearEntry(e);
    software.phase := Remove;
    software.row := w;
    IssueCommand(Plain, w, e);
  end;
end;

-- Soft error in the replica of pipe 1

ruleset w : Way do
  rule "double-bit error in one replica"
    WITH_INSERTION & !exists x : Way do corrupt[x] end
  ==>
  begin
    corrupt[w] := true;
  end;
end;

-- Aging scanner

ruleset w : Way; old : boolean do
  rule "scanner reads a stamp"
    WITH_AGING & !scan.active
  ==>
  var act : boolean;
  begin
    act := activity[w];
    activity[w] := false;

    if stamp[w] & act then
      scan.active := true;
      scan.row := w;
      scan.written := false;
    elsif stamp[w] & old & !deletion.valid then
      deletion.valid := true;
      deletion.row := w;
      deletion.live := false;
      for p : Pipe do
        alias l : lookup[p] do
          deletion.wait[p] := l.phase = Reading & FAULT != 9;
          if l.phase = Reading & l.hit & l.hitWay = w & l.hitCurrent then
            deletion.live := true;
          end;
        end;
      end;
    end;
  end;
end;

rule "scanner writes the epoch"
  scan.active
==>
begin
  if !scan.written | FAULT = 8 then
    stamp[scan.row] := true;
  end;
  undefine scan;
  scan.active := false;
end;

-- Properties

invariant "no key in two ways unless the control plane put one there"
  forall k : Key do CopiesOf(k) < 2 | SoftwareCopy(k) end;

invariant "no key in two ways once software is idle"
  software.phase = Ready -> forall k : Key do CopiesOf(k) < 2 end;

liveness "every request can drain"
  command.phase = Idle & software.phase = Ready & bus.kind = None
  & !deletion.valid & !scan.active
  & forall i : Slot do !insertion[i].valid end
  & forall k : Key do filter[k] = Free end
  & forall p : Pipe do lookup[p].phase = Quiet end;
