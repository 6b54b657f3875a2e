// ============================================================================
// vsq_ref.sv
// Untimed reference model of the store queue
// ============================================================================

package vsq_ref_pkg;

  import vsq_pkg::*;

  typedef logic [ADDR_W-1:0]     line_addr_t;
  typedef logic [LINE_BYTES-1:0] byte_mask_t;
  typedef logic [LINE_W-1:0]     line_t;
  typedef logic [PTR_W-1:0]      pointer_t;

  // One store segment as the core sees it
  typedef struct {
    line_addr_t line_addr;
    byte_mask_t byte_mask;
    line_t      data;
    bit         has_address;
    bit         has_data;
  } store_t;

  // Lookup outcome before the L1 term is known
  typedef struct {
    bit         replay_store;
    bit         needs_l1;
    byte_mask_t store_bytes;
    line_t      store_line;
    bit         age_range;
    bit         two_stores;
    bit         no_data;
    bit         beyond;
    bit         reads_macros;
    longint     oldest_winner;
  } lookup_t;

  // ==========================================================================
  // Model
  // ==========================================================================

  // Stores are kept by sequence number, counted from reset, so that pointers
  // never alias inside the model. A pointer is the sequence number modulo
  // 2*ENTRIES, written as generation bit and index.
  class vsq_ref;

    store_t  stores[longint];
    longint  drain_cycle[longint];

    longint  head;
    longint  address_next;
    longint  data_next;
    longint  commit_next;

    bit      commit_back;
    bit      flush_committed;
    bit      age_range;

    longint  count_stores;
    longint  count_lookups;
    longint  count_forwards;
    longint  count_replays;

    int      guard_count;

    function new();
      reset();
    endfunction

    function void reset();
      stores.delete();
      drain_cycle.delete();
      head            = 0;
      address_next    = 0;
      data_next       = 0;
      commit_next     = 0;
      commit_back     = 0;
      flush_committed = 0;
      age_range       = 0;
      count_stores    = 0;
      count_lookups   = 0;
      count_forwards  = 0;
      count_replays   = 0;
      guard_count     = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    static function pointer_t pointer(longint number);
      pointer_t result;
      result[PTR_W-1]   = (number / ENTRIES) % 2;
      result[IDX_W-1:0] = number % ENTRIES;
      return result;
    endfunction

    // Positions wrap modulo 2*ENTRIES, so a pointer past the window has a
    // position above ENTRIES and never a negative one.
    function longint position(pointer_t value);
      longint linear;
      longint head_linear;
      pointer_t head_pointer;
      head_pointer = pointer(head);
      linear       = value[PTR_W-1] * ENTRIES + value[IDX_W-1:0];
      head_linear  = head_pointer[PTR_W-1] * ENTRIES + head_pointer[IDX_W-1:0];
      return (linear - head_linear + 2 * ENTRIES) % (2 * ENTRIES);
    endfunction

    function longint number_of(pointer_t value);
      return head + position(value);
    endfunction

    // Commit and flush pointers above position ENTRIES name retired stores,
    // 1 to ENTRIES-1 places behind the head.
    function longint ordered_number_of(pointer_t value);
      longint offset;
      offset = position(value);
      if (offset > ENTRIES)
        offset -= 2 * ENTRIES;
      return head + offset;
    endfunction

    function longint allocated();
      return (address_next > data_next) ? address_next : data_next;
    endfunction

    // ------------------------------------------------------------------------
    // Store halves
    // ------------------------------------------------------------------------

    // Returns a non-empty message when the half was accepted into an entry
    // that the reuse guard still protects.
    function string address_half(line_addr_t line_addr, byte_mask_t byte_mask, longint cycle);
      longint number;
      number = address_next;
      stores[number].line_addr   = line_addr;
      stores[number].byte_mask   = byte_mask;
      stores[number].has_address = 1;
      address_next++;
      return reuse_check(number, cycle);
    endfunction

    function string data_half(line_t data, longint cycle);
      longint number;
      number = data_next;
      stores[number].data     = data;
      stores[number].has_data = 1;
      data_next++;
      return reuse_check(number, cycle);
    endfunction

    // An entry freed by the drain handshake at edge d takes a new half at d+2
    // at the earliest, so that the write lands at d+3.
    function string reuse_check(longint number, longint cycle);
      longint previous;
      previous = number - ENTRIES;
      if (previous < 0)
        return "";
      if (previous >= head)
        return $sformatf("store %0d accepted while entry %0d is still held by store %0d",
                         number, number % ENTRIES, previous);
      if (drain_cycle.exists(previous) && drain_cycle[previous] > cycle - 2)
        return $sformatf("store %0d accepted at %0d, entry drained at %0d",
                         number, cycle, drain_cycle[previous]);
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Commit and flush
    // ------------------------------------------------------------------------

    // Called after the retire of the same edge
    function void commit(pointer_t value);
      longint target;
      target = ordered_number_of(value);
      if (target < commit_next)
        commit_back = 1;
      else
        commit_next = target;
    endfunction

    // Returns the first removed sequence number
    function longint flush(pointer_t value);
      longint target;
      longint limit;
      target = ordered_number_of(value);
      if (target < commit_next)
        flush_committed = 1;
      limit = (target > commit_next) ? target : commit_next;
      for (longint number = limit; number < allocated(); number++)
        stores.delete(number);
      if (address_next > limit)
        address_next = limit;
      if (data_next > limit)
        data_next = limit;
      return limit;
    endfunction

    // ERROR register, with bits set to 1 cleared
    function logic [2:0] error_bits();
      return {age_range, flush_committed, commit_back};
    endfunction

    function void clear_errors(logic [2:0] bits);
      if (bits[0])
        commit_back = 0;
      if (bits[1])
        flush_committed = 0;
      if (bits[2])
        age_range = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Drain
    // ------------------------------------------------------------------------

    // The oldest entry, which must be committed and complete.
    function string drain_expect(output store_t expected);
      if (head >= commit_next)
        return $sformatf("drain of store %0d, which is not committed (commit pointer at %0d)",
                         head, commit_next);
      if (!stores.exists(head) || !stores[head].has_address || !stores[head].has_data)
        return $sformatf("drain of store %0d, whose halves have not both arrived", head);
      expected = stores[head];
      return "";
    endfunction

    function void retire(longint cycle);
      stores.delete(head);
      drain_cycle[head] = cycle;
      drain_cycle.delete(head - 2 * ENTRIES);
      head++;
      count_stores++;
    endfunction

    // Committed and complete, so the drain owes it a line
    function bit eligible();
      return head < commit_next && stores.exists(head) &&
             stores[head].has_address && stores[head].has_data;
    endfunction

    // ------------------------------------------------------------------------
    // Starvation guard
    // ------------------------------------------------------------------------

    // One edge at which the drain has a store to read. The store waits when a
    // lookup takes the read slot and is read otherwise. Returns 1 when the
    // guard fires at this edge. The read restarts the count, as in ECO 2.
    function bit guard_edge(bit slot_taken, int starve);
      if (!slot_taken) begin
        guard_count = 0;
        return 0;
      end
      if (starve != 0 && guard_count + 1 >= starve) begin
        guard_count = 0;
        return 1;
      end
      guard_count++;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------------------

    // Called with the address halves of earlier edges and the data halves of
    // this edge and earlier, and with the head of this edge.
    function lookup_t lookup(line_addr_t line_addr, byte_mask_t byte_mask, pointer_t age_pointer);
      lookup_t result;
      longint  age;
      longint  youngest;
      result.replay_store = 0;
      result.needs_l1     = 0;
      result.store_bytes  = '0;
      result.store_line   = '0;
      result.age_range    = 0;
      result.two_stores   = 0;
      result.no_data      = 0;
      result.beyond       = 0;
      result.reads_macros = 0;
      result.oldest_winner = -1;

      // Window
      if (position(age_pointer) > ENTRIES) begin
        result.age_range = 1;
        age_range        = 1;
      end
      age = number_of(age_pointer);
      if (age > address_next) begin
        result.replay_store = 1;
        result.beyond       = 1;
      end
      youngest = (age < address_next) ? age : address_next;

      // Column select
      for (int column = 0; column < COLUMNS; column++) begin
        logic [7:0] requested;
        logic [7:0] winner_bytes;
        logic [7:0] older_bytes;
        longint     winner;
        bit         found;
        requested    = byte_mask[8*column +: 8];
        winner_bytes = '0;
        older_bytes  = '0;
        winner       = -1;
        found        = 0;
        for (longint number = youngest - 1; number >= head; number--) begin
          logic [7:0] covered;
          if (!stores.exists(number) || !stores[number].has_address)
            continue;
          if (stores[number].line_addr != line_addr)
            continue;
          covered = stores[number].byte_mask[8*column +: 8] & requested;
          if (covered == 0)
            continue;
          if (!found) begin
            found        = 1;
            winner       = number;
            winner_bytes = covered;
          end else begin
            older_bytes |= covered;
          end
        end

        // Replay terms and merge
        if (found) begin
          if ((older_bytes & ~winner_bytes) != 0) begin
            result.replay_store = 1;
            result.two_stores   = 1;
          end
          if (result.oldest_winner < 0 || winner < result.oldest_winner)
            result.oldest_winner = winner;
          if (!stores[winner].has_data) begin
            result.replay_store = 1;
            result.no_data      = 1;
          end else begin
            result.reads_macros = 1;
          end
          for (int offset = 0; offset < 8; offset++) begin
            if (winner_bytes[offset]) begin
              result.store_bytes[8*column + offset] = 1;
              result.store_line[64*column + 8*offset +: 8] =
                stores[winner].data[64*column + 8*offset +: 8];
            end
          end
        end
        if ((requested & ~(winner_bytes | older_bytes)) != 0)
          result.needs_l1 = 1;
      end
      return result;
    endfunction

    // Final outcome once the lookup's L1 valid bit is known
    function bit replay(lookup_t partial, bit l1_valid);
      return partial.replay_store || (partial.needs_l1 && !l1_valid);
    endfunction

    function line_t merge(lookup_t partial, line_t l1_data);
      line_t result;
      for (int index = 0; index < LINE_BYTES; index++)
        result[8*index +: 8] = partial.store_bytes[index] ? partial.store_line[8*index +: 8]
                                                          : l1_data[8*index +: 8];
      return result;
    endfunction

    function void count_lookup(lookup_t partial, bit l1_valid);
      count_lookups++;
      if (replay(partial, l1_valid))
        count_replays++;
      else if (partial.store_bytes != 0)
        count_forwards++;
    endfunction

  endclass

endpackage
