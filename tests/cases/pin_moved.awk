# ============================================================================
# pin_moved.awk
# Abstract edit that moves the clock pin one track
# ============================================================================

# The clk rectangle goes one M5 track (48 nm) east along the north edge.
/^  PIN clk$/ { inside = 1 }
/^  END clk$/ { inside = 0 }
inside && $1 == "RECT" {
  printf "        RECT  %.3f %s %.3f %s ;\n", $2 + 0.048, $3, $4 + 0.048, $5
  next
}
{ print }
