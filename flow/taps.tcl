# Well taps and end caps; rows are cut round the macros by their halo

source flow/open.tcl
flow_read_views
read_db $build/2_2_pins.odb

tapcell -distance $taps(distance) -tapcell_master $taps(cell) -endcap_master $taps(cell) \
  -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)

flow_save 2_3_taps 1
