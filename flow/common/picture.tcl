# ============================================================================
# picture.tcl
# Placed layout picture from a DEF
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Supply nets are hidden so that the cells show.
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
