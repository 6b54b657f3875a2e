-- =============================================================================
--  vsq_messages.m
--  Message model of store, lookup and drain
-- =============================================================================

-- Each handler takes one message and acts on it at once. A lookup's compare
-- and macro read happen when it is accepted, with its L1 read, and the L1 line
-- comes back later as a message of its own. Stores name line 0 or line 1,
-- lookups and the checked L1 line are line 0.
--
-- Cut down to stay within five minutes: one drained line in flight to the L1
-- (the buffer depth is checked in the pipeline model), one lookup in flight,
-- store masks 0011 and 0110, and lookups of the full line.

const
  ENTRIES      : 3;
  POINTERS     : 6;
  BYTES        : 4;
  COLUMNS      : 2;
  COLUMN_BYTES : 2;
  BUFFER_DEPTH : 1;

  -- seeded faults
  FAULT_NONE         : 0;
  FAULT_EARLY_RETIRE : 1;
  FAULT_KEEP_HALF    : 2;
  FAULT              : 0;

type
  Index       : 0..ENTRIES-1;
  Pointer     : 0..POINTERS-1;
  Position    : 0..POINTERS-1;
  Byte        : 0..BYTES-1;
  Column      : 0..COLUMNS-1;
  Slot        : 0..BUFFER_DEPTH-1;
  Count       : 0..BUFFER_DEPTH;
  Value       : 0..ENTRIES;   -- index plus one of the last store, 0 at reset
  LineAddress : 0..1;
  StoreMask   : 0..1;
  LookupMask  : 0..0;
  Incarnation : 0..1;

  StoreTag : record
    pointer     : Pointer;
    incarnation : Incarnation;
  end;

  ByteFlags : array[Byte] of boolean;

  AddressMessage : record
    valid : boolean;
    tag   : StoreTag;
    line  : LineAddress;
    mask  : StoreMask;
  end;

  DataMessage : record
    valid : boolean;
    tag   : StoreTag;
  end;

  PointerMessage : record
    valid   : boolean;
    pointer : Pointer;
  end;

  LookupMessage : record
    valid : boolean;
    mask  : LookupMask;
    age   : Pointer;
  end;

  -- accepted lookup waiting for its L1 line, with each byte already judged
  LookupState : record
    valid    : boolean;
    age      : Pointer;
    replay   : boolean;
    needs_l1 : ByteFlags;
    correct  : ByteFlags;
  end;

  L1Message : record
    valid    : boolean;
    l1_valid : boolean;
  end;

  DrainMessage : record
    tag  : StoreTag;
    line : LineAddress;
    mask : StoreMask;
    data : StoreTag;
  end;

var
  -- queue
  address_valid   : array[Index] of boolean;
  entry_line      : array[Index] of LineAddress;
  entry_mask      : array[Index] of StoreMask;
  address_tag     : array[Index] of StoreTag;
  data_valid      : array[Index] of boolean;
  data_tag        : array[Index] of StoreTag;
  address_pointer : Pointer;
  data_pointer    : Pointer;
  commit_pointer  : Pointer;
  read_pointer    : Pointer;
  head            : Pointer;
  lookup          : LookupState;

  -- channels
  address_channel : AddressMessage;
  data_channel    : DataMessage;
  commit_channel  : PointerMessage;
  flush_channel   : PointerMessage;
  lookup_channel  : LookupMessage;
  l1_channel      : L1Message;
  drain_count     : Count;
  drain_channel   : array[Slot] of DrainMessage;
  drain_ack       : PointerMessage;

  -- core and L1
  program_line        : array[Index] of LineAddress;
  program_mask        : array[Index] of StoreMask;
  program_incarnation : array[Index] of Incarnation;
  tail                : Pointer;
  core_address        : Pointer;
  core_data           : Pointer;
  core_commit         : Pointer;
  core_lookup_age     : PointerMessage;
  drained             : Pointer;
  line                : array[Byte] of Value;

-- =============================================================================
--  Helpers
-- =============================================================================

-- store masks 0011 and 0110, lookups ask for every byte
function StoreCovers(mask : StoreMask; b : Byte) : boolean;
begin
  if mask = 0 then
    return b <= 1;
  else
    return b = 1 | b = 2;
  end;
end;

function LookupWants(mask : LookupMask; b : Byte) : boolean;
begin
  return true;
end;

function Increment(p : Pointer) : Pointer;
begin
  return (p + 1) % POINTERS;
end;

function Pos(p : Pointer; base : Pointer) : Position;
begin
  return (p + POINTERS - base) % POINTERS;
end;

function IndexOf(p : Pointer) : Index;
begin
  return p % ENTRIES;
end;

function Live(p : Pointer) : boolean;
begin
  return Pos(p, drained) < Pos(tail, drained);
end;

function TagOf(p : Pointer) : StoreTag;
var
  tag : StoreTag;
begin
  tag.pointer := p;
  tag.incarnation := program_incarnation[IndexOf(p)];
  return tag;
end;

-- youngest store not yet in the L1, older than age, that writes byte b of
-- line 0, as its pointer plus one, or 0
function YoungestOlder(age : Pointer; b : Byte) : 0..POINTERS;
var
  p      : Pointer;
  result : 0..POINTERS;
begin
  result := 0;
  p := drained;
  while p != age & Live(p) do
    if program_line[IndexOf(p)] = 0 & StoreCovers(program_mask[IndexOf(p)], b) then
      result := p + 1;
    end;
    p := Increment(p);
  end;
  return result;
end;

procedure FreeEntry(i : Index);
begin
  address_valid[i] := false;
  data_valid[i] := false;
  undefine entry_line[i];
  undefine entry_mask[i];
  undefine address_tag[i];
  undefine data_tag[i];
end;

procedure ClearAddressChannel();
begin
  undefine address_channel;
  address_channel.valid := false;
end;

procedure ClearDataChannel();
begin
  undefine data_channel;
  data_channel.valid := false;
end;

-- =============================================================================
--  Reset
-- =============================================================================

startstate "reset"
begin
  for i : Index do
    FreeEntry(i);
    undefine program_line[i];
    undefine program_mask[i];
    program_incarnation[i] := 0;
  end;
  address_pointer := 0;
  data_pointer := 0;
  commit_pointer := 0;
  read_pointer := 0;
  head := 0;
  undefine lookup;
  lookup.valid := false;

  ClearAddressChannel();
  ClearDataChannel();
  undefine commit_channel;
  commit_channel.valid := false;
  undefine flush_channel;
  flush_channel.valid := false;
  undefine lookup_channel;
  lookup_channel.valid := false;
  undefine l1_channel;
  l1_channel.valid := false;
  drain_count := 0;
  undefine drain_channel;
  undefine drain_ack;
  drain_ack.valid := false;

  tail := 0;
  core_address := 0;
  core_data := 0;
  core_commit := 0;
  undefine core_lookup_age;
  core_lookup_age.valid := false;
  drained := 0;
  for b : Byte do
    line[b] := 0;
  end;
end;

-- =============================================================================
--  Core
-- =============================================================================

ruleset address : LineAddress; mask : StoreMask do
  rule "core creates a store"
    Pos(tail, head) < ENTRIES & !flush_channel.valid
  ==>
  begin
    assert isundefined(program_mask[IndexOf(tail)]) "store pointer reused before its store reached the L1";
    program_line[IndexOf(tail)] := address;
    program_mask[IndexOf(tail)] := mask;
    tail := Increment(tail);
  end;
end;

rule "core sends an address half"
  !address_channel.valid & Pos(core_address, head) < Pos(tail, head) & !flush_channel.valid
==>
begin
  address_channel.valid := true;
  address_channel.tag := TagOf(core_address);
  address_channel.line := program_line[IndexOf(core_address)];
  address_channel.mask := program_mask[IndexOf(core_address)];
  core_address := Increment(core_address);
end;

rule "core sends a data half"
  !data_channel.valid & Pos(core_data, head) < Pos(tail, head) & !flush_channel.valid
==>
begin
  data_channel.valid := true;
  data_channel.tag := TagOf(core_data);
  core_data := Increment(core_data);
end;

-- A load is never older than a committed store, and no store is committed
-- past a load whose lookup is still in flight.
ruleset position : 1..ENTRIES do
  rule "core commits"
    !commit_channel.valid & !flush_channel.valid &
    position > Pos(core_commit, head) & position <= Pos(tail, head) &
    (!core_lookup_age.valid | position <= Pos(core_lookup_age.pointer, head))
  ==>
  begin
    commit_channel.valid := true;
    commit_channel.pointer := (head + position) % POINTERS;
    core_commit := commit_channel.pointer;
  end;
end;

ruleset position : 0..ENTRIES-1 do
  rule "core flushes"
    !flush_channel.valid & !commit_channel.valid &
    position >= Pos(core_commit, head) & position < Pos(tail, head) &
    (!core_lookup_age.valid | position >= Pos(core_lookup_age.pointer, head))
  ==>
  var
    p : Pointer;
  begin
    flush_channel.valid := true;
    flush_channel.pointer := (head + position) % POINTERS;
    p := flush_channel.pointer;
    while p != tail do
      undefine program_line[IndexOf(p)];
      undefine program_mask[IndexOf(p)];
      program_incarnation[IndexOf(p)] := 1 - program_incarnation[IndexOf(p)];
      p := Increment(p);
    end;
    tail := flush_channel.pointer;
    if Pos(core_address, head) > Pos(tail, head) then
      core_address := tail;
    end;
    if Pos(core_data, head) > Pos(tail, head) then
      core_data := tail;
    end;
  end;
end;

ruleset position : 0..ENTRIES do
  rule "core sends a lookup"
    !core_lookup_age.valid &
    position >= Pos(core_commit, head) & position <= Pos(tail, head)
  ==>
  begin
    lookup_channel.valid := true;
    lookup_channel.mask := 0;
    lookup_channel.age := (head + position) % POINTERS;
    core_lookup_age.valid := true;
    core_lookup_age.pointer := lookup_channel.age;
  end;
end;

-- =============================================================================
--  Queue handlers
-- =============================================================================

rule "queue takes an address half"
  address_channel.valid & Pos(address_pointer, head) < ENTRIES
==>
var
  i : Index;
begin
  i := IndexOf(address_pointer);
  if address_valid[i] then
    error "address half for an entry that has one";
  end;
  if data_valid[i] & data_tag[i] != address_channel.tag then
    error "address half paired with another store's data half";
  end;
  address_valid[i] := true;
  entry_line[i] := address_channel.line;
  entry_mask[i] := address_channel.mask;
  address_tag[i] := address_channel.tag;
  address_pointer := Increment(address_pointer);
  ClearAddressChannel();
end;

rule "queue takes a data half"
  data_channel.valid & Pos(data_pointer, head) < ENTRIES
==>
var
  i : Index;
begin
  i := IndexOf(data_pointer);
  if data_valid[i] then
    error "data half for an entry that has one";
  end;
  if address_valid[i] & address_tag[i] != data_channel.tag then
    error "data half paired with another store's address half";
  end;
  data_valid[i] := true;
  data_tag[i] := data_channel.tag;
  data_pointer := Increment(data_pointer);
  ClearDataChannel();
end;

rule "queue takes a commit"
  commit_channel.valid
==>
begin
  if Pos(commit_channel.pointer, head) < Pos(commit_pointer, head) then
    error "commit pointer moved back";
  end;
  commit_pointer := commit_channel.pointer;
  undefine commit_channel;
  commit_channel.valid := false;
end;

-- Waiting halves of flushed stores are withdrawn by the core at once.
rule "queue takes a flush"
  flush_channel.valid & !commit_channel.valid
==>
var
  flush_from : Pointer;
  p          : Pointer;
begin
  flush_from := flush_channel.pointer;
  if Pos(flush_from, head) < Pos(commit_pointer, head) then
    error "flush of a committed store";
  end;

  p := flush_from;
  while Pos(p, head) < Pos(address_pointer, head) | Pos(p, head) < Pos(data_pointer, head) do
    FreeEntry(IndexOf(p));
    p := Increment(p);
  end;
  if Pos(address_pointer, head) > Pos(flush_from, head) then
    address_pointer := flush_from;
  end;
  if Pos(data_pointer, head) > Pos(flush_from, head) then
    data_pointer := flush_from;
  end;

  if FAULT != FAULT_KEEP_HALF then
    if address_channel.valid & Pos(address_channel.tag.pointer, head) >= Pos(flush_from, head) then
      ClearAddressChannel();
    end;
    if data_channel.valid & Pos(data_channel.tag.pointer, head) >= Pos(flush_from, head) then
      ClearDataChannel();
    end;
  end;
  undefine flush_channel;
  flush_channel.valid := false;
end;

rule "queue takes a lookup"
  lookup_channel.valid & !lookup.valid
==>
var
  p       : Pointer;
  e       : Index;
  best    : 0..ENTRIES;
  covered : array[Index] of ByteFlags;
  winner  : 0..ENTRIES;
  found   : boolean;
  youngest   : 0..POINTERS;
  from_store : ByteFlags;
  word       : array[Column] of StoreTag;
begin
  lookup.valid := true;
  lookup.age := lookup_channel.age;
  lookup.replay := Pos(lookup.age, head) > Pos(address_pointer, head);

  -- compare
  for i : Index do
    p := (head + (i + ENTRIES - IndexOf(head)) % ENTRIES) % POINTERS;
    for b : Byte do
      covered[i][b] := Pos(p, head) < Pos(lookup.age, head) & address_valid[i] &
                       entry_line[i] = 0 & StoreCovers(entry_mask[i], b) &
                       LookupWants(lookup_channel.mask, b);
    end;
  end;

  -- youngest older covering entry per column
  for c : Column do
    winner := ENTRIES;
    best := ENTRIES;
    for i : Index do
      found := false;
      for b : Byte do
        if b / COLUMN_BYTES = c & covered[i][b] then
          found := true;
        end;
      end;
      if found & (winner = ENTRIES | (IndexOf(lookup.age) + ENTRIES - i - 1) % ENTRIES < best) then
        winner := i;
        best := (IndexOf(lookup.age) + ENTRIES - i - 1) % ENTRIES;
      end;
    end;
    for b : Byte do
      if b / COLUMN_BYTES = c then
        from_store[b] := winner != ENTRIES & covered[winner][b];
        for i : Index do
          if covered[i][b] & !from_store[b] then
            lookup.replay := true;
          end;
        end;
      end;
    end;
    if winner = ENTRIES then
      undefine word[c];
    elsif !data_valid[winner] then
      lookup.replay := true;
      undefine word[c];
    else
      word[c] := data_tag[winner];
    end;
  end;

  -- judge each byte against the youngest older store, L1 read issued here
  for b : Byte do
    youngest := YoungestOlder(lookup.age, b);
    lookup.needs_l1[b] := !from_store[b];
    if !from_store[b] then
      lookup.correct[b] := youngest = 0;
    elsif isundefined(word[b / COLUMN_BYTES].pointer) then
      lookup.correct[b] := false;
    elsif youngest != 0 then
      lookup.correct[b] := word[b / COLUMN_BYTES].pointer + 1 = youngest &
        word[b / COLUMN_BYTES].incarnation = program_incarnation[IndexOf(word[b / COLUMN_BYTES].pointer)];
    else
      lookup.correct[b] := IndexOf(word[b / COLUMN_BYTES].pointer) + 1 = line[b];
    end;
  end;

  undefine lookup_channel;
  lookup_channel.valid := false;
end;

-- The core takes the result in the same step.
rule "queue takes the L1 line"
  l1_channel.valid
==>
var
  replay : boolean;
begin
  if !lookup.valid then
    error "L1 line that no lookup expects";
  end;
  if !core_lookup_age.valid | core_lookup_age.pointer != lookup.age then
    error "lookup result that no lookup expects";
  end;
  replay := lookup.replay;
  for b : Byte do
    if lookup.needs_l1[b] & !l1_channel.l1_valid then
      replay := true;
    end;
  end;
  if !replay then
    for b : Byte do
      assert lookup.correct[b] "lookup byte is not the youngest older store";
    end;
  end;
  undefine lookup;
  lookup.valid := false;
  undefine l1_channel;
  l1_channel.valid := false;
  undefine core_lookup_age;
  core_lookup_age.valid := false;
end;

rule "queue reads a line for the drain"
  Pos(read_pointer, head) < Pos(commit_pointer, head) &
  drain_count < BUFFER_DEPTH &
  (FAULT = FAULT_EARLY_RETIRE | Pos(read_pointer, head) < BUFFER_DEPTH) &
  address_valid[IndexOf(read_pointer)] & data_valid[IndexOf(read_pointer)]
==>
var
  i : Index;
begin
  i := IndexOf(read_pointer);
  drain_channel[drain_count].tag := address_tag[i];
  drain_channel[drain_count].line := entry_line[i];
  drain_channel[drain_count].mask := entry_mask[i];
  drain_channel[drain_count].data := data_tag[i];
  drain_count := drain_count + 1;
  read_pointer := Increment(read_pointer);
  if FAULT = FAULT_EARLY_RETIRE then
    FreeEntry(IndexOf(head));
    head := Increment(head);
  end;
end;

rule "queue takes a drain acknowledge"
  drain_ack.valid
==>
begin
  if FAULT != FAULT_EARLY_RETIRE then
    if drain_ack.pointer != head | !address_valid[IndexOf(head)] then
      error "drain acknowledge that the retire head does not expect";
    end;
    FreeEntry(IndexOf(head));
    head := Increment(head);
  end;
  undefine drain_ack;
  drain_ack.valid := false;
end;

-- =============================================================================
--  L1
-- =============================================================================

ruleset l1_valid : boolean do
  rule "L1 returns a lookup line"
    lookup.valid & !l1_channel.valid
  ==>
  begin
    l1_channel.valid := true;
    l1_channel.l1_valid := l1_valid;
  end;
end;

rule "L1 takes a drained line"
  drain_count > 0 & !drain_ack.valid
==>
var
  message : DrainMessage;
begin
  message := drain_channel[0];
  if message.tag.pointer != drained | !Live(drained) |
     message.tag.incarnation != program_incarnation[IndexOf(drained)] then
    error "drained line out of program order";
  end;
  if message.data != message.tag then
    error "drained line pairs halves of two stores";
  end;
  if message.line != program_line[IndexOf(drained)] | message.mask != program_mask[IndexOf(drained)] then
    error "drained line has another store's address";
  end;
  if message.line = 0 then
    for b : Byte do
      if StoreCovers(message.mask, b) then
        line[b] := IndexOf(drained) + 1;
      end;
    end;
  end;
  undefine program_line[IndexOf(drained)];
  undefine program_mask[IndexOf(drained)];
  drain_ack.valid := true;
  drain_ack.pointer := drained;
  drained := Increment(drained);

  for s : Slot do
    if s + 1 < drain_count then
      drain_channel[s] := drain_channel[s + 1];
    end;
  end;
  drain_count := drain_count - 1;
  undefine drain_channel[drain_count];
end;

-- =============================================================================
--  Properties
-- =============================================================================

invariant "drain never passes the commit pointer"
  Pos(read_pointer, head) <= Pos(commit_pointer, head);

invariant "no committed store lost"
  Pos(commit_pointer, head) <= Pos(tail, head) &
  Pos(drained, head) <= Pos(commit_pointer, head);

invariant "queue entries belong to live stores once a flush is taken"
  !flush_channel.valid ->
  forall i : Index do
    address_valid[i] -> (Pos(address_tag[i].pointer, head) < Pos(tail, head) &
      (Live(address_tag[i].pointer) ->
        address_tag[i].incarnation = program_incarnation[IndexOf(address_tag[i].pointer)]))
  end;

liveness "every committed store reaches the L1"
  drained = core_commit;
