read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(IN_DEF)

# cells and regions without the power grid over them
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} \
  $::env(PICTURE)
