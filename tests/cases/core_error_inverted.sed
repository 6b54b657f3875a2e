# ============================================================================
# core_error_inverted.sed
# RTL edit that inverts the core error register
# ============================================================================

# Every read of the register is inverted, its own hold path included, as in
# the sign-off mutant. The register then toggles at every clk edge that loads
# nothing, so a read returns the intended pslverr only when an odd number of
# clk edges lies between the load and the APB sample.
s/^\(\s*apb_pslverr\s*<= \)core_error;/\1!core_error;/
/^\s*core_error <= reset;/{
  n
  s/^\(\s*\)end$/\1end else begin\n\1  core_error <= !core_error;\n\1end/
}
