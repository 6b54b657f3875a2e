// ============================================================================
// vsq_pkg.sv
// Store queue sizes and widths
// ============================================================================

package vsq_pkg;

  // Queue
  localparam int ENTRIES    = 48;
  localparam int PTR_W      = 7;
  localparam int IDX_W      = 6;

  // Line
  localparam int ADDR_W     = 46;
  localparam int COLUMNS    = 8;
  localparam int LINE_BYTES = 64;
  localparam int LINE_W     = 512;
  localparam int COLUMN_W   = 64;

  // Lookup
  localparam int TAG_W      = 8;

endpackage
