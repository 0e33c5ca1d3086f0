# Metal-only ECO: routing of the changed nets

# Read the patched layout from DEF, in a session of its own
# Every other net is taken out and its wires and vias left behind as obstructions, so that
# the router can neither move them nor cross them, and the held layers stay as they are.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_patched.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set changed [split [string trim [read [open $::env(RESULTS_DIR)/meco_nets.txt]]] "\n"]

# Leave a box of the given layer as an obstruction, on the layers that the routing can reach
set reached $::env(MECO_ROUTED_LAYERS)
proc obstruct {layer x0 y0 x1 y1} {
    if {[$layer getName] ni $::reached} {
        return
    }
    odb::dbObstruction_create $::block $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]
    incr ::obstructions
}

# Leave the boxes of a via placed at a point
proc obstruct_via {via x y} {
    foreach box [$via getBoxes] {
        obstruct [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

# Turn a net's wire into obstructions: each segment as wide as its layer or rule, with half a
# width of extension at either end, each via as its boxes, and each patch as drawn
proc obstruct_wire {wire} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set rule NULL
    set last {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set rule NULL
            set last {}
            if {$op != $::odb::dbWireDecoder_PATH} {
                set last [list [$decoder getJunctionValue]]
            }
        } elseif {$op == $::odb::dbWireDecoder_RULE} {
            set rule [$decoder getRule]
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            set width [$layer getWidth]
            if {$rule ne "NULL"} {
                set width [$rule getWidth]
            }
            set half [expr {$width / 2}]
            if {[llength $last] == 2} {
                lassign $last x0 y0
                obstruct $layer [expr {min($x0, $x) - $half}] [expr {min($y0, $y) - $half}] [expr {max($x0, $x) + $half}] [expr {max($y0, $y) + $half}]
            }
            set last [list $x $y]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
            set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            lassign $last x y
            obstruct_via $via $x $y
            set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            lassign [$decoder getRect] dx0 dy0 dx1 dy1
            lassign $last x y
            obstruct $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]
        }
    }
    odb::delete_dbWireDecoder $decoder
}

# Take out every net but the changed ones
set obstructions 0
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        obstruct_wire [$net getWire]
    }
    odb::dbNet_destroy $net
    incr held
}
puts "Metal ECO: $held nets held as $obstructions obstructions, [llength $changed] nets to route"

# Route the changed nets below the held layers
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MECO_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MECO_TOP_LAYER) \
    -output_drc $::env(REPORTS_DIR)/meco_drc.rpt -verbose 1
write_def $::env(RESULTS_DIR)/6_0_routed.def
set violations [detailed_route_num_drvs]
if {$violations} {
    utl::error FLW 967 "Metal ECO: $violations router violations, see meco_drc.rpt."
}
puts "Metal ECO: [llength $changed] nets routed on $::env(MIN_ROUTING_LAYER) to $::env(MECO_TOP_LAYER), 0 router violations"
