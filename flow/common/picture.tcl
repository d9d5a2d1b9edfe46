# ===========================================================================
# picture.tcl : small layout picture from a stage's DEF
# ===========================================================================

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Straps above M5 would hide the placement at this size.
save_image -width 512 \
    -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false} \
    $::env(LAYOUT_PICTURE)
