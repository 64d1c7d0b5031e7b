# Layout picture from the filled DEF, drawn by OpenROAD's viewer

set def $::env(PICTURE_DEF)
set image $::env(PICTURE_FILE)

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def

# Supply straps hide the cells and the signal wiring under them
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
