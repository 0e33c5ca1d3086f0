# glb_tile scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives both clocks at 100 MHz and in phase, so paths between them are timed as synchronous.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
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
# Shift moves every chain, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Scan mode bypasses both reset synchronizers, so the tester controls the resets directly.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# Ports in the core domain
set core_edge [at_mean_arrival core_clk]
set core_inputs [get_ports {fill_valid fill_tag* fill_data* drain_ready core_rst_n scan_en scan_mode scan_in*}]
set core_outputs [get_ports {fill_ready drain_valid drain_data* scan_out*}]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Ports in the fabric domain
set fabric_edge [at_mean_arrival fab_clk]
set fabric_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata* fab_rst_n}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_edge -max 3000 $fabric_inputs
set_input_delay {*}$fabric_edge -min 0 $fabric_inputs
set_output_delay {*}$fabric_edge -max 3000 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0 $fabric_outputs
