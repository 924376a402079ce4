name,figure,value
boonville_shp,bench_tile_cycles,2048
boonville_shp,cell_area_um2,1.02344e+06
boonville_shp,core_area_um2,4.4919e+06
boonville_shp,die_area_um2,5.2593e+06
boonville_shp,excepted_endpoints,3312
boonville_shp,exceptions,20
boonville_shp,hold_slack_ns,0.049527
boonville_shp,max_delays_ns,7.5
boonville_shp,period_ns,7.5
boonville_shp,power_mw,116.319
boonville_shp,setup_slack_ns,0.025861
boonville_shp,synth_cells,90220
boonville_shp,timed_endpoints,51454
boonville_shp,wire_length_um,6.18305e+06
