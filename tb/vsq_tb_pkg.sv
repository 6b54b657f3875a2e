// ============================================================================
// vsq_tb_pkg.sv
// Testbench random source, masks and error report
// ============================================================================

package vsq_tb_pkg;

  import vsq_pkg::*;
  import vsq_ref_pkg::*;

  // Lines that differ from each other in the lowest and the highest bit, so
  // that only a full compare tells them apart.
  localparam line_addr_t LINE_BASE = 46'h1234_5678_9ab;

  // Reset value of STARVE, in the APB register and in its core copy
  localparam int STARVE_DEFAULT = 32;

  // ==========================================================================
  // Error report
  // ==========================================================================

  class vsq_report;

    static int     errors  = 0;
    static longint cycle   = 0;
    static bit     stopped = 0;

    // Other processes of the time step that stops the run may still report,
    // so the verdict is printed once.
    static function void error(string message);
      errors++;
      $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
      if (errors >= 25 && !stopped) begin
        stopped = 1;
        $display("BENCH FAIL (%0d errors, stopped)", errors);
        $finish;
      end
    endfunction

  endclass

  // ==========================================================================
  // Entry clock gate window
  // ==========================================================================

  // Set by the bench over the power window, and counted by each gate checker
  // at the first clock edge it judges
  class vsq_gates;

    static bit window = 0;
    static int seen   = 0;

  endclass

  // ==========================================================================
  // Core copy of STARVE
  // ==========================================================================

  // Counted by the core copy checker once per window that it judges. A reload
  // is a window after a core reset that came once the values had arrived.
  class vsq_starve;

    static int seen    = 0;
    static int reloads = 0;

  endclass

  // ==========================================================================
  // Random source
  // ==========================================================================

  // The bench draws its own numbers and never calls the simulator's
  // generator. The processes share this source, so the traffic of one seed
  // still follows the order in which a simulator runs them, and it differs
  // between the two simulators.
  class vsq_random;

    logic [63:0] state;

    function new(int unsigned seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 17) ^ 64'(seed);
      void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function longint range(longint low, longint high);
      if (high <= low)
        return low;
      return low + longint'(next() % (high - low + 1));
    endfunction

    function bit percent(int value);
      return (next() % 100) < value;
    endfunction

    function line_t line();
      line_t result;
      for (int word = 0; word < LINE_W / 32; word++)
        result[32*word +: 32] = next();
      return result;
    endfunction

    // Masks of every kind a segment can carry
    function byte_mask_t mask();
      byte_mask_t result;
      int         first;
      case (next() % 6)
        0: result = '1;
        1: result = column_mask(int'(next() % 8), int'(next() % 8));
        2: result = {next(), next()};
        3: begin
          first  = int'(next() % 64);
          result = byte_range(first, int'(range(first, first + 12 > 63 ? 63 : first + 12)));
        end
        4: result = byte_mask_t'(1) << (next() % 64);
        default: result = {next() & next(), next() & next()};
      endcase
      if (result == '0)
        result[next() % 64] = 1'b1;
      return result;
    endfunction

    function line_addr_t store_line();
      case (next() % 6)
        0: return LINE_BASE;
        1: return LINE_BASE ^ 46'h1;
        2: return LINE_BASE ^ (46'h1 << 45);
        3: return LINE_BASE ^ (46'h1 << 20);
        4: return 46'h0;
        default: return 46'h3fff_ffff_ffff;
      endcase
    endfunction

    static function byte_mask_t column_mask(int first, int last);
      byte_mask_t result;
      result = '0;
      for (int column = first; column <= last; column++)
        result[8*column +: 8] = 8'hff;
      return result;
    endfunction

    static function byte_mask_t byte_range(int first, int last);
      byte_mask_t result;
      result = '0;
      for (int index = first; index <= last; index++)
        result[index] = 1'b1;
      return result;
    endfunction

  endclass

endpackage
