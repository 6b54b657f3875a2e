# ============================================================================
# eq_netlist.tcl
# Netlist of a layout stage for the equivalence check
# ============================================================================

read_db $::env(STAGE_IN)

# Scan outputs
# The chains drive them, and the RTL ties them low, so both sides drop them.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog $::env(NETLIST_OUT)
