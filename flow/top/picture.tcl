foreach lef $::env(TOP_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_PICTURE_DEF)

# At the die's scale single cells vanish, so the cells are shown by their
# placement density, and the supply grid, which covers the die, is left out.
save_image -width 1800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} $::env(TOP_PICTURE)
