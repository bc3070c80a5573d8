source flow/common.tcl
read_views
read_lef $::env(FLOW_TILE_LEF)
read_def $::env(FLOW_DEF)

# PICTURE
# Cells, tiles and pins only, since the M7 straps would cover the column.
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M5 false} \
    -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false} \
    -display_option {Layers/V6 false} \
    -display_option {Misc/Instances/names false} \
    [file normalize $::env(FLOW_IMAGE)]
