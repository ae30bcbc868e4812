# ===========================================================================
# picture.tcl : small layout picture from a stage's DEF
# ===========================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, without the supply wiring
save_image -width $::env(PICTURE_WIDTH) \
           -display_option {Nets/Power false} \
           -display_option {Nets/Ground false} \
           -display_option {Misc/Instances/Names false} \
           $::env(PICTURE_PNG)
