name,figure,value
glb_tile,bench_cycles,19143
glb_tile,bench_mac_util_pct,96.29
glb_tile,cell_area_um2,7917.23
glb_tile,core_area_um2,27377.4
glb_tile,die_area_um2,28112
glb_tile,excepted_endpoints,152
glb_tile,exceptions,10
glb_tile,hold_slack_ns,0.012096
glb_tile,max_delays_ns,0.943
glb_tile,period_ns,0.943
glb_tile,power_mw,100.76
glb_tile,setup_slack_ns,0.03869
glb_tile,synth_cells,44769
glb_tile,timed_endpoints,53258
glb_tile,wire_length_um,320930
glb_tile-eco,bench_cycles,19143
glb_tile-eco,bench_mac_util_pct,96.29
glb_tile-eco,cell_area_um2,7920.53
glb_tile-eco,core_area_um2,27377.4
glb_tile-eco,die_area_um2,28112
glb_tile-eco,excepted_endpoints,152
glb_tile-eco,exceptions,10
glb_tile-eco,hold_slack_ns,0.012254
glb_tile-eco,max_delays_ns,0.943
glb_tile-eco,period_ns,0.943
glb_tile-eco,power_mw,101.132
glb_tile-eco,setup_slack_ns,0.030952
glb_tile-eco,synth_cells,44769
glb_tile-eco,timed_endpoints,53258
glb_tile-eco,wire_length_um,321060
glb_tile_1200,bench_cycles,19143
glb_tile_1200,bench_mac_util_pct,96.29
glb_tile_1200,cell_area_um2,8154.93
glb_tile_1200,core_area_um2,27377.4
glb_tile_1200,die_area_um2,28112
glb_tile_1200,excepted_endpoints,152
glb_tile_1200,exceptions,10
glb_tile_1200,hold_slack_ns,0.011775
glb_tile_1200,max_delays_ns,0.833
glb_tile_1200,period_ns,0.833
glb_tile_1200,power_mw,115.25
glb_tile_1200,setup_slack_ns,0.014464
glb_tile_1200,synth_cells,45666
glb_tile_1200,timed_endpoints,53370
glb_tile_1200,wire_length_um,339139
glb_tile_1200-meco,bench_cycles,19143
glb_tile_1200-meco,bench_mac_util_pct,96.29
glb_tile_1200-meco,cell_area_um2,8154.93
glb_tile_1200-meco,core_area_um2,27377.4
glb_tile_1200-meco,die_area_um2,28112
glb_tile_1200-meco,excepted_endpoints,152
glb_tile_1200-meco,exceptions,10
glb_tile_1200-meco,hold_slack_ns,0.011775
glb_tile_1200-meco,max_delays_ns,0.833
glb_tile_1200-meco,period_ns,0.833
glb_tile_1200-meco,power_mw,115.25
glb_tile_1200-meco,setup_slack_ns,0.014464
glb_tile_1200-meco,synth_cells,45532
glb_tile_1200-meco,timed_endpoints,53372
glb_tile_1200-meco,wire_length_um,339540
glb_tile_wide,bench_cycles,19143
glb_tile_wide,bench_mac_util_pct,96.29
glb_tile_wide,cell_area_um2,8071.14
glb_tile_wide,core_area_um2,27377.4
glb_tile_wide,die_area_um2,28112
glb_tile_wide,excepted_endpoints,152
glb_tile_wide,exceptions,10
glb_tile_wide,hold_slack_ns,0.013371
glb_tile_wide,max_delays_ns,0.943
glb_tile_wide,period_ns,0.943
glb_tile_wide,power_mw,90.0099
glb_tile_wide,setup_slack_ns,0.035013
glb_tile_wide,synth_cells,44836
glb_tile_wide,timed_endpoints,53112
glb_tile_wide,wire_length_um,358585
