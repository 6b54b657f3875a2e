// ============================================================================
// vsq_tb.sv
// Self-checking testbench of the store queue
// ============================================================================

`timescale 1ns / 1ps

module vsq_tb;

  import vsq_pkg::*;
  import vsq_ref_pkg::*;
  import vsq_tb_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int    APB_LIMIT      = 32;
  localparam real   APB_PERIOD_NS  = 10.0;
  localparam longint NEVER         = 64'h3fff_ffff_ffff_ffff;
  localparam int    LISTED_FAULTS  = 4;

  localparam logic [11:0] REG_CTRL     = 12'h000;
  localparam logic [11:0] REG_STARVE   = 12'h004;
  localparam logic [11:0] REG_STATUS   = 12'h008;
  localparam logic [11:0] REG_ERROR    = 12'h00C;
  localparam logic [11:0] REG_STORES   = 12'h010;
  localparam logic [11:0] REG_LOOKUPS  = 12'h014;
  localparam logic [11:0] REG_FORWARDS = 12'h018;
  localparam logic [11:0] REG_REPLAYS  = 12'h01C;
  localparam logic [11:0] REG_GUARD    = 12'h020;

  string       test_name = "random";
  int unsigned seed      = 1;
  real         period_ns = 1.176;
  longint      watchdog_cycles;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                  clk = 0;
  logic                  rst_n = 0;

  logic                  st_addr_valid = 0;
  logic                  st_addr_ready;
  logic [ADDR_W-1:0]     st_line_addr = '0;
  logic [LINE_BYTES-1:0] st_byte_mask = '0;
  logic                  st_data_valid = 0;
  logic                  st_data_ready;
  logic [LINE_W-1:0]     st_data = '0;
  logic [PTR_W-1:0]      st_head_ptr;

  logic                  ld_valid = 0;
  logic                  ld_ready;
  logic [ADDR_W-1:0]     ld_line_addr = '0;
  logic [LINE_BYTES-1:0] ld_byte_mask = '0;
  logic [PTR_W-1:0]      ld_age_ptr = '0;
  logic [TAG_W-1:0]      ld_tag = '0;

  logic                  cm_valid = 0;
  logic [PTR_W-1:0]      cm_ptr = '0;
  logic                  fl_valid = 0;
  logic [PTR_W-1:0]      fl_ptr = '0;

  logic                  l1_valid = 0;
  logic [LINE_W-1:0]     l1_data = '0;

  logic                  lkr_valid;
  logic [TAG_W-1:0]      lkr_tag;
  logic [LINE_W-1:0]     lkr_line;
  logic                  lkr_replay;

  logic                  dr_valid;
  logic                  dr_ready = 0;
  logic [ADDR_W-1:0]     dr_line_addr;
  logic [LINE_BYTES-1:0] dr_byte_mask;
  logic [LINE_W-1:0]     dr_data;

  logic                  apb_clk = 0;
  logic                  apb_rst_n = 0;
  logic                  apb_psel = 0;
  logic                  apb_penable = 0;
  logic                  apb_pwrite = 0;
  logic [11:0]           apb_paddr = '0;
  logic [31:0]           apb_pwdata = '0;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;

  logic                  test_mode = 0;
  logic                  scan_en = 0;
  logic [7:0]            scan_in = '0;
  logic [7:0]            scan_out;
  logic                  mbist_en = 0;
  logic                  mbist_done;
  logic                  mbist_fail;

  vsq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .st_addr_valid (st_addr_valid),
    .st_addr_ready (st_addr_ready),
    .st_line_addr  (st_line_addr),
    .st_byte_mask  (st_byte_mask),
    .st_data_valid (st_data_valid),
    .st_data_ready (st_data_ready),
    .st_data       (st_data),
    .st_head_ptr   (st_head_ptr),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_line_addr  (ld_line_addr),
    .ld_byte_mask  (ld_byte_mask),
    .ld_age_ptr    (ld_age_ptr),
    .ld_tag        (ld_tag),
    .cm_valid      (cm_valid),
    .cm_ptr        (cm_ptr),
    .fl_valid      (fl_valid),
    .fl_ptr        (fl_ptr),
    .l1_valid      (l1_valid),
    .l1_data       (l1_data),
    .lkr_valid     (lkr_valid),
    .lkr_tag       (lkr_tag),
    .lkr_line      (lkr_line),
    .lkr_replay    (lkr_replay),
    .dr_valid      (dr_valid),
    .dr_ready      (dr_ready),
    .dr_line_addr  (dr_line_addr),
    .dr_byte_mask  (dr_byte_mask),
    .dr_data       (dr_data),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  longint    cycle;
  vsq_random stimulus;

  function automatic void fail(string message);
    vsq_report::error(message);
  endfunction

  // ==========================================================================
  // Core agent state
  // ==========================================================================

  // Store plan, by sequence number
  typedef struct {
    line_addr_t line_addr;
    byte_mask_t byte_mask;
    line_t      data;
    longint     address_cycle;
    longint     data_cycle;
  } plan_t;

  plan_t  plan[longint];
  longint plan_next;

  // Lookup requests and the one on the port
  typedef enum int {AGE_ALL, AGE_FIXED, AGE_WINDOW_END, AGE_BEYOND, AGE_ILLEGAL} age_kind_t;
  typedef enum int {L1_RATE, L1_HIT, L1_MISS} l1_kind_t;

  typedef struct {
    line_addr_t line_addr;
    byte_mask_t byte_mask;
    age_kind_t  age_kind;
    longint     age;
    l1_kind_t   l1_kind;
    int         intent;
    bit         checked;
  } lookup_request_t;

  lookup_request_t  lookup_queue[$];
  lookup_request_t  lookup_current;
  bit               lookup_offered;
  longint           lookup_current_age;
  logic [TAG_W-1:0] tag_next;
  longint           age_recent[4];

  // Lookup results awaited, by the edge at which lkr_valid is sampled
  typedef struct {
    lookup_t          partial;
    logic [TAG_W-1:0] tag;
    longint           accepted;
    bit               l1_known;
    bit               l1_seen;
    line_t            l1_seen_data;
    int               intent;
    bit               checked;
    bit               optional;
  } expectation_t;

  expectation_t expectations[longint];
  longint       accepted_edges[$];

  // L1 answers, by the drive step that puts them on the port
  typedef struct {
    bit    valid;
    line_t data;
  } l1_answer_t;

  l1_answer_t l1_plan[longint];

  // Knobs
  typedef enum int {COMMIT_NONE, COMMIT_RANDOM, COMMIT_ALL} commit_mode_t;
  typedef enum int {DRAIN_ALWAYS, DRAIN_NEVER, DRAIN_RANDOM, DRAIN_PATTERN, DRAIN_HOLD, DRAIN_PULSE} drain_mode_t;
  typedef enum int {TRAFFIC_RANDOM, TRAFFIC_STREAM, TRAFFIC_VIRUS, TRAFFIC_GUARD, TRAFFIC_LINE} traffic_t;

  bit           store_auto;
  int           address_rate;
  int           data_rate;
  bit           lookup_auto;
  int           lookup_rate;
  int           l1_rate;
  commit_mode_t commit_mode;
  int           commit_rate;
  int           flush_rate;
  drain_mode_t  drain_mode;
  int           drain_rate;
  bit           drain_pattern[$];
  int           drain_pattern_index;
  int           drain_hold;
  int           drain_pulses;
  traffic_t     traffic;
  line_addr_t   traffic_line;
  longint       commit_request;
  longint       flush_request;
  line_t        virus_data;

  // Channel state
  longint address_offered;
  longint data_offered;

  // Commit and flush pointers sent with a drain handshake
  bit     handshake_armed;
  longint handshake_commit;
  longint handshake_flush;
  longint handshake_edge;
  longint handshake_store;

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  vsq_ref reference;

  logic [4:0] rst_history;
  logic [2:0] mbist_history;
  int         rst_low_run;
  bit         core_reset_acted;
  bit         config_hold;
  longint     trace_from = 0;
  longint     trace_to   = 0;
  longint     head_check_from;
  longint     head_one_back;
  longint     head_two_back;
  longint     ready_seen_cycle;
  longint     outputs_known_from;

  // Statistics
  longint count_address;
  longint count_data;
  longint count_lookups;
  longint count_results;
  longint count_forwards;
  longint count_replays;
  longint count_two_stores;
  longint count_no_data;
  longint count_beyond;
  longint count_l1_replays;
  longint count_drains;
  longint count_flushes;
  longint count_commits;
  longint count_guard_cycles;
  longint count_presented_forwards;
  bit     mbist_used;
  longint latency_max;
  longint guard_edges[$];
  int     guard_waits;
  bit     slot_taken[longint];
  bit     guard_window;
  longint guard_window_from;
  longint guard_expected[$];
  longint last_commit_edge;
  bit     drain_fired;
  bit     lookup_fired;
  longint last_data_edge;
  bit     lookup_seen[longint];
  longint address_edges[longint];
  longint data_edges[longint];

  // Progress bounds
  int     starve_setting;
  int     starve_limit;
  bit     readies_up;
  longint address_wait_number;
  int     address_wait;
  longint data_wait_number;
  int     data_wait;
  int     drain_wait;
  bit     drain_previous_valid;
  bit     drain_previous_fire;
  logic [ADDR_W-1:0]     drain_previous_line;
  logic [LINE_BYTES-1:0] drain_previous_mask;
  logic [LINE_W-1:0]     drain_previous_data;

  // ==========================================================================
  // Monitor
  // ==========================================================================

  function automatic void check_result(expectation_t expected);
    bit    replay;
    line_t line;
    replay = reference.replay(expected.partial, expected.l1_seen);
    if (!expected.checked)
      return;
    if (!expected.l1_known) begin
      fail($sformatf("lookup accepted at %0d has no captured L1 answer", expected.accepted));
      return;
    end
    reference.count_lookup(expected.partial, expected.l1_seen);
    count_results++;
    if (lkr_tag !== expected.tag)
      fail($sformatf("lkr_tag %h, expected %h (lookup accepted at %0d)", lkr_tag, expected.tag, expected.accepted));
    if (lkr_replay !== replay) begin
      fail($sformatf("lkr_replay %b, expected %b (tag %h accepted at %0d; two stores %b, no data %b, beyond %b, L1 needed %b valid %b)",
                     lkr_replay, replay, expected.tag, expected.accepted, expected.partial.two_stores,
                     expected.partial.no_data, expected.partial.beyond, expected.partial.needs_l1, expected.l1_seen));
      return;
    end
    if (expected.intent >= 0 && expected.intent != int'(replay))
      fail($sformatf("directed lookup tag %h: the model gives replay %b against the case's %0d",
                     expected.tag, replay, expected.intent));
    if (replay) begin
      count_replays++;
      if (expected.partial.two_stores)
        count_two_stores++;
      if (expected.partial.no_data)
        count_no_data++;
      if (expected.partial.beyond)
        count_beyond++;
      if (!expected.partial.replay_store)
        count_l1_replays++;
      return;
    end
    if (expected.partial.store_bytes != 0)
      count_forwards++;
    line = reference.merge(expected.partial, expected.l1_seen_data);
    if (lkr_line !== line) begin
      for (int index = 0; index < LINE_BYTES; index++) begin
        if (lkr_line[8*index +: 8] !== line[8*index +: 8]) begin
          fail($sformatf("lkr_line byte %0d is %h, expected %h from %s (tag %h accepted at %0d)",
                         index, lkr_line[8*index +: 8], line[8*index +: 8],
                         expected.partial.store_bytes[index] ? "a store" : "l1_data",
                         expected.tag, expected.accepted));
          break;
        end
      end
    end
  endfunction

  function automatic void check_drain();
    store_t expected;
    string  message;
    message = reference.drain_expect(expected);
    if (message != "") begin
      fail(message);
      return;
    end
    if (dr_line_addr !== expected.line_addr)
      fail($sformatf("dr_line_addr %h, expected %h for store %0d", dr_line_addr, expected.line_addr, reference.head));
    if (dr_byte_mask !== expected.byte_mask)
      fail($sformatf("dr_byte_mask %h, expected %h for store %0d", dr_byte_mask, expected.byte_mask, reference.head));
    if (dr_data !== expected.data) begin
      for (int index = 0; index < LINE_BYTES; index++) begin
        if (dr_data[8*index +: 8] !== expected.data[8*index +: 8]) begin
          fail($sformatf("dr_data byte %0d is %h, expected %h for store %0d",
                         index, dr_data[8*index +: 8], expected.data[8*index +: 8], reference.head));
          break;
        end
      end
    end
  endfunction

  task automatic monitor_edge();
    bit         address_fire;
    bit         data_fire;
    bit         lookup_fire;
    bit         drain_fire;
    bit         readies_blocked;
    bit         drain_blocked;
    string      message;
    longint     limit;
    lookup_t    partial;

    cycle++;
    vsq_report::cycle = cycle;
    rst_history   = {rst_history[3:0], rst_n};
    mbist_history = {mbist_history[1:0], mbist_en};

    if (cycle >= trace_from && cycle <= trace_to)
      $display("TRACE %0d rst %b readies a%b d%b l%b valids a%b d%b l%b dr %b/%b lkr %b head %h ref head %0d addr %0d data %0d commit %0d plan %0d q %0d off %b",
               cycle, rst_history, st_addr_ready, st_data_ready, ld_ready, st_addr_valid, st_data_valid, ld_valid,
               dr_valid, dr_ready, lkr_valid, st_head_ptr, reference.head, reference.address_next, reference.data_next,
               reference.commit_next, plan_next, lookup_queue.size(), lookup_offered);

    // Nothing is judged before the first reset has acted, because a netlist
    // may start from any state.
    if (!core_reset_acted) begin
      rst_low_run = rst_history[0] ? 0 : rst_low_run + 1;
      if (rst_low_run >= 4) begin
        core_reset_acted = 1;
        reference.reset();
      end
      return;
    end

    address_fire = st_addr_valid && st_addr_ready === 1'b1;
    data_fire    = st_data_valid && st_data_ready === 1'b1;
    lookup_fire  = ld_valid && ld_ready === 1'b1;
    drain_fire   = dr_valid === 1'b1 && dr_ready;
    drain_fired  = drain_fire;
    lookup_fired = lookup_fire;

    // Readies in reset and BIST. With r the first edge that samples rst_n
    // low and s the first that samples it high again, no handshake may
    // complete at r+2 to s+2, and dr_valid is low from r+4 while rst_n is low.
    readies_blocked = !rst_history[2] || !rst_history[3] || (mbist_history[1] && mbist_history[2]);
    drain_blocked   = rst_history[4:1] == 4'b0000 || mbist_history == 3'b111;
    if (readies_blocked && (address_fire || data_fire || lookup_fire))
      fail($sformatf("handshake while a reset stage or BIST holds the core (address %b, data %b, lookup %b, rst_n at the last edges %b)",
                     address_fire, data_fire, lookup_fire, rst_history));
    if (drain_blocked && dr_valid === 1'b1)
      fail("dr_valid high while the core is held in reset or BIST");
    if (config_hold && (address_fire || data_fire || lookup_fire))
      fail("core transfer accepted after a core reset while the APB domain is still in reset");
    if (cycle >= outputs_known_from &&
        $isunknown({st_addr_ready, st_data_ready, ld_ready, lkr_valid, dr_valid, st_head_ptr}))
      fail("a control output is unknown after reset");
    if (mbist_en)
      mbist_used = 1;
    if (cycle >= outputs_known_from && scan_out !== '0)
      fail($sformatf("scan_out %h in functional mode", scan_out));
    if (cycle >= outputs_known_from && !mbist_used && (mbist_done !== 1'b0 || mbist_fail !== 1'b0))
      fail($sformatf("mbist_done %b and mbist_fail %b without BIST", mbist_done, mbist_fail));
    if (ld_ready === 1'b1 && ready_seen_cycle == NEVER)
      ready_seen_cycle = cycle;
    if (ld_ready === 1'b0 && ready_seen_cycle != NEVER && rst_history[2:0] == 3'b111 && !mbist_en) begin
      count_guard_cycles++;
      guard_edges.push_back(cycle);
    end

    // Starvation guard model, in a window in which the drain always has a
    // committed store to read. The drain reads up to three lines ahead of the
    // retire head, so the fourth committed store must still be queued.
    if (guard_window && cycle >= guard_window_from && rst_history == 5'b11111) begin
      if (reference.commit_next - reference.head < 4)
        fail("guard window without a committed store left for the drain");
      if (reference.guard_edge(slot_taken.exists(cycle), starve_setting))
        guard_expected.push_back(cycle + 1);
    end
    slot_taken.delete(cycle);

    // Progress: a half with room is accepted within four edges, an eligible
    // store is presented within STARVE + 16 edges of ready, and a presented
    // line holds until its handshake.
    if (rst_history != 5'b11111 || mbist_history != 3'b000)
      readies_up = 0;
    else if (st_addr_ready === 1'b1 && st_data_ready === 1'b1)
      readies_up = 1;
    if (readies_up && st_addr_valid && !address_fire &&
        reference.address_next < head_two_back + ENTRIES) begin
      address_wait = (address_wait_number == reference.address_next) ? address_wait + 1 : 1;
      address_wait_number = reference.address_next;
      if (address_wait == 4)
        fail($sformatf("address half %0d offered with room at four edges and not accepted", address_wait_number));
    end else begin
      address_wait = 0;
    end
    if (readies_up && st_data_valid && !data_fire &&
        reference.data_next < head_two_back + ENTRIES) begin
      data_wait = (data_wait_number == reference.data_next) ? data_wait + 1 : 1;
      data_wait_number = reference.data_next;
      if (data_wait == 4)
        fail($sformatf("data half %0d offered with room at four edges and not accepted", data_wait_number));
    end else begin
      data_wait = 0;
    end
    if (readies_up && dr_ready && starve_setting != 0 && reference.eligible() && !drain_fire) begin
      drain_wait++;
      if (drain_wait == starve_limit + 17)
        fail($sformatf("store %0d eligible and not presented within %0d edges of dr_ready", reference.head,
                       starve_limit + 16));
    end else begin
      drain_wait = 0;
    end
    if (rst_history == 5'b11111 && drain_previous_valid && !drain_previous_fire &&
        (dr_valid !== 1'b1 || dr_line_addr !== drain_previous_line || dr_byte_mask !== drain_previous_mask ||
         dr_data !== drain_previous_data))
      fail("presented drain line changed or withdrawn before its handshake");
    drain_previous_valid = dr_valid === 1'b1;
    drain_previous_fire  = drain_fire;
    drain_previous_line  = dr_line_addr;
    drain_previous_mask  = dr_byte_mask;
    drain_previous_data  = dr_data;

    // Drain
    if (drain_fire) begin
      check_drain();
      count_drains++;
    end

    // Data half
    if (data_fire) begin
      data_edges[reference.data_next] = cycle;
      message = reference.data_half(st_data, cycle);
      if (message != "")
        fail(message);
      count_data++;
      last_data_edge = cycle;
    end

    // Lookup, before this edge's address half
    if (lookup_fire) begin
      expectation_t expected;
      partial           = reference.lookup(ld_line_addr, ld_byte_mask, ld_age_ptr);
      expected.partial  = partial;
      expected.tag      = ld_tag;
      expected.accepted = cycle;
      expected.l1_known = 0;
      expected.l1_seen  = 0;
      expected.l1_seen_data = '0;
      expected.intent   = lookup_current.intent;
      expected.checked  = lookup_current.checked;
      expected.optional = rst_low_run > 0;
      if (dr_valid === 1'b1 && partial.oldest_winner == reference.head && !partial.replay_store)
        count_presented_forwards++;
      expectations[cycle + 4] = expected;
      if (partial.reads_macros)
        slot_taken[cycle + 2] = 1;
      accepted_edges.push_back(cycle);
      lookup_seen[cycle] = 1;
      count_lookups++;
    end

    // Address half
    if (address_fire) begin
      address_edges[reference.address_next] = cycle;
      message = reference.address_half(st_line_addr, st_byte_mask, cycle);
      if (message != "")
        fail(message);
      count_address++;
    end

    // Retire, before the commit and flush of this edge
    if (cycle == handshake_edge) begin
      if (drain_fire)
        handshake_store = reference.head;
      else
        fail("pointers sent for a drain edge saw no drain handshake");
    end
    if (drain_fire)
      reference.retire(cycle);

    // Commit, then flush
    if (cm_valid) begin
      reference.commit(cm_ptr);
      count_commits++;
      last_commit_edge = cycle;
    end
    if (fl_valid) begin
      limit = reference.flush(fl_ptr);
      for (longint number = limit; number < plan_next; number++)
        plan.delete(number);
      if (plan_next > limit)
        plan_next = limit;
      count_flushes++;
    end

    // L1 answer of the lookup accepted two edges ago
    if (expectations.exists(cycle + 2)) begin
      expectations[cycle + 2].l1_known     = 1;
      expectations[cycle + 2].l1_seen      = l1_valid;
      expectations[cycle + 2].l1_seen_data = l1_data;
    end

    // Lookup result
    if (lkr_valid === 1'b1) begin
      if (accepted_edges.size() > 0) begin
        if (cycle - 1 - accepted_edges[0] > latency_max)
          latency_max = cycle - 1 - accepted_edges[0];
        void'(accepted_edges.pop_front());
      end
      if (expectations.exists(cycle)) begin
        check_result(expectations[cycle]);
        expectations.delete(cycle);
      end else begin
        fail("lkr_valid without a lookup accepted three edges before");
      end
    end else if (expectations.exists(cycle)) begin
      if (expectations[cycle].checked && !expectations[cycle].optional)
        fail($sformatf("no result for the lookup accepted at %0d (tag %h)",
                       expectations[cycle].accepted, expectations[cycle].tag));
      expectations.delete(cycle);
    end

    // Retire head on st_head_ptr
    if (cycle >= head_check_from && st_head_ptr !== vsq_ref::pointer(head_two_back))
      fail($sformatf("st_head_ptr %h, expected %h", st_head_ptr, vsq_ref::pointer(head_two_back)));
    head_two_back = head_one_back;
    head_one_back = reference.head;

    // Core reset
    if (!rst_history[0])
      rst_low_run++;
    else
      rst_low_run = 0;
    // Lookups accepted from r-1 on may be dropped
    if (rst_low_run == 1) begin
      foreach (expectations[edge_number])
        if (edge_number >= cycle + 3)
          expectations[edge_number].optional = 1;
      accepted_edges.delete();
      head_check_from = NEVER;
    end
    if (rst_low_run == 4) begin
      lookup_queue.delete();
      lookup_offered = 0;
      foreach (age_recent[index])
        age_recent[index] = -1;
      reference.reset();
      address_edges.delete();
      data_edges.delete();
      plan.delete();
      plan_next  = 0;
      head_one_back = 0;
      head_two_back = 0;
    end
    if (rst_history[1:0] == 2'b01) begin
      head_check_from    = cycle + 3;
      outputs_known_from = cycle + 3;
    end
  endtask

  // ==========================================================================
  // Core driver
  // ==========================================================================

  function automatic void create_store();
    plan_t store;
    case (traffic)
      TRAFFIC_VIRUS: begin
        virus_data      = ~virus_data;
        store.line_addr = traffic_line;
        store.byte_mask = '1;
        store.data      = virus_data;
      end
      TRAFFIC_STREAM: begin
        store.line_addr = stimulus.store_line();
        store.byte_mask = stimulus.mask();
        store.data      = stimulus.line();
      end
      TRAFFIC_GUARD: begin
        store.line_addr = traffic_line;
        store.byte_mask = '1;
        store.data      = stimulus.line();
      end
      TRAFFIC_LINE: begin
        store.line_addr = traffic_line;
        store.byte_mask = stimulus.mask();
        store.data      = stimulus.line();
      end
      default: begin
        store.line_addr = stimulus.store_line();
        store.byte_mask = stimulus.mask();
        store.data      = stimulus.line();
      end
    endcase
    store.address_cycle = 0;
    store.data_cycle    = 0;
    plan[plan_next] = store;
    plan_next++;
  endfunction

  function automatic longint youngest_recent_age();
    longint result;
    result = -1;
    foreach (age_recent[index])
      if (age_recent[index] > result)
        result = age_recent[index];
    return result;
  endfunction

  function automatic void make_lookup(output lookup_request_t request);
    longint window_end;
    longint target;
    int     column;
    request.checked = 1;
    request.intent  = -1;
    request.age     = 0;
    request.l1_kind = L1_RATE;
    case (traffic)
      TRAFFIC_STREAM: begin
        request.line_addr = ~LINE_BASE ^ line_addr_t'(stimulus.next());
        request.byte_mask = stimulus.mask();
        request.age_kind  = AGE_ALL;
      end
      TRAFFIC_VIRUS, TRAFFIC_GUARD: begin
        request.line_addr = traffic_line;
        request.byte_mask = '1;
        request.age_kind  = AGE_ALL;
      end
      TRAFFIC_LINE: begin
        request.line_addr = traffic_line;
        request.byte_mask = stimulus.mask();
        request.age_kind  = AGE_ALL;
      end
      default: begin
        request.line_addr = stimulus.percent(10) ? line_addr_t'({stimulus.next(), stimulus.next()}) : stimulus.store_line();
        request.byte_mask = stimulus.mask();

        // Half of the lookups aim at part of one queued store
        target = stimulus.range(reference.head, reference.address_next - 1);
        if (stimulus.percent(50) && reference.stores.exists(target) && reference.stores[target].has_address) begin
          request.line_addr = reference.stores[target].line_addr;
          request.byte_mask = reference.stores[target].byte_mask;
          if (stimulus.percent(60)) begin
            column = int'(stimulus.next() % 8);
            if ((request.byte_mask & vsq_random::column_mask(column, column)) != 0)
              request.byte_mask &= vsq_random::column_mask(column, column);
          end
        end

        case (stimulus.next() % 20)
          0, 1, 2:  request.age_kind = AGE_FIXED;
          3, 4:     request.age_kind = AGE_BEYOND;
          default:  request.age_kind = AGE_ALL;
        endcase
        window_end  = reference.head + ENTRIES;
        request.age = stimulus.range(reference.head, reference.address_next);
        if (request.age > window_end)
          request.age = window_end;
      end
    endcase
  endfunction

  function automatic longint resolve_age(lookup_request_t request);
    longint age;
    longint window_end;
    window_end = reference.head + ENTRIES;
    case (request.age_kind)
      AGE_FIXED:      age = request.age;
      AGE_WINDOW_END: age = window_end;
      AGE_BEYOND:     age = reference.address_next + stimulus.range(1, 3);
      default:        age = reference.address_next;
    endcase
    if (request.age_kind == AGE_ILLEGAL)
      return window_end + 1;
    if (age > window_end)
      age = window_end;
    if (age < reference.head)
      age = reference.head;
    return age;
  endfunction

  task automatic drive_edge();
    longint          next;
    longint          target;
    longint          low;
    longint          high;
    longint          flush_cap;
    bit              committing;
    bit              at_handshake;
    lookup_request_t request;
    l1_answer_t      answer;

    flush_cap = NEVER;
    if (!core_reset_acted)
      return;

    // A line presented and held with ready low stays on the port, so raising
    // dr_ready now puts its handshake at the next edge.
    at_handshake = handshake_armed && rst_history[0] && dr_valid === 1'b1 && !drain_fired;
    if (at_handshake) begin
      handshake_armed = 0;
      handshake_edge  = cycle + 1;
    end

    // L1 answer, on the port for the second edge after the lookup
    if (lookup_fired) begin
      case (lookup_current.l1_kind)
        L1_HIT:  answer.valid = 1'b1;
        L1_MISS: answer.valid = 1'b0;
        default: answer.valid = stimulus.percent(l1_rate);
      endcase
      answer.data = stimulus.line();
      l1_plan[cycle + 1] = answer;
    end
    if (l1_plan.exists(cycle)) begin
      l1_valid <= l1_plan[cycle].valid;
      l1_data  <= (traffic == TRAFFIC_VIRUS) ? ~l1_data : l1_plan[cycle].data;
      l1_plan.delete(cycle);
    end else begin
      l1_valid <= stimulus.percent(50);
      l1_data  <= (traffic == TRAFFIC_VIRUS) ? ~l1_data : stimulus.line();
    end

    // Commit
    committing = 0;
    cm_valid  <= 1'b0;
    if (at_handshake) begin
      if (handshake_commit >= 0) begin
        cm_valid  <= 1'b1;
        cm_ptr    <= vsq_ref::pointer(handshake_commit);
        committing = 1;
      end
    end else if (rst_history[0] && commit_request >= 0) begin
      cm_valid      <= 1'b1;
      cm_ptr        <= vsq_ref::pointer(commit_request);
      commit_request = -1;
      committing     = 1;
    end else if (rst_history[0] && commit_mode == COMMIT_RANDOM && stimulus.percent(commit_rate)) begin
      low  = reference.commit_next + 1;
      high = reference.allocated() + 2;
      if (high > reference.head + ENTRIES)
        high = reference.head + ENTRIES;
      if (low <= high) begin
        target = stimulus.range(low, high);
        while (plan_next < target)
          create_store();
        cm_valid  <= 1'b1;
        cm_ptr    <= vsq_ref::pointer(target);
        committing = 1;
      end
    end else if (rst_history[0] && commit_mode == COMMIT_ALL && reference.allocated() > reference.commit_next) begin
      cm_valid  <= 1'b1;
      cm_ptr    <= vsq_ref::pointer(reference.allocated());
      committing = 1;
    end

    // Flush, never beyond a lookup that may still read the flushed entries
    fl_valid <= 1'b0;
    if (at_handshake) begin
      if (handshake_flush >= 0) begin
        fl_valid <= 1'b1;
        fl_ptr   <= vsq_ref::pointer(handshake_flush);
        flush_cap = handshake_flush;
      end
    end else if (rst_history[0] && flush_request >= 0) begin
      fl_valid     <= 1'b1;
      fl_ptr       <= vsq_ref::pointer(flush_request);
      flush_cap     = flush_request;
      flush_request = -1;
    end else if (rst_history[0] && !committing && flush_rate > 0 && stimulus.percent(flush_rate)) begin
      low  = reference.commit_next;
      if (youngest_recent_age() > low)
        low = youngest_recent_age();
      if (lookup_offered && lookup_current_age > low)
        low = lookup_current_age;
      high = reference.allocated();
      if (low <= high && low >= reference.head) begin
        target    = stimulus.range(low, high);
        fl_valid <= 1'b1;
        fl_ptr   <= vsq_ref::pointer(target);
        flush_cap = target;
      end
    end

    // Address channel
    next = reference.address_next;
    if (store_auto && next == plan_next && !plan.exists(next) &&
        (address_offered == next || stimulus.percent(address_rate)))
      create_store();
    if (plan.exists(next) && plan[next].address_cycle <= cycle + 1 &&
        (address_offered == next || stimulus.percent(address_rate))) begin
      st_addr_valid  <= 1'b1;
      st_line_addr   <= plan[next].line_addr;
      st_byte_mask   <= plan[next].byte_mask;
      address_offered = next;
    end else begin
      st_addr_valid  <= 1'b0;
      address_offered = -1;
    end

    // Data channel
    next = reference.data_next;
    if (store_auto && next == plan_next && !plan.exists(next) &&
        (data_offered == next || stimulus.percent(data_rate)))
      create_store();
    if (plan.exists(next) && plan[next].data_cycle <= cycle + 1 &&
        (data_offered == next || stimulus.percent(data_rate))) begin
      st_data_valid <= 1'b1;
      st_data       <= plan[next].data;
      data_offered   = next;
    end else begin
      st_data_valid <= 1'b0;
      data_offered   = -1;
    end

    // Lookup
    if (lookup_offered && !lookup_fired) begin
      if (lookup_current_age < reference.head) begin
        lookup_current_age = reference.head;
        ld_age_ptr        <= vsq_ref::pointer(lookup_current_age);
      end
    end else begin
      lookup_offered = 0;
      if (lookup_queue.size() > 0) begin
        request        = lookup_queue.pop_front();
        lookup_offered = 1;
      end else if (lookup_auto && stimulus.percent(lookup_rate)) begin
        make_lookup(request);
        lookup_offered = 1;
      end
      if (lookup_offered) begin
        lookup_current     = request;
        lookup_current_age = resolve_age(request);
        if (lookup_current_age > flush_cap)
          lookup_current_age = flush_cap;
        ld_line_addr <= request.line_addr;
        ld_byte_mask <= request.byte_mask;
        ld_age_ptr   <= vsq_ref::pointer(lookup_current_age);
        ld_tag       <= tag_next;
        tag_next++;
      end
      ld_valid <= lookup_offered;
    end
    for (int index = 3; index > 0; index--)
      age_recent[index] = age_recent[index - 1];
    age_recent[0] = lookup_offered ? lookup_current_age : -1;

    // Drain ready
    if (at_handshake)
      dr_ready <= 1'b1;
    else case (drain_mode)
      DRAIN_ALWAYS: dr_ready <= 1'b1;
      DRAIN_NEVER:  dr_ready <= 1'b0;
      DRAIN_RANDOM: dr_ready <= stimulus.percent(drain_rate);
      DRAIN_PATTERN: begin
        dr_ready <= drain_pattern[drain_pattern_index % drain_pattern.size()];
        drain_pattern_index++;
      end
      DRAIN_HOLD: begin
        if (drain_fired)
          drain_hold = int'(stimulus.range(1, 6));
        if (drain_hold > 0) begin
          dr_ready <= 1'b0;
          drain_hold--;
        end else begin
          dr_ready <= 1'b1;
        end
      end
      DRAIN_PULSE: begin
        if (drain_fired && drain_pulses > 0)
          drain_pulses--;
        dr_ready <= drain_pulses > 0;
      end
      default: dr_ready <= 1'b0;
    endcase
  endtask

  always @(posedge clk) begin
    monitor_edge();
    drive_edge();
  end

  // ==========================================================================
  // APB master and its monitor
  // ==========================================================================

  logic [3:0] apb_rst_history;

  always @(posedge apb_clk) begin
    apb_rst_history = {apb_rst_history[2:0], apb_rst_n};
    if (apb_psel && apb_penable && apb_pready === 1'b1 && (!apb_rst_history[2] || !apb_rst_history[3]))
      fail("APB transfer completed while an APB reset stage is asserted");
    if (apb_rst_history == 4'b1111 && $isunknown({apb_pready, apb_pslverr}))
      fail("apb_pready or apb_pslverr unknown after the APB reset");
  end

  // Requests are served by one process, so that every caller shares one
  // copy of the handshake.
  bit          apb_request;
  int          apb_wait_max;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_response_data;
  logic        apb_response_error;

  initial begin
    apb_request  = 0;
    apb_wait_max = 0;
  end

  always begin
    int waited;
    wait (apb_request);
    @(posedge apb_clk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= apb_request_write;
    apb_paddr   <= apb_request_address;
    apb_pwdata  <= apb_request_data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      if (apb_rst_n)
        waited++;
    end while (apb_pready !== 1'b1 && waited < APB_LIMIT);
    if (waited > apb_wait_max)
      apb_wait_max = waited;
    if (apb_pready !== 1'b1)
      fail($sformatf("apb_pready not within %0d APB cycles (%s %h)", APB_LIMIT,
                     apb_request_write ? "write" : "read", apb_request_address));
    apb_response_data  = apb_prdata;
    apb_response_error = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_request  = 0;
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    apb_request_write   = write;
    apb_request_address = address;
    apb_request_data    = write_data;
    apb_request         = 1;
    wait (!apb_request);
    read_data = apb_response_data;
    error     = apb_response_error;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    logic        error;
    apb_transfer(1'b1, address, value, ignored, error);
    if (error !== 1'b0)
      fail($sformatf("APB write to %h answered with pslverr %b", address, error));
    if (address == REG_ERROR)
      reference.clear_errors(value[2:0]);
    if (address == REG_STARVE) begin
      starve_setting = value[7:0];
      if (value[7:0] > starve_limit)
        starve_limit = value[7:0];
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_transfer(1'b0, address, '0, value, error);
    if (error !== 1'b0)
      fail($sformatf("APB read of %h answered with pslverr %b", address, error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  // ==========================================================================
  // Test tasks
  // ==========================================================================

  task automatic step(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic void traffic_off();
    store_auto   = 0;
    address_rate = 100;
    data_rate    = 100;
    lookup_auto = 0;
    flush_rate  = 0;
    commit_mode = COMMIT_NONE;
  endfunction

  function automatic void traffic_random();
    traffic      = TRAFFIC_RANDOM;
    store_auto   = 1;
    address_rate = 70;
    data_rate    = 70;
    lookup_auto  = 1;
    lookup_rate  = 80;
    l1_rate      = 90;
    commit_mode  = COMMIT_RANDOM;
    commit_rate  = 30;
    flush_rate   = 2;
    drain_mode   = DRAIN_RANDOM;
    drain_rate   = 75;
  endfunction

  // Returns the sequence number of the new store. A delay of NEVER holds the
  // half until released.
  function automatic longint add_store(line_addr_t line_addr, byte_mask_t byte_mask, line_t data,
                                       longint address_delay = 0, longint data_delay = 0);
    plan_t store;
    store.line_addr     = line_addr;
    store.byte_mask     = byte_mask;
    store.data          = data;
    store.address_cycle = (address_delay == NEVER) ? NEVER : cycle + 2 + address_delay;
    store.data_cycle    = (data_delay == NEVER) ? NEVER : cycle + 2 + data_delay;
    plan[plan_next] = store;
    plan_next++;
    return plan_next - 1;
  endfunction

  function automatic void add_lookup(line_addr_t line_addr, byte_mask_t byte_mask, int intent = -1,
                                     age_kind_t age_kind = AGE_ALL, longint age = 0,
                                     l1_kind_t l1_kind = L1_HIT);
    lookup_request_t request;
    request.line_addr = line_addr;
    request.byte_mask = byte_mask;
    request.intent    = intent;
    request.age_kind  = age_kind;
    request.age       = age;
    request.l1_kind   = l1_kind;
    request.checked   = 1;
    lookup_queue.push_back(request);
  endfunction

  task automatic wait_stores_in(int limit = 2000);
    int waited;
    waited = 0;
    while ((reference.address_next < plan_next || reference.data_next < plan_next) && waited < limit) begin
      step(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("store halves not accepted within %0d cycles (address %0d, data %0d, plan %0d)",
                     limit, reference.address_next, reference.data_next, plan_next));
    step(2);
  endtask

  task automatic wait_lookups_done();
    int waited;
    waited = 0;
    while ((lookup_queue.size() > 0 || lookup_offered || expectations.size() > 0) && waited < 500) begin
      step(1);
      waited++;
    end
    if (waited >= 500)
      fail("lookups still outstanding after 500 cycles");
  endtask

  // Commits every store of the plan and waits until all have drained
  task automatic drain_all(int limit = 4000);
    int waited;
    while (plan_next < reference.commit_next)
      void'(add_store(stimulus.store_line(), stimulus.mask(), stimulus.line()));
    wait_stores_in(limit);
    if (plan_next > reference.commit_next)
      commit_request = plan_next;
    waited = 0;
    while (reference.head < plan_next && waited < limit) begin
      step(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("queue did not drain within %0d cycles (head %0d, commit %0d, plan %0d)",
                     limit, reference.head, reference.commit_next, plan_next));
  endtask

  task automatic wait_core_ready(int limit = 2000);
    int waited;
    waited = 0;
    while ((st_addr_ready !== 1'b1 || ld_ready !== 1'b1) && waited < limit) begin
      step(1);
      waited++;
    end
    if (waited >= limit)
      fail("core readies not high after reset");
  endtask

  // Asserts and releases rst_n at the given fractions of the clock period
  task automatic core_reset(int cycles, real assert_phase, real release_phase);
    @(posedge clk);
    #(period_ns * assert_phase);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * release_phase);
    rst_n = 1'b1;
  endtask

  task automatic power_on();
    #(APB_PERIOD_NS * 3.3);
    apb_rst_n = 1'b1;
    repeat (12) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // Interval between starvation guard events, with forwarding lookups every
  // cycle and a drainable head. Returns 0 when no event is seen.
  // Each lookup here takes the read slot two edges after it is accepted, so
  // the head waits at every edge of an interval that follows an accepted
  // lookup by two edges. guard_waits holds that count.
  // The two lookups accepted up to the edge at which the guard fires still
  // take the slots of the next two edges, and the drain reads at the third,
  // where the count restarts. From STARVE 3 on, every event therefore comes
  // STARVE + 3 edges after the last, with STARVE + 2 waiting edges between.
  // At 1 and 2 the guard fires again on those two slots.
  task automatic measure_guard(output int period);
    int  intervals[$];
    int  waits[$];
    int  waiting;
    int  waited;
    traffic_off();
    drain_all();
    wait_lookups_done();
    traffic      = TRAFFIC_GUARD;
    traffic_line = LINE_BASE ^ 46'h55;
    drain_mode   = DRAIN_ALWAYS;
    lookup_auto  = 1;
    lookup_rate  = 100;
    l1_rate      = 100;
    for (int index = 0; index < 36; index++)
      void'(add_store(traffic_line, '1, stimulus.line()));
    wait_stores_in();
    step(4);
    guard_edges.delete();
    commit_request = plan_next;
    waited = 0;
    while (guard_edges.size() < 7 && waited < 600) begin
      step(1);
      waited++;
    end
    period      = 0;
    guard_waits = 0;
    if (guard_edges.size() >= 7) begin
      for (int index = 2; index < 7; index++) begin
        intervals.push_back(int'(guard_edges[index] - guard_edges[index - 1]));
        waiting = 0;
        for (longint edge_number = guard_edges[index - 1] + 1; edge_number <= guard_edges[index]; edge_number++)
          if (lookup_seen.exists(edge_number - 2))
            waiting++;
        waits.push_back(waiting);
      end
      period      = intervals[0];
      guard_waits = waits[0];
      foreach (intervals[index])
        if (intervals[index] != period || waits[index] != guard_waits)
          fail($sformatf("starvation guard intervals differ: %p with waiting edges %p", intervals, waits));
    end
    if (starve_setting >= 3 && (period != starve_setting + 3 || guard_waits != starve_setting + 2))
      fail($sformatf("starvation guard interval %0d with %0d waiting edges at STARVE %0d, expected %0d with %0d",
                     period, guard_waits, starve_setting, starve_setting + 3, starve_setting + 2));
    lookup_auto = 0;
    wait_lookups_done();
    drain_all();
    traffic = TRAFFIC_RANDOM;
    $display("INFO guard interval %0d cycles, %0d waiting edges", period, guard_waits);
  endtask

  task automatic finish_run();
    traffic_off();
    wait_lookups_done();
    drain_all();
    step(12);
    if (expectations.size() > 0)
      fail($sformatf("%0d lookup results still awaited", expectations.size()));
    $display("INFO stores %0d/%0d, drains %0d, commits %0d, flushes %0d", count_address, count_data,
             count_drains, count_commits, count_flushes);
    $display("INFO lookups %0d, results %0d, forwards %0d, replays %0d (two stores %0d, no data %0d, beyond %0d, L1 %0d)",
             count_lookups, count_results, count_forwards, count_replays, count_two_stores, count_no_data,
             count_beyond, count_l1_replays);
    $display("INFO lookups forwarding from the line on the drain port %0d", count_presented_forwards);
    $display("INFO longest APB access phase %0d cycles", apb_wait_max);
    if (vsq_report::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", vsq_report::errors);
    $finish;
  endtask

  // ==========================================================================
  // Tasks for directed cases
  // ==========================================================================

  task automatic wait_address(longint number, int limit = 500);
    int waited;
    waited = 0;
    while (reference.address_next <= number && waited < limit) begin
      step(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("address half of store %0d not accepted within %0d cycles", number, limit));
  endtask

  task automatic wait_data(longint number, int limit = 500);
    int waited;
    waited = 0;
    while (reference.data_next <= number && waited < limit) begin
      step(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("data half of store %0d not accepted within %0d cycles", number, limit));
  endtask

  task automatic wait_head(longint number, int limit = 500);
    int waited;
    waited = 0;
    while (reference.head < number && waited < limit) begin
      step(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("retire head at %0d, store %0d not drained within %0d cycles", reference.head, number, limit));
  endtask

  task automatic fill_to_index(int index);
    while (plan_next % (2 * ENTRIES) != index) begin
      void'(add_store(stimulus.store_line(), stimulus.mask(), stimulus.line()));
      if (plan_next - reference.head >= ENTRIES - 4)
        drain_all();
    end
    drain_all();
  endtask

  function automatic void reached(string name, bit condition);
    if (!condition)
      fail($sformatf("case not reached: %s", name));
    else
      $display("INFO case reached: %s", name);
  endfunction

  // ERROR against the model, then cleared in both
  task automatic check_errors(string name, logic [1:0] intended);
    if (reference.error_bits() !== {1'b0, intended})
      fail($sformatf("%s: the model sets ERROR %b against the case's %b", name, reference.error_bits(), intended));
    apb_expect(REG_ERROR, 32'h7, 32'(reference.error_bits()));
    apb_write(REG_ERROR, 32'h7);
  endtask

  // Waits for the head store on the drain port with dr_ready low, then
  // sends the pointers (a sequence number, or -1 for none) at the edge of
  // its handshake. Returns the store drained at that edge.
  task automatic pointers_at_drain(longint commit_number, longint flush_number, output longint drained);
    int waited;
    waited = 0;
    while (dr_valid !== 1'b1 && waited < 100) begin
      step(1);
      waited++;
    end
    if (dr_valid !== 1'b1)
      fail("no line presented for the pointers at a drain edge");
    handshake_commit = commit_number;
    handshake_flush  = flush_number;
    handshake_edge   = NEVER;
    handshake_store  = -1;
    handshake_armed  = 1;
    step(6);
    handshake_armed = 0;
    drained         = handshake_store;
  endtask

  // Committed stores drain and the rest wait, then a new commit drains
  // exactly its own stores.
  task automatic queue_goes_on(string name);
    longint settled;
    longint base;
    int     waited;
    settled = reference.commit_next;
    if (reference.address_next < settled)
      settled = reference.address_next;
    if (reference.data_next < settled)
      settled = reference.data_next;
    drain_mode = DRAIN_ALWAYS;
    waited = 0;
    while (reference.head < settled && waited < 200) begin
      step(1);
      waited++;
    end
    step(20);
    if (reference.head != settled)
      fail($sformatf("%s: retire head at %0d after the case, expected %0d", name, reference.head, settled));
    drain_all();
    base = plan_next;
    for (int index = 0; index < 4; index++)
      void'(add_store(stimulus.store_line(), stimulus.mask(), stimulus.line()));
    wait_stores_in();
    commit_request = base + 2;
    step(30);
    if (reference.head != base + 2)
      fail($sformatf("%s: retire head at %0d after a later commit to %0d", name, reference.head, base + 2));
    drain_all();
  endtask

  // ==========================================================================
  // Directed forwarding
  // ==========================================================================

  task automatic test_directed();
    longint     first;
    longint     second;
    longint     third;
    longint     fourth;
    longint     held;
    longint     base;
    longint     beyond_before;
    longint     data_edge;
    longint     guard_before;
    longint     drain_first;
    longint     drain_last;
    int         drained;
    int         waited;
    line_addr_t line;

    power_on();
    wait_core_ready();
    drain_mode = DRAIN_ALWAYS;

    // Partial and overlapping masks
    line   = LINE_BASE;
    first  = add_store(line, vsq_random::byte_range(0, 3) | vsq_random::column_mask(2, 2), stimulus.line());
    second = add_store(line, vsq_random::byte_range(2, 5), stimulus.line());
    void'(add_store(line ^ 46'h1, vsq_random::column_mask(0, 0), stimulus.line()));
    void'(add_store(line ^ (46'h1 << 45), vsq_random::column_mask(1, 1), stimulus.line()));
    wait_stores_in();
    add_lookup(line, vsq_random::byte_range(2, 3), 0);
    add_lookup(line, vsq_random::byte_range(0, 5), 1);
    add_lookup(line, vsq_random::column_mask(2, 2), 0);
    add_lookup(line, vsq_random::column_mask(1, 1), 0);
    add_lookup(line, vsq_random::byte_range(0, 5), 0, AGE_FIXED, second);
    add_lookup(line, vsq_random::byte_range(4, 7), 0);
    add_lookup(line ^ 46'h1, vsq_random::column_mask(0, 0), 0);
    add_lookup(line, '1, 1);
    add_lookup(line ^ (46'h1 << 45), vsq_random::column_mask(1, 2), 0);
    add_lookup(line, vsq_random::byte_range(0, 1) | vsq_random::column_mask(2, 2), 0);
    add_lookup(line, vsq_random::byte_range(2, 5), 0, AGE_ALL, 0, L1_MISS);
    add_lookup(line, vsq_random::byte_range(2, 6), 1, AGE_ALL, 0, L1_MISS);
    add_lookup(line, vsq_random::byte_range(0, 3), 0, AGE_FIXED, first + 1, L1_MISS);
    add_lookup(line, vsq_random::byte_range(0, 3), 1, AGE_FIXED, first, L1_MISS);
    wait_lookups_done();
    drain_all();

    // Data half not yet arrived
    line = LINE_BASE ^ 46'h2;
    held = add_store(line, vsq_random::column_mask(3, 3), stimulus.line(), 0, NEVER);
    wait_address(held);
    step(2);
    add_lookup(line, vsq_random::column_mask(3, 3), 1);
    add_lookup(line, vsq_random::column_mask(4, 4), 0);
    add_lookup(line, vsq_random::byte_range(24, 25), 1);
    wait_lookups_done();
    plan[held].data_cycle = cycle + 2;
    wait_stores_in();
    add_lookup(line, vsq_random::column_mask(3, 3), 0);
    wait_lookups_done();
    drain_all();

    // Data half last for a committed head, lookups on every edge around it
    line = LINE_BASE ^ 46'h3;
    held = add_store(line, '1, stimulus.line(), 0, NEVER);
    commit_request = held + 1;
    wait_address(held);
    step(3);
    for (int index = 0; index < 14; index++)
      add_lookup(line, '1, -1);
    step(5);
    plan[held].data_cycle = cycle + 2;
    wait_data(held);
    data_edge = last_data_edge;
    wait_lookups_done();
    wait_head(held + 1);
    reached("lookup accepted one edge before the data half of a committed head",
            lookup_seen.exists(data_edge - 1));
    reached("lookup accepted with the data half of a committed head", lookup_seen.exists(data_edge));

    // Full queue, held store, lookups at the end of the window
    drain_all();
    drain_mode = DRAIN_NEVER;
    line = LINE_BASE ^ 46'h4;
    base = plan_next;
    for (int index = 0; index < ENTRIES; index++)
      void'(add_store(line, vsq_random::column_mask(index % 8, index % 8) | vsq_random::byte_range(index, index), stimulus.line()));
    commit_request = base + ENTRIES;
    wait_stores_in();
    held = add_store(line, vsq_random::column_mask(0, 1), stimulus.line());
    step(6);
    reached("store held at a full queue", st_addr_valid === 1'b1 && st_addr_ready === 1'b0);
    beyond_before = count_beyond;
    for (int index = 0; index < 16; index++)
      add_lookup(line, vsq_random::column_mask(0, 1), -1, AGE_WINDOW_END);
    step(4);
    drain_pulses = 1;
    drain_mode   = DRAIN_PULSE;
    wait_lookups_done();
    reached("lookup past the address allocation pointer at a full queue", count_beyond > beyond_before);
    drain_mode = DRAIN_ALWAYS;
    drain_all();

    // Commit sent before either half
    base = plan_next;
    commit_request = base + 3;
    step(5);
    for (int index = 0; index < 3; index++)
      void'(add_store(LINE_BASE ^ 46'h5, stimulus.mask(), stimulus.line()));
    wait_head(base + 3);

    // Data half two edges ahead into a reused entry with a narrower mask
    line   = LINE_BASE ^ 46'h6;
    first  = add_store(line, vsq_random::byte_range(0, 7), stimulus.line());
    second = add_store(line, vsq_random::byte_range(0, 31), stimulus.line());
    drain_all();
    for (int index = 0; index < ENTRIES - 2; index++) begin
      void'(add_store(stimulus.store_line(), stimulus.mask(), stimulus.line()));
      if (plan_next - reference.head >= ENTRIES - 4)
        drain_all();
    end
    drain_all();
    third  = add_store(line, '1, stimulus.line(), 2, 0);
    fourth = add_store(line, vsq_random::byte_range(32, 63), stimulus.line(), 2, 0);
    if (third != first + ENTRIES || fourth != second + ENTRIES)
      fail("reused entries not reached");
    wait_stores_in();
    reached("data halves two edges ahead of their addresses into reused entries",
            address_edges[third] - data_edges[third] >= 2 && address_edges[fourth] - data_edges[fourth] >= 2);
    add_lookup(line, '1, 0);
    add_lookup(line, vsq_random::byte_range(8, 15), 0);
    add_lookup(line, vsq_random::byte_range(28, 35), 0);
    wait_lookups_done();
    drain_all();

    // Circular window across both generation changes
    for (int lap = 0; lap < 2; lap++) begin
      fill_to_index(lap == 0 ? ENTRIES - 2 : 2 * ENTRIES - 2);
      line   = LINE_BASE ^ 46'h7;
      first  = add_store(line, vsq_random::column_mask(0, 1), stimulus.line());
      second = add_store(line, vsq_random::column_mask(0, 0), stimulus.line());
      third  = add_store(line, vsq_random::column_mask(0, 0), stimulus.line());
      fourth = add_store(line, vsq_random::byte_range(0, 3), stimulus.line());
      wait_stores_in();
      reached($sformatf("window across the generation change at pointer %h", vsq_ref::pointer(third)),
              vsq_ref::pointer(second) == {lap[0], 6'(ENTRIES - 1)} && vsq_ref::pointer(third) == {~lap[0], 6'd0});
      add_lookup(line, vsq_random::column_mask(0, 0), 0, AGE_FIXED, third);
      add_lookup(line, vsq_random::column_mask(0, 0), 0, AGE_FIXED, fourth);
      add_lookup(line, vsq_random::byte_range(0, 3), 0);
      add_lookup(line, vsq_random::column_mask(0, 0), 1);
      add_lookup(line, vsq_random::column_mask(1, 1), 0);
      add_lookup(line, vsq_random::column_mask(1, 1), 0, AGE_FIXED, second);
      add_lookup(line, vsq_random::column_mask(0, 1), 0, AGE_FIXED, first);
      wait_lookups_done();
      for (int index = 0; index < 12; index++)
        add_lookup(line, vsq_random::column_mask(0, 1), -1);
      commit_request = plan_next;
      wait_lookups_done();
      drain_all();
    end

    // L1 valid alternating on back-to-back lookups
    line = LINE_BASE ^ 46'h8;
    for (int index = 0; index < 16; index++)
      add_lookup(line ^ line_addr_t'(index << 8), stimulus.mask(), index % 2, AGE_ALL, 0,
                 (index % 2) ? L1_MISS : L1_HIT);
    wait_lookups_done();
    held = add_store(line, vsq_random::column_mask(0, 0), stimulus.line());
    wait_stores_in();
    for (int index = 0; index < 8; index++)
      add_lookup(line, vsq_random::column_mask(0, 0), 0, AGE_ALL, 0, (index % 2) ? L1_MISS : L1_HIT);
    for (int index = 0; index < 8; index++)
      add_lookup(line, vsq_random::column_mask(0, 1), index % 2, AGE_ALL, 0, (index % 2) ? L1_MISS : L1_HIT);
    wait_lookups_done();
    drain_all();

    // Stale line past the address allocation pointer
    // Entry 13 keeps a drained store of the lookup's line while the pointer
    // stands between indexes 6 and 13 of the next generation. The lookups
    // replay by their age alone, so they must leave every read slot to the
    // drain, which then moves one line per edge.
    line = LINE_BASE ^ 46'h9;
    fill_to_index(13);
    held = add_store(line, vsq_random::column_mask(2, 5), stimulus.line());
    drain_all();
    fill_to_index(20);
    drain_mode = DRAIN_NEVER;
    base = plan_next;
    for (int index = 0; index < 36; index++)
      void'(add_store(stimulus.store_line(), stimulus.mask(), stimulus.line()));
    commit_request = plan_next;
    wait_stores_in();
    reached("entry 13 stale with the address pointer at index 8 of the next generation",
            vsq_ref::pointer(held) == 7'd13 && vsq_ref::pointer(reference.address_next) == {1'b1, 6'd8});
    for (int index = 0; index < 64; index++)
      add_lookup(line, vsq_random::column_mask(3, 3), 1, AGE_FIXED, base + 42);
    step(6);

    guard_before = count_guard_cycles;
    drain_first  = -1;
    drain_last   = -1;
    drained      = 0;
    waited       = 0;
    drain_mode   = DRAIN_ALWAYS;
    while (drained < 36 && waited < 400) begin
      step(1);
      waited++;
      if (drain_fired) begin
        if (drain_first < 0)
          drain_first = cycle;
        drain_last = cycle;
        drained++;
      end
    end
    if (drained < 36 || drain_last - drain_first > 36)
      fail($sformatf("36 lines drained over %0d edges beside lookups that read no store", drain_last - drain_first + 1));
    if (count_guard_cycles != guard_before)
      fail("starvation guard acted beside lookups that read no store");
    reached("lookups past the address pointer throughout the drain", lookup_queue.size() > 0);
    wait_lookups_done();
    drain_all();

    reached("replay for a column needing two stores", count_two_stores > 0);
    reached("replay for a winner without data", count_no_data > 0);
    reached("replay for an L1 miss", count_l1_replays > 0);

    pointer_cases();
  endtask

  // ==========================================================================
  // Commit and flush pointers at and behind the retire head
  // ==========================================================================

  task automatic pointer_cases();
    longint base;
    longint drained;
    longint filled;
    longint committed;
    longint behind;
    string  name;
    string  request;

    // Commit and flush naming the store drained at their edge
    name = "commit and flush naming the store drained at their edge";
    fill_to_index(30);
    drain_mode = DRAIN_NEVER;
    base = plan_next;
    for (int index = 0; index < 6; index++)
      void'(add_store(LINE_BASE ^ 46'h21, stimulus.mask(), stimulus.line()));
    commit_request = base + 4;
    wait_stores_in();
    pointers_at_drain(base, base, drained);
    reached(name, drained == base && reference.commit_next == base + 4 && reference.allocated() == base + 4);
    check_errors(name, 2'b11);
    queue_goes_on(name);

    // Commit alone
    name = "commit naming the store drained at its edge";
    drain_mode = DRAIN_NEVER;
    base = plan_next;
    for (int index = 0; index < 8; index++)
      void'(add_store(LINE_BASE ^ 46'h22, stimulus.mask(), stimulus.line()));
    commit_request = base + 4;
    wait_stores_in();
    pointers_at_drain(base, -1, drained);
    reached(name, drained == base && reference.commit_next == base + 4 && reference.allocated() == base + 8);
    check_errors(name, 2'b01);
    queue_goes_on(name);

    // Flush alone, commit pointer ahead of allocation
    name = "flush naming the store drained at its edge";
    drain_mode = DRAIN_NEVER;
    base = plan_next;
    for (int index = 0; index < 6; index++)
      void'(add_store(LINE_BASE ^ 46'h23, stimulus.mask(), stimulus.line()));
    commit_request = base + 10;
    wait_stores_in();
    pointers_at_drain(-1, base, drained);
    reached(name, drained == base && reference.commit_next == base + 10 && reference.allocated() == base + 6);
    check_errors(name, 2'b10);
    queue_goes_on(name);

    // Generation change at the drained store
    // The store at index ENTRIES-1 drains while the commit pointer lies
    // ENTRIES places after it, at the same index in the other generation.
    // The third kind commits to ENTRIES places after the head that follows
    // the handshake, which is ENTRIES+1 places after the head before it, and
    // flushes behind that commit.
    for (int lap = 0; lap < 2; lap++) begin
      for (int kind = 0; kind < 3; kind++) begin
        fill_to_index(lap * ENTRIES + ENTRIES - 1);
        drain_mode = DRAIN_NEVER;
        base      = plan_next;
        filled    = (kind == 2) ? 21 : ENTRIES;
        committed = (kind == 2) ? base + ENTRIES + 1 : base + ENTRIES;
        for (int index = 0; index < filled; index++)
          void'(add_store(LINE_BASE ^ 46'h24, stimulus.mask(), stimulus.line()));
        commit_request = (kind == 2) ? base + 10 : base + ENTRIES;
        wait_stores_in();
        case (kind)
          0: begin
            name = $sformatf("commit naming the store drained at index %0d of generation %0d", ENTRIES - 1, lap);
            pointers_at_drain(base, -1, drained);
          end
          1: begin
            name = $sformatf("flush naming the store drained at index %0d of generation %0d", ENTRIES - 1, lap);
            pointers_at_drain(-1, base, drained);
          end
          default: begin
            name = $sformatf("commit to %0d places after the store drained at index %0d of generation %0d",
                             ENTRIES + 1, ENTRIES - 1, lap);
            pointers_at_drain(base + ENTRIES + 1, base + 5, drained);
          end
        endcase
        reached(name, drained == base && vsq_ref::pointer(base) == {lap[0], 6'(ENTRIES - 1)} &&
                      reference.commit_next == committed && reference.allocated() == base + filled);
        check_errors(name, (kind == 0) ? 2'b01 : 2'b10);
        queue_goes_on(name);
      end
    end

    // Pointers several places behind the head, at an edge without a drain
    // In the first layout the pointer and the head lie at indexes 5 and 20
    // of generation 0, and the commit pointer at index 10 of generation 1.
    // In the second the head lies at index 3 of generation 1, the pointer at
    // index 45 of generation 0 and the commit pointer at index 46 of
    // generation 1. Allocation ends before the commit pointer.
    for (int layout = 0; layout < 2; layout++) begin
      for (int kind = 0; kind < 2; kind++) begin
        request = "commit";
        if (kind == 1)
          request = "flush";
        name = $sformatf("%s %0d places behind the head in layout %0d", request, (layout == 0) ? 15 : 6, layout);
        fill_to_index((layout == 0) ? 20 : ENTRIES + 3);
        drain_mode = DRAIN_NEVER;
        base      = plan_next;
        filled    = (layout == 0) ? 31 : 40;
        committed = base + ((layout == 0) ? 38 : 43);
        behind    = base - ((layout == 0) ? 15 : 6);
        for (int index = 0; index < filled; index++)
          void'(add_store(LINE_BASE ^ 46'h25, stimulus.mask(), stimulus.line()));
        commit_request = committed;
        wait_stores_in();
        if (kind == 0)
          commit_request = behind;
        else
          flush_request = behind;
        step(6);
        reached(name, reference.head == base && reference.commit_next == committed &&
                      reference.allocated() == base + filled &&
                      vsq_ref::pointer(behind) == ((layout == 0) ? 7'h05 : 7'h2d) &&
                      vsq_ref::pointer(committed) == ((layout == 0) ? 7'h4a : 7'h6e));
        check_errors(name, (kind == 0) ? 2'b01 : 2'b10);
        queue_goes_on(name);
      end
    end
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  task automatic test_random();
    traffic_random();
    power_on();
    step(8000);
  endtask

  // ==========================================================================
  // Drain backpressure
  // ==========================================================================

  task automatic test_drain();
    traffic_random();
    flush_rate = 0;
    power_on();

    // Random ready
    drain_rate = 50;
    step(800);

    // Patterns of ready
    drain_pattern       = '{1'b1, 1'b1, 1'b0};
    drain_pattern_index = 0;
    drain_mode          = DRAIN_PATTERN;
    step(800);
    drain_pattern = '{1'b1, 1'b0, 1'b0, 1'b0};
    step(500);
    drain_pattern = '{1'b1, 1'b0};
    step(400);
    drain_pattern = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1};
    step(400);

    // Ready low after each handshake, one line, lookups every cycle
    traffic      = TRAFFIC_LINE;
    traffic_line = LINE_BASE ^ 46'h33;
    lookup_rate  = 100;
    l1_rate      = 100;
    drain_mode   = DRAIN_HOLD;
    drain_hold   = 0;
    step(2000);
    reached("lookup forwarding from the line held on the drain port", count_presented_forwards > 0);
  endtask

  // ==========================================================================
  // Flush
  // ==========================================================================

  // A half waits at a full queue with ready low while the flush removes it.
  task automatic flush_waiting_half(bit data_channel);
    longint base;
    longint held;
    drain_all();
    drain_mode = DRAIN_NEVER;
    base = plan_next;
    for (int index = 0; index < ENTRIES; index++)
      void'(add_store(LINE_BASE ^ 46'h77, stimulus.mask(), stimulus.line()));
    wait_stores_in();
    commit_request = base + 30;
    step(2);
    held = add_store(LINE_BASE ^ 46'h77, '1, stimulus.line(), data_channel ? NEVER : 0, data_channel ? 0 : NEVER);
    step(6);
    if (data_channel)
      reached("data half waiting with st_data_ready low", st_data_valid === 1'b1 && st_data_ready === 1'b0);
    else
      reached("address half waiting with st_addr_ready low", st_addr_valid === 1'b1 && st_addr_ready === 1'b0);
    flush_request = base + 35;
    step(3);
    if (plan.exists(held))
      fail("flushed store still in the plan");
    if ((data_channel ? st_data_valid : st_addr_valid) !== 1'b0)
      fail("flushed half not withdrawn");
    step(6);
    for (int index = 0; index < 8; index++)
      void'(add_store(LINE_BASE ^ 46'h77, stimulus.mask(), stimulus.line()));
    drain_mode = DRAIN_ALWAYS;
    drain_all();
  endtask

  task automatic test_flush();
    longint     held;
    longint     again;
    line_addr_t line;

    power_on();
    wait_core_ready();
    flush_waiting_half(0);
    flush_waiting_half(1);

    // Entry allocated by its data half alone, flushed, then reused
    line = LINE_BASE ^ 46'h78;
    held = add_store(line, vsq_random::column_mask(0, 0), stimulus.line(), NEVER, 0);
    wait_data(held);
    step(2);
    flush_request = held;
    step(4);
    again = add_store(line, vsq_random::column_mask(0, 0), stimulus.line(), 0, NEVER);
    if (again != held)
      fail("flushed entry not reused");
    wait_address(again);
    step(2);
    add_lookup(line, vsq_random::column_mask(0, 0), 1);
    wait_lookups_done();
    plan[again].data_cycle = cycle + 2;
    wait_stores_in();
    add_lookup(line, vsq_random::column_mask(0, 0), 0);
    wait_lookups_done();
    drain_all();

    // Random traffic with frequent flushes
    traffic_random();
    flush_rate = 10;
    step(3000);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic check_counters();
    apb_expect(REG_STORES,   '1, 32'(reference.count_stores));
    apb_expect(REG_LOOKUPS,  '1, 32'(reference.count_lookups));
    apb_expect(REG_FORWARDS, '1, 32'(reference.count_forwards));
    apb_expect(REG_REPLAYS,  '1, 32'(reference.count_replays));
  endtask

  // The queue was full of complete stores when the reset came, so a data-valid
  // bit left over from before it would forward old data here.
  task automatic stale_entry_check();
    longint     held;
    line_addr_t line;
    traffic_off();
    lookup_queue.delete();
    drain_mode = DRAIN_ALWAYS;
    wait_core_ready();
    wait_lookups_done();
    drain_all();
    line = stimulus.store_line();
    held = add_store(line, '1, stimulus.line(), 0, NEVER);
    wait_address(held);
    step(2);
    add_lookup(line, '1, 1);
    add_lookup(line, vsq_random::column_mask(7, 7), 1);
    wait_lookups_done();
    plan[held].data_cycle = cycle + 2;
    wait_stores_in();
    add_lookup(line, '1, 0);
    wait_lookups_done();
    drain_all();
    traffic_random();
  endtask

  task automatic test_reset_core();
    int interval_before;
    int interval_after;

    power_on();
    wait_core_ready();
    apb_write(REG_STARVE, 5);
    apb_expect(REG_STARVE, 32'hff, 5);
    measure_guard(interval_before);

    traffic_random();
    for (int pulse = 0; pulse < 6; pulse++) begin
      step(250);
      if (pulse == 3) begin
        fork
          core_reset(160, 0.0625 + 0.15 * pulse, 0.8);
          begin
            logic [31:0] value;
            logic        error;
            step(6);
            apb_write(REG_STARVE, 11);
            apb_write(REG_CTRL, 1);
            apb_expect(REG_STATUS, 32'hc, 32'h4);
            apb_transfer(1'b0, REG_LOOKUPS, '0, value, error);
            if (error !== 1'b1 || value !== '0)
              fail($sformatf("LOOKUPS read during a core reset gives %h with pslverr %b", value, error));
          end
        join
      end else if (pulse == 5) begin
        drain_mode = DRAIN_NEVER;
        step(120);
        core_reset(8, 0.0625 + 0.15 * pulse, 0.2);
        stale_entry_check();
      end else begin
        core_reset(6 + pulse, 0.0625 + 0.15 * pulse, 0.93 - 0.15 * pulse);
      end
    end
    step(400);
    traffic_off();
    wait_lookups_done();
    drain_all();
    step(10);
    apb_expect(REG_STARVE, 32'hff, 11);
    apb_expect(REG_CTRL, 32'h1, 1);
    apb_expect(REG_STATUS, 32'hc, 32'h8);
    apb_expect(REG_ERROR, 32'h7, 0);
    check_counters();
    measure_guard(interval_after);
    if (interval_after - interval_before != 11 - 5)
      fail($sformatf("guard interval %0d after the core reset against %0d at STARVE 5: threshold in use is not 11",
                     interval_after, interval_before));

    // Core reset ending while the APB domain is still in reset
    traffic_random();
    step(100);
    fork
      begin
        @(posedge apb_clk);
        #(APB_PERIOD_NS * 0.3);
        apb_rst_n = 1'b0;
        repeat (30) @(posedge apb_clk);
        #(APB_PERIOD_NS * 0.6);
        apb_rst_n = 1'b1;
      end
      begin
        step(20);
        core_reset(12, 0.4, 0.5);
        config_hold = 1;
        wait (apb_rst_n);
        config_hold = 0;
      end
    join
    starve_setting = STARVE_DEFAULT;
    wait_core_ready();
    step(300);
    traffic_off();
    wait_lookups_done();
    drain_all();
    apb_expect(REG_STARVE, 32'hff, STARVE_DEFAULT);
    check_counters();
  endtask

  // The APB master is offering a transfer when the reset comes, and starts a
  // new one on the first edge after the reset ends.
  task automatic apb_reset_case(int cycles, real assert_phase, real release_phase);
    int          waited;
    logic [31:0] value;
    @(posedge apb_clk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= REG_STARVE;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    #(APB_PERIOD_NS * assert_phase);
    apb_rst_n = 1'b0;
    repeat (cycles) @(posedge apb_clk);
    #(APB_PERIOD_NS * release_phase);
    apb_rst_n = 1'b1;
    @(posedge apb_clk);
    apb_penable <= 1'b0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_LIMIT);
    if (apb_pready !== 1'b1)
      fail("apb_pready not within bound after an APB reset");
    value = apb_prdata;
    if (apb_pslverr !== 1'b0 || value !== 32'(STARVE_DEFAULT))
      fail($sformatf("STARVE after an APB reset reads %h with pslverr %b, expected default %h", value, apb_pslverr,
                     32'(STARVE_DEFAULT)));
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic test_reset_apb();
    int interval_before;
    int interval_after;

    power_on();
    wait_core_ready();
    apb_write(REG_STARVE, 5);
    measure_guard(interval_before);

    traffic_random();
    for (int pulse = 0; pulse < 4; pulse++) begin
      step(200);
      apb_write(REG_STARVE, 7 + pulse);
      apb_write(REG_CTRL, 1);
      apb_reset_case(3 + pulse, 0.15 + 0.2 * pulse, 0.85 - 0.2 * pulse);
      starve_setting = STARVE_DEFAULT;
      apb_expect(REG_CTRL, 32'h1, 0);
    end
    step(200);
    traffic_off();
    wait_lookups_done();
    drain_all();
    apb_expect(REG_STARVE, '1, STARVE_DEFAULT);
    check_counters();
    measure_guard(interval_after);
    if (interval_after - interval_before != STARVE_DEFAULT - 5)
      fail($sformatf("guard interval %0d after the APB reset against %0d at STARVE 5: threshold in use is not %0d",
                     interval_after, interval_before, STARVE_DEFAULT));
  endtask

  // ==========================================================================
  // Core reset in scan capture
  // ==========================================================================

  // apb_clk stops low while this is set, so that only clk pulses in capture.
  bit apb_clock_hold = 0;

  task automatic enter_capture();
    apb_clock_hold = 1;
    wait (apb_clk === 1'b0);
    step(1);
    test_mode = 1'b1;
    step(2);
  endtask

  // The control values cross to the core again only once apb_clk runs, so
  // the readies stay low until the bench is back in functional mode.
  task automatic leave_capture();
    test_mode      = 1'b0;
    apb_clock_hold = 0;
  endtask

  // In test_mode rst_n resets the core logic at the next edge. A half
  // accepted at edge k, with rst_n falling before k+1, is therefore still
  // registered in the store port when k+1 resets the queue. Functional mode
  // never allows this, because its readies fall early enough for the last
  // accepted half to reach the queue before the reset. The reset must
  // discard that half with the rest of the queue.
  task automatic capture_reset_case(string name, bit address_half, bit data_half);
    longint held;
    int     waited;
    bit     at_edge;

    // Uncommitted stores across the reset
    traffic_off();
    drain_mode = DRAIN_ALWAYS;
    wait_core_ready();
    wait_lookups_done();
    drain_all();
    for (int index = 0; index < 6; index++)
      void'(add_store(stimulus.store_line(), stimulus.mask(), stimulus.line()));
    wait_stores_in();

    // Halves accepted at edge k
    enter_capture();
    held = add_store(stimulus.store_line(), stimulus.mask(), stimulus.line(),
                     address_half ? 0 : NEVER, data_half ? 0 : NEVER);
    waited = 0;
    while (((address_half && reference.address_next <= held) || (data_half && reference.data_next <= held)) &&
           waited < 20) begin
      step(1);
      waited++;
    end
    at_edge = waited < 20 &&
              reference.address_next == held + longint'(address_half) &&
              reference.data_next == held + longint'(data_half);
    if (at_edge && address_half)
      at_edge = address_edges[held] == cycle;
    if (at_edge && data_half)
      at_edge = data_edges[held] == cycle;
    reached($sformatf("%s of store %0d accepted alone at the edge before rst_n falls in capture", name, held),
            at_edge);

    // Reset after edge k
    // The fill is queued before rst_n rises, so that its halves are offered
    // from the first edge after the reset.
    rst_n = 1'b0;
    step(5);
    for (int index = 0; index < ENTRIES + 2; index++)
      void'(add_store(stimulus.store_line(), stimulus.mask(), stimulus.line()));
    step(1);
    rst_n = 1'b1;
    step(4);
    leave_capture();

    // Exactly ENTRIES halves per channel
    wait_core_ready();
    waited = 0;
    while ((st_addr_ready !== 1'b0 || st_data_ready !== 1'b0) && waited < 200) begin
      step(1);
      waited++;
    end
    step(8);
    if (reference.address_next != ENTRIES || reference.data_next != ENTRIES ||
        st_addr_ready !== 1'b0 || st_data_ready !== 1'b0)
      fail($sformatf("%s: %0d address and %0d data halves taken after the reset, readies %b and %b, expected %0d of each and both low",
                     name, reference.address_next, reference.data_next, st_addr_ready, st_data_ready, ENTRIES));

    // Lookups at both queue ends
    add_lookup(plan[0].line_addr, plan[0].byte_mask);
    add_lookup(plan[ENTRIES - 1].line_addr, plan[ENTRIES - 1].byte_mask);
    wait_lookups_done();

    // Commit and drain
    commit_request = ENTRIES;
    drain_all();
  endtask

  task automatic test_reset_capture();
    power_on();
    wait_core_ready();

    // Functional traffic
    traffic_random();
    step(300);

    capture_reset_case("address half", 1'b1, 1'b0);
    capture_reset_case("data half", 1'b0, 1'b1);
    capture_reset_case("address and data halves", 1'b1, 1'b1);

    // Registers after the last reset
    apb_expect(REG_STATUS, 32'hc, 32'h8);
    apb_expect(REG_ERROR, 32'h7, 32'(reference.error_bits()));
    check_counters();
  endtask

  // ==========================================================================
  // STARVE reset value
  // ==========================================================================

  // A new STARVE value reaches the core domain within 16 APB cycles, so each
  // measurement starts after that bound. The stream of measure_guard waits
  // STARVE + 2 edges for each event.
  task automatic expect_guard_waits(string name, int starve);
    int interval;
    repeat (16) @(posedge apb_clk);
    measure_guard(interval);
    if (interval != starve + 3 || guard_waits != starve + 2)
      fail($sformatf("%s: starvation guard fires after %0d waiting edges (interval %0d), expected %0d (interval %0d)",
                     name, guard_waits, interval, starve + 2, starve + 3));
  endtask

  // Core reset alone in random traffic. The core copy of STARVE is not seen
  // at the ports until the control values have replaced it, so the build
  // with the core copy checker requires one more window judged after it.
  task automatic starve_core_reset(string name, bit starve_check);
    int reloads;
    traffic_random();
    step(300);
    reloads = vsq_starve::reloads;
    core_reset(10, 0.3, 0.6);
    wait_core_ready();
    if (starve_check && vsq_starve::reloads == reloads)
      fail($sformatf("%s: core copy of STARVE not judged between the core reset and the control values", name));
    step(300);
    traffic_off();
    wait_lookups_done();
    drain_all();
  endtask

  task automatic test_starve_reset();
    bit starve_check;

    starve_check = $test$plusargs("starve_check");
    power_on();
    wait_core_ready();

    // After both resets
    apb_expect(REG_STARVE, '1, STARVE_DEFAULT);
    expect_guard_waits("STARVE at its reset value", STARVE_DEFAULT);

    // Core reset alone, STARVE left at its reset value
    starve_core_reset("core reset with STARVE at its reset value", starve_check);
    apb_expect(REG_STARVE, '1, STARVE_DEFAULT);
    apb_expect(REG_STATUS, 32'hc, 32'h8);
    expect_guard_waits("STARVE at its reset value after a core reset", STARVE_DEFAULT);

    // Written value, then a core reset that must not keep the core copy
    apb_write(REG_STARVE, 16);
    apb_expect(REG_STARVE, '1, 16);
    expect_guard_waits("STARVE written to 16", 16);
    starve_core_reset("core reset with STARVE written to 16", starve_check);
    apb_expect(REG_STARVE, '1, 16);
    expect_guard_waits("STARVE written to 16 after a core reset", 16);

    // APB reset alone
    @(posedge apb_clk);
    #(APB_PERIOD_NS * 0.3);
    apb_rst_n = 1'b0;
    repeat (6) @(posedge apb_clk);
    #(APB_PERIOD_NS * 0.6);
    apb_rst_n = 1'b1;
    starve_setting = STARVE_DEFAULT;
    apb_expect(REG_STARVE, '1, STARVE_DEFAULT);
    expect_guard_waits("STARVE at its reset value after an APB reset", STARVE_DEFAULT);

    $display("INFO core copy of STARVE judged in %0d windows, %0d after a core reset in traffic",
             vsq_starve::seen, vsq_starve::reloads);
    if (starve_check && vsq_starve::reloads < 2)
      fail($sformatf("core copy of STARVE judged after %0d core resets in traffic, expected 2", vsq_starve::reloads));
  endtask

  // ==========================================================================
  // Starvation guard restart
  // ==========================================================================

  // Complete stores on one line, not yet committed, so that every lookup of
  // the line forwards and takes a read slot
  task automatic guard_batch();
    traffic      = TRAFFIC_GUARD;
    traffic_line = LINE_BASE ^ 46'h77;
    drain_mode   = DRAIN_ALWAYS;
    lookup_rate  = 100;
    l1_rate      = 100;
    for (int index = 0; index < 40; index++)
      void'(add_store(traffic_line, '1, stimulus.line()));
    wait_stores_in();
  endtask

  // Commits the batch at edge c and opens the model window at c+2, the first
  // edge at which the drain can read the head
  task automatic guard_commit(output longint commit_edge);
    longint previous;
    int     waited;
    previous       = last_commit_edge;
    commit_request = plan_next;
    waited         = 0;
    while (last_commit_edge == previous && waited < 20) begin
      step(1);
      waited++;
    end
    if (last_commit_edge == previous)
      fail("guard case: commit not sampled");
    commit_edge       = last_commit_edge;
    guard_expected.delete();
    guard_edges.delete();
    guard_window_from = commit_edge + 2;
    guard_window      = 1;
  endtask

  function automatic string edge_list(longint edges[$]);
    string result;
    result = "";
    foreach (edges[index])
      result = {result, $sformatf(" %0d", edges[index])};
    return (edges.size() == 0) ? " none" : result;
  endfunction

  // Stops the lookups once the design and the model have each shown a guard
  // event, and compares every edge of the window at which ld_ready was low
  // with the model
  task automatic guard_close(string name);
    int  waited;
    bit  same;
    waited = 0;
    while ((guard_edges.size() == 0 || guard_expected.size() == 0) && waited < 200) begin
      step(1);
      waited++;
    end
    lookup_auto = 0;
    step(8);
    guard_window = 0;
    same = guard_edges.size() == guard_expected.size();
    foreach (guard_expected[index])
      if (same && guard_edges[index] != guard_expected[index])
        same = 0;
    if (!same)
      fail($sformatf("%s: ld_ready low for the guard at edges%s, expected%s", name, edge_list(guard_edges),
                     edge_list(guard_expected)));
    else
      $display("INFO %s: ld_ready low for the guard at edges%s", name, edge_list(guard_expected));
  endtask

  task automatic guard_restart(int starve);
    longint      commit_edge;
    longint      read_edge;
    longint      lookups_before;
    logic [31:0] guard_before;
    int          waited;
    string       name;

    apb_write(REG_STARVE, starve);
    repeat (16) @(posedge apb_clk);
    traffic_off();
    wait_lookups_done();
    drain_all();
    apb_read(REG_GUARD, guard_before);

    // One store waits STARVE - 1 edges and is read, then the next store waits
    // STARVE edges of its own before the guard fires
    name = $sformatf("STARVE %0d, restart at a read slot", starve);
    guard_batch();
    guard_commit(commit_edge);
    step(2);
    lookups_before = count_lookups;
    for (int index = 0; index < starve - 1; index++)
      add_lookup(traffic_line, '1, -1, AGE_ALL, 0, L1_HIT);
    waited = 0;
    while (count_lookups < lookups_before + starve - 1 && waited < 100) begin
      step(1);
      waited++;
    end
    lookup_auto = 1;
    read_edge   = cycle + 3;
    step(2);
    reached($sformatf("%s: %0d waiting edges before the read slot", name, starve - 1),
            reference.guard_count == starve - 1);
    guard_close(name);
    reached($sformatf("%s: guard event at read slot + STARVE + 1", name),
            guard_expected.size() > 0 && guard_expected[0] == read_edge + starve + 1);
    step(4);
    apb_expect(REG_GUARD, '1, guard_before + 32'(guard_expected.size()));
    drain_all();

    // Core reset while a store waits, with the lookups still running
    if (starve >= 8) begin
      name = $sformatf("STARVE %0d, core reset in mid-wait", starve);
      guard_batch();
      lookup_auto = 1;
      step(4);
      guard_commit(commit_edge);
      waited = 0;
      while (reference.guard_count < starve / 2 && waited < 100) begin
        step(1);
        waited++;
      end
      reached($sformatf("%s: %0d waiting edges at the reset", name, reference.guard_count),
              reference.guard_count > 0 && reference.guard_count < starve - 4 &&
              guard_edges.size() == 0 && guard_expected.size() == 0);
      core_reset(10, 0.3, 0.6);
      guard_window = 0;
      lookup_auto  = 0;
    end else begin
      core_reset(10, 0.3, 0.6);
    end
    wait_core_ready();

    // The first store after the reset waits exactly STARVE edges, with every
    // read slot taken from the edge at which it can first be read
    name = $sformatf("STARVE %0d, first wait after a core reset", starve);
    guard_batch();
    lookup_auto = 1;
    step(4);
    guard_commit(commit_edge);
    guard_close(name);
    reached($sformatf("%s: guard event at commit + STARVE + 2", name),
            guard_expected.size() > 0 && guard_expected[0] == commit_edge + starve + 2);
    step(4);
    apb_expect(REG_GUARD, '1, 32'(guard_expected.size()));
    drain_all();
  endtask

  task automatic test_guard_restart();
    power_on();
    wait_core_ready();
    guard_restart(1);
    guard_restart(2);
    guard_restart(32);
    apb_write(REG_STARVE, STARVE_DEFAULT);
  endtask

  // ==========================================================================
  // Drain read slot beside lookups without data
  // ==========================================================================

  // Store 0 takes both halves at edge a and store 1 its address half alone at
  // a+1. From a+2 a lookup of store 1's line comes at every edge, and its only
  // winner has no data, so it replays and reads no macro. Store 0 is committed
  // at c = a+5 and must drain by c+16 without a guard event.
  task automatic read_slot_case(int starve);
    longint      first;
    longint      second;
    longint      start_edge;
    longint      commit_edge;
    longint      drain_edge;
    longint      low_before;
    longint      low_edges[$];
    logic [31:0] guard_before;
    logic [31:0] guard_after;
    line_addr_t  line;
    string       name;

    name = $sformatf("STARVE %0d, lookups without data beside the drain", starve);
    traffic_off();
    drain_mode = DRAIN_ALWAYS;
    wait_lookups_done();
    fill_to_index(0);
    apb_write(REG_STARVE, starve);
    repeat (16) @(posedge apb_clk);
    apb_read(REG_GUARD, guard_before);
    step(1);

    // Store 0 at a, store 1 at a+1 without its data half
    line       = LINE_BASE ^ 46'h41;
    first      = add_store(line, '1, stimulus.line());
    second     = add_store(line ^ 46'h3, '1, stimulus.line(), 1, NEVER);
    start_edge = cycle + 2;
    low_before = guard_edges.size();
    step(2);

    // Lookups from a+2 with age pointer 2, commit to pointer 1 at a+5
    for (int index = 0; index < 80; index++)
      add_lookup(line ^ 46'h3, '1, 1, AGE_FIXED, first + 2);
    step(3);
    commit_request = first + 1;
    commit_edge    = start_edge + 5;

    drain_edge = -1;
    while (cycle < commit_edge + 40) begin
      step(1);
      if (drain_fired && drain_edge < 0)
        drain_edge = cycle;
    end
    reached($sformatf("%s: stores at pointers %h and %h, halves at edges %0d, %0d and %0d", name,
                      vsq_ref::pointer(first), vsq_ref::pointer(second), address_edges[first] - start_edge,
                      data_edges[first] - start_edge, address_edges[second] - start_edge),
            vsq_ref::pointer(first) == 7'd0 && address_edges[first] == start_edge &&
            data_edges[first] == start_edge && address_edges[second] == start_edge + 1 &&
            !data_edges.exists(second));
    reached($sformatf("%s: commit at a+5 and lookups from a+2", name),
            last_commit_edge == commit_edge && lookup_seen.exists(start_edge + 2) &&
            !lookup_seen.exists(start_edge + 1) && lookup_queue.size() > 0);
    if (drain_edge < 0 || drain_edge > commit_edge + 16)
      fail($sformatf("%s: store at pointer %h eligible at edge %0d and presented %s, expected by edge %0d", name,
                     vsq_ref::pointer(first), commit_edge,
                     (drain_edge < 0) ? "not within 40 edges" : $sformatf("at edge %0d", drain_edge),
                     commit_edge + 16));
    else
      $display("INFO %s: store at pointer %h presented %0d edges after its commit", name, vsq_ref::pointer(first),
               drain_edge - commit_edge);

    wait_lookups_done();
    for (int index = int'(low_before); index < guard_edges.size(); index++)
      low_edges.push_back(guard_edges[index] - start_edge);
    if (low_edges.size() > 0)
      fail($sformatf("%s: ld_ready low at edges a+N for N =%s", name, edge_list(low_edges)));
    apb_read(REG_GUARD, guard_after);
    if (guard_after !== guard_before)
      fail($sformatf("%s: GUARD %0d after the lookups, %0d before", name, guard_after, guard_before));

    // Data half of store 1, then both drain
    plan[second].data_cycle = cycle + 2;
    drain_all();
  endtask

  task automatic test_read_slot();
    power_on();
    wait_core_ready();
    read_slot_case(0);
    read_slot_case(6);
    apb_write(REG_STARVE, STARVE_DEFAULT);
  endtask

  // ==========================================================================
  // Drain read slot beside data halves of older stores
  // ==========================================================================

  // Stores taken by one placement of the read order case
  localparam int ORDER_STORES = 25;

  // In each placement store 0 is complete and stores 1 to 24 bring their
  // address halves alone, store 24 alone on the lookups' line. A lookup with
  // age pointer 25 comes at every edge while the data halves of stores 1 to
  // 23 arrive one per edge. Every winner is store 24, whose data half is held
  // back, so no lookup reads the macros, also not at an edge that accepts the
  // data half of an older store. Store 0 is committed at c and must drain by
  // c+16 without a guard event.
  //
  // The data-accepted term compares the data pointer with each entry's own
  // index, so the winner is placed at every entry in turn. A placement takes
  // 25 pointers, which shares no factor with 96, so the 48 placements of one
  // call put the winner at every entry, and two calls in a row at every
  // pointer of both generations.
  task automatic read_order_case(int starve, inout logic [2*ENTRIES-1:0] winners);
    longint             first;
    longint             target;
    longint             commit_edge;
    longint             drain_edge;
    longint             low_before;
    longint             low_edges[$];
    int                 beside;
    logic [ENTRIES-1:0] placed;
    logic [31:0]        guard_before;
    logic [31:0]        guard_after;
    line_addr_t         line;
    string              sweep;
    string              name;

    sweep = $sformatf("STARVE %0d, lookups beside data halves of older stores", starve);
    traffic_off();
    drain_mode = DRAIN_ALWAYS;
    wait_lookups_done();
    drain_all();
    apb_write(REG_STARVE, starve);
    repeat (16) @(posedge apb_clk);
    apb_read(REG_GUARD, guard_before);
    step(1);
    line    = LINE_BASE ^ 46'h43;
    placed  = '0;

    for (int placement = 0; placement < ENTRIES; placement++) begin

      // Store 0 complete, stores 1 to 24 without data
      first = add_store(line ^ 46'h3, '1, stimulus.line());
      for (int index = 1; index < ORDER_STORES - 1; index++)
        void'(add_store(line ^ 46'h3, stimulus.mask(), stimulus.line(), 0, NEVER));
      target = add_store(line, '1, stimulus.line(), 0, NEVER);
      name   = $sformatf("%s, winner at entry %0d of generation %0d", sweep, target % ENTRIES,
                         (target / ENTRIES) % 2);
      wait_address(target);
      step(1);
      low_before = guard_edges.size();

      // Lookups, then data halves 1 to 23, then the commit of store 0
      for (int index = 0; index < 40; index++)
        add_lookup(line, '1, 1, AGE_FIXED, target + 1);
      step(4);
      for (longint number = first + 1; number < target; number++)
        plan[number].data_cycle = cycle + 2;
      step(2);
      commit_request = first + 1;
      commit_edge    = cycle + 2;

      drain_edge = -1;
      while (cycle < commit_edge + 40) begin
        step(1);
        if (drain_fired && drain_edge < 0)
          drain_edge = cycle;
      end
      beside = 0;
      for (longint number = first + 1; number < target; number++)
        if (data_edges.exists(number) && data_edges[number] >= commit_edge &&
            data_edges[number] <= commit_edge + 16 && lookup_seen.exists(data_edges[number]))
          beside++;
      reached($sformatf("%s: commit at c = %0d, lookups and data halves at the %0d edges from c to c+16", name,
                        commit_edge, beside),
              last_commit_edge == commit_edge && beside == 17 && !data_edges.exists(target) &&
              reference.address_next == target + 1);
      if (drain_edge < 0 || drain_edge > commit_edge + 16)
        fail($sformatf("%s: store %0d eligible at edge %0d and presented %s, expected by edge %0d", name, first,
                       commit_edge, (drain_edge < 0) ? "not within 40 edges" : $sformatf("at edge %0d", drain_edge),
                       commit_edge + 16));
      else
        $display("INFO %s: store %0d presented %0d edges after its commit", name, first, drain_edge - commit_edge);

      wait_lookups_done();
      low_edges.delete();
      for (int index = int'(low_before); index < guard_edges.size(); index++)
        low_edges.push_back(guard_edges[index] - commit_edge);
      if (low_edges.size() > 0)
        fail($sformatf("%s: ld_ready low at edges c+N for N =%s", name, edge_list(low_edges)));
      placed[target % ENTRIES]        = 1'b1;
      winners[target % (2 * ENTRIES)] = 1'b1;

      plan[target].data_cycle = cycle + 2;
      drain_all();
    end

    reached($sformatf("%s: winner held back at each of the %0d entries", sweep, ENTRIES), &placed);
    apb_read(REG_GUARD, guard_after);
    if (guard_after !== guard_before)
      fail($sformatf("%s: GUARD %0d after the lookups, %0d before", sweep, guard_after, guard_before));
  endtask

  task automatic test_read_order();
    logic [2*ENTRIES-1:0] winners;
    power_on();
    wait_core_ready();
    winners = '0;
    read_order_case(0, winners);
    read_order_case(6, winners);
    reached($sformatf("read order: winner held back at each of the %0d pointers of both generations", 2 * ENTRIES),
            &winners);
    apb_write(REG_STARVE, STARVE_DEFAULT);
  endtask

  // ==========================================================================
  // Stale lines past the address allocation pointer
  // ==========================================================================

  function automatic line_addr_t stale_line(longint number);
    return LINE_BASE ^ (46'h5 << 40) ^ line_addr_t'(number);
  endfunction

  // Each store s of two laps comes on a line of its own. For the entry of
  // store s, store s-1 is complete and store s has its data half alone, so
  // the entry still holds the line of store s-48, which has drained. Lookups
  // of that line with age pointer s+1 replay by their age alone and must leave
  // the read slots to the drain, so store s-1 drains within 16 edges of its
  // commit. The first lap runs at STARVE 0 and the second at STARVE 6, one
  // lap for each generation.
  task automatic test_stale_lines();
    longint      base;
    longint      store;
    longint      commit_edge;
    longint      drain_edge;
    longint      low_before;
    longint      late[$];
    longint      starved[$];
    int          held;
    int          starve;
    logic [31:0] guard_before;
    logic [31:0] guard_after;
    string       name;

    power_on();
    wait_core_ready();
    traffic_off();
    drain_mode = DRAIN_ALWAYS;
    wait_lookups_done();
    fill_to_index(int'((plan_next + ENTRIES - 1) / ENTRIES * ENTRIES % (2 * ENTRIES)));

    // Lap of drained lines, its last store left complete
    base = plan_next;
    for (int index = 0; index < ENTRIES; index++)
      void'(add_store(stale_line(base + index), '1, stimulus.line()));
    wait_stores_in();
    commit_request = base + ENTRIES - 1;
    wait_head(base + ENTRIES - 1);

    for (int lap = 0; lap < 2; lap++) begin
      starve = lap ? 6 : 0;
      name   = $sformatf("STARVE %0d, stale lines in generation %0d", starve, vsq_ref::pointer(plan_next) >> IDX_W);
      apb_write(REG_STARVE, starve);
      repeat (16) @(posedge apb_clk);
      apb_read(REG_GUARD, guard_before);
      late.delete();
      starved.delete();
      held = 0;

      for (int index = 0; index < ENTRIES; index++) begin

        // Address half of store s-1, data half of store s
        store = add_store(stale_line(plan_next), '1, stimulus.line(), NEVER, 0);
        plan[store - 1].address_cycle = cycle + 2;
        wait_address(store - 1);
        wait_data(store);

        // Lookups, with the commit of store s-1 at the edge of the first
        for (int count = 0; count < 20; count++)
          add_lookup(stale_line(store - ENTRIES), '1, 1, AGE_FIXED, store + 1);
        commit_request = store;
        commit_edge    = cycle + 2;
        drain_edge     = -1;
        low_before     = guard_edges.size();
        while (cycle < commit_edge + 17) begin
          step(1);
          if (drain_fired && drain_edge < 0)
            drain_edge = cycle;
        end
        if (store % ENTRIES == index && last_commit_edge == commit_edge &&
            lookup_seen.exists(commit_edge) && lookup_seen.exists(commit_edge + 16) &&
            reference.address_next == store && reference.data_next == store + 1)
          held++;
        if (drain_edge < 0 || drain_edge > commit_edge + 16)
          late.push_back(index);
        wait_lookups_done();
        if (guard_edges.size() > low_before)
          starved.push_back(index);
      end

      reached($sformatf("%s: every entry stale with the address halves just before it and its data half in",
                        name), held == ENTRIES);
      if (late.size() > 0)
        fail($sformatf("%s: store before the stale entry not presented within 16 edges of its commit for entries%s",
                       name, edge_list(late)));
      if (starved.size() > 0)
        fail($sformatf("%s: ld_ready low beside the lookups for entries%s", name, edge_list(starved)));
      apb_read(REG_GUARD, guard_after);
      if (guard_after !== guard_before)
        fail($sformatf("%s: GUARD %0d after the lookups, %0d before", name, guard_after, guard_before));
    end

    plan[plan_next - 1].address_cycle = cycle + 2;
    drain_all();
    apb_write(REG_STARVE, STARVE_DEFAULT);
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic test_apb();
    logic [31:0] value;
    logic        error;
    longint      base;
    int          low;
    int          high;
    int          disabled;
    logic [11:0] unmapped[3];

    unmapped = '{12'h024, 12'h100, 12'hffc};
    power_on();
    wait_core_ready();

    // Defaults, reserved bits included
    apb_expect(REG_CTRL,     '1,     0);
    apb_expect(REG_STARVE,   '1,     STARVE_DEFAULT);
    apb_expect(REG_STATUS,   '1,     32'h8);
    apb_expect(REG_ERROR,    '1,     0);
    apb_expect(REG_STORES,   '1,     0);
    apb_expect(REG_LOOKUPS,  '1,     0);
    apb_expect(REG_FORWARDS, '1,     0);
    apb_expect(REG_REPLAYS,  '1,     0);
    apb_expect(REG_GUARD,    '1,     0);

    // Unmapped addresses
    foreach (unmapped[index]) begin
      apb_transfer(1'b0, unmapped[index], '0, value, error);
      if (error !== 1'b1 || value !== '0)
        fail($sformatf("unmapped %h reads %h with pslverr %b", unmapped[index], value, error));
      apb_transfer(1'b1, unmapped[index], '1, value, error);
      if (error !== 1'b1)
        fail($sformatf("write to unmapped %h answered with pslverr %b", unmapped[index], error));
    end

    // Read and write, reserved bits ignored
    apb_write(REG_CTRL, '1);
    apb_expect(REG_CTRL, '1, 1);
    apb_write(REG_CTRL, 0);
    apb_expect(REG_CTRL, '1, 0);
    apb_write(REG_STARVE, 32'hffff_ffa5);
    apb_expect(REG_STARVE, '1, 32'ha5);
    apb_write(REG_STARVE, STARVE_DEFAULT);
    apb_write(REG_STATUS, '1);
    apb_write(REG_STORES, '1);
    apb_expect(REG_STATUS, '1, 32'h8);
    apb_expect(REG_STORES, '1, 0);

    // Counters after traffic
    traffic_random();
    step(3000);
    traffic_off();
    wait_lookups_done();
    drain_all();
    step(20);
    check_counters();
    apb_expect(REG_GUARD, '1, 32'(count_guard_cycles));
    apb_expect(REG_ERROR, 32'h7, 0);

    // Threshold in use
    apb_write(REG_STARVE, 4);
    measure_guard(low);
    apb_write(REG_STARVE, 9);
    measure_guard(high);
    if (high - low != 5)
      fail($sformatf("guard interval %0d at STARVE 9 against %0d at STARVE 4", high, low));
    apb_write(REG_STARVE, 0);
    measure_guard(disabled);
    if (disabled != 0)
      fail("starvation guard acts with STARVE 0");
    apb_write(REG_STARVE, STARVE_DEFAULT);

    // Error flags
    drain_all();
    base = plan_next;
    commit_request = base + 3;
    step(4);
    commit_request = base + 3;
    step(12);
    apb_expect(REG_ERROR, 32'h7, 32'h0);
    commit_request = base + 1;
    step(4);
    flush_request = base + 1;
    step(12);
    apb_expect(REG_ERROR, 32'h7, 32'h3);
    if (!reference.commit_back || !reference.flush_committed)
      fail("error cases not reached");
    apb_write(REG_ERROR, 32'h1);
    apb_expect(REG_ERROR, 32'h7, 32'h2);
    apb_write(REG_ERROR, 32'h2);
    apb_expect(REG_ERROR, 32'h7, 32'h0);
    add_lookup(LINE_BASE, '1, -1, AGE_ILLEGAL);
    wait_lookups_done();
    step(12);
    if (!reference.age_range)
      fail("age range case not reached");
    apb_expect(REG_ERROR, 32'h7, 32'h4);
    apb_write(REG_ERROR, 32'h4);
    apb_expect(REG_ERROR, 32'h7, 32'h0);
    drain_all();

    // Commit and flush at one edge: the commit comes first
    base = plan_next;
    for (int index = 0; index < 6; index++)
      void'(add_store(LINE_BASE ^ 46'h66, stimulus.mask(), stimulus.line()));
    wait_stores_in();
    commit_request = base + 2;
    flush_request  = base + 3;
    step(12);
    apb_expect(REG_ERROR, 32'h7, 32'h0);
    commit_request = base + 5;
    flush_request  = base + 4;
    step(12);
    apb_expect(REG_ERROR, 32'h7, 32'h2);
    apb_write(REG_ERROR, 32'h2);
    drain_all();
  endtask

  // ==========================================================================
  // Unmapped addresses
  // ==========================================================================

  // Byte addresses of the APB space outside the nine words, read and then
  // written with a value that would change CTRL and STARVE and clear
  // ERROR.AGE_RANGE. The first few faults are listed, then their count.
  // With every_address clear, only a sample is swept to keep the directed run
  // short enough for the netlist: all of 0x000 to 0x03F, and for each word
  // offset every single bit of 11:6 set and all of them set.
  task automatic test_unmapped(bit every_address);
    logic [31:0] start_values[9];
    logic [31:0] end_values[9];
    logic [31:0] value;
    logic        error;
    logic [11:0] sweep[$];
    int          expected;
    int          addresses;
    int          wrong_reads;
    int          wrong_writes;

    power_on();
    wait_core_ready();
    traffic_off();
    wait_lookups_done();
    drain_all();

    apb_write(REG_CTRL, 1);
    apb_write(REG_STARVE, 32'h5a);
    add_lookup(LINE_BASE, '1, -1, AGE_ILLEGAL);
    wait_lookups_done();
    step(12);
    foreach (start_values[word])
      apb_read(12'(4 * word), start_values[word]);
    reached("CTRL 1, STARVE 0x5a and ERROR.AGE_RANGE set before the unmapped accesses",
            start_values[0] == 32'h1 && start_values[1] == 32'h5a && start_values[3] == 32'h4);

    // Addresses to sweep
    if (every_address) begin
      for (int address = 0; address < 4096; address++)
        sweep.push_back(12'(address));
      expected = 4087;
    end else begin
      for (int address = 0; address < 64; address++)
        sweep.push_back(12'(address));
      for (int word = 0; word < 16; word++) begin
        for (int high = 6; high < 12; high++)
          sweep.push_back(12'(1 << high) | 12'(4 * word));
        sweep.push_back(12'hfc0 | 12'(4 * word));
      end
      expected = 167;
    end

    addresses    = 0;
    wrong_reads  = 0;
    wrong_writes = 0;
    foreach (sweep[index]) begin
      if (sweep[index][1:0] == 2'b00 && sweep[index] <= REG_GUARD)
        continue;
      addresses++;
      apb_transfer(1'b0, sweep[index], '0, value, error);
      if (value !== '0 || error !== 1'b1) begin
        wrong_reads++;
        if (wrong_reads <= LISTED_FAULTS)
          fail($sformatf("unmapped %h reads %h with pslverr %b, expected 0 with pslverr 1", sweep[index], value, error));
      end
      apb_transfer(1'b1, sweep[index], 32'hffff_ffa4, value, error);
      if (error !== 1'b1) begin
        wrong_writes++;
        if (wrong_writes <= LISTED_FAULTS)
          fail($sformatf("write to unmapped %h answered with pslverr %b", sweep[index], error));
      end
    end
    $display("INFO unmapped addresses read and written %0d", addresses);
    if (addresses != expected)
      fail($sformatf("%0d unmapped addresses, expected %0d", addresses, expected));
    if (wrong_reads > 0)
      fail($sformatf("%0d of %0d unmapped reads did not return 0 with pslverr 1", wrong_reads, addresses));
    if (wrong_writes > 0)
      fail($sformatf("%0d of %0d unmapped writes did not answer with pslverr 1", wrong_writes, addresses));

    // Nothing changed
    foreach (end_values[word]) begin
      apb_read(12'(4 * word), end_values[word]);
      if (end_values[word] !== start_values[word])
        fail($sformatf("register %h reads %h after the unmapped accesses, %h before", 12'(4 * word), end_values[word],
                       start_values[word]));
    end

    apb_write(REG_ERROR, 32'h4);
    apb_write(REG_CTRL, 0);
    apb_write(REG_STARVE, STARVE_DEFAULT);
  endtask

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  task automatic test_mbist();
    bit faulty;
    int waited;

    // With a fault injected only lookups are offered, since stores would meet
    // the faulty bit after the BIST.
    faulty = $test$plusargs("mbist_stuck");
    traffic_random();
    flush_rate = 0;
    if (faulty) begin
      traffic_off();
      lookup_auto = 1;
      lookup_rate = 50;
    end
    power_on();
    waited = 0;
    while (mbist_done !== 1'b1 && waited < 30000) begin
      step(1);
      waited++;
    end
    if (mbist_done !== 1'b1)
      fail("mbist_done not seen within 30000 cycles");
    $display("INFO BIST done after %0d cycles, fail %b", waited, mbist_fail);
    if (mbist_fail !== faulty)
      fail($sformatf("mbist_fail %b, expected %b", mbist_fail, faulty));
    if (count_address != 0 || count_data != 0 || count_lookups != 0 || count_drains != 0)
      fail("functional transfer during BIST");
    repeat (4) @(posedge apb_clk);
    apb_expect(REG_STATUS, 32'h3, {30'b0, faulty, 1'b1});

    // Leave BIST
    mbist_en = 1'b0;
    step(8);
    if (mbist_done !== 1'b0)
      fail("mbist_done still high after mbist_en fell");
    if (mbist_fail !== faulty)
      fail("mbist_fail not held after mbist_en fell");
    wait_core_ready();
    step(faulty ? 200 : 1500);
  endtask

  // ==========================================================================
  // Throughput and power workloads
  // ==========================================================================

  task automatic test_stream();
    longint start_cycle;
    longint start_address;
    longint start_data;
    longint start_lookups;
    longint segments;
    longint lookups;
    real    window_ns;
    real    store_gbps;
    real    lookup_gbps;

    traffic      = TRAFFIC_STREAM;
    store_auto   = 1;
    address_rate = 100;
    data_rate    = 100;
    lookup_auto  = 1;
    lookup_rate  = 100;
    l1_rate      = 100;
    commit_mode  = COMMIT_ALL;
    drain_mode   = DRAIN_ALWAYS;
    power_on();
    wait_core_ready();
    step(300);

    start_cycle   = cycle;
    start_address = count_address;
    start_data    = count_data;
    start_lookups = count_lookups;
    step(2000);
    segments = count_address - start_address;
    if (count_data - start_data < segments)
      segments = count_data - start_data;
    lookups   = count_lookups - start_lookups;
    window_ns = real'(cycle - start_cycle) * period_ns;
    store_gbps  = real'(segments * LINE_BYTES) / window_ns;
    lookup_gbps = real'(lookups * LINE_BYTES) / window_ns;
    $display("FIGURE store_gbps %0.2f", store_gbps);
    $display("FIGURE lookup_gbps %0.2f", lookup_gbps);
    $display("FIGURE lookup_cycles %0d", latency_max);
    if (store_gbps < 54.4)
      fail($sformatf("store throughput %0.2f GB/s below 54.4", store_gbps));
    if (lookup_gbps < 54.4)
      fail($sformatf("lookup throughput %0.2f GB/s below 54.4", lookup_gbps));
    if (latency_max > 7 || latency_max == 0)
      fail($sformatf("lookup latency %0d cycles", latency_max));
  endtask

  task automatic test_virus();
    int     gate_open;
    bit     gate_check;
    longint window_start;

    gate_open  = 1;
    gate_check = $test$plusargs("gate_check");
    void'($value$plusargs("virus_gate_open=%d", gate_open));
    power_on();
    wait_core_ready();

    traffic      = TRAFFIC_VIRUS;
    traffic_line = LINE_BASE ^ 46'h99;
    store_auto   = 1;
    address_rate = 100;
    data_rate    = 100;
    lookup_auto  = 1;
    lookup_rate  = 100;
    l1_rate      = 100;
    commit_mode  = COMMIT_ALL;
    drain_mode   = DRAIN_ALWAYS;
    apb_write(REG_CTRL, gate_open);

    // The core domain takes a CTRL write within 16 APB cycles of apb_pready,
    // so the power window opens at the first core edge after that bound.
    repeat (16) @(posedge apb_clk);
    step(1);
    window_start      = cycle;
    vsq_gates::window = 1;
    $display("FIGURE virus_from_ns %0d", $time);
    apb_expect(REG_CTRL, 32'h1, gate_open);
    while (cycle < window_start + 3000)
      step(1);
    vsq_gates::window = 0;
    $display("FIGURE virus_to_ns %0d", $time);

    // Gate check, in the builds that hold its checker
    $display("INFO entry clock gates judged %0d", vsq_gates::seen);
    if (gate_check && vsq_gates::seen < ENTRIES)
      fail($sformatf("%0d entry clock gates judged in the power window, expected %0d", vsq_gates::seen, ENTRIES));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    stimulus = new(seed);

    reference          = new();
    cycle              = 0;
    rst_history        = '0;
    apb_rst_history    = '0;
    mbist_history      = '0;
    rst_low_run        = 0;
    core_reset_acted    = 0;
    config_hold         = 0;
    starve_setting      = STARVE_DEFAULT;
    starve_limit        = STARVE_DEFAULT;
    readies_up          = 0;
    address_wait        = 0;
    address_wait_number = -1;
    data_wait           = 0;
    data_wait_number    = -1;
    drain_wait          = 0;
    drain_previous_valid = 0;
    drain_previous_fire  = 0;
    mbist_used          = 0;
    drain_hold          = 0;
    drain_pulses        = 0;
    drain_pattern_index = 0;
    count_address       = 0;
    count_data          = 0;
    count_lookups       = 0;
    count_results       = 0;
    count_forwards      = 0;
    count_replays       = 0;
    count_two_stores    = 0;
    count_no_data       = 0;
    count_beyond        = 0;
    count_l1_replays    = 0;
    count_drains        = 0;
    count_flushes       = 0;
    count_commits       = 0;
    count_guard_cycles  = 0;
    count_presented_forwards = 0;
    guard_window        = 0;
    guard_window_from   = NEVER;
    last_commit_edge    = -1;
    drain_fired         = 0;
    lookup_fired        = 0;
    traffic_line        = LINE_BASE;
    head_check_from    = NEVER;
    outputs_known_from = NEVER;
    ready_seen_cycle   = NEVER;
    head_one_back      = 0;
    head_two_back      = 0;
    plan_next       = 0;
    address_offered    = -1;
    data_offered       = -1;
    lookup_offered     = 0;
    tag_next           = '0;
    commit_request     = -1;
    flush_request      = -1;
    handshake_armed    = 0;
    handshake_commit   = -1;
    handshake_flush    = -1;
    handshake_edge     = NEVER;
    handshake_store    = -1;
    latency_max        = 0;
    last_data_edge     = -1;
    virus_data         = stimulus.line();
    foreach (age_recent[index])
      age_recent[index] = -1;
    traffic_random();
    traffic_off();
    drain_mode = DRAIN_ALWAYS;
    mbist_en   = test_name == "mbist";

    // The directed run takes some 43 us, 36,600 cycles at 1.176 ns and 39,000
    // at 1 ns, because its APB part does not scale with the clock. The full
    // unmapped sweep alone is about 8,200 APB transfers, some 250 us.
    watchdog_cycles = 40000;
    if (test_name == "random" || test_name == "flush" || test_name == "drain" || test_name == "directed")
      watchdog_cycles = 60000;
    if (test_name == "unmapped")
      watchdog_cycles = 400000;
    if (test_name == "reset_capture")
      watchdog_cycles = 8000;

    // Clocks
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(APB_PERIOD_NS * 0.37);
        forever #(APB_PERIOD_NS / 2.0) apb_clk = apb_clk ? 1'b0 : !apb_clock_hold;
      end
      begin
        #(period_ns * watchdog_cycles);
        $display("ERROR watchdog expired after %0d cycles", watchdog_cycles);
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    join_none

    $display("INFO test %s seed %0d period %0.3f ns entries %0d", test_name, seed, period_ns, ENTRIES);
    case (test_name)
      // The STARVE reset, guard restart, read slot, stale line and unmapped
      // address cases join the directed run, so that the sign-off bench holds
      // them without another run. It sweeps only the sample of unmapped
      // addresses.
      "directed": begin
        test_directed();
        test_starve_reset();
        test_guard_restart();
        test_read_slot();
        test_read_order();
        test_stale_lines();
        test_unmapped(1'b0);
      end
      "random":        test_random();
      "drain":         test_drain();
      "flush":         test_flush();
      "reset_core":    test_reset_core();
      "reset_apb":     test_reset_apb();
      "reset_capture": test_reset_capture();
      "starve_reset":  test_starve_reset();
      "apb":           test_apb();
      "guard_restart": test_guard_restart();
      "read_slot":     test_read_slot();
      "read_order":    test_read_order();
      "stale_lines":   test_stale_lines();
      "unmapped":      test_unmapped(1'b1);
      "mbist":         test_mbist();
      "stream":        test_stream();
      "virus":         test_virus();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
