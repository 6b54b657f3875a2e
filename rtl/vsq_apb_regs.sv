// ============================================================================
// vsq_apb_regs.sv
// APB registers and their crossings to the core clock
// ============================================================================

module vsq_apb_regs (
  // APB domain
  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        apb_reset_any,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core domain
  input  logic        clk,
  input  logic        reset,
  output logic        cfg_gate_open,
  output logic [7:0]  cfg_starve,
  output logic        cfg_loaded,
  input  logic        ev_drain,
  input  logic        ev_lookup,
  input  logic        ev_forward,
  input  logic        ev_replay,
  input  logic        ev_guard,
  input  logic        err_commit_back,
  input  logic        err_flush_committed,
  input  logic        err_age_range,
  input  logic        mbist_done,
  input  logic        mbist_fail
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [3:0] WORD_CTRL     = 4'd0;
  localparam logic [3:0] WORD_STARVE   = 4'd1;
  localparam logic [3:0] WORD_STATUS   = 4'd2;
  localparam logic [3:0] WORD_ERROR    = 4'd3;
  localparam logic [3:0] WORD_STORES   = 4'd4;
  localparam logic [3:0] WORD_LOOKUPS  = 4'd5;
  localparam logic [3:0] WORD_FORWARDS = 4'd6;
  localparam logic [3:0] WORD_REPLAYS  = 4'd7;
  localparam logic [3:0] WORD_GUARD    = 4'd8;

  localparam logic       GATE_OPEN_DEFAULT = 1'b0;
  localparam logic [7:0] STARVE_DEFAULT    = 8'd32;

  // ==========================================================================
  // APB domain
  // ==========================================================================

  // APB side
  logic        pready_register;
  logic        ctrl_gate_open;
  logic [7:0]  starve;
  logic        settled;
  logic [3:0]  word;
  logic        address_valid;
  logic        core_access;
  logic        start;
  logic        complete;
  logic [31:0] local_data;
  logic [3:0]  status;
  logic        core_in_reset_apb;
  logic        config_loaded_apb;
  logic        mbist_done_apb;
  logic        mbist_fail_apb;
  logic        mbist_done_held;
  logic        mbist_fail_held;
  logic        mbist_done_status;
  logic        mbist_fail_status;

  // Control value handshake
  logic        config_write;
  logic        config_start;
  logic        config_dirty;
  logic        config_request;
  logic [8:0]  config_value;
  logic        config_acknowledge_apb;
  logic        config_request_core;
  logic        config_acknowledge;
  logic        config_take;

  // Core register handshake
  logic        core_pending;
  logic        core_request;
  logic [3:0]  request_word;
  logic        request_write;
  logic [2:0]  request_clear;
  logic        core_acknowledge_apb;
  logic        core_request_core;
  logic        core_acknowledge;
  logic        core_take;
  logic [31:0] core_value;
  logic [31:0] core_data;
  logic        core_error;

  // Core side
  logic [2:0]  error_flags;
  logic [2:0]  error_clear;
  logic [31:0] stores;
  logic [31:0] lookups;
  logic [31:0] forwards;
  logic [31:0] replays;
  logic [31:0] guards;

  // Address decode
  assign word          = apb_paddr[5:2];
  assign address_valid = apb_paddr[11:6] == '0 && apb_paddr[1:0] == '0 && word <= WORD_GUARD;
  assign core_access   = address_valid && (apb_pwrite ? word == WORD_ERROR : word >= WORD_ERROR);

  // Transfer steps
  assign start      = apb_psel && !pready_register && !core_pending;
  assign complete   = apb_psel && apb_penable && apb_pready;
  assign apb_pready = pready_register && !apb_reset_any;

  // Status synchronizers
  vsq_sync #(
    .WIDTH (6)
  ) u_sync_apb (
    .clk (apb_clk),
    .d   ({mbist_done, mbist_fail, reset, cfg_loaded, config_acknowledge, core_acknowledge}),
    .q   ({mbist_done_apb, mbist_fail_apb, core_in_reset_apb, config_loaded_apb,
           config_acknowledge_apb, core_acknowledge_apb})
  );

  // BIST result order
  // done and fail can change at one core edge and cross on separate bits, so
  // either can arrive an APB cycle first. A done rises one cycle after its
  // synchronizer and a fail falls one cycle after it, so STATUS never shows
  // done without the fail raised with or before it.
  always_ff @(posedge apb_clk) begin
    mbist_done_held <= mbist_done_apb;
    mbist_fail_held <= mbist_fail_apb;
  end

  assign mbist_done_status = mbist_done_apb & mbist_done_held;
  assign mbist_fail_status = mbist_fail_apb | mbist_fail_held;

  assign status = {config_loaded_apb, core_in_reset_apb, mbist_fail_status, mbist_done_status};

  // Local read data
  always_comb begin
    case (word)
      WORD_CTRL:   local_data = {31'd0, ctrl_gate_open};
      WORD_STARVE: local_data = {24'd0, starve};
      WORD_STATUS: local_data = {28'd0, status};
      default:     local_data = '0;
    endcase
  end

  // An acknowledge raised before an APB reset can still be in the synchronizer
  // in the first cycle after it, so no request is raised in that cycle.
  always_ff @(posedge apb_clk) begin
    settled <= !apb_reset;
  end

  // Response
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      pready_register <= 1'b0;
      apb_prdata      <= '0;
      apb_pslverr     <= 1'b0;
    end else if (complete) begin
      pready_register <= 1'b0;
    end else if (start && !core_access) begin
      pready_register <= 1'b1;
      apb_prdata      <= address_valid ? local_data : '0;
      apb_pslverr     <= !address_valid;
    end else if (core_request && core_acknowledge_apb) begin
      pready_register <= 1'b1;
      apb_prdata      <= core_data;
      apb_pslverr     <= core_error;
    end
  end

  // Control registers
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      ctrl_gate_open <= GATE_OPEN_DEFAULT;
      starve         <= STARVE_DEFAULT;
    end else if (complete && apb_pwrite && word == WORD_CTRL && address_valid) begin
      ctrl_gate_open <= apb_pwdata[0];
    end else if (complete && apb_pwrite && word == WORD_STARVE && address_valid) begin
      starve         <= apb_pwdata[7:0];
    end
  end

  // ==========================================================================
  // Control values to the core
  // ==========================================================================

  // Request while the core lacks the values or a write changed them
  assign config_write = complete && apb_pwrite && address_valid && word <= WORD_STARVE;
  assign config_start = !config_request && settled && !config_acknowledge_apb
                        && (config_dirty || !config_loaded_apb);

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      config_dirty   <= 1'b1;
      config_request <= 1'b0;
    end else begin
      config_dirty   <= config_write || (config_dirty && !config_start);
      config_request <= config_request ? !config_acknowledge_apb : config_start;
    end
  end

  // Held stable until the next request
  always_ff @(posedge apb_clk) begin
    if (config_start) begin
      config_value <= {ctrl_gate_open, starve};
    end
  end

  // ==========================================================================
  // Core register access
  // ==========================================================================

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      core_pending <= 1'b0;
      core_request <= 1'b0;
    end else if (start && core_access) begin
      core_pending <= 1'b1;
    end else if (core_request && core_acknowledge_apb) begin
      core_pending <= 1'b0;
      core_request <= 1'b0;
    end else if (core_pending && settled && !core_acknowledge_apb) begin
      core_request <= 1'b1;
    end
  end

  // Held stable while the access is pending
  always_ff @(posedge apb_clk) begin
    if (start) begin
      request_word  <= word;
      request_write <= apb_pwrite;
      request_clear <= apb_pwdata[2:0];
    end
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  // Request synchronizers
  vsq_sync #(
    .WIDTH (2)
  ) u_sync_core (
    .clk (clk),
    .d   ({config_request, core_request}),
    .q   ({config_request_core, core_request_core})
  );

  // The acknowledges follow the requests through a core reset, so that a
  // reset on one side never leaves the handshake half done.
  always_ff @(posedge clk) begin
    config_acknowledge <= config_request_core;
    core_acknowledge   <= core_request_core;
  end

  assign config_take = config_request_core && !config_acknowledge;
  assign core_take   = core_request_core && !core_acknowledge;

  // Control values
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_gate_open <= GATE_OPEN_DEFAULT;
      cfg_starve    <= STARVE_DEFAULT;
      cfg_loaded    <= 1'b0;
    end else if (config_take) begin
      cfg_gate_open <= config_value[8];
      cfg_starve    <= config_value[7:0];
      cfg_loaded    <= 1'b1;
    end
  end

  // Event counters
  // Each event is registered before it counts, so a read shows it one edge
  // later. This keeps the 32-bit increment off the event sources' paths.
  vsq_event_counter u_stores (
    .clk      (clk),
    .reset    (reset),
    .event_in (ev_drain),
    .count    (stores)
  );

  vsq_event_counter u_lookups (
    .clk      (clk),
    .reset    (reset),
    .event_in (ev_lookup),
    .count    (lookups)
  );

  vsq_event_counter u_forwards (
    .clk      (clk),
    .reset    (reset),
    .event_in (ev_forward),
    .count    (forwards)
  );

  vsq_event_counter u_replays (
    .clk      (clk),
    .reset    (reset),
    .event_in (ev_replay),
    .count    (replays)
  );

  vsq_event_counter u_guards (
    .clk      (clk),
    .reset    (reset),
    .event_in (ev_guard),
    .count    (guards)
  );

  // Error flags, a new error winning over its clear
  assign error_clear = (core_take && request_write) ? request_clear : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | {err_age_range, err_flush_committed, err_commit_back};
    end
  end

  // Read select
  always_comb begin
    case (request_word)
      WORD_ERROR:    core_value = {29'd0, error_flags};
      WORD_STORES:   core_value = stores;
      WORD_LOOKUPS:  core_value = lookups;
      WORD_FORWARDS: core_value = forwards;
      WORD_REPLAYS:  core_value = replays;
      WORD_GUARD:    core_value = guards;
      default:       core_value = '0;
    endcase
  end

  // Held stable while the acknowledge is raised
  always_ff @(posedge clk) begin
    if (core_take) begin
      core_data  <= reset ? '0 : core_value;
      core_error <= reset;
    end
  end

endmodule
