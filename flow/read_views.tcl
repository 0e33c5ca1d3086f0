# Views of one corner read as the top reads them

set corner $::env(VIEWS_READ_CORNER)
set core_period $::env(PORT_CORE_PERIOD_PS)
set fabric_period $::env(PORT_FABRIC_PERIOD_PS)
set failures 0
puts "Views read: corner $corner, model $::env(VIEWS_READ_LIB)"

proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# Read the abstract and the timing model under a wrapper, as the top instantiates the tile
foreach lef $::env(VIEWS_READ_LEFS) {
    read_lef $lef
}
read_liberty $::env(VIEWS_READ_LIB)
read_liberty $::env(VIEWS_READ_DRIVER_LIB)
read_verilog $::env(VIEWS_READ_WRAPPER)
link_design glb_tile_wrapper

# Port groups, by the tile's constraints
set groups {
    "link inputs"  {fill_valid fill_tag* fill_data* drain_ready}
    "link outputs" {fill_ready drain_valid drain_data*}
    "AHB inputs"   {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}
    "AHB outputs"  {ahb_hrdata* ahb_hreadyout ahb_hresp}
    "scan"         {scan_en scan_mode scan_in* scan_out*}
    "resets"       {core_rst_n fab_rst_n}
    "clocks"       {core_clk fab_clk}
}

proc group_of {name} {
    foreach {group patterns} $::groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return "other"
}

# Check that the model has a pin for every port of the wrapper, and no other
set model [get_lib_cells -quiet glb_tile_$corner/glb_tile]
check {[llength $model] == 1} "model: library glb_tile_$corner holds the cell glb_tile"
if {[llength $model] != 1} {
    exit 1
}
set ports {}
foreach port [get_ports *] {
    lappend ports [get_full_name $port]
}
set pins {}
foreach pin [get_pins u_tile/*] {
    lappend pins [string range [get_full_name $pin] 7 end]
}
set unmatched {}
foreach name $ports {
    if {$name ni $pins} {
        lappend unmatched $name
    }
}
foreach name $pins {
    if {$name ni $ports} {
        lappend unmatched $name
    }
}
check {[llength $unmatched] == 0 && [llength $ports] > 0} \
    "model pins: [llength $pins] signal pins for [llength $ports] wrapper ports[expr {[llength $unmatched] ? ", unmatched [lrange $unmatched 0 7]" : ""}]"
set unknown {}
foreach name $ports {
    if {[group_of $name] eq "other"} {
        lappend unknown $name
    }
}
check {[llength $unknown] == 0} "port groups: [expr {[llength $ports] - [llength $unknown]}] of [llength $ports] ports in a group[expr {[llength $unknown] ? ", not [lrange $unknown 0 7]" : ""}]"

# Count the model's arcs by kind and pin group
set kinds {}
set counts {}
set related {}
foreach arc_set [$model timing_arc_sets] {
    set kind [$arc_set role]
    set to [[$arc_set to] name]
    set from [[$arc_set from] name]
    if {$kind ni $kinds} {
        lappend kinds $kind
    }
    dict incr counts "[group_of $to],$kind"
    dict set related $to "$kind,$from" 1
}
puts "Views read: arcs of glb_tile_$corner by pin group, one count for each timing group of the model"
puts [format "ARCS %-13s %s" "pin group" [join [lmap kind $kinds {format %-21s $kind}] ""]]
foreach {group patterns} $groups {
    set row [lmap kind $kinds {expr {[dict exists $counts "$group,$kind"] ? [dict get $counts "$group,$kind"] : 0}}]
    puts [format "ARCS %-13s %s" $group [join [lmap count $row {format %-21s $count}] ""]]
}

# Check that every port with a budget has the arcs that the budget is timed on
# A port that no cell of the netlist uses can have no arc, and must have none.
set file [open $::env(VIEWS_READ_UNUSED)]
set unused [split [string trim [read $file]] "\n"]
close $file
foreach {group clock needed} {
    "link inputs"  core_clk {setup hold}
    "link outputs" core_clk {{Reg Clk to Q}}
    "AHB inputs"   fab_clk  {setup hold}
    "AHB outputs"  fab_clk  {{Reg Clk to Q}}
    "clocks"       -        {{min clock tree path} {max clock tree path}}
} {
    set members 0
    set lacking {}
    set wrong {}
    foreach name $ports {
        if {[group_of $name] ne $group} {
            continue
        }
        incr members
        set from [expr {$clock eq "-" ? $name : $clock}]
        set found [llength [lmap kind $needed {expr {[dict exists $related $name "$kind,$from"] ? 1 : [continue]}}]]
        if {$name in $unused} {
            if {[dict exists $related $name]} {
                lappend wrong $name
            }
            lappend lacking $name
        } elseif {$found < [llength $needed]} {
            lappend wrong $name
        }
    }
    set text "$group: [join $needed " and "] arcs[expr {$clock eq "-" ? "" : " of $clock"}] on [expr {$members - [llength $lacking] - [llength $wrong]}] of $members pins"
    if {[llength $lacking]} {
        append text ", none on the [llength $lacking] that no cell uses"
    }
    if {[llength $wrong]} {
        append text ", wrong on [lrange $wrong 0 7]"
    }
    check {$members > 0 && [llength $wrong] == 0} $text
}

# Create the clocks as the top does, driven like every input of the tile
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fabric_period [get_ports fab_clk]
set_propagated_clock [get_clocks {core_clk fab_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [get_ports {fill_ready drain_valid drain_data*}]
set_load 10.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out*}]

# Derate every cell and net by 5%, the tile's model too, as the top's constraints do
# The model's setup and hold arcs already hold the tile's own derates, but its clock to
# output arcs are written without them.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Read the tile's insertion delay from the model's clock tree paths
set insertion {}
foreach clock {core_clk fab_clk} {
    with_output_to_variable report {report_clock_latency -include_internal_latency -clock $clock}
    set found [regexp {rise -> rise\s+min\s+max\n(?:.*\n)*?\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n} $report -> early late]
    check $found "$clock insertion read from the model's clock tree paths"
    if {!$found} {
        puts $report
        exit 1
    }
    dict set insertion $clock [list $early $late [expr {($early + $late) / 2}]]
    puts [format "FIGURE %s %s insertion %.1f to %.1f ps behind the driver of the tile's clock pin, middle %.1f ps" \
        $corner $clock $early $late [expr {($early + $late) / 2}]]
}

# Clock the router's and the fabric's registers at the middle of the tile's insertion
# The top's tree balances them with the tile's registers, from whose mean arrival the
# tile's budgets count. Their own branch of that length takes the same 5% of variation.
foreach {clock outside period} [list core_clk core_clk_router $core_period fab_clk fab_clk_fabric $fabric_period] {
    set middle [lindex [dict get $insertion $clock] 2]
    create_clock -name $outside -period $period
    set_clock_latency -source -early [expr {0.95 * $middle}] [get_clocks $outside]
    set_clock_latency -source -late [expr {1.05 * $middle}] [get_clocks $outside]
}
set_clock_uncertainty -setup $::env(PORT_SETUP_UNCERTAINTY_PS) [all_clocks]
set_clock_uncertainty -hold $::env(PORT_HOLD_UNCERTAINTY_PS) [all_clocks]

# Keep the core and fabric domains apart, as the top does
# Every crossing inside the tile passes its own synchronizers.
set_clock_groups -asynchronous -group {core_clk core_clk_router} -group {fab_clk fab_clk_fabric}

# Set the port budgets
set link_inputs [get_ports {fill_valid fill_tag* fill_data* drain_ready}]
set link_outputs [get_ports {fill_ready drain_valid drain_data*}]
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay -max $::env(PORT_LINK_INPUT_PS) -clock core_clk_router $link_inputs
set_input_delay -min 0 -clock core_clk_router $link_inputs
set_output_delay -max $::env(PORT_LINK_OUTPUT_PS) -clock core_clk_router $link_outputs
set_output_delay -min 0 -clock core_clk_router $link_outputs
set_input_delay -max $::env(PORT_AHB_PS) -clock fab_clk_fabric $ahb_inputs
set_input_delay -min 0 -clock fab_clk_fabric $ahb_inputs
set_output_delay -max $::env(PORT_AHB_PS) -clock fab_clk_fabric $ahb_outputs
set_output_delay -min 0 -clock fab_clk_fabric $ahb_outputs

# Report the worst input of each group against its budget
# The window is what the tile accepts: input delays from the hold end to the setup end.
foreach {group targets budget} [list "link inputs" $link_inputs $::env(PORT_LINK_INPUT_PS) \
        "AHB inputs" $ahb_inputs $::env(PORT_AHB_PS)] {
    set setup [lindex [find_timing_paths -from $targets -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set hold [lindex [find_timing_paths -from $targets -path_delay min -group_path_count 1 -sort_by_slack] 0]
    if {$setup eq "" || $hold eq ""} {
        check 0 "$corner $group: no timed path from the ports"
        continue
    }
    set setup_slack [ps [$setup slack]]
    set hold_slack [ps [$hold slack]]
    puts [format "FIGURE %s %s setup %.1f ps before the clock at the tile's pin at %s, hold %.1f ps after it at %s" \
        $corner $group [ps [$setup margin]] [get_full_name [$setup pin]] \
        [ps [$hold margin]] [get_full_name [$hold pin]]]
    check [expr {$setup_slack >= 0}] [format "%s %s setup: input delay up to %.1f ps accepted, budget %s ps, slack %.1f ps" \
        $corner $group [expr {$budget + $setup_slack}] $budget $setup_slack]
    check [expr {$hold_slack >= 0}] [format "%s %s hold: input delay down to %.1f ps accepted, budget 0 ps, slack %.1f ps" \
        $corner $group [expr {-$hold_slack}] $hold_slack]
}

# Report the worst output of each group against its budget
foreach {group targets budget clock} [list "link outputs" $link_outputs $::env(PORT_LINK_OUTPUT_PS) core_clk \
        "AHB outputs" $ahb_outputs $::env(PORT_AHB_PS) fab_clk] {
    set setup [lindex [find_timing_paths -to $targets -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set hold [lindex [find_timing_paths -to $targets -path_delay min -group_path_count 1 -sort_by_slack] 0]
    if {$setup eq "" || $hold eq ""} {
        check 0 "$corner $group: no timed path to the ports"
        continue
    }
    set pin [get_pins u_tile/$clock]
    set latest [expr {[ps [$setup data_arrival_time]] - [get_property $pin arrival_max_rise]}]
    set earliest [expr {[ps [$hold data_arrival_time]] - [get_property $pin arrival_min_rise]}]
    set setup_slack [ps [$setup slack]]
    set hold_slack [ps [$hold slack]]
    puts [format "FIGURE %s %s clock to output %.1f to %.1f ps after the clock at the tile's pin, at %s and %s" \
        $corner $group $earliest $latest [get_full_name [$hold pin]] [get_full_name [$setup pin]]]
    check [expr {$setup_slack >= 0}] [format "%s %s setup: output delay up to %.1f ps accepted, budget %s ps, slack %.1f ps" \
        $corner $group [expr {$budget + $setup_slack}] $budget $setup_slack]
    check [expr {$hold_slack >= 0}] [format "%s %s hold: output delay down to %.1f ps accepted, budget 0 ps, slack %.1f ps" \
        $corner $group [expr {-$hold_slack}] $hold_slack]
}

# Keep the worst setup path at each link in the log
report_checks -from $link_inputs -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1
report_checks -to $link_outputs -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1

puts "NOTE the memories (fakeram_256x64, fakeregfile_128x64) have typical views only, so every arc of glb_tile_$corner that passes through them is an estimate."
puts "Views read: corner $corner, $failures failures"
exit [expr {$failures > 0}]
