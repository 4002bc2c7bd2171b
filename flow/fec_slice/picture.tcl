read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $file
}
read_def $::env(INPUT_DEF)

# cells, macros and pins, without the grid
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
