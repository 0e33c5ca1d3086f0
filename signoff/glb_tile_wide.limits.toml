# glb_tile_wide: glb_tile with two 256x128 banks in each of the input and weight buffets,
# in glb_tile's slot at 1.06 GHz; every other target as for glb_tile
kind = "block"
kit = "asap7"

# Planned size: about 50,000 cells; the bar is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power at full load, added to each instance: a 256x128 access moves the bits of
# two 256x64 accesses, so it takes twice the 256x64 figure
[power.macro_mw]
fakeram_256x128 = 4.0
fakeregfile_128x64 = 1.6

# Crossings and asynchronous inputs settle within one core period
[timing]
max_delay_ns = 0.943

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["core_clk", "fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Router links on the north edge
[[timing.port]]
name = ["fill_*", "drain_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AHB-Lite on the west edge
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Scan ports outside shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Clocks and resets
[[timing.port]]
name = ["core_clk", "fab_clk", "core_rst_n", "fab_rst_n"]
driver = "BUFx2_ASAP7_75t_R"

# Throughput on the 3x3 convolution workload: seven eighths of peak
[[goal]]
figure = "bench_mac_util_pct"
min = 87.5

# glb_tile's outline: 3:2, long side north, 52% starting utilization (205.362 x 136.890 um die),
# which the same macro and cell area give again
[[goal]]
figure = "die_area_um2"
min = 27830
max = 28395
