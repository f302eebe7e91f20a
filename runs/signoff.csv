name,figure,value
fbd_chip,bench_copy_cycles_per_tile,6.344
fbd_chip,bench_fill_cycles_per_tile,8
fbd_chip,bench_palette_cycles_per_tile,8
fbd_chip,bench_power_from_ns,276077
fbd_chip,bench_power_to_ns,286777
fbd_chip,bench_transform_cycles_per_tile,47.893
fbd_chip,cell_area_um2,2.41072e+06
fbd_chip,core_area_um2,7.40711e+06
fbd_chip,die_area_um2,1.23049e+07
fbd_chip,hold_slack_ns,-0.044434
fbd_chip,period_ns,8.333
fbd_chip,power_mw,191.822
fbd_chip,setup_slack_ns,-2.03962
fbd_chip,synth_cells,141777
fbd_chip,wire_length_um,1.01871e+07
