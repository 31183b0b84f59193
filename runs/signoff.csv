name,figure,value
haiphong_aoi,bench_tile_cycles,3490
haiphong_aoi,synth_cells,278919
