-- Insertion and aging pipeline

const
  FAULT : 0;
  WITH_INSERTION : true;
  WITH_AGING : true;

  -- Write history window in pairs, cut down from 16
  HISTORY : 6;

  -- Pairs from the stamp read before a delete may be granted, cut down from 8
  HOLD : 4;

  -- Commands and lookups in one run
  COMMANDS : 3;
  READS : 6;

  REPORT_AGE : 3;
  CONDITIONAL_DATA : 2;
  LOOKUPS : 2;

type
  Key : 0..1;
  Pipe : 0..1;
  Way : 0..1;

  -- Row 0 is way 0 index 0 (both keys), row 1 is way 1 index 0 (key 0) and row 2 is
  -- way 1 index 1 (key 1). Stamp word 0 holds row 0, word 1 holds rows 1 and 2.
  Row : 0..2;
  Word : 0..1;
  Age : -1..HISTORY;
  ReadAge : 0..HISTORY;
  Stamp : 0..2;
  Pointer : enum { DefaultA, DefaultB };
  Owner : enum { Control, Hardware };
  Source : enum { FromControl, FromInsertion, FromAging };

  Entry : record
    valid : boolean;
    key : Key;
    sticky : boolean;
    owner : Owner;
  end;

  Lookup : record
    valid : boolean;
    pipe : Pipe;
    age : 0..REPORT_AGE;
    key : Key;
    hit : boolean;
    hitRow : Row;
    hitSticky : boolean;
    occupied : array [Way] of boolean;
  end;

  Lookups : array [0..LOOKUPS - 1] of Lookup;

  Miss : record
    valid : boolean;
    key : Key;
    age : ReadAge;
    occupied : array [Way] of boolean;
  end;

  Insertion : record
    valid : boolean;
    key : Key;
    row : Row;
    age : ReadAge;
    pointer : Pointer;
  end;

  BusCommand : record
    kind : enum { None, Write, Read };
    source : Source;
    row : Row;
    data : Entry;
    pointerOk : boolean;
  end;

  CommandPhase : enum { Idle, WantWrite, WantRead, WaitData, WantCheckedWrite };

  Command : record
    phase : CommandPhase;
    row : Row;
    data : Entry;
    readAge : ReadAge;
    match : boolean;
  end;

  ScanRead : record
    valid : boolean;
    word : Word;
    live : array [Row] of boolean;
    old : array [Row] of boolean;
    activity : array [Row] of boolean;
    blocked : array [Row] of boolean;
    hit : array [Row] of boolean;
  end;

  ScanWrite : record
    valid : boolean;
    refresh : array [Row] of boolean;
  end;

  Deletion : record
    valid : boolean;
    row : Row;
    stampAge : ReadAge;
    live : boolean;
  end;

var
  slot : 0..1;
  commandsLeft : 0..COMMANDS;
  readsLeft : 0..READS;
  table : array [Row] of Entry;
  lookup : Lookups;
  missBuffer : array [Pipe] of Miss;
  missMask : array [Pipe] of boolean;
  insertion : array [0..1] of Insertion;
  held : array [Key] of boolean;
  rowWrite : array [Row] of Age;
  keyWrite : array [Key] of Age;
  bus : BusCommand;
  command : Command;
  defaultPointer : Pointer;
  stamp : array [Row] of Stamp;
  activity : array [Row] of boolean;
  epoch : Stamp;
  scanWord : Word;
  scanRead : ScanRead;
  scanWrite : ScanWrite;
  deletion : Deletion;

-- Table geometry

function RowOf(k : Key; w : Way) : Row;
begin
  if w = 0 then
    return 0;
  end;
  return k + 1;
end;

function WordOf(r : Row) : Word;
begin
  if r = 0 then
    return 0;
  end;
  return 1;
end;

function Holds(e : Entry; k : Key) : boolean;
begin
  return e.valid & e.key = k;
end;

-- A write of pair P has age now - P, and -1 from its grant until its pair begins

function WrittenSince(a : Age; readAge : ReadAge) : boolean;
begin
  if FAULT = 1 then
    return a < HISTORY & a < readAge;
  end;
  return a < HISTORY & a <= readAge;
end;

function HoldPairs() : ReadAge;
begin
  if FAULT = 6 then
    return 3;
  end;
  return HOLD;
end;

function Requests(read0 : 0..2; read1 : 0..2) : 0..2;
var n : 0..2;
begin
  n := 0;
  if read0 != 0 then
    n := n + 1;
  end;
  if read1 != 0 then
    n := n + 1;
  end;
  return n;
end;

function FreeLookups() : 0..LOOKUPS;
var n : 0..LOOKUPS;
begin
  n := 0;
  for i : 0..LOOKUPS - 1 do
    if !lookup[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function Reserved(r : Row) : boolean;
begin
  return exists i : 0..1 do insertion[i].valid & insertion[i].row = r end;
end;

function Pending(k : Key) : boolean;
begin
  return held[k] | exists i : 0..1 do insertion[i].valid & insertion[i].key = k end;
end;

function FilterUsed() : 0..4;
var n : 0..4;
begin
  n := 0;
  for k : Key do
    if held[k] then
      n := n + 1;
    end;
  end;
  for i : 0..1 do
    if insertion[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function CopiesOf(k : Key) : 0..2;
var n : 0..2;
begin
  n := 0;
  for w : Way do
    if Holds(table[RowOf(k, w)], k) then
      n := n + 1;
    end;
  end;
  return n;
end;

function ControlCopy(k : Key) : boolean;
begin
  return exists w : Way do
    Holds(table[RowOf(k, w)], k) & table[RowOf(k, w)].owner = Control
  end;
end;

function NextEpoch(e : Stamp) : Stamp;
begin
  if FAULT = 7 then
    return (e + 1) % 3;
  end;
  if e = 2 then
    return 1;
  end;
  return e + 1;
end;

function StampFor(e : Entry) : Stamp;
begin
  if e.valid & !e.sticky then
    return epoch;
  end;
  return 0;
end;

-- Control-plane entry for a row: 0 empty, 1 the row's key, 2 the row's key sticky.
-- Row 0 takes key 0 for 1 and key 1 for 2. An empty entry carries the key that a
-- conditional delete compares.

function CommandEntry(r : Row; value : 0..2) : Entry;
var e : Entry;
begin
  e.valid := false;
  undefine e.sticky;
  undefine e.owner;
  if r = 0 then
    e.key := 0;
  else
    e.key := r - 1;
  end;
  if value != 0 then
    e.valid := true;
    e.owner := Control;
    if r = 0 then
      e.key := value - 1;
      e.sticky := false;
    else
      e.sticky := value = 2;
    end;
  end;
  return e;
end;

procedure ClearEntry(var e : Entry);
begin
  e.valid := false;
  undefine e.key;
  undefine e.sticky;
  undefine e.owner;
end;

procedure DropDeletion();
begin
  undefine deletion;
  deletion.valid := false;
end;

procedure ClearCommand();
begin
  undefine command;
  command.phase := Idle;
end;

procedure PopInsertion();
begin
  insertion[0] := insertion[1];
  undefine insertion[1];
  insertion[1].valid := false;
end;

procedure PushInsertion(k : Key; r : Row; a : ReadAge);
var i : 0..1;
begin
  if insertion[0].valid then
    i := 1;
  else
    i := 0;
  end;
  insertion[i].valid := true;
  insertion[i].key := k;
  insertion[i].row := r;
  insertion[i].age := a;
  insertion[i].pointer := defaultPointer;
end;

procedure Saturate(var a : Age);
begin
  if a < HISTORY then
    a := a + 1;
  end;
end;

procedure SaturateRead(var a : ReadAge);
begin
  if a < HISTORY then
    a := a + 1;
  end;
end;

-- Decide the write of the next pair. The delete queue and the lookups are taken as they
-- stood at the start of the cycle, because the arbiter does not see this cycle's reports.

procedure Arbitrate(startDeletion : Deletion; startLookup : Lookups);
var
  controlWants : boolean;
  insertionWants : boolean;
  agingWants : boolean;
  granted : boolean;
begin
  controlWants := command.phase = WantWrite | command.phase = WantRead | command.phase = WantCheckedWrite;
  insertionWants := insertion[0].valid;
  agingWants := startDeletion.valid & startDeletion.stampAge >= HoldPairs();
  granted := false;

  -- Control plane first
  if controlWants & !(FAULT = 9 & (insertionWants | agingWants)) then
    granted := true;
    switch command.phase
    case WantRead:
      bus.kind := Read;
      bus.source := FromControl;
      bus.row := command.row;
      command.phase := WaitData;
      command.readAge := 0;
    case WantCheckedWrite:
      if command.match & !(rowWrite[command.row] < HISTORY & rowWrite[command.row] < command.readAge) then
        bus.kind := Write;
        bus.source := FromControl;
        bus.row := command.row;
        bus.data := command.data;
      end;
      ClearCommand();
    case WantWrite:
      bus.kind := Write;
      bus.source := FromControl;
      bus.row := command.row;
      bus.data := command.data;
      ClearCommand();
    end;
  end;

  -- Insertion, checked against the history at its grant
  if !granted & insertionWants then
    granted := true;
    assert !controlWants "insertion granted ahead of the control plane";
    alias n : insertion[0] do
      if !(n.age >= HISTORY
           | WrittenSince(rowWrite[n.row], n.age)
           | (WrittenSince(keyWrite[n.key], n.age) & FAULT != 2)) then
        bus.kind := Write;
        bus.source := FromInsertion;
        bus.row := n.row;
        bus.data.valid := true;
        bus.data.key := n.key;
        bus.data.sticky := false;
        bus.data.owner := Hardware;
        if FAULT = 8 then
          bus.pointerOk := n.pointer = defaultPointer;
        else
          bus.pointerOk := true;
        end;
      end;
    end;
    PopInsertion();
  end;

  -- Aging delete last, checked against the history from its stamp read on
  if !granted & agingWants then
    assert !controlWants & !insertionWants "aging delete granted ahead of a higher priority";
    alias d : startDeletion do
      if (d.stampAge >= HISTORY | WrittenSince(rowWrite[d.row], d.stampAge)) & FAULT != 11 then
        DropDeletion();
      else
        assert !(table[d.row].valid & table[d.row].sticky) "aging deleted a sticky entry";
        assert !d.live "aging deleted an entry that is being hit";
        for i : 0..LOOKUPS - 1 do
          alias l : startLookup[i] do
            assert !(l.valid & l.hit & l.hitRow = d.row & l.age >= d.stampAge
                     & !WrittenSince(rowWrite[l.hitRow], l.age))
              "aging deleted an entry that is being hit";
          end;
        end;
        bus.kind := Write;
        bus.source := FromAging;
        bus.row := d.row;
        ClearEntry(bus.data);
      end;
    end;
    DropDeletion();
  end;

  -- Record the write in the history at its grant
  if bus.kind = Write & FAULT != 3 then
    rowWrite[bus.row] := -1;
    if bus.data.valid & WITH_INSERTION then
      keyWrite[bus.data.key] := -1;
    end;
  end;
end;

startstate "reset"
begin
  slot := 0;
  commandsLeft := COMMANDS;
  readsLeft := READS;
  for r : Row do
    ClearEntry(table[r]);
    rowWrite[r] := HISTORY;
    stamp[r] := 0;
    activity[r] := false;
  end;
  for k : Key do
    keyWrite[k] := HISTORY;
    held[k] := false;
  end;
  for i : 0..LOOKUPS - 1 do
    undefine lookup[i];
    lookup[i].valid := false;
  end;
  for p : Pipe do
    undefine missBuffer[p];
    missBuffer[p].valid := false;
    missMask[p] := false;
  end;
  for i : 0..1 do
    undefine insertion[i];
    insertion[i].valid := false;
  end;
  undefine bus;
  bus.kind := None;
  ClearCommand();
  defaultPointer := DefaultA;
  epoch := 1;
  scanWord := 0;
  undefine scanRead;
  scanRead.valid := false;
  undefine scanWrite;
  scanWrite.valid := false;
  DropDeletion();
end;

-- Lookup slot: reads, miss pick and the scanner's stamp read

ruleset read0 : 0..2; read1 : 0..2 do
  rule "lookup slot"
    slot = 0
    & Requests(read0, read1) <= FreeLookups()
    & Requests(read0, read1) <= readsLeft
  ==>
  var
    key : Key;
    hit : boolean;
    placed : boolean;
    drop : boolean;
    pick : 0..2;
    free : 0..2;
  begin

    -- Scanner writes the word it read one pair ago
    if scanWrite.valid then
      for r : Row do
        if scanWrite.refresh[r] then
          stamp[r] := epoch;
        end;
      end;
      undefine scanWrite;
      scanWrite.valid := false;
    end;

    readsLeft := readsLeft - Requests(read0, read1);

    -- Lookups read the match table
    for p : Pipe do
      if (p = 0 & read0 != 0) | (p = 1 & read1 != 0) then
        if p = 0 then
          key := read0 - 1;
        else
          key := read1 - 1;
        end;
        placed := false;
        hit := exists w : Way do Holds(table[RowOf(key, w)], key) end;
        if (hit & !WITH_AGING) | (!hit & !WITH_INSERTION) then
          placed := true;
        end;
        for i : 0..LOOKUPS - 1 do
          if !placed & !lookup[i].valid then
            placed := true;
            alias l : lookup[i] do
              l.valid := true;
              l.pipe := p;
              l.age := 0;
              l.key := key;
              l.hit := false;
              for w : Way do
                l.occupied[w] := table[RowOf(key, w)].valid;
                if !l.hit & Holds(table[RowOf(key, w)], key) then
                  l.hit := true;
                  l.hitRow := RowOf(key, w);
                  l.hitSticky := table[RowOf(key, w)].sticky;
                end;
              end;
              if l.hit then
                undefine l.occupied;
                undefine l.pipe;
                undefine l.key;
              else
                undefine l.hitRow;
                undefine l.hitSticky;
              end;
            end;
          end;
        end;
      end;
    end;

    -- Miss arbitration, lowest unmasked pipe
    pick := 2;
    for p : Pipe do
      if pick = 2 & missBuffer[p].valid & !missMask[p] then
        pick := p;
      end;
    end;

    -- Insertion pick against the filter and the history
    if pick != 2 then
      alias m : missBuffer[pick] do
        drop := m.age >= HISTORY | Pending(m.key) | (WrittenSince(keyWrite[m.key], m.age) & FAULT != 2);

        if !drop & FilterUsed() >= 2 then
          if held[0] then
            held[0] := false;
          elsif held[1] then
            held[1] := false;
          else
            drop := true;
          end;
        end;

        if !drop then
          free := 2;
          for w : Way do
            if free = 2 & !m.occupied[w] & !WrittenSince(rowWrite[RowOf(m.key, w)], m.age)
               & !Reserved(RowOf(m.key, w)) then
              free := w;
            end;
          end;
          if free = 2 then
            held[m.key] := true;
          else
            PushInsertion(m.key, RowOf(m.key, free), m.age);
          end;
        end;

        undefine m;
        m.valid := false;
      end;
      missMask[pick] := true;
    end;

    -- Masks clear when no unmasked request remains
    if !exists p : Pipe do missBuffer[p].valid & !missMask[p] end then
      for p : Pipe do
        missMask[p] := false;
      end;
    end;

    -- Scanner reads a word and clears its activity bits
    if WITH_AGING then
      scanRead.valid := true;
      scanRead.word := scanWord;
      for r : Row do
        if WordOf(r) = scanWord then
          scanRead.live[r] := stamp[r] != 0;
          scanRead.old[r] := stamp[r] != 0 & stamp[r] != epoch;
          scanRead.activity[r] := activity[r];
          scanRead.blocked[r] := false;
          scanRead.hit[r] := false;
          activity[r] := false;
        else
          undefine scanRead.live[r];
          undefine scanRead.old[r];
          undefine scanRead.activity[r];
          undefine scanRead.blocked[r];
          undefine scanRead.hit[r];
        end;
      end;
    end;

    slot := 1;
  end;
end;

-- Update slot: reports, the table write, the arbiter and the pair boundary

ruleset row : Row; value : 0..3; conditional : boolean; changeDefault : boolean;
        advance : boolean; expire : boolean do
  rule "update slot"
    slot = 1
    & (value != 3 | (row = 0 & !conditional))
    & (value = 3 | command.phase = Idle & commandsLeft > 0)
    & (!changeDefault | commandsLeft > 0)
    & (!expire | held[0] | held[1])
    & (!advance | scanWord = 1 & WITH_AGING)
    & (!changeDefault | WITH_INSERTION)
    & (value != 2 | row = 0 | WITH_AGING)
    & (value = 3 | row != 0 | WITH_INSERTION)
    & (!conditional | WITH_INSERTION)
  ==>
  var
    current : BusCommand;
    startDeletion : Deletion;
    startLookup : Lookups;
    stale : boolean;
    written : boolean;
    writtenRow : Row;
  begin
    current := bus;
    undefine bus;
    bus.kind := None;
    startDeletion := deletion;
    startLookup := lookup;

    -- Reports of lookups that read three pairs ago
    for i : 0..LOOKUPS - 1 do
      alias l : lookup[i] do
        if l.valid & l.age = REPORT_AGE then
          if l.hit then
            stale := WrittenSince(rowWrite[l.hitRow], l.age);
            if deletion.valid & deletion.row = l.hitRow then
              DropDeletion();
            end;
            if scanRead.valid & WordOf(l.hitRow) = scanRead.word then
              if !stale then
                scanRead.hit[l.hitRow] := true;
              end;
              if FAULT != 5 then
                scanRead.blocked[l.hitRow] := true;
              end;
            end;
            if !stale & !l.hitSticky then
              activity[l.hitRow] := true;
            end;
          elsif !missBuffer[l.pipe].valid then
            missBuffer[l.pipe].valid := true;
            missBuffer[l.pipe].key := l.key;
            missBuffer[l.pipe].age := l.age;
            missBuffer[l.pipe].occupied := l.occupied;
          end;
          undefine l;
          l.valid := false;
        end;
      end;
    end;

    Arbitrate(startDeletion, startLookup);

    -- Table write of this pair, with its stamp
    written := current.kind = Write;
    if written then
      writtenRow := current.row;
      alias e : current.data do
        if current.source = FromInsertion then
          assert !(table[writtenRow].valid & table[writtenRow].owner = Control)
            "insertion overwrote a control-plane entry";
          assert !(table[writtenRow].valid & table[writtenRow].owner = Hardware)
            "insertion overwrote a hardware entry";
          assert current.pointerOk "inserted pointer is not the default read at pick";
        end;
        table[writtenRow] := e;
        if !e.valid then
          ClearEntry(table[writtenRow]);
        end;
        if WITH_AGING then
          stamp[writtenRow] := StampFor(e);
        end;
        if FAULT = 3 then
          rowWrite[writtenRow] := 0;
          if e.valid & WITH_INSERTION then
            keyWrite[e.key] := 0;
          end;
        end;
      end;
    elsif current.kind = Read then
      command.match := !table[current.row].valid | table[current.row].key = command.data.key;
      command.readAge := 0;
    end;

    -- Scanner: masked epoch write and delete candidates for the word it read.
    -- A byte that this pair's table write changes is left out, since its read value is stale.
    if scanRead.valid then
      undefine scanWrite;
      scanWrite.valid := false;
      for r : Row do
        if WordOf(r) = scanRead.word then
          if written & r = writtenRow then
            scanRead.blocked[r] := true;
          end;
          if scanRead.live[r] & scanRead.activity[r]
             & !(written & r = writtenRow & FAULT != 4) then
            scanWrite.valid := true;
          end;
        end;
      end;
      if scanWrite.valid then
        for r : Row do
          scanWrite.refresh[r] := WordOf(r) = scanRead.word & scanRead.live[r] & scanRead.activity[r]
                                  & !(written & r = writtenRow & FAULT != 4);
        end;
      end;
      for r : Row do
        if WordOf(r) = scanRead.word & !deletion.valid
           & scanRead.old[r] & !scanRead.activity[r] & !scanRead.blocked[r] then
          deletion.valid := true;
          deletion.row := r;
          deletion.stampAge := 0;
          deletion.live := scanRead.hit[r];
        end;
      end;
      undefine scanRead;
      scanRead.valid := false;
    end;

    -- Conditional write data is back some pairs after its read
    if command.phase = WaitData & command.readAge >= CONDITIONAL_DATA then
      command.phase := WantCheckedWrite;
    end;

    -- New control-plane command, seen by the arbiter from the next pair
    if value != 3 | changeDefault then
      commandsLeft := commandsLeft - 1;
    end;
    if value != 3 then
      command.row := row;
      command.data := CommandEntry(row, value);
      if conditional then
        command.phase := WantRead;
      else
        command.phase := WantWrite;
      end;
    end;
    if changeDefault then
      if defaultPointer = DefaultA then
        defaultPointer := DefaultB;
      else
        defaultPointer := DefaultA;
      end;
    end;

    -- Pair boundary
    for i : 0..LOOKUPS - 1 do
      if lookup[i].valid then
        lookup[i].age := lookup[i].age + 1;
      end;
    end;
    for p : Pipe do
      if missBuffer[p].valid then
        SaturateRead(missBuffer[p].age);
      end;
    end;
    for i : 0..1 do
      if insertion[i].valid then
        SaturateRead(insertion[i].age);
      end;
    end;
    for r : Row do
      Saturate(rowWrite[r]);
    end;
    for k : Key do
      Saturate(keyWrite[k]);
    end;
    if command.phase = WaitData | command.phase = WantCheckedWrite then
      SaturateRead(command.readAge);
    end;
    if deletion.valid then
      SaturateRead(deletion.stampAge);
    end;
    if expire & FAULT != 10 then
      held[0] := false;
      held[1] := false;
    end;

    -- Sweep wraps, the epoch may advance
    if !WITH_AGING then
    elsif scanWord = 1 then
      scanWord := 0;
      if advance then
        epoch := NextEpoch(epoch);
      end;
    else
      scanWord := 1;
    end;

    slot := 0;
  end;
end;

-- Properties

invariant "no key in two ways unless the control plane put one there"
  forall k : Key do CopiesOf(k) < 2 | ControlCopy(k) end;

invariant "a valid entry that is not sticky can age"
  WITH_AGING -> forall r : Row do table[r].valid & !table[r].sticky -> stamp[r] != 0 end;

liveness "every request can drain"
  command.phase = Idle & !deletion.valid & !insertion[0].valid
  & !held[0] & !held[1]
  & forall p : Pipe do !missBuffer[p].valid end;
