-- =============================================================================
--  vsq_pipeline.m
--  Cycle model of lookup, drain and allocation
-- =============================================================================

-- One rule is one clock edge, with every input chosen freely within the
-- core's rules. A new store is known to the core from the end of the edge.
--
-- Left out to stay within five minutes, and checked in the message model
-- instead: flush, the line address compare (every store and lookup names one
-- line), lookup masks other than the full line, and l1_valid low (always 1).
-- Entry indexes stand for data values, so a stale byte written by the store
-- three places back goes unseen.

const
  ENTRIES      : 3;
  POINTERS     : 6;
  BYTES        : 4;
  COLUMNS      : 2;
  COLUMN_BYTES : 2;
  BUFFER_DEPTH : 3;
  STARVE       : 2;
  WAIT_BOUND   : 8;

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
  StoreMask   : 0..1;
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
  starve_count     : 0..STARVE;
  lookup_ready     : boolean;

  -- lookup stages
  lk0 : Lookup0;
  lk1 : Lookup1;

  -- core and L1
  program_mask        : array[Index] of StoreMask;
  tail                : Pointer;
  core_address        : Pointer;
  core_data           : Pointer;
  drained             : Pointer;
  line                : array[Byte] of Value;
  wait_cycles         : 0..WAIT_BOUND;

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
    if StoreCovers(program_mask[IndexOf(p)], b) then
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

-- =============================================================================
--  Reset
-- =============================================================================

startstate "reset"
begin
  for i : Index do
    FreeEntry(i);
    undefine macro_word[i];
    undefine program_mask[i];
  end;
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
  wait_cycles := 0;
end;

-- =============================================================================
--  Clock edge
-- =============================================================================

ruleset offer_address : boolean; offer_data : boolean;
        ld_valid : boolean; lookup_position : 0..ENTRIES;
        dr_ready : boolean; commit_position : 0..ENTRIES;
        create : 0..2 do
  rule "clock"
    (!offer_address | Pos(core_address, head) < Pos(tail, head)) &
    (!offer_data | Pos(core_data, head) < Pos(tail, head)) &
    (!ld_valid | (lookup_ready &
       lookup_position >= Pos(commit_pointer, head) &
       (commit_position = 0 | lookup_position >= commit_position) &
       lookup_position <= Pos(tail, head))) &
    (ld_valid | lookup_position = 0) &
    (dr_ready | buffer_count > 0) &
    (commit_position = 0 | (commit_position > Pos(commit_pointer, head) &
       commit_position <= Pos(tail, head) &
       InFlightAge((head + commit_position) % POINTERS))) &
    (create = 2 | Pos(tail, head) < ENTRIES)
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
  begin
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
    if ld_valid then
      age := (head + lookup_position) % POINTERS;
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
      assert Pos(drained, head) < Pos(commit_pointer, head) "drain of an uncommitted store";
      for b : Byte do
        if StoreCovers(program_mask[IndexOf(drained)], b) then
          line[b] := IndexOf(drained) + 1;
        end;
      end;
      undefine program_mask[IndexOf(drained)];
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
      address_write_mask := program_mask[IndexOf(core_address)];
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
      assert isundefined(program_mask[IndexOf(tail)]) "store pointer reused before its store reached the L1";
      program_mask[IndexOf(tail)] := create;
      tail := Increment(tail);
    end;

    -- ------------------------------------------------------------------
    --  Readies and starvation guard
    -- ------------------------------------------------------------------
    if FAULT = FAULT_EARLY_REUSE & retire_pending then
      address_ready := Pos(address_pointer, head) < ENTRIES + 1;
      data_ready := Pos(data_pointer, head) < ENTRIES + 1;
    else
      address_ready := Pos(address_pointer, head) < ENTRIES;
      data_ready := Pos(data_pointer, head) < ENTRIES;
    end;

    lookup_ready := true;
    if read then
      starve_count := 0;
      wait_cycles := 0;
    elsif drainable then
      assert wait_cycles < WAIT_BOUND "drainable head starved of read slots";
      wait_cycles := wait_cycles + 1;
      if starve_count + 1 = STARVE then
        starve_count := 0;
        lookup_ready := false;
      else
        starve_count := starve_count + 1;
      end;
    else
      wait_cycles := 0;
    end;
  end;
end;

-- =============================================================================
--  Properties
-- =============================================================================

invariant "drain read pointer within the buffer depth of the retire head"
  FAULT = FAULT_EARLY_RETIRE | Pos(read_pointer, head) <= BUFFER_DEPTH;

invariant "every line read for the drain reaches the L1 once"
  Pos(drained, head) + buffer_count + (drain_read_valid ? 1 : 0) = Pos(read_pointer, head);

invariant "drain never passes the commit pointer"
  Pos(read_pointer, head) <= Pos(commit_pointer, head);

invariant "no committed store lost"
  Pos(drained, head) <= Pos(commit_pointer, head) &
  Pos(commit_pointer, head) <= Pos(tail, head);

invariant "store halves never paired with another store"
  forall e : Index do
    (address_valid[e] & data_valid[e]) ->
      (!isundefined(macro_word[e]) & macro_word[e] = address_tag[e])
  end;

