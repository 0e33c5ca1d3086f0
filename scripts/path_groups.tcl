# Worst setup path of each group at the slow corner, on the design as loaded and timed
# Groups: register to register, into memories, out of memories, from inputs, to outputs.
# Each group gets a summary line with its slack in ps, its ends and its logic depth (cells
# between the launching and capturing pins), then its 10 worst ends and its worst path in full.
# report_path_groups CORNER takes the corner's name as the session defines it.

proc report_path_groups {corner} {
    set memories [get_cells -filter "ref_name =~ fake*"]
    set flops {}
    foreach cell [all_registers -cells] {
        if {![string match "fake*" [get_property $cell ref_name]]} {
            lappend flops $cell
        }
    }
    set groups [list \
        register_to_register [list -from $flops -to $flops] \
        into_memories [list -to $memories] \
        out_of_memories [list -from $memories] \
        inputs [list -from [all_inputs]] \
        outputs [list -to [all_outputs]]]

    foreach {group selection} $groups {
        set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -sort_by_slack {*}$selection]
        if {[llength $paths] == 0} {
            puts "GROUP $group: no path"
            continue
        }
        set path [lindex $paths 0]
        # Logic depth: cell outputs along the path, less the launching register's own
        set depth 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            if {[get_property $pin direction] eq "output"} {
                incr depth
            }
        }
        if {![get_property [get_property $path startpoint] is_port]} {
            incr depth -1
        }
        puts [format "GROUP %-20s slack %8.1f ps  depth %2d  from %s  to %s" $group \
            [get_property $path slack] $depth \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    foreach {group selection} $groups {
        puts "\n==== $group"
        report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end {*}$selection
        report_checks -path_delay max -corner $corner -fields {fanout cap slew input} -digits 1 {*}$selection
    }
}
