foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Macros, pins and signal wires over the cell density, without the supply mesh.
# Single cells are below a pixel at this width and are not drawn.
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  $::env(PICTURE_PNG)
