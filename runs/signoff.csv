name,figure,value
baranof_ltm,cell_area_um2,17760.2
baranof_ltm,core_area_um2,57062.5
baranof_ltm,die_area_um2,59269.8
baranof_ltm,synth_cells,94668
