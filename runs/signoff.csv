name,figure,value
glb_tile,bench_cycles,19143
glb_tile,bench_mac_util_pct,96.29
glb_tile,cell_area_um2,7992.95
glb_tile,core_area_um2,27377.4
glb_tile,die_area_um2,28112
glb_tile,excepted_endpoints,152
glb_tile,exceptions,10
glb_tile,hold_slack_ns,0.012209
glb_tile,max_delays_ns,0.943
glb_tile,period_ns,0.943
glb_tile,power_mw,100.986
glb_tile,setup_slack_ns,0.035471
glb_tile,synth_cells,44813
glb_tile,timed_endpoints,53258
glb_tile,wire_length_um,323839
glb_tile-eco,bench_cycles,19143
glb_tile-eco,bench_mac_util_pct,96.29
glb_tile-eco,cell_area_um2,7993.5
glb_tile-eco,core_area_um2,27377.4
glb_tile-eco,die_area_um2,28112
glb_tile-eco,excepted_endpoints,152
glb_tile-eco,exceptions,10
glb_tile-eco,hold_slack_ns,0.013456
glb_tile-eco,max_delays_ns,0.943
glb_tile-eco,period_ns,0.943
glb_tile-eco,power_mw,101.357
glb_tile-eco,setup_slack_ns,0.033378
glb_tile-eco,synth_cells,44813
glb_tile-eco,timed_endpoints,53258
glb_tile-eco,wire_length_um,323883
glb_tile_1200,bench_cycles,19143
glb_tile_1200,bench_mac_util_pct,96.29
glb_tile_1200,cell_area_um2,8185.04
glb_tile_1200,core_area_um2,27377.4
glb_tile_1200,die_area_um2,28112
glb_tile_1200,excepted_endpoints,152
glb_tile_1200,exceptions,10
glb_tile_1200,hold_slack_ns,0.011805
glb_tile_1200,max_delays_ns,0.833
glb_tile_1200,period_ns,0.833
glb_tile_1200,power_mw,115.045
glb_tile_1200,setup_slack_ns,0.035006
glb_tile_1200,synth_cells,45972
glb_tile_1200,timed_endpoints,53372
glb_tile_1200,wire_length_um,334554
glb_tile_1200-meco,bench_cycles,19143
glb_tile_1200-meco,bench_mac_util_pct,96.29
glb_tile_1200-meco,cell_area_um2,8185.04
glb_tile_1200-meco,core_area_um2,27377.4
glb_tile_1200-meco,die_area_um2,28112
glb_tile_1200-meco,excepted_endpoints,152
glb_tile_1200-meco,exceptions,10
glb_tile_1200-meco,hold_slack_ns,0.011805
glb_tile_1200-meco,max_delays_ns,0.833
glb_tile_1200-meco,period_ns,0.833
glb_tile_1200-meco,power_mw,115.046
glb_tile_1200-meco,setup_slack_ns,0.035352
glb_tile_1200-meco,synth_cells,45721
glb_tile_1200-meco,timed_endpoints,53374
glb_tile_1200-meco,wire_length_um,334934
glb_tile_wide,bench_cycles,19143
glb_tile_wide,bench_mac_util_pct,96.29
glb_tile_wide,cell_area_um2,8147.42
glb_tile_wide,core_area_um2,27377.4
glb_tile_wide,die_area_um2,28112
glb_tile_wide,excepted_endpoints,152
glb_tile_wide,exceptions,10
glb_tile_wide,hold_slack_ns,0.012163
glb_tile_wide,max_delays_ns,0.943
glb_tile_wide,period_ns,0.943
glb_tile_wide,power_mw,90.5468
glb_tile_wide,setup_slack_ns,0.041011
glb_tile_wide,synth_cells,44903
glb_tile_wide,timed_endpoints,53114
glb_tile_wide,wire_length_um,366520
