foreach lef $::env(VIA_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(VIA_PICTURE_DEF)

# Two pins of the lower bank's top edge, with M4, V4 and M5 alone
save_image -width 900 -area $::env(VIA_PICTURE_AREA) \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M3 false} -display_option {Layers/V1 false} \
  -display_option {Layers/V2 false} -display_option {Layers/V3 false} \
  -display_option {Layers/M6 false} -display_option {Layers/V5 false} \
  -display_option {Layers/M7 false} -display_option {Layers/V6 false} \
  $::env(VIA_PICTURE_PNG)
