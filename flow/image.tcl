source flow/common.tcl
read_views
read_def $::env(FLOW_DEF)

# PICTURE
# Cells and macros only, since the supply straps would cover the placement.
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M5 false} \
    -display_option {Layers/M6 false} \
    -display_option {Layers/V5 false} \
    -display_option {Misc/Instances/names false} \
    [file normalize $::env(FLOW_IMAGE)]
