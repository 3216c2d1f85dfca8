name,figure,value
betanzos,cell_area_um2,14841.6
betanzos,core_area_um2,57018.1
betanzos,die_area_um2,58075.9
betanzos,synth_cells,67286
