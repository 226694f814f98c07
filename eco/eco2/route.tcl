source g115s/settings.tcl
source flow/load.tcl
set_thread_count $threads
set out $::env(ECO2_OUT)
read_def $out/scratch.def
set block [ord::get_db_block]
source $out/nets.tcl
source $out/scratch.tcl

# NETS TO ROUTE
# New nets and nets that lost a pin are routed whole, and each tapped net through its
# branch net of the scratch layout.
set routed [concat $eco2_new_nets $eco2_cut_nets $eco2_branch_nets]

# HELD WIRING
# Every other net is made special, with each of its wire shapes as a special wire, so
# that the router neither moves nor routes it.
set held 0
set itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isViaBox]} continue
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "route: $held nets held, [llength $routed] nets to route"

# ROUTE
# The routing layers end at M4, so that V4 and everything above stay as they are.
set_routing_layers -signal M2-M4
global_route -allow_congestion
detailed_route -output_drc $out/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M4 -no_timing
write_def $out/routed.def
