-- =============================================================================
--  vsq_pipeline.m
--  Cycle model of lookup, drain and allocation
-- =============================================================================

-- One rule is one clock edge, with every input chosen freely within the
-- core's rules. A new store is known to the core from the end of the edge.
-- The core may hold one store more than the queue, so the store readies
-- take effect.
--
-- Left out to stay within five minutes, and checked in the message model
-- instead: flush, the line address compare (every store and lookup names one
-- line), lookup masks other than the full line, l1_valid low (always 1), and
-- a second column (one column of two bytes, store masks 01 and 11).
-- Entry indexes stand for data values, so a stale byte written by the store
-- three places back goes unseen. The starvation guard is checked at a
-- threshold of 3 as a guard that never fires twice for one waiting head. At
-- thresholds of 1 and 2 it fires again before its empty slot reaches LK2, so
-- those are not checked.
--
-- States are merged without loss: every pointer is counted from the retire
-- head, and macro words and the L1 line are dropped while nothing can read
-- them.
--
-- Results of make -f model/model.mk model MODEL_FAULT=variant, on 4 threads:
--
--   variant            states   time   found by
--   none               341457   65 s   no error
--   early_retire       238473   13 s   L1 byte returned where an older store
--                                      is missing
--   early_data_valid      394    0 s   store halves never paired with
--                                      another store
--   early_reuse        144176   11 s   store halves never paired with
--                                      another store
--
-- The early reuse fault frees the head entry for new halves while its line
-- waits in the drain buffer. Freeing it one edge early instead (written at
-- d+2) passes with 374199 states in 65 s, because a lookup that selected the
-- retiring entry finds its data-valid bit cleared at d+1 and replays without
-- a macro read.

const
  ENTRIES      : 3;
  POINTERS     : 6;
  BYTES        : 2;
  COLUMNS      : 1;
  COLUMN_BYTES : 2;
  BUFFER_DEPTH : 3;
  STARVE       : 3;

  -- seeded faults
  FAULT_NONE             : 0;
  FAULT_EARLY_RETIRE     : 1;
  FAULT_EARLY_DATA_VALID : 2;
  FAULT_EARLY_REUSE      : 3;
  FAULT                  : 0;

type
  Index       : 0..ENTRIES-1;
  Pointer     : 0..POINTERS-1;
  Position    : 0..POINTERS-1;
  Byte        : 0..BYTES-1;
  Column      : 0..COLUMNS-1;
  Slot        : 0..BUFFER_DEPTH-1;
  Count       : 0..BUFFER_DEPTH;
  Winner      : 0..ENTRIES;
  Value       : 0..ENTRIES;   -- index plus one of the last store, 0 at reset
  StoreMask   : 0..1;   -- 0 byte 0 alone, 1 the full line
  LookupMask  : 0..0;
  StoreTag    : Pointer;

  ByteFlags : array[Byte] of boolean;

  Lookup0 : record
    valid  : boolean;
    mask   : LookupMask;
    age    : Pointer;
    l1_ok  : ByteFlags;
  end;

  Lookup1 : record
    valid  : boolean;
    mask   : LookupMask;
    age    : Pointer;
    l1_ok  : ByteFlags;
    late   : boolean;
    covered  : array[Index] of ByteFlags;
  end;

var
  -- entry array and macros
  address_valid : array[Index] of boolean;
  entry_mask    : array[Index] of StoreMask;
  address_tag   : array[Index] of StoreTag;
  data_valid    : array[Index] of boolean;
  macro_word    : array[Index] of StoreTag;

  -- queue pointers
  address_pointer : Pointer;
  data_pointer    : Pointer;
  commit_pointer  : Pointer;
  read_pointer    : Pointer;
  head            : Pointer;
  retire_pending  : boolean;
  address_ready   : boolean;
  data_ready      : boolean;

  -- store write stage
  address_write_valid : boolean;
  address_write_tag   : StoreTag;
  address_write_mask  : StoreMask;
  data_write_valid    : boolean;
  data_write_tag      : StoreTag;

  -- drain
  drain_read_valid : boolean;
  buffer_count     : Count;
  starve_count     : 0..STARVE-1;
  guard_fired      : boolean;
  lookup_ready     : boolean;

  -- lookup stages
  lk0 : Lookup0;
  lk1 : Lookup1;

  -- core and L1
  program_mask        : array[Pointer] of StoreMask;
  tail                : Pointer;
  core_address        : Pointer;
  core_data           : Pointer;
  drained             : Pointer;
  line                : array[Byte] of Value;

-- =============================================================================
--  Functions
-- =============================================================================

function StoreCovers(mask : StoreMask; b : Byte) : boolean;
begin
  return mask = 1 | b = 0;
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

-- youngest store not yet in the L1, older than age, that writes byte b,
-- as its pointer plus one, or 0
function YoungestOlder(age : Pointer; b : Byte) : 0..POINTERS;
var
  p      : Pointer;
  result : 0..POINTERS;
begin
  result := 0;
  p := drained;
  while p != age & Live(p) do
    if StoreCovers(program_mask[p], b) then
      result := p + 1;
    end;
    p := Increment(p);
  end;
  return result;
end;

function InFlightAge(p : Pointer) : boolean;
begin
  if lk0.valid & Pos(p, head) > Pos(lk0.age, head) then return false; end;
  if lk1.valid & Pos(p, head) > Pos(lk1.age, head) then return false; end;
  return true;
end;

procedure FreeEntry(i : Index);
begin
  address_valid[i] := false;
  data_valid[i] := false;
  undefine entry_mask[i];
  undefine address_tag[i];
end;

procedure ClearLk0();
begin
  undefine lk0;
  lk0.valid := false;
end;

procedure ClearLk1();
begin
  undefine lk1;
  lk1.valid := false;
end;

function Back(p : Pointer; shift : Pointer) : Pointer;
begin
  return (p + POINTERS - shift) % POINTERS;
end;

-- A macro word means nothing once its entry is free and no lookup in LK1
-- has selected it. The L1 line is read only to judge a byte forwarded from
-- a store that has reached the L1, which stays selectable until it retires
-- and, for the lookup in LK1, one edge longer. Both are dropped when idle
-- to merge states.
procedure DropIdleFields(retired : boolean);
var
  kept : boolean;
begin
  kept := drained != head;
  if retired & lk1.valid then
    for b : Byte do
      if lk1.covered[IndexOf((head + POINTERS - 1) % POINTERS)][b] then
        kept := true;
      end;
    end;
  end;
  if !kept then
    undefine line;
  end;

  for e : Index do
    kept := data_valid[e];
    if lk1.valid then
      for b : Byte do
        if lk1.covered[e][b] then
          kept := true;
        end;
      end;
    end;
    if !kept then
      undefine macro_word[e];
    end;
  end;
end;

-- Every pointer is moved back so that the retire head reads 0. States that
-- differ only in where the head stands behave alike, so they are merged.
procedure Normalize();
var
  shift      : Pointer;
  turn       : Index;
  old_valid  : array[Index] of boolean;
  old_mask   : array[Index] of StoreMask;
  old_tag    : array[Index] of StoreTag;
  old_data   : array[Index] of boolean;
  old_word   : array[Index] of StoreTag;
  old_cover  : array[Index] of ByteFlags;
  old_store  : array[Pointer] of StoreMask;
  j          : Index;
begin
  shift := head;
  turn := head % ENTRIES;
  if shift != 0 then
    old_valid := address_valid;
    old_mask := entry_mask;
    old_tag := address_tag;
    old_data := data_valid;
    old_word := macro_word;
    old_store := program_mask;
    if lk1.valid then
      old_cover := lk1.covered;
    end;

    for i : Index do
      j := (i + turn) % ENTRIES;
      address_valid[i] := old_valid[j];
      data_valid[i] := old_data[j];
      if isundefined(old_mask[j]) then
        undefine entry_mask[i];
      else
        entry_mask[i] := old_mask[j];
      end;
      if isundefined(old_tag[j]) then
        undefine address_tag[i];
      else
        address_tag[i] := Back(old_tag[j], shift);
      end;
      if isundefined(old_word[j]) then
        undefine macro_word[i];
      else
        macro_word[i] := Back(old_word[j], shift);
      end;
      if lk1.valid then
        lk1.covered[i] := old_cover[j];
      end;
    end;

    for p : Pointer do
      if isundefined(old_store[(p + shift) % POINTERS]) then
        undefine program_mask[p];
      else
        program_mask[p] := old_store[(p + shift) % POINTERS];
      end;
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
    drained := Back(drained, shift);
    if address_write_valid then
      address_write_tag := Back(address_write_tag, shift);
    end;
    if data_write_valid then
      data_write_tag := Back(data_write_tag, shift);
    end;
    if lk0.valid then
      lk0.age := Back(lk0.age, shift);
    end;
    if lk1.valid then
      lk1.age := Back(lk1.age, shift);
    end;
    head := 0;
  end;
end;

-- =============================================================================
--  Reset
-- =============================================================================

startstate "reset"
begin
  for i : Index do
    FreeEntry(i);
    undefine macro_word[i];
  end;
  undefine program_mask;
  address_pointer := 0;
  data_pointer := 0;
  commit_pointer := 0;
  read_pointer := 0;
  head := 0;
  retire_pending := false;
  address_ready := true;
  data_ready := true;

  address_write_valid := false;
  undefine address_write_tag;
  undefine address_write_mask;
  data_write_valid := false;
  undefine data_write_tag;

  drain_read_valid := false;
  buffer_count := 0;
  starve_count := 0;
  guard_fired := false;
  lookup_ready := true;

  ClearLk0();
  ClearLk1();

  tail := 0;
  core_address := 0;
  core_data := 0;
  drained := 0;
  for b : Byte do
    line[b] := 0;
  end;
end;

-- =============================================================================
--  Clock edge
-- =============================================================================

-- Lookup 0 offers none, and lookup k offers the age k - 1 places after the
-- head. Cheap terms of the guard come first.
ruleset create : 0..2; dr_ready : boolean; commit_position : 0..ENTRIES;
        lookup : 0..ENTRIES+1; offer_address : boolean; offer_data : boolean do
  rule "clock"
    (create = 2 | Pos(tail, head) <= ENTRIES) &
    (dr_ready | buffer_count > 0) &
    (lookup = 0 | (lookup_ready &
       lookup - 1 >= Pos(commit_pointer, head) &
       lookup - 1 <= Pos(tail, head) &
       (commit_position = 0 | lookup - 1 >= commit_position))) &
    (!offer_address | Pos(core_address, head) < Pos(tail, head)) &
    (!offer_data | Pos(core_data, head) < Pos(tail, head)) &
    (commit_position = 0 | (commit_position > Pos(commit_pointer, head) &
       commit_position <= Pos(tail, head) &
       InFlightAge((head + commit_position) % POINTERS)))
  ==>
  var
    handshake     : boolean;
    lk2_reads     : boolean;
    drainable     : boolean;
    read          : boolean;
    read_index    : Index;
    write_index   : Index;
    found         : boolean;
    youngest      : 0..POINTERS;
    distance      : 0..ENTRIES;
    best          : 0..ENTRIES;
    winner        : array[Column] of Winner;
    next_lk0      : Lookup0;
    next_lk1      : Lookup1;
    replay        : boolean;
    from_store    : ByteFlags;
    word          : array[Column] of StoreTag;
    written       : Pointer;
    occupancy     : 0..POINTERS;
    age           : Pointer;
    p             : Pointer;
    i             : Index;
    commit_target : Pointer;
    old_head      : Pointer;
  begin
    old_head := head;
    handshake := buffer_count > 0 & dr_ready;
    commit_target := (head + commit_position) % POINTERS;

    -- ------------------------------------------------------------------
    --  LK2 select and macro read, checked here as LK3 adds no state
    -- ------------------------------------------------------------------
    lk2_reads := false;
    if lk1.valid then
      replay := lk1.late;
      for c : Column do
        winner[c] := ENTRIES;
        best := ENTRIES;
        for e : Index do
          found := false;
          for b : Byte do
            if b / COLUMN_BYTES = c & lk1.covered[e][b] then
              found := true;
            end;
          end;
          distance := (IndexOf(lk1.age) + ENTRIES - e - 1) % ENTRIES + 1;
          if found & (winner[c] = ENTRIES | distance < best) then
            winner[c] := e;
            best := distance;
          end;
        end;

        -- A winner without data-valid replays the lookup, so its macro is
        -- not read: the data half may be written at this very edge.
        if winner[c] = ENTRIES then
          undefine word[c];
        elsif !data_valid[winner[c]] then
          replay := true;
          undefine word[c];
        else
          lk2_reads := true;
          assert !(data_write_valid & IndexOf(data_write_tag) = winner[c]) "macro word read at the edge it is written";
          word[c] := macro_word[winner[c]];
        end;
      end;

      for b : Byte do
        from_store[b] := false;
        if winner[b / COLUMN_BYTES] != ENTRIES then
          from_store[b] := lk1.covered[winner[b / COLUMN_BYTES]][b];
        end;
        for e : Index do
          if lk1.covered[e][b] & !from_store[b] then
            replay := true;
          end;
        end;
      end;

      -- result check
      if !replay then
        for b : Byte do
          youngest := YoungestOlder(lk1.age, b);
          if !from_store[b] then
            assert lk1.l1_ok[b] "L1 byte returned where an older store is missing";
          elsif isundefined(word[b / COLUMN_BYTES]) then
            error "forwarded byte read from a word never written";
          elsif youngest != 0 then
            assert word[b / COLUMN_BYTES] + 1 = youngest "forwarded byte is not the youngest older store";
          else
            assert IndexOf(word[b / COLUMN_BYTES]) + 1 = line[b] "forwarded byte older than the L1 line";
          end;
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    --  LK1 compare against every entry
    -- ------------------------------------------------------------------
    if lk0.valid then
      next_lk1.valid := true;
      next_lk1.mask := lk0.mask;
      next_lk1.age := lk0.age;
      next_lk1.l1_ok := lk0.l1_ok;
      if address_write_valid then
        written := address_write_tag;
      else
        written := address_pointer;
      end;
      next_lk1.late := Pos(lk0.age, head) > Pos(written, head);
      for e : Index do
        p := (head + (e + ENTRIES - IndexOf(head)) % ENTRIES) % POINTERS;
        for b : Byte do
          next_lk1.covered[e][b] := Pos(p, head) < Pos(lk0.age, head) & address_valid[e] &
                                  StoreCovers(entry_mask[e], b) & LookupWants(lk0.mask, b);
        end;
      end;
    else
      undefine next_lk1;
      next_lk1.valid := false;
    end;

    -- ------------------------------------------------------------------
    --  LK0 accept, L1 read issued at the handshake edge
    -- ------------------------------------------------------------------
    if lookup != 0 then
      age := (head + lookup - 1) % POINTERS;
      next_lk0.valid := true;
      next_lk0.mask := 0;
      next_lk0.age := age;
      for b : Byte do
        next_lk0.l1_ok[b] := YoungestOlder(age, b) = 0;
      end;
    else
      undefine next_lk0;
      next_lk0.valid := false;
    end;

    -- ------------------------------------------------------------------
    --  Drain read slot
    -- ------------------------------------------------------------------
    read_index := IndexOf(read_pointer);
    if FAULT = FAULT_EARLY_RETIRE then
      occupancy := buffer_count + (drain_read_valid ? 1 : 0);
    else
      occupancy := Pos(read_pointer, head);
    end;
    drainable := occupancy < BUFFER_DEPTH &
                 Pos(read_pointer, head) < Pos(commit_pointer, head) &
                 address_valid[read_index] & data_valid[read_index];
    read := drainable & !lk2_reads;
    if read then
      assert !(data_write_valid & IndexOf(data_write_tag) = read_index) "macro word read at the edge it is written";
    end;

    -- ------------------------------------------------------------------
    --  Drain buffer and L1 handshake
    -- ------------------------------------------------------------------
    if handshake then
      assert drained != commit_pointer "drain of an uncommitted store";
      for b : Byte do
        if StoreCovers(program_mask[drained], b) then
          line[b] := IndexOf(drained) + 1;
        end;
      end;
      undefine program_mask[drained];
      drained := Increment(drained);
      buffer_count := buffer_count - 1;
    end;
    if drain_read_valid then
      assert buffer_count < BUFFER_DEPTH "drain buffer overflow";
      buffer_count := buffer_count + 1;
    end;

    -- The buffer holds the lines from drained on, so a line is checked
    -- against its store when it is read.
    drain_read_valid := read;
    if read then
      assert address_tag[read_index] = read_pointer "drain out of program order";
      assert !isundefined(macro_word[read_index]) & macro_word[read_index] = read_pointer "drained data belongs to another store";
      read_pointer := Increment(read_pointer);
    end;

    -- ------------------------------------------------------------------
    --  Retire head
    -- ------------------------------------------------------------------
    if FAULT = FAULT_EARLY_RETIRE then
      if read then
        FreeEntry(IndexOf(head));
        head := Increment(head);
      end;
    else
      if retire_pending then
        FreeEntry(IndexOf(head));
        head := Increment(head);
      end;
      retire_pending := handshake;
    end;

    -- ------------------------------------------------------------------
    --  Store writes, accepted at the previous edge
    -- ------------------------------------------------------------------
    if address_write_valid then
      i := IndexOf(address_write_tag);
      assert !address_valid[i] "address half written over a live entry";
      address_valid[i] := true;
      entry_mask[i] := address_write_mask;
      address_tag[i] := address_write_tag;
    end;
    if data_write_valid then
      write_index := IndexOf(data_write_tag);
      macro_word[write_index] := data_write_tag;
      data_valid[write_index] := true;
    end;

    -- ------------------------------------------------------------------
    --  Store halves accepted at this edge
    -- ------------------------------------------------------------------
    address_write_valid := false;
    undefine address_write_tag;
    undefine address_write_mask;
    if offer_address & address_ready then
      assert core_address = address_pointer "address channel out of step";
      address_write_valid := true;
      address_write_tag := core_address;
      address_write_mask := program_mask[core_address];
      address_pointer := Increment(address_pointer);
      core_address := Increment(core_address);
    end;
    data_write_valid := false;
    undefine data_write_tag;
    if offer_data & data_ready then
      assert core_data = data_pointer "data channel out of step";
      data_write_valid := true;
      data_write_tag := core_data;
      if FAULT = FAULT_EARLY_DATA_VALID then
        data_valid[IndexOf(core_data)] := true;
      end;
      data_pointer := Increment(data_pointer);
      core_data := Increment(core_data);
    end;

    lk0 := next_lk0;
    lk1 := next_lk1;

    -- ------------------------------------------------------------------
    --  Commit
    -- ------------------------------------------------------------------
    if commit_position != 0 then
      commit_pointer := commit_target;
    end;


    -- ------------------------------------------------------------------
    --  Core creates a store
    -- ------------------------------------------------------------------
    if create != 2 then
      assert isundefined(program_mask[tail]) "store pointer reused before its store reached the L1";
      program_mask[tail] := create;
      tail := Increment(tail);
    end;

    -- ------------------------------------------------------------------
    --  Readies and starvation guard
    -- ------------------------------------------------------------------
    if FAULT = FAULT_EARLY_REUSE & (retire_pending | buffer_count > 0) then
      address_ready := Pos(address_pointer, head) < ENTRIES + 1;
      data_ready := Pos(data_pointer, head) < ENTRIES + 1;
    else
      address_ready := Pos(address_pointer, head) < ENTRIES;
      data_ready := Pos(data_pointer, head) < ENTRIES;
    end;

    lookup_ready := true;
    if read then
      starve_count := 0;
      guard_fired := false;
    elsif drainable then
      if starve_count + 1 = STARVE then
        assert !guard_fired "drainable head starved of read slots";
        guard_fired := true;
        starve_count := 0;
        lookup_ready := false;
      else
        starve_count := starve_count + 1;
      end;
    else
      guard_fired := false;
    end;

    DropIdleFields(head != old_head);
    Normalize();
  end;
end;

-- =============================================================================
--  Properties
-- =============================================================================

invariant "drain read pointer within the buffer depth of the retire head"
  FAULT = FAULT_EARLY_RETIRE | Pos(read_pointer, head) <= BUFFER_DEPTH;

invariant "every line read for the drain reaches the L1 once"
  buffer_count + (drain_read_valid ? 1 : 0) = Pos(read_pointer, drained);

invariant "drain never passes the commit pointer"
  Pos(read_pointer, drained) <= Pos(commit_pointer, drained);

invariant "no committed store lost"
  Pos(commit_pointer, drained) <= Pos(tail, drained);

invariant "store halves never paired with another store"
  forall e : Index do
    (address_valid[e] & data_valid[e]) ->
      (!isundefined(macro_word[e]) & macro_word[e] = address_tag[e])
  end;

