# glb_tile functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Memories with a typical view only
foreach memory {fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
}

# Test controls
# Functional mode keeps the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_mode]
# The layout flow sets FLOW_SCAN_EN_FREE so that shift paths get hold repair; everywhere else scan_en is off.
if {![info exists ::env(FLOW_SCAN_EN_FREE)] || !$::env(FLOW_SCAN_EN_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [get_ports {fill_ready drain_valid drain_data*}]
set_load 10.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out*}]

# Router links
set core_edge [at_mean_arrival core_clk]
set link_inputs [get_ports {fill_valid fill_tag* fill_data* drain_ready}]
set link_outputs [get_ports {fill_ready drain_valid drain_data*}]
set_input_delay {*}$core_edge -max 380 $link_inputs
set_input_delay {*}$core_edge -min 0 $link_inputs
set_output_delay {*}$core_edge -max 425 $link_outputs
set_output_delay {*}$core_edge -min 0 $link_outputs

# AHB-Lite port
set fabric_edge [at_mean_arrival fab_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_edge -max 1250 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 1250 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# Scan ports, 30% of the core period
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_edge -max 283 $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max 283 $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs

# Asynchronous resets
# Each reset pin reaches only the first flop of its one reset_sync in each domain, which retimes both edges, so the wire is only bounded to one core period.
# A zero input delay on the clock of each pin's own domain gives the bound a start, and the pins stay asynchronous to both clocks.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fab_clk [get_ports fab_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}] -to [all_registers]
# The pins change at any phase of either clock, so the raw reset has no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# Clock crossings
# Every crossing between the asynchronous core and fabric clocks passes glb_cdc's synchronizers, so its path is only bounded to one core period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The same bound holds from the fabric clock to the core clock.
set_max_delay 943 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Hold has no meaning between unrelated clocks, so it is not checked across the crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The same holds from the fabric clock to the core clock.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
