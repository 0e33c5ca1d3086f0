# Clock tree preparation

set block [ord::get_db_block]

# Estimate clock wires on M5, whose resistance is near that of the trunk layers
set_wire_rc -clock -layer M5

# Take the memory clock pins off the tree
# The tree builder gives macros a tree of their own that arrives far from their registers, so
# each memory clock pin gets a buffer beside it on its bank's leaf once the tree is built.
set ::flow_memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend ::flow_memory_clocks $iterm
            $iterm disconnect
        }
    }
}
puts "Clock tree: [llength $::flow_memory_clocks] memory clock pins held off the tree"
