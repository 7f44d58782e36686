# ============================================================================
#  picture.tcl  Layout picture from a stage's DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells, memories and pins; the supply grid and rails would hide them.
# Cells are drawn only at a large width, so the make target scales down.
save_image -width 1400 \
    -display_option {Instances/StdCells/Sequential true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    [file normalize $::env(PICTURE_PNG)]
