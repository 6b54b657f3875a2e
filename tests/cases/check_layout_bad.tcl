# ============================================================================
# check_layout_bad.tcl
# Layout settings that break the floorplan targets
# ============================================================================

# Signals on M8, and only a quarter of the M7 tracks kept
set signal_layers  M2-M8
set kept_tracks    24
