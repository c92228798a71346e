# Layout picture of the DEF in LAYOUT_DEF, written to LAYOUT_PICTURE

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {32x46 64x64 128x64} {
    read_lef $platform/fakeregfile_$macro.lef
}
read_def $::env(LAYOUT_DEF)
# Cells and macros over the supply straps
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_PICTURE)
