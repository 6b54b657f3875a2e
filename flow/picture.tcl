# ============================================================================
# picture.tcl
# Small PNG of a placed layout
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

# Supply wires and the kept M7 tracks would hide the cells, so the picture
# shows cells, macros and pins alone.
save_image -width 600 -display_option {Layers/* false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Blockages/* false} $::env(PICTURE_PNG)
