name,figure,value
boonville_shp,bench_tile_cycles,2048
boonville_shp,cell_area_um2,1.01658e+06
boonville_shp,core_area_um2,4.4919e+06
boonville_shp,die_area_um2,5.2593e+06
boonville_shp,excepted_endpoints,3214
boonville_shp,exceptions,20
boonville_shp,hold_slack_ns,0.031496
boonville_shp,max_delays_ns,7.5
boonville_shp,period_ns,7.5
boonville_shp,power_mw,114.15
boonville_shp,setup_slack_ns,0.10119
boonville_shp,synth_cells,90034
boonville_shp,timed_endpoints,51405
boonville_shp,wire_length_um,5.76348e+06
