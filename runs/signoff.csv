name,figure,value
fbd_chip,bench_copy_cycles_per_tile,6.339
fbd_chip,bench_fill_cycles_per_tile,7.999
fbd_chip,bench_palette_cycles_per_tile,7.999
fbd_chip,bench_power_from_ns,52995.9
fbd_chip,bench_power_to_ns,54995.9
fbd_chip,bench_transform_cycles_per_tile,48.105
fbd_chip,cell_area_um2,2.71744e+06
fbd_chip,core_area_um2,7.40711e+06
fbd_chip,die_area_um2,1.23049e+07
fbd_chip,excepted_endpoints,106256
fbd_chip,exceptions,33
fbd_chip,hold_slack_ns,0.009866
fbd_chip,max_delays_ns,158.333
fbd_chip,multicycles,3
fbd_chip,period_ns,8.333
fbd_chip,power_mw,425.777
fbd_chip,setup_slack_ns,-0.515617
fbd_chip,synth_cells,152278
fbd_chip,timed_endpoints,151291
fbd_chip,wire_length_um,1.04218e+07
