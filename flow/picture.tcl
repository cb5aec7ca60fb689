# Layout picture of a placed or routed design, from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF_IN)

# Cells, macros and pins, without supply wires, taps and names. Cells under a pixel are not
# drawn, so the picture is drawn large and scaled down afterwards.
save_image -width 1800 \
    -display_option {Layers/* false} \
    -display_option {Layers/M4 true} \
    -display_option {Layers/M5 true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
