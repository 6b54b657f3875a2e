-- =============================================================================
--  vsq_messages.m
--  Message model of store, lookup and drain
-- =============================================================================

-- Each handler takes one message and acts on it at once. A lookup's compare
-- and macro read happen when it is accepted, with its L1 read. Its L1 line
-- comes back later, and the core takes the result in the same step, because
-- nothing else reads the line on its way. Stores name line 0 or line 1,
-- lookups and the checked L1 line are line 0.
--
-- Cut down to stay within five minutes: one drained line in flight to the L1
-- (the buffer depth is checked in the pipeline model), one lookup in flight,
-- store masks 0011 and 0110, lookups of the full line, and stores to line 1
-- with mask 0110 alone, as no byte of line 1 is checked. The core holds no
-- more stores than the queue, so full readies are checked in the pipeline
-- model only.
--
-- States are merged without loss: every pointer is counted from the retire
-- head, a store's incarnation is reset while none of its halves or lines is
-- held, and the L1 line is dropped while no drained store is left in the
-- queue.
--
-- Results of make -f model/model.mk model MODEL_FAULT=variant, on 4 threads:
--
--   variant        states   time   found by
--   none           454544   15 s   no error
--   early_retire    22368    0 s   lookup byte is not the youngest older
--                                  store
--   keep_half         668    0 s   queue entries belong to live stores once
--                                  a flush is taken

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
  drain_count     : Count;
  drain_channel   : array[Slot] of DrainMessage;
  drain_ack       : PointerMessage;

  -- core and L1
  program_line        : array[Pointer] of LineAddress;
  program_mask        : array[Pointer] of StoreMask;
  program_incarnation : array[Pointer] of Incarnation;
  tail                : Pointer;
  core_address        : Pointer;
  core_data           : Pointer;
  core_commit         : Pointer;
  core_lookup_age     : PointerMessage;
  drained             : Pointer;
  line                : array[Byte] of Value;

-- =============================================================================
--  Functions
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
  tag.incarnation := program_incarnation[p];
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
    if program_line[p] = 0 & StoreCovers(program_mask[p], b) then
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

function Back(p : Pointer; shift : Pointer) : Pointer;
begin
  return (p + POINTERS - shift) % POINTERS;
end;

function Named(tag : StoreTag; p : Pointer) : boolean;
begin
  return tag.pointer = p;
end;

-- The incarnation of a store matters only while a half or a line of it is
-- held somewhere, so it is reset to 0 when none is held.
procedure DropIdleIncarnations();
var
  held : boolean;
begin
  for p : Pointer do
    held := (address_channel.valid & Named(address_channel.tag, p)) |
            (data_channel.valid & Named(data_channel.tag, p));
    for i : Index do
      if (address_valid[i] & Named(address_tag[i], p)) |
         (data_valid[i] & Named(data_tag[i], p)) then
        held := true;
      end;
    end;
    for s : Slot do
      if s < drain_count then
        if Named(drain_channel[s].tag, p) | Named(drain_channel[s].data, p) then
          held := true;
        end;
      end;
    end;
    if !held then
      program_incarnation[p] := 0;
    end;
  end;
end;

-- Every pointer is moved back so that the retire head reads 0. States that
-- differ only in where the head stands behave alike, so they are merged.
procedure Normalize();
var
  shift         : Pointer;
  turn          : Index;
  j             : Pointer;
  old_valid     : array[Index] of boolean;
  old_line      : array[Index] of LineAddress;
  old_mask      : array[Index] of StoreMask;
  old_tag       : array[Index] of StoreTag;
  old_data      : array[Index] of boolean;
  old_data_tag  : array[Index] of StoreTag;
  old_program_line : array[Pointer] of LineAddress;
  old_program_mask : array[Pointer] of StoreMask;
  old_incarnation  : array[Pointer] of Incarnation;
begin
  shift := head;
  turn := head % ENTRIES;
  if shift != 0 then
    old_valid := address_valid;
    old_line := entry_line;
    old_mask := entry_mask;
    old_tag := address_tag;
    old_data := data_valid;
    old_data_tag := data_tag;
    for i : Index do
      j := (i + turn) % ENTRIES;
      address_valid[i] := old_valid[j];
      data_valid[i] := old_data[j];
      address_tag[i] := old_tag[j];
      data_tag[i] := old_data_tag[j];
      if address_valid[i] then
        entry_line[i] := old_line[j];
        entry_mask[i] := old_mask[j];
        address_tag[i].pointer := Back(address_tag[i].pointer, shift);
      else
        undefine entry_line[i];
        undefine entry_mask[i];
      end;
      if data_valid[i] then
        data_tag[i].pointer := Back(data_tag[i].pointer, shift);
      end;
    end;

    old_program_line := program_line;
    old_program_mask := program_mask;
    old_incarnation := program_incarnation;
    for p : Pointer do
      j := (p + shift) % POINTERS;
      if isundefined(old_program_mask[j]) then
        undefine program_line[p];
        undefine program_mask[p];
      else
        program_line[p] := old_program_line[j];
        program_mask[p] := old_program_mask[j];
      end;
      program_incarnation[p] := old_incarnation[j];
    end;

    for b : Byte do
      if !isundefined(line[b]) & line[b] != 0 then
        line[b] := (line[b] - 1 + ENTRIES - turn) % ENTRIES + 1;
      end;
    end;

    address_pointer := Back(address_pointer, shift);
    data_pointer := Back(data_pointer, shift);
    commit_pointer := Back(commit_pointer, shift);
    read_pointer := Back(read_pointer, shift);
    tail := Back(tail, shift);
    core_address := Back(core_address, shift);
    core_data := Back(core_data, shift);
    core_commit := Back(core_commit, shift);
    drained := Back(drained, shift);
    if lookup.valid then
      lookup.age := Back(lookup.age, shift);
    end;
    if address_channel.valid then
      address_channel.tag.pointer := Back(address_channel.tag.pointer, shift);
    end;
    if data_channel.valid then
      data_channel.tag.pointer := Back(data_channel.tag.pointer, shift);
    end;
    if commit_channel.valid then
      commit_channel.pointer := Back(commit_channel.pointer, shift);
    end;
    if flush_channel.valid then
      flush_channel.pointer := Back(flush_channel.pointer, shift);
    end;
    if lookup_channel.valid then
      lookup_channel.age := Back(lookup_channel.age, shift);
    end;
    for s : Slot do
      if s < drain_count then
        drain_channel[s].tag.pointer := Back(drain_channel[s].tag.pointer, shift);
        drain_channel[s].data.pointer := Back(drain_channel[s].data.pointer, shift);
      end;
    end;
    if drain_ack.valid then
      drain_ack.pointer := Back(drain_ack.pointer, shift);
    end;
    if core_lookup_age.valid then
      core_lookup_age.pointer := Back(core_lookup_age.pointer, shift);
    end;
    head := 0;
  end;
end;

-- The L1 line is read only to judge a byte forwarded from a store that has
-- reached the L1 but not yet left the queue, so it is dropped while there is
-- none.
procedure Settle();
begin
  DropIdleIncarnations();
  Normalize();
  if drained = head then
    undefine line;
  end;
end;

-- =============================================================================
--  Reset
-- =============================================================================

startstate "reset"
begin
  for i : Index do
    FreeEntry(i);
  end;
  for p : Pointer do
    undefine program_line[p];
    undefine program_mask[p];
    program_incarnation[p] := 0;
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
    Pos(tail, head) < ENTRIES & !flush_channel.valid & (address = 0 | mask = 1)
  ==>
  begin
    assert isundefined(program_mask[tail]) "store pointer reused before its store reached the L1";
    program_line[tail] := address;
    program_mask[tail] := mask;
    tail := Increment(tail);
    Settle();
  end;
end;

rule "core sends an address half"
  !address_channel.valid & Pos(core_address, head) < Pos(tail, head) & !flush_channel.valid
==>
begin
  address_channel.valid := true;
  address_channel.tag := TagOf(core_address);
  address_channel.line := program_line[core_address];
  address_channel.mask := program_mask[core_address];
  core_address := Increment(core_address);
  Settle();
end;

rule "core sends a data half"
  !data_channel.valid & Pos(core_data, head) < Pos(tail, head) & !flush_channel.valid
==>
begin
  data_channel.valid := true;
  data_channel.tag := TagOf(core_data);
  core_data := Increment(core_data);
  Settle();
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
    Settle();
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
      undefine program_line[p];
      undefine program_mask[p];
      program_incarnation[p] := 1 - program_incarnation[p];
      p := Increment(p);
    end;
    tail := flush_channel.pointer;
    if Pos(core_address, head) > Pos(tail, head) then
      core_address := tail;
    end;
    if Pos(core_data, head) > Pos(tail, head) then
      core_data := tail;
    end;
    Settle();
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
    Settle();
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
  Settle();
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
  Settle();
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
  Settle();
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
  Settle();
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
        word[b / COLUMN_BYTES].incarnation = program_incarnation[word[b / COLUMN_BYTES].pointer];
    else
      lookup.correct[b] := IndexOf(word[b / COLUMN_BYTES].pointer) + 1 = line[b];
    end;
  end;

  undefine lookup_channel;
  lookup_channel.valid := false;
  Settle();
end;

-- The L1 line comes back and the core takes the result in one step,
-- because nothing else reads the line on its way.
ruleset l1_valid : boolean do
  rule "queue takes the L1 line"
    lookup.valid
  ==>
  var
    replay : boolean;
  begin
    if !core_lookup_age.valid | core_lookup_age.pointer != lookup.age then
      error "lookup result that no lookup expects";
    end;
    replay := lookup.replay;
    for b : Byte do
      if lookup.needs_l1[b] & !l1_valid then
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
    undefine core_lookup_age;
    core_lookup_age.valid := false;
    Settle();
  end;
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
  Settle();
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
  Settle();
end;

-- =============================================================================
--  L1
-- =============================================================================

rule "L1 takes a drained line"
  drain_count > 0 & !drain_ack.valid
==>
var
  message : DrainMessage;
begin
  message := drain_channel[0];
  if message.tag.pointer != drained | !Live(drained) |
     message.tag.incarnation != program_incarnation[drained] then
    error "drained line out of program order";
  end;
  if message.data != message.tag then
    error "drained line pairs halves of two stores";
  end;
  if message.line != program_line[drained] | message.mask != program_mask[drained] then
    error "drained line has another store's address";
  end;
  if message.line = 0 then
    for b : Byte do
      if StoreCovers(message.mask, b) then
        line[b] := IndexOf(drained) + 1;
      end;
    end;
  end;
  undefine program_line[drained];
  undefine program_mask[drained];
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
  Settle();
end;

-- =============================================================================
--  Properties
-- =============================================================================

invariant "drain never passes the commit pointer"
  Pos(read_pointer, drained) <= Pos(commit_pointer, drained);

invariant "no committed store lost"
  Pos(commit_pointer, drained) <= Pos(tail, drained);

invariant "queue entries belong to live stores once a flush is taken"
  !flush_channel.valid ->
  forall i : Index do
    address_valid[i] -> (Pos(address_tag[i].pointer, head) < Pos(tail, head) &
      (Live(address_tag[i].pointer) ->
        address_tag[i].incarnation = program_incarnation[address_tag[i].pointer]))
  end;

liveness "every committed store reaches the L1"
  drained = core_commit;
