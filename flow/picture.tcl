# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture from a DEF
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(PICTURE_DEF)

# um per pixel, coarser for a routed layout, whose wires make a large file
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]

save_image -resolution $resolution \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M6 false} -display_option {Layers/V1 false} \
  $::env(PICTURE_PNG)
