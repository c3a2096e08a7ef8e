# ECO 1 routing, in a scratch session: every net that the ECO leaves alone becomes a special net whose wires are fixed
# shapes, so the router takes only the changed nets and can move nothing else. Their wiring is then spliced into the
# edited DEF. The changed nets route on M2 to M6, under the held layers.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(OUT_DIR)/1_edit.def
source $::env(FLOW_DIR)/eco1/wires.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

set changed {}
set list [open $::env(OUT_DIR)/changed_nets.txt]
foreach name [split [string trim [read $list]] \n] {
    dict set changed $name 1
}
close $list

set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach box [wire_boxes $wire] {
            lassign $box layer x1 y1 x2 y2
            odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco1 route: $held nets held as $shapes fixed shapes, [dict size $changed] nets to route"

set_routing_layers -signal M2-M6
global_route -verbose
# A second call goes on from the first one's wires where a few markers are left between the cluster's close pins.
for {set round 1} {$round <= 2} {incr round} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $::env(OUT_DIR)/2_route_drc.rpt -verbose 1
    puts "eco1 route: call $round, [detailed_route_num_drvs] router violations"
    if {[detailed_route_num_drvs] == 0} {
        break
    }
}

write_def $::env(OUT_DIR)/2_route.def
