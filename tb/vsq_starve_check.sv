// ============================================================================
// vsq_starve_check.sv
// Core copy of STARVE before the control values arrive
// ============================================================================

// Bound to the register block, which only the RTL keeps, so the sign-off
// bench leaves this file out. The copy is not seen at the ports in its window,
// because the store and lookup readies stay low until it is replaced.

module vsq_starve_check (
  input logic       clk,
  input logic       reset,
  input logic [7:0] cfg_starve,
  input logic       cfg_loaded
);

  import vsq_tb_pkg::*;

  int reset_run;
  bit window;
  bit loaded;
  bit reload;
  bit counted;
  bit failed;

  // Set here so that a random start leaves them alone
  initial begin
    reset_run = 0;
    window    = 1'b0;
    loaded    = 1'b0;
    reload    = 1'b0;
    counted   = 1'b0;
    failed    = 1'b0;
  end

  // Judged in the low phase, after the edge has loaded the copy. A random
  // start can set the reset register for an edge or two while rst_n is low,
  // so a window opens only after a reset held for three edges.
  always @(negedge clk) begin
    if (reset === 1'b1) begin
      if (reset_run == 0) begin
        reload = loaded;
        loaded = 1'b0;
      end
      if (reset_run < 3)
        reset_run++;
      if (reset_run == 3) begin
        window  = 1'b1;
        counted = 1'b0;
        failed  = 1'b0;
      end
    end else begin
      reset_run = 0;
      if (window && cfg_loaded === 1'b1) begin
        window = 1'b0;
        loaded = 1'b1;
      end else if (window) begin
        if (!counted) begin
          counted = 1'b1;
          vsq_starve::seen++;
          if (reload)
            vsq_starve::reloads++;
        end
        if (!failed) begin
          starve_default: assert (cfg_starve === 8'(STARVE_DEFAULT))
          else begin
            failed = 1'b1;
            vsq_report::error($sformatf("core copy of STARVE is %h after a core reset, before the control values arrive, expected %h: %m",
                                        cfg_starve, 8'(STARVE_DEFAULT)));
          end
        end
      end
    end
  end

endmodule

bind vsq_apb_regs vsq_starve_check u_starve_check (
  .clk        (clk),
  .reset      (reset),
  .cfg_starve (cfg_starve),
  .cfg_loaded (cfg_loaded)
);
