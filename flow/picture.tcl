# Layout picture from the filled DEF, drawn by OpenROAD's viewer

set def $::env(PICTURE_DEF)
set image $::env(PICTURE_FILE)

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def

save_image -resolution 0.25 $image
