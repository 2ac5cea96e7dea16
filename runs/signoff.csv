name,figure,value
saltpan_vrc,cell_area_um2,12628
saltpan_vrc,core_area_um2,41710.5
saltpan_vrc,die_area_um2,47057.2
