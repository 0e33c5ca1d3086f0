name,figure,value
glb_tile,bench_cycles,19143
glb_tile,bench_mac_util_pct,96.29
glb_tile,cell_area_um2,8021.51
glb_tile,core_area_um2,27377.4
glb_tile,die_area_um2,28112
glb_tile,excepted_endpoints,156
glb_tile,exceptions,10
glb_tile,hold_slack_ns,0.009997
glb_tile,max_delays_ns,0.943
glb_tile,period_ns,0.943
glb_tile,power_mw,100.993
glb_tile,setup_slack_ns,0.034739
glb_tile,synth_cells,44881
glb_tile,timed_endpoints,53212
glb_tile,wire_length_um,334619
