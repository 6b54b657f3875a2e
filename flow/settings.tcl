# ============================================================================
# settings.tcl
# Layout settings of the VSQ block by stage
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

set core_utilization    0.48
set core_aspect         1.2

# Outline frozen with the RTL: 6,499.9 um2 of cells and 1,872.6 um2 of banks
# at 48% starting utilization and a height of 1.2 times the width, rounded up
# to whole sites and rows.
set die_width           120.582
set die_height          144.720
set site_name           asap7sc7p5t

# Macro columns sit west of an east strip that holds the merge slices.
set bank_master         fakeregfile_64x64
set bank_orient         R0
set bank_rows           4
set bank_east_strip     0.25
set bank_channel        8.0
set bank_halo           1.08

set tap_master          TAPCELL_ASAP7_75t_L
set tap_distance        25

# ============================================================================
# Pins
# ============================================================================

set pin_side_layers     {M4 M6}
set pin_north_layers    {M5}

# ============================================================================
# Routing layers
# ============================================================================

# Cell pins are on M1, so signal wires start on M2 and stay below M8.
set signal_layers       M2-M7
set clock_layers        M4-M7
set kept_layer          M7
set kept_tracks         32
set kept_period         96

# ============================================================================
# Power grid
# ============================================================================

set rail_width          0.018
set rail_pitch          0.54
set m5_width            0.12
set m5_spacing          0.072
set m5_pitch            5.4
set m5_offset           0.300
set m6_width            0.288
set m6_spacing          0.096
set m6_pitch            5.4
set m6_offset           0.513
set m7_width            0.544
set m7_spacing          1.0
set m8_width            1.92
set m8_spacing          1.08
set m8_pitch            6.0
set m9_width            1.92
set m9_spacing          1.08
set m9_pitch            6.0
set m9_east_width       0.98
set m9_east_spacing     0.5
set bank_strap_width    0.312
set bank_strap_spacing  0.188
set bank_strap_pitch    1.0
set bank_m6_width       0.288
set bank_m6_spacing     0.096
set bank_m6_pitch       3.24
set m6_m7_cut_pitch     0.078
set m8_m9_cut_pitch     0.114

# Bumps of 16 um on a 50 um grid from (25 um, 25 um), VDD where the sum of
# the grid indexes is even. scripts/bumps.py takes the same values.
set bump_origin         25.0
set bump_pitch          50.0
set bump_size           16.0

# ============================================================================
# Scan
# ============================================================================

set scan_chains         8
set scan_balance        0.05
set scan_master         SDFHx1_ASAP7_75t_L
set scan_flops          {DFFHQNx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L}
set lockup_master       DLLx1_ASAP7_75t_L
set scan_out_master     AND2x2_ASAP7_75t_L
set scan_enable_port    scan_en

# ============================================================================
# Spare cells
# ============================================================================

# One group of each kind a place, named by kind. Every master is one the
# design already uses, LVT as most of its logic. The inputs of the NOR2 and
# OAI21 go to the tie-high cell and all others to the tie-low cell, so that
# both tie cells have loads and a later change finds both levels nearby.
set spare_group {
  inv1   INVx1_ASAP7_75t_L   low
  inv2   INVx2_ASAP7_75t_L   low
  buf2   BUFx2_ASAP7_75t_L   low
  buf4   BUFx4_ASAP7_75t_L   low
  nand2  NAND2x1_ASAP7_75t_L low
  nor2   NOR2x1_ASAP7_75t_L  high
  aoi21  AOI21x1_ASAP7_75t_L low
  oai21  OAI21x1_ASAP7_75t_L high
  xor2   XOR2x2_ASAP7_75t_L  low
  delay  HB1xp67_ASAP7_75t_L low
  flop   SDFHx1_ASAP7_75t_L  low
}
set spare_prefix        spare_
set spare_tie_high      TIEHIx1_ASAP7_75t_L
set spare_tie_low       TIELOx1_ASAP7_75t_L
set spare_pitch         16.0
set spare_search        8.0

# Extra groups among the control logic, each unit's registers found by
# name pattern and cut into as many clusters as it gets groups
set spare_control {
  drain   4 {u_drain.starve_count* u_drain.pending* u_drain.ev_guard* u_drain.arrival$* u_drain.dr_valid*
             u_drain.spare_count* u_drain.spare_read* u_drain.spare_write* u_drain.drain_retire*}
  queue   4 {u_queue_ctrl.*}
  lookup  4 {u_lookup.merge_* u_lookup.stage_below_age* u_lookup.stage_age_beyond* u_lookup.port_age_ptr*}
  apb     3 {u_apb_regs.*}
}

# ============================================================================
# Placement
# ============================================================================

# Setup is repaired to the 50 ps that release 2.1 keeps at 1 GHz, so that
# the final slack does not follow where a repair happens to stop.
set place_density       0.62
set setup_margin        50.0

# ============================================================================
# Clock tree
# ============================================================================

set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
# Leaves aim at 55 ps at the slow corner, below sign-off's 60 ps at
# typical. The tree then needs fewer and smaller leaf buffers: in a trial
# on one placement its estimated power fell from 8.50 to 7.08 mW at 1 GHz,
# with 0.1 mW more in the registers.
set clock_max_skew      40
set clock_max_slew      55

# Sign-off holds clock pin slew to 60 ps at typical, which the slow corner
# reads about 1.13 times higher on a routed leaf (run 40: 72.4 ps at SS for
# 64.1 ps at TT). The last ECO stage gives each register clock pin over
# this bound at SS a buffer of its own next to it.
set clock_pin_slew      65
# The buffer of such pins is SLVT, whose delay adds less to their arrival:
# with the LVT buffer the three pins of one leaf ended 82.3 ps after the
# earliest sink at SS, over the 80 ps of skew (run 46).
set clock_split_buffer  BUFx4_ASAP7_75t_SL
set clock_ndr           clock_trunk
set clock_ndr_spacing   *2
# Hold is repaired to a margin above the largest gap by which the flow's
# hold slack read higher than sign-off's on the same endpoint: 11.05 ps on
# the layout of run 40 (specification section 14.3).
set hold_margin         12.0
set hold_buffer_share   30
set apb_delay_buffer    BUFx4_ASAP7_75t_L
set apb_delay_step      12.0
set apb_delay_limit     24
set port_buffer         BUFx2_ASAP7_75t_L

# ============================================================================
# Routing
# ============================================================================

# Cell pins need room on M2 to M4 only. Above them the straps are already
# counted as blockages, and the merge buses cross the banks on M6.
set route_adjust_lower  {M2-M4 0.25}
set route_adjust_upper  {M5-M7 0.10}
set route_iterations    64

# ============================================================================
# Finish
# ============================================================================

set filler_masters      {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_*}
