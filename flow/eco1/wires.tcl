# Shapes of a routed net's wire, each as {layer xmin ymin xmax ymax}, a via as the boxes on its three layers

proc wire_boxes {wire} {
    set boxes {}
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    odb::dbWireShapeItr_begin $shapes $wire
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
        if {![odb::dbShape_isVia $shape]} {
            lappend boxes [list [[odb::dbShape_getTechLayer $shape] getName] [odb::dbShape_xMin $shape] \
                [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]]
            continue
        }
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
            set via [odb::dbShape_getVia $shape]
        }
        # The shape is the via's outline where it stands, so its origin lies off that outline's corner by as much
        # as the via's own outline does.
        set outline [$via getBBox]
        set x [expr {[odb::dbShape_xMin $shape] - [$outline xMin]}]
        set y [expr {[odb::dbShape_yMin $shape] - [$outline yMin]}]
        foreach box [$via getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    odb::delete_dbWireShapeItr $shapes
    odb::delete_dbShape $shape
    return $boxes
}

proc wire_layers {wire} {
    return [lsort -unique [lmap box [wire_boxes $wire] {lindex $box 0}]]
}
